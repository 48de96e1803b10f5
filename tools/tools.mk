# Team tools behind the flow's steps

SYNTHESIS = gatesyn
LAYOUT    = laypnr

# Run synthesis: $(1) output folder
synthesize = SYNTH_OUT=$(1) RTL_FILES="$(or $(2),$(RTL_FILES))" TQ_DEPTH=$(TQ_DEPTH) SYNTH_SDC=constraints/fast.sdc \
	THREADS=$(THREADS) $(SYNTHESIS) tools/synthesis.tcl > $(1)/synthesis.log 2>&1

# Run a layout script: $(1) script, $(2) stage folder, $(3) log name, $(4) settings
layout = $(4) STAGE_DIR=$(2) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) \
	> $(2)/$(3).log 2>&1
