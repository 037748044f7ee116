# C0 STEPPING
# The 1 GHz stepping runs the slice's flow with A0's settings, apart from those below.
include $(dir $(DESIGN_CONFIG))config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lb_slice_c0/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lb_slice_c0_func.sdc

# FLOORPLAN
# The top keeps A0's floorplan, so the slice keeps A0's outline and macro row whatever its
# synthesized area. The floorplan stops if the cells take more than 55% of that outline.
export FLOORPLAN_HEIGHT = 113.94
export FLOORPLAN_MACRO_Y = 22.14
export FLOORPLAN_UTILIZATION_MAX = 55
