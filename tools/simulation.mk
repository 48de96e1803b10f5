# Team simulator behind the scan and reset benches

SIMULATOR    = poppy
SIM_THREADS ?= 2

# Timing checks are off in both steps: the benches have ideal clocks, and a
# zero-delay check on the kit cells would turn their notifiers into X.

# Simulate RTL in four states: $(1) folder holding files.f, $(2) top, $(3) plusargs
simulate_rtl = $(SIMULATOR) sim -nospecify -f $(1)/files.f --top $(2) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(1)/sim.log 2>&1

# Simulate a netlist from X in four states: same arguments
simulate_gates = $(SIMULATOR) sim -nospecify -f $(1)/files.f --top $(2) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(1)/sim.log 2>&1

# Simulate a netlist with the delays of an SDF file: same arguments, then
# $(4) the SDF, $(5) the instance it describes, $(6) min or max values,
# $(7) the SRAM models, which have no specify block and take their delays at their pins.
# Timing checks are off, because the synchronizers of the crossings see
# setup and hold violations by design and the kit's notifiers would turn
# them into X; static timing stands for the checks.
simulate_timed = $(SIMULATOR) sim +notimingchecks -sdf $(6):$(5)=$(4) -sdf_macro $(7) -f $(1)/files.f --top $(2) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(1)/sim.log 2>&1
