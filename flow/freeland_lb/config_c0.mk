# C0 STEPPING
# The 1 GHz stepping runs the top's flow with A0's settings, apart from those below. It reads
# the C0 slice's views.
SLICE_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))../..)/build/lb_slice_c0
include $(dir $(DESIGN_CONFIG))config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/freeland_lb_c0/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/freeland_lb_c0_func.sdc

# FLOORPLAN
# The broadcast's column repeaters and the counters' report registers are held to a band in
# the middle of the spine, so that the buses between them and the spine centre leave the edge
# rows to the slices' pin wires and the ring's hops (about 12% less overflow before the global
# router's extra rounds at placement).
export MIDDLE_BAND_ROWS = 8
export MIDDLE_BAND_PATTERN = ^u_(bcast\.column|util\.report)_

# Each slice takes its core reset from a register of its own, held beside its rst_n pin.
export SLICE_RESET_PATTERN = ^slice_rst_n\[%d\]
