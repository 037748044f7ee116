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
# of M4 and M6, a share of 82%) the first global route overflowed by 35 tracks there, and at
# 104 rows (28.08 um, 76%) by 15. The channels carry nothing but the clock and reset trunk in
# the centre one, so they are narrowed to about 5 um, which leaves room within the die's area
# goal for 120 rows (32.4 um, 1,180 tracks, a share of about 66%).
export TOP_CHANNEL = 5.0
export TOP_SPINE_ROWS = 120

# The grid's M8 straps are stacked down to the M5 straps through M6 pads as wide as the
# strap, and the overflow left at 104 rows lay on M6 in the rows that those pads cross. At
# 0.24 um the pads take half as many M6 tracks.
export TOP_M8_WIDTH = 0.24

# The broadcast's column repeaters are held over their columns. Left to the placer they
# settled near the centre, up to 140 um from the slices that they drive, and the run to the
# slices took 468 ps of the 300 ps budget through five buffers. Their band lies 16 rows
# (4.32 um) south of the spine's middle, halfway between two M8 pairs, because in the middle
# it met the M8 pair on the die's centre line and the first global route overflowed there
# by 4 tracks on M6.
export BROADCAST_COLUMNS = 1
export BROADCAST_COLUMN_OFFSET = -16

# PLACEMENT
# The counters settle in a dense block west of the centre, inside which the rest of the
# overflow lay. Padding every cell by four sites in global placement, at a density of 0.45,
# spreads them, and a trial global route on the 104-row top overflowed on 932 edges before
# the router's maze rounds in place of 3,532 at A0's density and no padding.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4
export PLACE_DENSITY = 0.45

# CLOCK TREE
# The delay that brings the slices' flops to their aim goes into the trunk ahead of the
# first split, so that its derate cancels in the skew.
export CLOCK_DELAY_IN_TRUNK = 1
