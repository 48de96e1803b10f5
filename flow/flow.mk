# Nakuru-HCS layout flow

DESIGN    ?= nakuru_hcs
BUILD     ?= build/$(DESIGN)
THREADS   ?= 8
TQ_DEPTH  ?= 28
RTL_FILES ?= rtl/nk_pkg.sv $(filter-out rtl/nk_pkg.sv rtl/$(DESIGN).sv,$(wildcard rtl/*.sv)) rtl/$(DESIGN).sv
SDC_FILES := $(wildcard constraints/*.sdc)
PLACED    ?= $(BUILD)/place/place.odb

ifndef SYNTHESIS
include tools/tools.mk
endif

.PHONY: synth floorplan place timing check cts cts_timing route route_timing

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/place.odb
timing: $(BUILD)/place/timing_fast.rpt $(BUILD)/place/timing_slow.rpt $(BUILD)/place/timing_shift.rpt
cts: $(BUILD)/cts/cts.odb
cts_timing: $(BUILD)/cts/timing_fast.rpt $(BUILD)/cts/timing_slow.rpt $(BUILD)/cts/timing_shift.rpt
route: $(BUILD)/route/route.odb
route_timing: $(BUILD)/route/timing_fast.rpt $(BUILD)/route/timing_slow.rpt $(BUILD)/route/timing_shift.rpt

$(BUILD)/synth/synth.v: $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl
	mkdir -p $(@D)
	$(call synthesize,$(@D))

flow/pin_order.txt: rtl/$(DESIGN).sv flow/pins.py
	python3 flow/pins.py

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl \
		flow/macros.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(@D),floorplan,NETLIST=$<)

$(BUILD)/place/place.odb: $(BUILD)/floorplan/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(@D)
	$(call layout,flow/place.tcl,$(@D),place,FLOORPLAN=$<)

$(BUILD)/place/timing_%.rpt: $(BUILD)/place/place.odb flow/report_timing.tcl
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=place)

$(BUILD)/cts/cts.odb: $(PLACED) $(SDC_FILES) flow/setup.tcl flow/cts.tcl
	mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(@D),cts,PLACED=$<)

$(BUILD)/cts/timing_%.rpt: $(BUILD)/cts/cts.odb flow/report_timing.tcl
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=cts)

$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl
	mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(@D),route,CLOCKED=$<)

$(BUILD)/route/timing_%.rpt: $(BUILD)/route/route.odb flow/report_timing.tcl
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=route)

$(BUILD)/place/place.png: $(BUILD)/place/place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/place/place.def $@ \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram7_64x256.lef fakeregfile_64x64.lef)

check: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def $(BUILD)/place/scan_chains.txt flow
