# Four-branch PN-header channel estimator, IHP SG13G2, flat chip with its pad ring.
# Release 1.2: release 1.1's function, built again for power on the same die and pinout.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, since synthesis settings alone move the count by half.
cells = 62000

[limits]
# Static drop at most 2% (24 mV) per rail at 1.25 times the power-virus power.
# Drop is linear in current, so at the workload's own power the bar is 2 / 1.25 = 1.6%.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; power on TopMetal1 and TopMetal2.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# The chip ships filled.
density = true

# Clocks by mode: functional and at-speed memory BIST run the mission clocks.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.267
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "bist"]
period_ns = 33.068
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["brd_clk"]
modes = ["func", "bist"]
period_ns = 66.137
uncertainty_ns = [0.05, 0.25]

# Scan shift at 20 MHz on every clock pad.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Sample bus, timed at the pins against smp_clk.
[[timing.port]]
name = ["smp_i*", "smp_q*", "smp_frame"]
modes = ["func", "bist"]
input_ns = [0.0, 14.0]

# Output port, 65% of the board clock each way.
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 43.0]
output_ns = [0.0, 43.0]
load_ff = 15000

# Register ring.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]
load_ff = 15000

# Remaining outputs (BIST status) are quasi-static: a load, and no clocked budget.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
load_ff = 15000

# Tester budgets in scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 15000

# First response of every branch within a quarter frame (16,144 core cycles) of the header's end.
[[goal]]
figure = "bench_first_response_cycles"
max = 16144

# Outline fixed at RTL freeze: square, the larger of the 84-pad ring (2,342 um with its fillers)
# and a core at 53% utilization (2,299 um), so 2,342 um on a side.
[[goal]]
figure = "die_area_um2"
max = 5484964

# Power-virus power at most 80% of release 1.1's signed-off 73.75 mW.
[[goal]]
figure = "power_mw"
max = 59.0
