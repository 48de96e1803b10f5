# Nakuru-HCS sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# Planned size about 80,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis: single-port RAMs 3 mW, two-clock RAMs 2 mW
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0
fakeram7_64x256 = 3.0
fakeregfile_64x64 = 2.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["fast", "slow", "shift"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["dfi_clk"]
modes = ["fast"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["dfi_clk"]
modes = ["slow"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["dfi_clk_fast"]
modes = ["fast", "slow", "shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["dfi_clk_slow"]
modes = ["fast", "slow", "shift"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["apb_clk"]
modes = ["fast", "slow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["fast", "slow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets in the functional modes
[[timing.port]]
name = ["dfi0_*", "dfi1_*"]
modes = ["fast"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["dfi0_*", "dfi1_*"]
modes = ["slow"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]

[[timing.port]]
name = ["l2_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["axi_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["apb_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan ports in the functional modes, against the clock that their delays name
[[timing.port]]
name = ["scan_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["fast", "slow", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained row-local read workloads, from the bench's FIGURE lines
[[goal]]
figure = "bench_hits_per_cycle_fast"
min = 0.75

[[goal]]
figure = "bench_hits_per_cycle_slow"
min = 0.4

# Outline frozen with the RTL: core 323.9 x 129.6 um at 62% starting utilization, about 5:2
[[goal]]
figure = "die_area_um2"
max = 44000
