PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/lb_slice

# DESIGN
export DESIGN_NAME = freeland_lb
export DESIGN_NICKNAME = freeland_lb
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/freeland_lb/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/freeland_lb_func.sdc

# LIBRARIES
# LVT is listed first, so the flops, clock buffers, taps and ties are LVT. Each slice is a
# hardened block, read from its abstract and from its timing model at each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/lb_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/lb_slice_ss.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lb_slice_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lb_slice_ff.lib

# FLOORPLAN
# The floorplan script draws the outline from the slices, places them and the taps, swaps
# the flops for scan flops and holds the feedback and reset registers to their places in the
# spine. CORE_UTILIZATION only lets the flow make its first outline, which the script
# replaces. The bump pins are added once the grid is built.
export CORE_UTILIZATION = 30
export FOOTPRINT_TCL = $(SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(FLOW_HOME)/scripts/noop.tcl
export PDN_TCL = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(SCRIPTS)/top_bumps.tcl

# PLACEMENT
# The spare groups are added after global placement, beside the merge and the register file
# where they have settled, and the top's scan flops are then stitched into the chains behind
# slice 7 by their places, so that the slices' scan inputs stay as the RTL joins them.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_spares.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The tree builder takes the top's own registers. The slices' clock pins get branches of
# their own along the spine, and the registers' tree gets a chain of delay cells that brings
# it to the mean of the slices' flops. The pins of each clock are aimed so that the slices'
# flops land at CLOCK_SLICE_FLOP_TARGET on average at the slow corner, with the slice's own
# latency from its final timing report. The tree's step aims on placement estimates, and the
# global route's hook aims again on the global routes. The flops of clk spread about 15 ps
# either side of their mean and reach about 1.07 times their arrival with the late derate, so
# a mean of 532 ps keeps the latest under the 595 ps cap with about 10 ps to spare, and the
# earliest above the window's 510 ps. The branches to the slices keep twice the spacing from
# other wires, so that the routed branches land where the global routes' estimate aims them.
export CLOCK_SINK_SLEW = 60
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(SCRIPTS)/top_post_cts.tcl
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_BRANCH_BUFFERS = $(foreach size,4 6f 8 10 12,BUFx$(size)_ASAP7_75t_L)
export CLOCK_DELAY_CELLS = $(foreach size,2 3 4 5,BUFx$(size)_ASAP7_75t_L)
export CLOCK_SLICE_FLOP_TARGET = 532
export CLOCK_BRANCH_LAYERS = M6-M7
export CLOCK_BRANCH_SPACING = 2
export SLICE_CLOCK_REPORT = $(SLICE_VIEWS)/final.slow.rpt

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so repair waits until
# top_post_cts.tcl has read the constraints again behind the tree. Repair covers both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# GLOBAL AND DETAILED ROUTING
# With the platform's quarter kept back on every layer, the spine's horizontal layers overflow
# by a track on about a thousand edges west of the centre. With a tenth or a twentieth kept
# back on M2 one edge there still overflowed after repair, so M2, M4 and M6 keep nothing.
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_grt.tcl
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = M2 0 M3 0.25 M4 0 M5 0.25 M6 0 M7 0.25
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_post_grt.tcl
export GLOBAL_ROUTE_SLACK_FLOOR = -10

# FINISHING
# The slices come into the GDS from their own, which holds the table macros as empty cells.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/top_final_report.tcl

# REPORTS
# The stage reports time one corner a session, the typical one for the clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/lb_slice_tt.lib
export SKIP_REPORT_METRICS = 1
