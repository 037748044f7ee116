# Slice of the Freeland-LB uplink load balancer, D0 stepping with three lanes at 850 MHz: limits from the specification.
# Port budgets of the slice are derived from the top's and kept in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_glookups_per_s"
min = 2.4

# Area budget of the three-lane slice, about 10,100 um2 at 54% utilization by estimate (A0: 12,182 um2)
[[goal]]
figure = "die_area_um2"
max = 10400.0
