# D0 STEPPING
# The three-lane stepping runs the slice's flow with A0's settings, apart from those below.
include $(dir $(DESIGN_CONFIG))config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lb_slice_d0/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lb_slice_d0_func.sdc

# PINS
# The ring's input and output bits stand in pairs at the middle of the spine edge, so that
# every hop of the ring at the top is one slice pitch long.
export SLICE_RING_PINS = middle

# FLOORPLAN
# The slice keeps D0's outline of 80.19 x 129.06 um, inside its area goal of 10,400 um2, where
# the utilization target alone would add a pair of rows for a few more cells. The floorplan
# stops if the cells take more than 55% of that outline.
export FLOORPLAN_HEIGHT = 129.06
export FLOORPLAN_UTILIZATION_MAX = 55

# The macro row follows from D0's own band, not from A0's place.
unexport FLOORPLAN_MACRO_Y
