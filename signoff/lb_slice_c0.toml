include = "signoff/lb_slice_c0.limits.toml"
design = "designs/lb_slice_c0.json"

[files]
synth = "build/lb_slice_c0/synth.v"
def = "build/lb_slice_c0/final.def"
gds = "build/lb_slice_c0/final.gds"

# DESIGN RULES
# The kit's deck drops each M1, M2 and M3 spacing marker that touches an edge of 36 nm or less,
# and reads only some windows of a large die. The own deck measures those layers' 18 nm at every
# edge, short ones included, over the whole die.
[decks]
own = ["signoff/metal_gaps.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lb_slice_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lb_slice_shift.sdc"]

# MACROS
# The copy of the Liberty has no power tables, so the 2 mW of the limits is the macro's whole power.
[[macro]]
name = "fakeregfile_128x64"
lib = "build/kit/fakeregfile_128x64.lib"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Descriptor links, with the top's port buffer, strip wire and clock offset added
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Decision links, with the top's port buffer, strip wire and clock offset added
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Broadcast from the top's repeater registers in the spine
[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Core reset from the slice's own reset register in the spine, beside the pin
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.150]

# Load reports to the input registers of the utilization counters
[[timing.port]]
name = ["load_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Register ring and ring reset, on ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack"]
reason = "four-phase handshake of the ring stage, each side through lb_sync"

# rst_n is a clk input from the top's reset register, so only its path into the ring stage is listed.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_core_reset_sync.*"]
reason = "the ring stage sees the core reset as a level through lb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data", "u_ring.core_data", "u_ring.core_error"]
reason = "held while the request is high, and taken only after the synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]",
  "desc_data[30]", "desc_data[31]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
  "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]",
  "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[118]", "desc_data[119]",
  "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"
]
reason = "bits 31 to 22 of each descriptor word are ignored, as the interface specification states under Word formats"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low, and the chains are stitched after placement"
