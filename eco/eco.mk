# Release 1.2 ECO: four-activate window on release 1.1's routed database

ECO_NAME   := $(DESIGN)_eco1
ECO_BUILD  ?= build/$(ECO_NAME)
ECO_SRC    := $(ECO_BUILD)/src
ECO_RTL    := $(ECO_SRC)/rtl/nk_pkg.sv $(filter-out $(ECO_SRC)/rtl/nk_pkg.sv $(ECO_SRC)/rtl/$(DESIGN).sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))) $(ECO_SRC)/rtl/$(DESIGN).sv

.PHONY: eco_src eco_synth

eco_src: $(ECO_SRC)/.patched
eco_synth: $(ECO_BUILD)/synth/synth.v

# Apply the RTL and test patches to a copy of the locked sources
$(ECO_SRC)/.patched: $(call stamped,$(RTL_FILES) $(wildcard rtl/macros/*.sv) tests/refresh/nk_refresh_tb.sv eco/rtl.patch eco/tests.patch)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tests/refresh $(ECO_SRC)/tests/refresh
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > patch.log
	[ ! -s eco/tests.patch ] || { cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tests.patch >> patch.log; }
	touch $@

# Synthesize the patched copy with release 1.1's settings
$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/.patched $(call stamped,$(SDC_FILES) tools/synthesis.tcl tools/tools.mk)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(ECO_RTL))

.PHONY: eco_patch eco_layout eco_final eco_timing eco_gds
eco_patch: $(ECO_BUILD)/patch/edits.txt
eco_layout: $(ECO_BUILD)/eco/eco.odb
eco_final: $(ECO_BUILD)/final/final.odb
eco_timing: $(ECO_BUILD)/final/timing_fast.rpt $(ECO_BUILD)/final/timing_slow.rpt $(ECO_BUILD)/final/timing_shift.rpt
eco_gds: $(ECO_BUILD)/final/final.gds

# Find the patch by comparing release 1.1's final netlist with the new synthesis
$(ECO_BUILD)/patch/edits.txt: $(BUILD)/final/final.odb $(ECO_BUILD)/synth/synth.v $(call stamped,scripts/eco_patch.py)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py $(BUILD)/final/final.v $(ECO_BUILD)/synth/synth.v $@ > $(@D)/eco_patch.log 2>&1 \
		|| { tail -5 $(@D)/eco_patch.log; exit 1; }

# Apply the patch to release 1.1's final database, then repair and route what changed
$(ECO_BUILD)/eco/eco.odb: $(BUILD)/final/final.odb $(ECO_BUILD)/patch/edits.txt \
		$(call stamped,$(SDC_FILES) flow/setup.tcl eco/eco1.tcl tools/layout_hooks.tcl)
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
