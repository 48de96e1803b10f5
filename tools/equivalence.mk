# Equivalence check with eqcheck

ifndef EQUIVALENCE
EQUIVALENCE := eqcheck
REFERENCE   := gatesyn ref

DESIGN              ?= nakuru_hcs
BUILD               ?= build/$(DESIGN)
TQ_DEPTH            ?= 30
RTL_FILES           ?= rtl/nk_pkg.sv $(filter-out rtl/nk_pkg.sv rtl/$(DESIGN).sv,$(wildcard rtl/*.sv)) rtl/$(DESIGN).sv
EQUIVALENCE_DIR     ?= $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 2
EQUIVALENCE_BUDGET  ?= 1800
EQUIVALENCE_CLOCKS  ?= core_clk dfi_clk_fast dfi_clk_slow apb_clk scan_clk
EQUIVALENCE_MACROS  ?= fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64

# Read the slow corner as layout does, RVT first for the time unit, macros last
EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS    := $(foreach vt,RVT LVT SLVT,$(wildcard $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(EQUIVALENCE_MACROS),$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_list   = $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(patsubst %,'%',$(strip $(1))))

.PHONY: equivalence equivalence_reference

equivalence_reference: $(EQUIVALENCE_DIR)/in/ref.v

# Write the RTL as one flat reference. The scan outputs are tied low in the RTL
# and driven by the chains in layout, so they leave both designs.
$(EQUIVALENCE_DIR)/in/ref.v: $(RTL_FILES) tools/equivalence.mk
	@echo "equivalence: writing the reference $@"
	mkdir -p $(@D)
	$(REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) -G TQ_DEPTH=$(TQ_DEPTH) \
		--remove-port scan_out --threads $(EQUIVALENCE_THREADS) --findings $@.findings -o $@ $(RTL_FILES) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1

# Check in/net.v, which scripts/equivalence.py prepares. The hints are the
# synthesis stages in in/stages, where present.
equivalence: $(EQUIVALENCE_DIR)/in/ref.v
	test -f $(EQUIVALENCE_DIR)/in/net.v
	@echo "equivalence: writing $(EQUIVALENCE_DIR)/job.yaml"
	sed -e "s|@TOP@|$(DESIGN)|" \
		-e "s|@LIBERTY@|$(call equivalence_list,$(EQUIVALENCE_LIBS))|" \
		-e "s|@CLOCKS@|$(call equivalence_list,$(EQUIVALENCE_CLOCKS))|" \
		-e "s|@HINTS@|$(if $(wildcard $(EQUIVALENCE_DIR)/in/stages/ladder.txt),'in/stages')|" \
		-e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
		tools/equivalence_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	rm -rf $(EQUIVALENCE_DIR)/out
	mkdir -p $(EQUIVALENCE_DIR)/out
	@echo "equivalence: checking, at most $(EQUIVALENCE_BUDGET) s"
	cd $(EQUIVALENCE_DIR) && { $(EQUIVALENCE) --config job.yaml > out/run.log 2>&1; status=$$?; \
		echo $$status > out/exit_code; exit $$status; }
endif
