# Release 1.2 ECO: four-activate window on release 1.1's routed database

ECO_NAME   := $(DESIGN)_eco1
ECO_BUILD  ?= build/$(ECO_NAME)
ECO_SRC    := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_RTL    := $(ECO_SRC)/rtl/nk_pkg.sv $(filter-out $(ECO_SRC)/rtl/nk_pkg.sv $(ECO_SRC)/rtl/$(DESIGN).sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))) $(ECO_SRC)/rtl/$(DESIGN).sv

.PHONY: eco_src eco_synth

eco_src: $(ECO_SRC)/.rtl_patched $(ECO_SRC)/.tests_patched
eco_synth: $(ECO_BUILD)/synth/synth.v

# Apply the RTL patch to a copy of the locked RTL
$(ECO_SRC)/.rtl_patched: $(call stamped,$(RTL_FILES) $(wildcard rtl/macros/*.sv) eco/rtl.patch)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > rtl_patch.log
	touch $@

# Apply the test patch to a copy of the locked directed bench
$(ECO_SRC)/.tests_patched: $(call stamped,tests/refresh/nk_refresh_tb.sv eco/tests.patch)
	rm -rf $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/refresh $(ECO_SRC)/tests/refresh
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tests.patch > tests_patch.log
	touch $@

# Synthesize the patched copy with release 1.1's settings
$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/.rtl_patched $(call stamped,$(SDC_FILES) tools/synthesis.tcl tools/tools.mk)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(ECO_RTL))

.PHONY: eco_patch eco_layout eco_final eco_timing eco_gds
eco_patch: $(ECO_BUILD)/patch/edits.txt
eco_layout: $(ECO_BUILD)/eco/eco.odb
eco_final: $(ECO_BUILD)/final/final.odb
eco_timing: $(ECO_BUILD)/final/timing_fast.rpt $(ECO_BUILD)/final/timing_slow.rpt $(ECO_BUILD)/final/timing_shift.rpt
eco_gds: $(ECO_BUILD)/final/final.gds

# Find the patch by comparing release 1.1's final netlist with the new synthesis
# Build a file before its content stamp is taken
$(call stamped,$(BUILD)/final/final.v $(BUILD)/final/final.def): $(BUILD)/final/final.odb
$(call stamped,$(ECO_BUILD)/synth/synth.v): $(ECO_BUILD)/synth/synth.v
$(call stamped,$(ECO_BUILD)/patch/edits.txt): $(ECO_BUILD)/patch/edits.txt

# The netlists count by content, so that a synthesis or final stage run again to the same result redoes nothing
$(ECO_BUILD)/patch/edits.txt: $(call stamped,$(BUILD)/final/final.v $(ECO_BUILD)/synth/synth.v scripts/eco_patch.py)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py $(BUILD)/final/final.v $(ECO_BUILD)/synth/synth.v $@ > $(@D)/eco_patch.log 2>&1 \
		|| { tail -5 $(@D)/eco_patch.log; exit 1; }

# Apply the patch to release 1.1's final database, then repair and route what changed
$(ECO_BUILD)/eco/eco.odb: $(call stamped,$(BUILD)/final/final.def $(ECO_BUILD)/patch/edits.txt $(SDC_FILES) flow/setup.tcl \
		eco/eco1.tcl tools/layout_hooks.tcl)
	mkdir -p $(@D)
	$(call layout,eco/eco1.tcl,$(@D),eco,START=$(BUILD)/final/final.odb EDITS=$(ECO_BUILD)/patch/edits.txt \
		CHAINS=$(BUILD)/place/scan_chains.txt)

# Fill and write the ECO's final database with release 1.1's final step
$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/eco/eco.odb $(call stamped,flow/setup.tcl flow/final.tcl)
	mkdir -p $(@D)
	$(call layout,flow/final.tcl,$(@D),final,ECO=$(ECO_BUILD)/eco/eco.odb)
	cp $(ECO_BUILD)/eco/scan_chains.txt $(@D)/scan_chains.txt

$(ECO_BUILD)/final/timing_%.rpt: $(ECO_BUILD)/final/final.odb $(call stamped,flow/report_timing.tcl tools/layout_hooks.tcl)
	$(call layout,flow/report_timing.tcl,$(@D),timing_$*,MODE=$* STAGE=final)

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/final.odb $(call stamped,scripts/gds_merge.py)
	python3 scripts/gds_merge.py $(ECO_BUILD)/final/final.def $@ > $(ECO_BUILD)/final/gds_merge.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/final/gds_merge.log; exit 1; }

# Own checks and hand-off on the ECO database

# Stamp each file that the rules below read from the layout
# A stamp stands in for its file as a prerequisite, so these targets never re-run a layout stage, and a missing file
# stops them. The stamp is rewritten only when the file's checksum changes, and it takes the file's time, so a
# hard link to the file is not older than it.
ECO_READS := $(ECO_BUILD)/.reads
read_stamp = $(addprefix $(ECO_READS)/,$(addsuffix .sha256,$(1)))

$(ECO_READS)/%.sha256: FORCE
	@[ -f $* ] || { echo "$*: missing, and these targets do not make it"; exit 1; }
	@mkdir -p $(@D)
	@sum=$$(sha256sum $* | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || { echo $$sum > $@; touch -r $* $@; }

ECO_FINAL := $(ECO_BUILD)/final

# Clock figures of the ECO's final database, and of release 1.1's tree, which the ECO keeps
.PHONY: eco_clocks eco_own_checks
eco_clocks: $(ECO_BUILD)/cts/clocks.rpt $(ECO_FINAL)/clocks.rpt

$(ECO_FINAL)/clocks.rpt: $(call read_stamp,$(ECO_FINAL)/final.odb) $(CLOCK_REPORT_SOURCES)
	$(call layout,flow/report_clocks.tcl,$(@D),clocks,STAGE=final)

$(ECO_BUILD)/cts/clocks.rpt: $(call read_stamp,$(BUILD)/cts/cts.odb) $(CLOCK_REPORT_SOURCES)
	mkdir -p $(@D)
	$(call layout,flow/report_clocks.tcl,$(@D),clocks,STAGE=cts STAGE_DB=$(BUILD)/cts/cts.odb)

# Run every own check of release 1.1 on the ECO's sources and database
eco_own_checks: eco_clocks
	python3 scripts/own_checks.py --build $(ECO_BUILD) --outline $(ECO_FINAL)/final.def --synth $(ECO_BUILD)/synth/synth.v \
		--netlist $(ECO_FINAL)/final.v --chains $(ECO_FINAL)/scan_chains.txt --reference-chains $(BUILD)/place/scan_chains.txt \
		--rtl $(ECO_SRC)

# Hand-off views of the ECO's final database
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_MODELS  := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(ECO_HANDOFF)/lib/$(DESIGN)_$(mode)_$(corner).lib))
ECO_VIEWS   := $(ECO_HANDOFF)/lef/$(DESIGN).lef $(ECO_HANDOFF)/netlist/$(DESIGN).v $(ECO_HANDOFF)/netlist/$(DESIGN)_physical.v \
	$(ECO_HANDOFF)/spef/$(DESIGN)_slow.spef $(ECO_HANDOFF)/spef/$(DESIGN)_fast.spef \
	$(foreach mode,$(MODEL_MODES),$(ECO_HANDOFF)/sdc/$(mode).sdc)
ECO_DELAYS  := $(ECO_HANDOFF)/sdf/$(DESIGN)_slow.sdf $(ECO_HANDOFF)/sdf/$(DESIGN)_fast.sdf
ECO_COPIES  := $(ECO_HANDOFF)/gds/$(DESIGN).gds $(ECO_HANDOFF)/pin_order.txt

.PHONY: eco_handoff eco_handoff_check
eco_handoff: $(ECO_VIEWS) $(ECO_DELAYS) $(ECO_MODELS) $(ECO_COPIES) $(ECO_HANDOFF)/layout.png

# Abstract, netlists, parasitics and constraints, in one session
$(ECO_VIEWS) &: $(call read_stamp,$(ECO_FINAL)/final.odb) $(call stamped,$(SDC_FILES) flow/setup.tcl flow/handoff.tcl tools/layout_hooks.tcl)
	mkdir -p $(ECO_HANDOFF)
	$(call layout,flow/handoff.tcl,$(ECO_HANDOFF),handoff,FINAL=$(ECO_FINAL)/final.odb)

# Delays of the fast mode at each corner, one session apiece
$(ECO_HANDOFF)/sdf/$(DESIGN)_%.sdf: $(ECO_HANDOFF)/spef/$(DESIGN)_slow.spef $(call stamped,$(SDC_FILES) flow/setup.tcl flow/delays.tcl)
	$(call layout,flow/delays.tcl,$(ECO_HANDOFF),delays_$*,CORNER=$* SPEF=$(ECO_HANDOFF)/spef/$(DESIGN)_$*.spef FINAL=$(ECO_FINAL)/final.odb)

# Timing model of each mode at each corner, one session apiece
$(ECO_HANDOFF)/lib/$(DESIGN)_%.lib: $(ECO_HANDOFF)/spef/$(DESIGN)_slow.spef $(call stamped,$(SDC_FILES) flow/setup.tcl flow/timing_model.tcl)
	$(call layout,flow/timing_model.tcl,$(ECO_HANDOFF),model_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SPEF=$(ECO_HANDOFF)/spef/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef FINAL=$(ECO_FINAL)/final.odb)

# Layout and pin order as they stand
# The sign-off record in runs/ is release 1.1's, so it is not copied here.
$(ECO_HANDOFF)/gds/$(DESIGN).gds: $(call read_stamp,$(ECO_FINAL)/final.gds)
	mkdir -p $(@D)
	ln -f $(ECO_FINAL)/final.gds $@ 2>/dev/null || cp $(ECO_FINAL)/final.gds $@

$(ECO_HANDOFF)/pin_order.txt: $(call read_stamp,flow/pin_order.txt)
	mkdir -p $(@D)
	cp flow/pin_order.txt $@

# Picture of the ECO's final database, named after the commit checked out when it is drawn
$(ECO_HANDOFF)/layout.png: $(call read_stamp,$(ECO_FINAL)/final.odb) $(call stamped,scripts/layout_picture.py)
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --legend --title "release 1.2 ECO database, drawn at $(HANDOFF_RUN)" $(ECO_FINAL)/final.def $@ \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeram7_64x256.lef fakeregfile_64x64.lef)

# Read the views back, and run the rate switch with the delays of each corner
# The timed runs take their mean clock arrivals from the clock tree report of make eco_timing.
eco_handoff_check: eco_handoff $(call read_stamp,$(ECO_FINAL)/final.v $(ECO_FINAL)/clock_tree_nominal_fast.rpt)
	python3 scripts/handoff_check.py --build $(ECO_BUILD)
	$(foreach corner,$(MODEL_CORNERS),python3 scripts/phase_netlist.py --netlist $(ECO_FINAL)/final.v \
		--build $(ECO_BUILD)/phase_netlist_$(corner) --sdf $(ECO_HANDOFF)/sdf/$(DESIGN)_$(corner).sdf --corner $(corner) &&) true
