L4: the tops laid out again around the slices' grid beyond their outline
========================================================================

Release 1.5's A0, B0 and C0 tops each held one M3 gap of 14 nm, against the
kit's 18 nm (M3.S.1), which sign-off's DRC did not show. This record gives
the measurement, the cause, the mend and its two builds, and the figures of
the final builds of the four tops. The slices, the RTL, the testbench, the
constraints and the top's settings are release 1.5's; the slices' stages
were not run again, only their views.

Every build ran with four threads in the main clone's ``build/``, which had
been rebuilt from 0efa596 (release 1.5's files) first: the four slices and
the A0, B0 and C0 tops came out with R11's SHA-256 sums. The final builds
ran on 45c0eac.

Measurement
-----------

Sign-off's ``drc`` runs the flow's KLayout deck on a fifth of a top's
windows, and that deck's M1.S.1, M2.S.1 and M3.S.1 rules drop every marker
that touches an edge of 36 nm or less, so a gap at a line end goes
unmeasured. ``signoff/metal_gaps.drc`` (b11e2b1) measures 18 nm between any
two edges of M1, M2 and M3 over the whole die, pin shapes included, and
each sign-off configuration now runs it under ``decks.own``. On release
1.5's layouts it took 80 s and 0.9 GB a top and found:

.. list-table::
   :header-rows: 1

   * - level
     - markers
     - place (um)
   * - ``freeland_lb`` (A0)
     - 1, M3.S.1
     - edges at y 117.197 (x 334.573 to 334.613) and 117.211 (x 334.584
       to 334.602)
   * - ``freeland_lb_b0``
     - 1, M3.S.1
     - the same as A0
   * - ``freeland_lb_c0``
     - 1, M3.S.1
     - edges at y 117.197 (x 122.605 to 122.645) and 117.211 (x 122.616
       to 122.634)
   * - ``freeland_lb_d0``
     - none
     -
   * - ``lb_slice``, ``lb_slice_b0``, ``lb_slice_c0``, ``lb_slice_d0``
     - none
     -

These are the places that the report named. D0's release 1.5 top, rebuilt
from 0efa596 in a clone of its own with R11's SHA-256 sum, has no marker,
nor has its slice.

Cause
-----

At each place a VIA23 of the top's router (its M3 pad from y 117.211 to
117.239) stands 14 nm above the M3 pad of a via stack of the slice's grid
(VIA23 and VIA34 up to the M5 strap, its M3 from 117.163 to 117.197). The
stack sits on the rail of the slice's north edge at y 117.18 (slice 2 at
A0, slice 1 at C0), and its M3 reaches 17 nm beyond the slice's outline.

The slice's grid reaches beyond the outline on every edge rail that joins a
strap. Listed from the slice database, in nm beyond the north and south
edges:

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
   * - beyond the outline
     - 9 (rails)
     - 9 (rails)
     - 17 (39 stacks)
     - 12 (39)
     - 23 (39 strap ends)

The abstract writer covers each layer a little beyond the outline (23 nm),
but the flow cut those obstructions back to the outline, so that the top
could reach the pins on the slice's edges. That also hid the grid's metal
beyond the outline from the top's router, which kept 18 nm from the
outline (31 nm at the places above), not from the metal.

Mend and trials
---------------

``views.tcl`` now lists each routing-layer shape of the slice's grid that
reaches beyond the outline, from the database (281 shapes in the A0 slice,
with their cuts inside that metal), and stops if a signal wire reaches
beyond it; ``clip_abstract.py`` adds them back, merged, as obstructions of
their own after the cut (45c0eac).

.. list-table::
   :header-rows: 1

   * - build
     - obstructions beyond the outline
     - result
   * - 1, A0, C0 and D0
     - touching the outline's obstruction
     - global route stopped in pin access (DRT-0073): 40 pins of A0's and
       C0's slices and 2,804 of D0's had no access point
   * - 2, A0, C0 and D0, then B0
     - one database unit off the outline
     - routed, no pin without access, the own deck finds no marker

In build 1 each added obstruction joined the outline's, and the router
takes the largest rectangles of the joined shape. A strap's end beyond one
edge then reads as a rectangle 120 nm wide across the whole block, whose
wide-metal spacing (72 nm on M5) covers the pins that stand 24 nm beside
that strap's column on the opposite edge. The 40 pins of A0 (five a slice,
such as ``ring_out_data[7]`` and ``bc_local[10]``) are each 24 nm from a
strap end on the opposite edge. D0's 2,804 were not traced one by one. The
unit left open in build 2 is narrower than any spacing, so no wire can
enter it.

Final builds
------------

Figures in ps from the flow's final reports at the slow corner, hold also
at the fast corner; sign-off's and the own checks' figures are in R12.

.. list-table::
   :header-rows: 1

   * - level
     - cells, routed
     - setup, slow
     - hold, slow / fast
     - first global route after its maze round
     - DRC after detailed routing
     - own deck
   * - A0 top
     - 23,690, 2,930.5 um2
     - +33.2 (L3 +26.7)
     - +27.0 / +7.1
     - 493 tracks on 411 edges (L3 387 on 329), none after the extra
       iterations
     - 0
     - 0 markers
   * - B0 top
     - 23,690
     - +33.2
     - +27.0 / +7.1
     - (A0's routes)
     - -
     - 0 markers
   * - C0 top
     - 27,139, 3,161.5 um2
     - +10.2 (L3 +11.9)
     - +40.0 / +10.0
     - 441 tracks on 351 edges (L3 400 on 336), none after the extra
       iterations
     - 0
     - 0 markers
   * - D0 top
     - 20,997, 2,677.7 um2
     - +123.1 (L3 +116.9)
     - +29.2 / +7.9
     - 2 tracks on 2 edges (L3 4 on 4), none after the first extra
       iteration
     - 0
     - 0 markers

B0's metal-only change on the new A0 top used 19 spare cells, touched and
rerouted 41 nets, moved 32 others in the router and left the clock nets
unchanged, with no wiring fault or antenna violation.

Clock arrivals at the slow corner, in ps, from the final reports:

.. list-table::
   :header-rows: 1

   * - top
     - ``clk`` slice pins, aim / routed
     - slice flops, mean and range
     - top registers, aim / routed mean and range
   * - A0
     - 233.5 / 228.3 (227.3 to 229.3)
     - 526.8 (519.8 to 534.6)
     - 531.2 / 529.3 (526.2 to 533.7)
   * - C0
     - 243.9 / 237.0 (232.0 to 240.5)
     - 525.1 (514.3 to 541.4)
     - 531.2 / 529.1 (524.6 to 535.9)
   * - D0
     - 236.2 / 236.3 (235.0 to 237.7)
     - 532.1 (524.9 to 538.2)
     - 533.3 / 533.8 (528.1 to 537.7)

The own checks on these builds (``make clock-window flat-timing`` at each
stepping) passed; their figures are R12's, whose builds gave the same
layouts.

Left as they are
----------------

- The routed slice pins of A0 and C0 land 5.2 and 6.9 ps before the global
  route's aim, where L3's landed within 1.5 ps. Both clock windows keep
  more margin than in L3 (C0's derated skew 84.5 ps against 95.5), but the
  cause of the move was not traced.
- The first global routes of the A0 and C0 tops overflow more after their
  maze round than in L3, and the extra iterations still clear them.
- The own deck measures the 18 nm of S.1 at every edge. The larger spacings
  that the kit sets at short edges (M1 to M3 S.2 to S.5, 25 to 31 nm) are
  left to the flow's deck, on the windows that sign-off draws.
- The congestion maps of the tops were not read for this record.
