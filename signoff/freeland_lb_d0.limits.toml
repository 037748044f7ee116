# Freeland-LB top level, D0 stepping with three lanes per slice at 850 MHz: limits from the specification.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Descriptor links from the abutting parser
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Decision links to the traffic manager
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Feedback from the distant receive path
[[timing.port]]
name = ["fb*"]
modes = ["func"]
input_ns = [0.0, 0.590]

# Register ring, on ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_glookups_per_s"
min = 2.4

# Area budget of the D0 block: eight three-lane slices, the channels, a spine sized for routing and the port strips (A0: 116,413 um2)
[[goal]]
figure = "die_area_um2"
max = 103000.0
