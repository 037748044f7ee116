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

# REPAIR
# The top's repair times each slice by its view, and a port budget counts from a top register
# near the mean arrival, which shares most of the tree with the top's other registers. A path from
# a slice's reset register through the slice to a desc_ready port then gets about 45 ps of
# common-path credit that the block timed flat, against a register inside a slice, does not give
# (flat -14.0 ps where the flow read +24.8 ps). The setup margin covers that difference.
export SETUP_SLACK_MARGIN = 50

# Routing took 8 ps of hold from the global routes' figure on the ports into the slices, and
# sign-off read a further 5.6 ps less than the flow (-3.5 ps at dec1_ready[0]), so the hold
# margin is raised to match.
export HOLD_SLACK_MARGIN = 25

# The flow's repair on the global routes waits for top_post_grt.tcl, which aims the clocks
# first. Run ahead of the aim, on clocks still about 10 ps late, it padded the desc_ready ports
# for hold with slower cells than it picks behind the aim, and the path from a slice's reset
# register through the slice to desc1_ready[1] missed setup by 5.2 ps in flat timing, where it
# keeps 45.7 ps behind the aim. At A0 and D0 the repair ahead of the aim left more margin than
# behind it, so they keep the flow's order.
export SKIP_INCREMENTAL_REPAIR = 1

# The decision ports' window between setup and hold is narrower than these two margins, so hold
# is repaired once more on the aimed clocks with a setup margin of 10 ps.
export GRT_HOLD_SETUP_MARGIN = 10
