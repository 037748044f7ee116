# D0 STEPPING
# The three-lane stepping runs the top's flow with A0's settings, apart from those below. It
# reads the D0 slice's views.
SLICE_VIEWS ?= $(abspath $(dir $(DESIGN_CONFIG))../..)/build/lb_slice_d0
include $(dir $(DESIGN_CONFIG))config.mk

# DESIGN
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/freeland_lb_d0/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/freeland_lb_d0_func.sdc

# Each slice takes its core reset from a register of its own, held beside its rst_n pin.
export SLICE_RESET_PATTERN = ^slice_rst_n\[%d\]

# FLOORPLAN
# The spine is sized from its horizontal demand. On the placed top about 780 signal nets
# cross the worst cut, inside the counters west of the centre, where M4 and M6 give 20.8 and
# 15.6 tracks per um and M2 carries the cells' own wiring. At 96 rows (25.92 um, 945 tracks
# of M4 and M6) the first global route still overflowed by 35 tracks there, all short edges
# in the counters. 104 rows (28.08 um, 1,024 tracks) take the share down from 82% to 76%
# and keep the die, 292.68 um high, within its area goal.
export TOP_SPINE_ROWS = 104

# CLOCK TREE
# The delay that brings the slices' flops to their aim goes into the trunk ahead of the
# first split, so that its derate cancels in the skew.
export CLOCK_DELAY_IN_TRUNK = 1
