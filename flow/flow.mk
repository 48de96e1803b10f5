# Nakuru-HCS layout flow

DESIGN    ?= nakuru_hcs
BUILD     ?= build/$(DESIGN)
THREADS   ?= 7
TQ_DEPTH  ?= 30
RTL_FILES ?= rtl/nk_pkg.sv $(filter-out rtl/nk_pkg.sv rtl/$(DESIGN).sv,$(wildcard rtl/*.sv)) rtl/$(DESIGN).sv
SDC_FILES := $(wildcard constraints/*.sdc)
PLACED    ?= $(BUILD)/place/place.odb

ifndef SYNTHESIS
include tools/tools.mk
endif

# Content stamps of the source files
# A stamp is rewritten only when its file's checksum changes, so a stage reruns on new content and not on a new date.
STAMPS := $(BUILD)/.stamps
stamped = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $* | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place timing check cts cts_timing route route_timing eco final final_timing gds

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/place.odb
timing: $(BUILD)/place/timing_fast.rpt $(BUILD)/place/timing_slow.rpt $(BUILD)/place/timing_shift.rpt
cts: $(BUILD)/cts/cts.odb
cts_timing: $(BUILD)/cts/timing_fast.rpt $(BUILD)/cts/timing_slow.rpt $(BUILD)/cts/timing_shift.rpt
route: $(BUILD)/route/route.odb
route_timing: $(BUILD)/route/timing_fast.rpt $(BUILD)/route/timing_slow.rpt $(BUILD)/route/timing_shift.rpt
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb
final_timing: $(BUILD)/final/timing_fast.rpt $(BUILD)/final/timing_slow.rpt $(BUILD)/final/timing_shift.rpt
gds: $(BUILD)/final/final.gds

$(BUILD)/synth/synth.v: $(call stamped,$(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl tools/tools.mk)
	mkdir -p $(@D)
	$(call synthesize,$(@D))

flow/pin_order.txt: $(call stamped,rtl/$(DESIGN).sv flow/pins.py)
	python3 flow/pins.py

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v $(call stamped,$(SDC_FILES) flow/setup.tcl flow/floorplan.tcl \
		flow/macros.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl)
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(@D),floorplan,NETLIST=$(BUILD)/synth/synth.v)

$(BUILD)/place/place.odb: $(BUILD)/floorplan/floorplan.odb $(call stamped,$(SDC_FILES) flow/setup.tcl flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
		tools/layout_hooks.tcl)
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D),place,FLOORPLAN=$(BUILD)/floorplan/floorplan.odb)

$(BUILD)/place/timing_%.rpt: $(BUILD)/place/place.odb $(call stamped,flow/report_timing.tcl tools/layout_hooks.tcl)
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=place)

$(BUILD)/cts/cts.odb: $(PLACED) $(call stamped,$(SDC_FILES) flow/setup.tcl flow/cts.tcl tools/layout_hooks.tcl)
	mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D),cts,PLACED=$(PLACED))

$(BUILD)/cts/timing_%.rpt: $(BUILD)/cts/cts.odb $(call stamped,flow/report_timing.tcl tools/layout_hooks.tcl)
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=cts)

$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb $(call stamped,$(SDC_FILES) flow/setup.tcl flow/route.tcl tools/layout_hooks.tcl)
	mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D),route,CLOCKED=$(BUILD)/cts/cts.odb)

$(BUILD)/route/timing_%.rpt: $(BUILD)/route/route.odb $(call stamped,flow/report_timing.tcl tools/layout_hooks.tcl)
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=route)

$(BUILD)/eco/eco.odb: $(BUILD)/route/route.odb $(call stamped,$(SDC_FILES) flow/setup.tcl flow/eco.tcl tools/layout_hooks.tcl)
	mkdir -p $(@D)
	$(call layout,flow/eco.tcl,$(@D),eco,ROUTED=$(BUILD)/route/route.odb)

$(BUILD)/final/final.odb: $(BUILD)/eco/eco.odb $(call stamped,flow/setup.tcl flow/final.tcl)
	mkdir -p $(@D)
	$(call layout,flow/final.tcl,$(@D),final,ECO=$(BUILD)/eco/eco.odb)

$(BUILD)/final/timing_%.rpt: $(BUILD)/final/final.odb $(call stamped,flow/report_timing.tcl tools/layout_hooks.tcl)
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=final)

# Clock figures after the tree and on the final database
.PHONY: cts_clocks final_clocks
cts_clocks: $(BUILD)/cts/clocks.rpt
final_clocks: $(BUILD)/final/clocks.rpt
# The own checks read both reports after the sign-off run.
signoff: cts_clocks final_clocks
CLOCK_REPORT_SOURCES := $(call stamped,$(SDC_FILES) flow/setup.tcl flow/report_clocks.tcl tools/layout_hooks.tcl)

$(BUILD)/cts/clocks.rpt: $(BUILD)/cts/cts.odb $(CLOCK_REPORT_SOURCES)
	$(call layout,flow/report_clocks.tcl,$(@D),clocks,STAGE=cts)

$(BUILD)/final/clocks.rpt: $(BUILD)/final/final.odb $(CLOCK_REPORT_SOURCES)
	$(call layout,flow/report_clocks.tcl,$(@D),clocks,STAGE=final)

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb $(call stamped,scripts/gds_merge.py)
	python3 scripts/gds_merge.py $(BUILD)/final/final.def $@ > $(BUILD)/final/gds_merge.log 2>&1 || { tail -5 $(BUILD)/final/gds_merge.log; exit 1; }

$(BUILD)/place/place.png: $(BUILD)/place/place.odb $(call stamped,scripts/layout_picture.py)
	python3 scripts/layout_picture.py $(BUILD)/place/place.def $@ \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram7_64x256.lef fakeregfile_64x64.lef)

check: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def $(BUILD)/place/scan_chains.txt flow

# Cells added by each stage, from the saved databases
CELL_STAGES := floorplan/floorplan place/place cts/tree cts/cts route/route eco/eco final/final

.PHONY: cells
cells: $(BUILD)/cells/origin.txt

$(BUILD)/cells/origin.txt: $(foreach stage,$(CELL_STAGES),$(BUILD)/cells/$(subst /,_,$(stage)).txt) scripts/cell_origin.py
	python3 scripts/cell_origin.py --build $(BUILD) > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

$(BUILD)/cells/%.txt: $(BUILD)/final/final.odb $(call stamped,flow/cell_list.tcl)
	mkdir -p $(@D)
	$(call layout,flow/cell_list.tcl,$(@D),$*,STAGE_DB=$(BUILD)/$(subst _,/,$*).odb CELL_LIST=$@)
