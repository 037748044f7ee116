DT1: the D0 top's floorplan, spine and first global route
=========================================================

``make STEPPING=d0 final-top spine-demand slice-budgets THREADS=8`` on the
routed D0 slice, from commit 38009ce to d6bba49, with trial global routes
between the builds. The top holds A0's arrangement (two rows of four slices,
the upper row mirrored, the spine between them and a strip of 12 rows along
both die edges), drawn by the same floorplan script with D0's settings in
``flow/freeland_lb/config_d0.mk``. The slices have their ring bits in pairs
at the middle of the spine edge (DS1), so every hop of the ring runs one
slice pitch.

The plan asks for a first global route free of overflow before the router's
extra iterations. The figure below is the router's overflow after its first
maze round, ahead of any extra iteration (the second overflow line of
the global route's log), as in CT1. A trial is a global route with no extra
iterations (``global_route -congestion_iterations 0``) on the database after
the clock tree, which gives the same figure with a congestion report of the
overflowing gcell edges.

.. list-table::
   :header-rows: 1

   * - build or trial
     - overflow before extra iterations
   * - A0, T7
     - 401 tracks on 342 edges
   * - C0, CT1 (build 4)
     - 276 tracks on 243 edges
   * - D0, spine of 96 rows, channels of 10.1 um, A0's grid and placement
     - 35 tracks on 33 edges
   * - D0, 104 rows
     - 15 tracks on 15 edges
   * - trial, 104 rows, the clock's trunk delay of the final build
     - 38 edges, 19 of them horizontal
   * - the same, placement density 0.40
     - 27 edges
   * - the same, cells padded by 2 sites
     - 32 edges
   * - the same, padded by 4 sites at a density of 0.45
     - 15 edges, 14 of them on M6
   * - the same, padded by 4 sites at a density of 0.40
     - 166 edges, most of them vertical at the strips
   * - padded by 4 sites at 0.45, clock branches 8 row pairs off the middle
     - 25 edges
   * - M8 straps of 0.24 um in place of 0.48 um
     - 10 edges
   * - M8 straps of 0.24 um, padded by 4 sites at 0.45
     - 8 edges
   * - D0, 120 rows, channels of 5.06 um, M8 of 0.24 um, padded at 0.45
     - 1 track on 1 edge
   * - the same with the column repeaters in the spine's middle
     - 4 tracks on 4 edges
   * - trial, the repeaters 16 rows south of the middle
     - 0
   * - trial, the repeaters 16 rows north of the middle
     - 1 edge
   * - D0 as built (d6bba49): repeaters 16 rows south of the middle
     - **0**, and the router ran no extra iteration

The router's pattern routes, ahead of its first maze round, overflow far
more (the first overflow line): 10,319 tracks on 2,066 edges in the
built top, against 8,570 on 2,612 in A0's. The maze round clears them, and
the log then has no second overflow line and no extra iteration.

The trials on one floorplan differ by up to about 20 edges from small
changes of the clock tree and repair, so only the larger steps above were
taken as findings.

Causes
------

- Demand. On the placed 96-row top about 780 signal nets cross the worst
  cut of the spine, inside the counters west of the centre, against 945
  tracks of M4 and M6 (a share of 82%; ``spine_demand`` counts each net
  whose pins lie on both sides of a cut and whose box reaches the spine).
  The overflow of the 96- and 104-row builds lay there.
- The grid. Every trial's overflow on M6 lay in the gcell rows of the M8
  straps that cross the spine (y = 136.9, 145.4 and 153.9 um at 104 rows).
  Each M8 strap is stacked down to every M5 strap of its supply through M6
  and M7 pads as wide as the strap, which take about seven M6 tracks at each
  stack. Narrowing the M8 straps to 0.24 um took the trials from 38 edges to
  10, and with the padding from 15 to 8. Moving the
  clock branches off the middle row did not help (25 edges), so they were
  not the cause.
- Pin access. The rest lay on the spine's edge rows at the slices' spine
  edges (225 pins 0.356 um apart) and, at 120 rows, on M4 at x = 255.4 um
  on the north edge row, where 23 nets of the ring's hop from slice 7 to
  slice 6 passed the channel's corner.
- Column repeaters. Held to the middle of the spine (see Port budgets), they
  and their buses met the M8 pair on the die's centre line (4 tracks on M6
  at y = 147.6 to 149.3 um, x = 65 to 110 um). Halfway between two M8 pairs
  they leave no overflow.

The channels carry no rows and no wiring but the clock and reset trunk up
the centre one, so they were narrowed from 10.1 to 5.06 um, which leaves
room within the die's area goal for 120 spine rows (32.40 um, 1,181 tracks,
a share of 66.6% at the worst cut on the built top).

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (T7)
     - D0 first build (96 rows)
     - D0 as built
   * - die
     - 457.704 x 254.34 um, 116,412 um2
     - 351.054 x 290.52 um, 101,988 um2
     - 335.934 x 297.00 um, 99,772 um2
   * - channels, spine
     - 10.01 um, 19.98 um
     - 10.10 um, 25.92 um
     - 5.06 um, 32.40 um
   * - nets at the worst cut, share of M4 and M6
     - 732, 100.5%
     - 779, 82.4%
     - 787, 66.6%
   * - first global route before extra iterations
     - 401 tracks
     - 35 tracks
     - 0
   * - routed setup WNS, slow / hold WNS, fast (the flow's final report)
     - +76.9 / +9.5 ps
     - +118.0 / +8.8 ps
     - +117.0 / +8.1 ps

The A0 figure of nets at the worst cut comes from the same script run on
A0's placed top (``make spine-demand``); C0's read 753 nets on the same
spine.

Slice budgets from the top
--------------------------

The broadcast's column repeaters, left to the placer, settled near the
centre up to 140 um from the slices that they drive. The run from
``u_bcast.column_local[44]`` at x = 160 um to slice 4's ``bc_local[44]`` took
five buffers and an inverter and arrived 468 ps after the slices' mean clock
arrival, against the slice's budget of 300 ps. Held over their columns it
arrives within 314 ps. ``make STEPPING=d0 slice-budgets`` on the built top
(the slow corner, with extracted parasitics):

::

    slice_budgets reference_ps 539.9 period_ps 1176.0
    slice_budgets bc_* input top_part_ps 314.4 at u_slice0/bc_metric[4] budget_ps 350 margin_ps 35.6
    slice_budgets rst_n input top_part_ps 193.8 at u_slice3/rst_n budget_ps 200 margin_ps 6.2
    slice_budgets load_* output top_part_ps 350.0 at u_slice0/load_bytes[3] budget_ps 400 margin_ps 50.0

The broadcast budget was raised from C0's 300 ps to 350 ps and the reset
budget from 150 ps to 200 ps, and the slice was built again with them. The
reset's part rose from 145 ps to 194 ps in that rebuild: the reset register
of slice 3 is clocked 26 ps after the slices' mean and drives its pin through
a slew buffer, so the reset budget keeps only 6 ps of margin.

Clock
-----

The delay that brings the slices to their aim sits in the trunk ahead of the
first split: three delay cells on ``clk`` and two on ``ring_clk``, and none
on the slices' root. The flow's final report gives ``clk`` at 519.5 to
534.6 ps over the slices' flops (mean 526.1 ps) and 520.6 to 530.3 ps over
the top's registers at the slow corner, inside the window of 510 to 555 ps.
DT2 gives the flat clock-window check.

Not checked by this run: sign-off (DT2), and the trials' figures, which are
from trial routes that no build took further.
