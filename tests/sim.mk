# Simulation steps of the scan and reset benches

include tools/simulation.mk

.PHONY: rtl_sim gate_sim timed_sim

rtl_sim:
	$(call simulate_rtl,$(SIM_DIR),$(SIM_TOP),$(SIM_ARGS))

gate_sim:
	$(call simulate_gates,$(SIM_DIR),$(SIM_TOP),$(SIM_ARGS))

timed_sim:
	$(call simulate_timed,$(SIM_DIR),$(SIM_TOP),$(SIM_ARGS),$(SIM_SDF),$(SIM_SDF_SCOPE),$(SIM_SDF_SIDE),$(SIM_SDF_MACROS))
