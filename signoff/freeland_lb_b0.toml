include = "signoff/freeland_lb.limits.toml"
design = "designs/freeland_lb_b0.json"

# A run may point slice_views at another folder of slice views and GDS (-D slice_views=FOLDER).
[vars]
slice_views = "build/lb_slice_b0"

[files]
synth = "build/freeland_lb_b0/synth.v"
def = "build/freeland_lb_b0/final.def"
gds = "build/freeland_lb_b0/final.gds"

# DESIGN RULES
# The kit's deck drops each M1, M2 and M3 spacing marker that touches an edge of 36 nm or less,
# and reads only some windows of a large die. The own deck measures those layers' 18 nm at every
# edge, short ones included, over the whole die.
[decks]
own = ["signoff/metal_gaps.drc"]

# METAL-ONLY STEPPING
# B0 is the routed A0 top with spare cells wired into the drop flag and its read path.
[frozen]
start = "build/freeland_lb/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 changes only the metal from V1 up, so every cell, clock wire and pin stays as in A0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/freeland_lb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/freeland_lb_shift.sdc"]

# MACROS
# The copy of the Liberty has no power tables, so the 2 mW of the limits is the macro's whole power.
[[macro]]
name = "fakeregfile_128x64"
lib = "build/kit/fakeregfile_128x64.lib"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "lb_slice"
lef = "$slice_views/lb_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/lb_slice_ss.lib", typical = "$slice_views/lb_slice_tt.lib", fast = "$slice_views/lb_slice_ff.lib" }

# CROSSINGS
# The synchronizer flops stay off the scan chains, so shift has the same reset structure.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each synchronized in two stages and registered once"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack"]
reason = "four-phase handshake of the top's ring stage, each side through lb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.core_rst_n"]
to = ["u_ring.u_core_reset_sync.*"]
reason = "the ring stage sees the core reset as a level through lb_sync"

# The slice's timing view gives its core reset pin a check against ring_clk as well as clk.
[[crossing]]
scheme = "other"
from = ["u_reset_sync.core_rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice synchronizes its core reset into ring_clk in its own ring stage, which the slice's run checks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_addr", "u_ring.hold_data", "u_ring.core_data", "u_ring.core_error"]
reason = "held while the request is high, and taken only after the synchronized request or acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low, and the chains are stitched after placement"
