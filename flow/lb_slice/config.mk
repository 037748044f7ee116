PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = lb_slice
export DESIGN_NICKNAME = lb_slice
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lb_slice/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lb_slice_func.sdc

# LIBRARIES
# LVT is listed first, so the flops, clock buffers, taps and ties are LVT. The table macro is
# read from the run-time copy of its Liberty that has no power tables.
export ASAP7_USE_VT = LVT RVT SLVT
export MACRO_LIB = $(PROJECT_ROOT)/build/kit/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The floorplan script replaces the flow's first outline, keeps its utilization of 54% and
# takes the width from the macro row. It runs in the place of a footprint, which also keeps
# the flow from moving the pins later, and it places the taps, so the tap step does nothing.
export CORE_UTILIZATION = 54
export FOOTPRINT_TCL = $(SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins.tcl
export TAPCELL_TCL = $(FLOW_HOME)/scripts/noop.tcl
export PDN_TCL = $(SCRIPTS)/pdn.tcl

# The slice keeps the outline and macro row of the RTL freeze, 106.92 x 113.94 um with the
# macros at y 22.14 um, whatever its synthesized area, because the top's outline and pins are
# fixed in the chip. The floorplan stops if the cells take more than 55% of that outline.
export FLOORPLAN_HEIGHT = 113.94
export FLOORPLAN_MACRO_Y = 22.14
export FLOORPLAN_UTILIZATION_MAX = 55

# PLACEMENT
# The spare groups come after a first placement, and the scan chains are stitched by the
# places of their flops before the flow's own placement.
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# The leaves hold the slew at the flops to 60 ps at the slow corner, about 40 ps at the
# typical one. No skew is spent on purpose, so that repair keeps the tree as it is built.
# The tool's own words for both come in CTS_TOOL_ARGS.
export CLOCK_SINK_SLEW = 60
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export MACRO_CLOCK_BUFFERS = $(foreach size,2 3 4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_L)
export CLOCK_DELAY_CELLS = $(foreach size,2 3 4 5,BUFx$(size)_ASAP7_75t_L)

# The flops and macros are aimed at the slice's share of the insertion window at the slow
# corner. The aim is taken on placement estimates, which read the routed clk tree 10 to
# 15 ps slow, so it lies above the 293 ps of the budget, and the routed slice lands near
# 300 ps.
export CLOCK_INSERTION_TARGET = 308

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so repair waits until post_cts.tcl
# has read the constraints again behind the tree. Repair covers both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# GLOBAL AND DETAILED ROUTING
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/post_grt.tcl
export GLOBAL_ROUTE_SLACK_FLOOR = -10

# REPORTS
# The stage reports time one corner a session, the typical one for the clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export SKIP_REPORT_METRICS = 1
