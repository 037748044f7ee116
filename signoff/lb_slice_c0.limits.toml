# Slice of the Freeland-LB uplink load balancer, C0 stepping at the 1 GHz speed grade: limits from the specification.
# Port budgets of the slice are derived from the top's and kept in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 52000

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
period_ns = 1.0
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

# The pipelines' minimum-size packet rate at the 1 GHz grade (2.4 G/s x 1000/850)
[[goal]]
figure = "bench_glookups_per_s"
min = 2.83

# Outline of the A0 slice (106.92 x 113.94 um), kept so that the top keeps its floorplan
[[goal]]
figure = "die_area_um2"
max = 12183.0
