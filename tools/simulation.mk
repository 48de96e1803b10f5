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
