CT1: the C0 top placed, its spine judged at global route, and routed
=====================================================================

``make STEPPING=c0 final-top THREADS=4`` on the routed C0 slice of CS3, at
commit 88b1c87 and then with the region fix below (commit named in the run
table). The top holds A0's outline, pins, channels and strips from the same
floorplan script, with C0's settings in ``flow/freeland_lb/config_c0.mk``:
each slice's reset register held to a box of 6 um by four rows in the spine
beside that slice's ``rst_n`` pin, and the broadcast's column repeaters and
the counters' report registers held to a band of eight rows in the middle of
the spine.

Spine at global route
---------------------

The plan asks for a first global route of the top free of overflow before
the router's extra iterations. No build reached that. The figure below is
the router's overflow after its first maze routing, before its extra
iterations (``GRT-9038`` in the global route's log); each build's extra
iterations then cleared it to zero, and detailed routing of every build
finished clean.

.. list-table::
   :header-rows: 1

   * - build or trial, same netlist unless stated
     - overflow, tracks on gcell edges
   * - A0, T7
     - 401 on 342
   * - C0 first build of the top (an RTL of CS2's runs b to e)
     - 329 on 292
   * - C0 at 88b1c87, no band (trial on the placed top)
     - 383
   * - the same, placement density 0.35 instead of A0's
     - 505
   * - the same, the broadcast's column repeaters in the middle band
     - 379
   * - the same, the column repeaters and the report registers in the band
     - 336
   * - the same, the ring's hops kept to M4 to M7
     - 1,029
   * - the same, the ring's hops kept to M5 to M7
     - 1,299
   * - C0 at 88b1c87 as built (band settings of the line above)
     - 383 on 318
   * - C0 with the band split round the reset box (build 2 below)
     - 270 on 242
   * - the same with the repair margins of build 4 below (the signed-off top)
     - 276 on 243

What limits it. A trial global route of the 88b1c87 top with no extra
iterations (``global_route -congestion_iterations 0`` on the tree's
database) put 244 of its 306 overflowing edges on M6, 26 on M4, 26 on M2,
9 on M3 and one on M5; M7 carried 0.48% of its capacity. By row, the worst
were the spine's north edge row (y = 135.66 um, 67 edges), the row below it
and the spine centre (y = 127.1 to 127.7 um), and by x, 125 to 200 um, west
of the centre (228.85 um). The nets on those edges:

- north edge: the ring's hops between the north slices (for example the 49
  bits from ``u_slice6`` to ``u_slice5/ring_in_data``), whose ends are both
  slice pins on the spine's edge. The ring order (3, 7, 6, 5, 4) and the
  pin order are A0's and frozen, so each hop runs one slice pitch (about
  117 um) along the edge row;
- the spine centre: the load reports into the counters' report registers
  (``u_util.report_bytes``) and the broadcast columns
  (``u_bcast.column_local``, ``column_uplink``);
- x from 125 to 200 um: the counters, ``u_util``, 7,276 cells placed from 92
  to 332 um with their mean at 169 um, where the load reports of the west
  slices, the broadcast and the counters' own wiring meet.

The spine is 19.98 um high between the slices, and the slices close M2 to
M6 over their outlines, so the top's horizontal tracks are those of M2, M4
and M6 in the spine alone, which the router already has whole (adjustment
0). M8 and M9 carry power by the specification. Holding the ring's hops to
higher layers took tracks from the other buses and tripled the overflow; a
lower placement density spread the counters into the edge rows and raised
it. The band took the report and broadcast buses off the edge rows (383 to
336 in the trials), and with the band split round the reset box the built
top read 270, and 276 with build 4's repair.
The overflow left is a few percent of the spine's horizontal tracks at the
north edge row and west of the centre, and is set by the frozen pin and
ring order and the spine's height, which the held outline fixes.

Region fix
----------

The first whole sign-off of the top at 88b1c87 failed one item:

::

    FAIL  placement    3 of 4 items passed, 53 s
            fail legal: check_placement: region placement (9): rebuffer1946, rebuffer1947 and 7 more

The nine cells were the reset synchronizers (the ``resets`` box at the die
centre) and two buffers on their nets. The middle band ran the whole width
of the spine and so crossed the reset box, and a place on the die belongs to
one region only, so the check found the reset cells in the band's region.
The floorplan script now takes each region as a list of boxes, and the band
leaves out the reset box's x range. A0's regions are the same boxes as
before, and A0's top rebuilds to the same GDS (checked by its sum). The run
was stopped there, and the top was built again (build 2 below).

Timing of the routed top
------------------------

Each build was routed and timed by the flow's final report (each slice by
its view, one corner a session) and by the project's flat timing (both
levels' netlists and parasitics, ``make STEPPING=c0 flat-timing``). Builds
3 and 4 ran in a second checkout of the same commit with the changes in its
work tree.

.. list-table::
   :header-rows: 1

   * - build
     - flow setup, slow
     - flow hold, fast
     - flat setup, slow
     - flat hold, fast
     - top cells, SLVT
   * - 1: 88b1c87
     - +10.8 ps
     - +9.3 ps
     - +3.5 ps (checks of an earlier build of the same commit)
     - +2.4 ps
     - 24,375, 6.6%
   * - 2: region fix
     - +24.8 ps
     - +2.1 ps
     - -14.0 ps
     - not run (the slow corner failed first)
     - 24,375 cells at 1, 6.8%
   * - 3: setup margin 50 ps, hold margin 25 ps
     - +45.9 ps
     - -0.3 ps
     - +5.3 ps
     - +7.7 ps
     - 26,908, 11.1%
   * - 4: as 3, hold repaired again on the aimed clocks with a setup
       margin of 10 ps (the signed-off top)
     - +11.6 ps
     - +15.3 ps
     - +3.6 ps
     - +8.5 ps
     - 27,031, 11.0%

Build 2 failed flat timing at the slow corner on eight paths (TNS -57.1 ps)::

    flat_timing slow worst block slack_ps -14.0 from slice_rst_n[6]$_DFF_P_/QN to desc6_ready[3]

The path runs from slice 6's reset register (clocked at 566.2 ps, 34 ps after
the top registers' mean) through an ``INVx1`` to the slice's ``rst_n`` pin,
174 ps through the slice to ``desc_ready``, then through the port's output
buffer and four hold buffers (125 ps at the slow corner) to the port. The
flow's report read the same arrival (1,020.8 ps) but +24.8 ps of slack,
because its capture reference is a top register (``u_util.report_bytes``)
that shares the register tree with the launching register and so gives
52.5 ps of common-path credit; flat timing takes a register inside a slice
as the reference (7.8 ps of credit). The neighbour that reads the port shares
none of the tree, so the flat figure is the nearer one. The flow's setup
margin of the C0 top was raised from 10 to 50 ps to cover the difference.

The whole sign-off of build 2 (stopped once its verdict was clear) failed
``slack`` on hold at the fast corner::

    fail hold/func/FF: -0.003505 ns (at least 0), dec1_ready[0] to u_slice1/dec_ready[0]; 2 of 6769 endpoints miss, by 0.006946 ns in all

where the flow had read +2.1 ps: routing took 7.9 ps from the global routes'
+10.0 ps, and sign-off read 5.6 ps less than the flow. The path is the port,
its input buffer and the slice pin, whose view asks 135.5 ps of hold. The
hold margin was raised from 10 to 25 ps. In build 3 the repair on the global
routes stopped at +8.0 ps of hold on the decision ports, because their setup
slack (+34.2 ps there) lay under the 50 ps setup margin, which the hold
repair will not cross. Build 4 repairs hold once more after the clocks are
aimed, with the flow's hold margin and a setup margin of 10 ps
(``GRT_HOLD_SETUP_MARGIN``), so the decision ports' narrow window is shared
between the two.

Before the stop, build 2's sign-off had passed every other item it reached:
placement, size, grid, structure, design, macros, parasitics, electrical,
crossings, corners, frozen, equiv, exceptions, constrained, gatesim (24 of
24), sdc, power, routing, ir and lvs; drc had not finished.

Build 4 costs 2,656 cells more than build 1 at the top, nearly all hold
buffers, and its spares are 1.92% of the routed top's other cells (target
2.0% +/- 0.5, ``make STEPPING=c0 check-top``).
