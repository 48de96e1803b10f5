# Nakuru-HCS hand-off views

HANDOFF        := $(BUILD)/handoff
FINAL_ODB      := $(BUILD)/final/final.odb
MODEL_MODES    := fast slow shift
MODEL_CORNERS  := slow fast
MODELS         := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/lib/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_VIEWS  := $(HANDOFF)/lef/$(DESIGN).lef $(HANDOFF)/netlist/$(DESIGN).v $(HANDOFF)/netlist/$(DESIGN)_physical.v \
	$(HANDOFF)/spef/$(DESIGN)_slow.spef $(HANDOFF)/spef/$(DESIGN)_fast.spef \
	$(foreach mode,$(MODEL_MODES),$(HANDOFF)/sdc/$(mode).sdc)
DELAYS         := $(HANDOFF)/sdf/$(DESIGN)_slow.sdf $(HANDOFF)/sdf/$(DESIGN)_fast.sdf
HANDOFF_COPIES := $(HANDOFF)/gds/$(DESIGN).gds $(HANDOFF)/pin_order.txt $(HANDOFF)/signoff/signoff.rst \
	$(HANDOFF)/signoff/signoff.csv

.PHONY: handoff handoff_check

handoff: $(HANDOFF_VIEWS) $(DELAYS) $(MODELS) $(HANDOFF_COPIES) $(HANDOFF)/layout.png

# Abstract, netlists, parasitics and constraints, in one session
$(HANDOFF_VIEWS) &: $(FINAL_ODB) $(call stamped,$(SDC_FILES) flow/setup.tcl flow/handoff.tcl tools/layout_hooks.tcl)
	mkdir -p $(HANDOFF)
	$(call layout,flow/handoff.tcl,$(HANDOFF),handoff,FINAL=$(FINAL_ODB))

# Delays of the fast mode at each corner, one session apiece
$(HANDOFF)/sdf/$(DESIGN)_%.sdf: $(HANDOFF)/spef/$(DESIGN)_slow.spef $(call stamped,$(SDC_FILES) flow/setup.tcl flow/delays.tcl)
	$(call layout,flow/delays.tcl,$(HANDOFF),delays_$*,CORNER=$* SPEF=$(HANDOFF)/spef/$(DESIGN)_$*.spef FINAL=$(FINAL_ODB))

# Timing model of each mode at each corner, one session apiece
$(HANDOFF)/lib/$(DESIGN)_%.lib: $(HANDOFF)/spef/$(DESIGN)_slow.spef $(call stamped,$(SDC_FILES) flow/setup.tcl flow/timing_model.tcl)
	$(call layout,flow/timing_model.tcl,$(HANDOFF),model_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SPEF=$(HANDOFF)/spef/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef FINAL=$(FINAL_ODB))

# Layout, pin order and sign-off record as they stand
$(HANDOFF)/gds/$(DESIGN).gds: $(BUILD)/final/final.gds
	mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(HANDOFF)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/signoff/%: runs/%
	mkdir -p $(@D)
	cp $< $@

# Picture of the final database, named after the commit that built it
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)

$(HANDOFF)/layout.png: $(FINAL_ODB) $(call stamped,scripts/layout_picture.py)
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --legend --title "final database of $(HANDOFF_RUN)" $(BUILD)/final/final.def $@ \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram7_64x256.lef fakeregfile_64x64.lef)

# Read the views back into the tools that use them, and run the rate switch with the delays of each corner
handoff_check: handoff
	python3 scripts/handoff_check.py --build $(BUILD)
	$(foreach corner,$(MODEL_CORNERS),python3 scripts/phase_netlist.py --netlist $(BUILD)/final/final.v \
		--build $(BUILD)/phase_netlist_$(corner) --sdf $(HANDOFF)/sdf/$(DESIGN)_$(corner).sdf --corner $(corner) &&) true
