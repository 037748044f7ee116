# C0 STEPPING
# The 1 GHz stepping runs the slice's flow with A0's settings, apart from those below.
include $(dir $(DESIGN_CONFIG))config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lb_slice_c0/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lb_slice_c0_func.sdc
