# Nakuru-HCS build
TOP        ?= nakuru_hcs
TQ_DEPTH   ?= 30
THREADS    ?= 7
BUILD      ?= build/$(TOP)
CONFIG     := signoff/$(TOP).toml

.PHONY: all bench directed phase model signoff ci clean

all: place

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk

# testbench on the RTL, every run
bench:
	python3 scripts/run_bench.py --build $(BUILD)/bench

# directed refresh bench on the RTL, every run
directed:
	python3 scripts/run_directed.py --build $(BUILD)/directed

# mux output phases during the rate switch
phase:
	bash tests/phase/run.sh $(BUILD)/phase

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# the flow to GDS, every sign-off check, and beside it the hand-off views and the targets that sign-off does not measure
signoff: gds final_timing
	mkdir -p $(BUILD)
	status=0; signoff run $(CONFIG) -j $(THREADS) --record > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
		$(MAKE) handoff_check || status=1; python3 scripts/own_checks.py || status=1; \
		wait $$run || status=1; cat $(BUILD)/signoff_run.log; \
		cp runs/signoff.csv runs/signoff.rst $(BUILD)/handoff/signoff/ || status=1; exit $$status

ci:
	python3 scripts/ci.py

clean:
	rm -rf $(BUILD)
