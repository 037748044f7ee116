L3: the tops laid out again with spaced clock branches
======================================================

R9 found the C0 top over the clock window in the own check: 380 ``clk``
pins over 595 ps late-derated (599.6 ps at the latest) and 100.2 ps of
derated skew. This record traces the cause, gives the trials that led to the
mend and the final builds of the three tops and of B0's top. The slices are
not touched: their settings and inputs are those of L2, and their stages
were not run again.

Every build ran with four threads, in its own clone with its own ``build/``
seeded with L2's slice folders, and a top took about 4 minutes from
floorplan to GDS. The trials ran on 41b8279 with the changes named; the
final builds on ed32c36 (flow) and 189a991 (the A0 list out of the build).

Cause
-----

The top's flow aims the slices' clock pins and the top's registers twice:
in the tree's step on placement estimates and in the global route's hook on
the global routes. A script of this run timed each buffer of the slices'
branches at the slow corner on L2's C0 top, on the global routes
(``grt.odb``, estimated) and on the final database with its extracted
parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - point on ``clk``
     - global routes
     - routed and extracted
   * - trunk buffer input
     - 28.6
     - 30.1
   * - slices' buffer output
     - 138.4
     - 143.9
   * - west and east buffers, inputs
     - 156.5, 158.4
     - 167.4, 167.5
   * - west and east buffers, outputs
     - 204.6, 206.3
     - 221.2, 218.4
   * - slice pins, columns 0 to 3
     - 237.4, 238.5, 237.1, 236.5
     - 255.2, 260.6, 251.8, 249.8

The branch nets were routed straight on M6 (234 um from the slices' buffer
to the west and east buffers, and 117 um from each of those to its
columns), as on A0. The added delay is capacitance: the wires of the two
spine-long branch nets and the loads of the buffers that drive them, which
took 1.0 to 5.7 ps more than estimated on each buffer and 5.4 ps more on
the 234 um net. The spine's signal wires beside the clock branches give a
coupling that the estimate does not foresee, and more so where the spine
is most crowded: west of the centre at C0 (columns 0 and 1, 17.8 and
22.1 ps over the estimate), and by 6 to 8 ps on A0's western columns,
where its eastern ones landed 1 ps early. D0's routed pins landed 3 to 4 ps before
its estimate.

Trials
------

Each trial changed the flow as named and built the top from its tree step
to GDS, then ran ``make clock-window`` and ``make flat-timing`` for its
stepping. Figures in ps; "aim" is the slices' pin target of the global
route's hook, "pins" the routed mean of the eight slice pins.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - pins (aim)
     - clock window, latest late-derated / derated skew
     - flat setup, slow / flat hold, fast
   * - 1, C0
     - branch nets at twice the width and twice the spacing
     - 265.7 (243.9)
     - not run; the flow's fast hold -6.0
     - not run
   * - 2, C0
     - twice the spacing, the layer's own width
     - 241.4 (243.9)
     - 583.9 / 89.7, PASS
     - -5.2 at ``desc1_ready[1]``, -2.3 at ``desc5_ready[1]`` / +8.8
   * - 3, C0
     - as 2, hold repair on the aimed clocks with a setup margin of 25 or
       18 ps (``GRT_HOLD_SETUP_MARGIN``, 10)
     - 244.7 at the hook in both
     - 583.7 / 89.6
     - -6.2 in both / +8.8
   * - 4, C0
     - as 2, setup margin 60 or 70 ps (``SETUP_SLACK_MARGIN``, 50)
     - 245.1, 244.4 at the hook
     - 589.0 / 94.6, 580.8 / 87.2
     - +0.8, -6.6 / +8.8
   * - 5, A0
     - as 2
     - 232.0 (233.5)
     - 574.3 / 78.0
     - +29.2 / +5.3
   * - 6, D0
     - as 2
     - 235.5 (236.2)
     - 576.4 / 69.4
     - +116.9 / +3.3
   * - 7, C0
     - as 2, with the flow's repair on the global routes behind the aim
     - 243.4 (243.9)
     - 587.9 / 95.5, PASS
     - +6.8 / +8.8
   * - 8, A0
     - as 7
     - 231.2 (233.5)
     - 575.8 / 80.0
     - +28.1 / +2.5
   * - 9, D0
     - as 7
     - 234.9 (236.2)
     - 576.2 / 69.8
     - +60.0 / +3.0

Twice the width added more capacitance than it took off resistance, and
the hook could not bring the pins to the aim (trial 1). Twice the spacing
brought the routed pins within 2.5 ps of the aim at every stepping, and
the spread of the eight pins fell from 10.8 to 5.8 ps at C0, 9.2 to 1.5 ps
at A0 and 4.0 to 1.5 ps at D0.

With the pins on their aim, C0's flat timing missed setup from a slice's
reset register through the slice to two ``desc_ready`` ports (trial 2). In
L2 the slices' flops landed about 9 ps after the top's registers, which
gave those paths their +6.1 ps. Trials 3 and 4 moved the margins of the
flow's repair, and their results did not follow the margins, so the paths
were read instead. On the tree step's database ``desc1_ready[1]`` had no
hold buffer and +25.4 ps of hold at the fast corner in the flow's timing.
On the global routes it had four (hold13112, hold12787, hold18129 and
hold13568, BUFx4 and BUFx2 of the RVT flavour, 144 ps at the slow corner),
inserted in the global route step. That step's repair runs ahead of the
hook that aims the clocks, when the top's registers stood 9.4 ps and the
slice pins 10.9 ps later than aimed. In trial 2's final layout every
``desc_ready`` port kept 73.8 to 100.7 ps of hold at the fast corner in
flat timing with those buffers in, and the flow's own timing gave
``desc1_ready[1]`` 77.9 ps.

With that repair moved behind the aim (trial 7) the port is padded again,
by four SLVT BUFx3 and two RVT BUFx2, which cost less delay:
``desc1_ready[1]`` keeps +45.7 ps of setup and +73.5 ps of hold at the
fast corner in flat timing, and the worst setup of the block is +6.8 ps
from ``dec1_ready[0]`` into slice 1. At A0 and D0 the same order cost flat
margin (trials 8 and 9 against 5 and 6), so only C0 takes it.

Mend
----

ed32c36 gives the branch nets a rule with twice each layer's spacing at its
own width (``CLOCK_BRANCH_SPACING`` in the top's settings,
``flow/scripts/top_post_cts.tcl``). C0 sets ``SKIP_INCREMENTAL_REPAIR``, and
``flow/scripts/top_post_grt.tcl`` then runs the flow's repair of design
rules and timing on the global routes after the aim, ahead of C0's own hold
repair. A0 and D0 run their repair as before.

189a991 takes the A0 top's route repair out of the build. Its list named
``net5141``, the scan net from ``load_slew5265`` to slice 5's ``scan_in[0]``
in L2's layout. In the new layout ``net5141`` joins ``load_slew5282`` to
``output1621``, so the list no longer fits the layout. Sign-off's DRC of
the new A0 top found no marker in the windows that it drew (R11). The list
and the script are in ``eco/route_repair/`` and run at eded161.

Final builds
------------

All three tops and B0's were built on 189a991 in the main clone. The A0, C0
and D0 tops came out with the same routed database as trials 5, 7 and 6
(equal MD5 sums of ``route.odb``). The figures are the flow's own final
reports; sign-off's and the own checks' figures are in R11.

.. list-table::
   :header-rows: 1

   * - level
     - cells, routed
     - setup, slow
     - hold, slow / fast
     - first global route after its maze round
     - DRC after detailed routing
   * - A0 top
     - 23,717, 2,916.5 um2
     - +26.7 (L2 +30.4)
     - +26.8 / +9.4
     - 387 tracks on 329 edges, none after the extra iterations
     - 0
   * - B0 top
     - 23,717
     - +25.7
     - +26.8 / +9.4
     - (A0's routes)
     - -
   * - C0 top
     - 27,261, 3,161.9 um2
     - +11.9 (L2 +15.8)
     - +50.2 / +13.4
     - 400 tracks on 336 edges, none after the extra iterations
     - 0
   * - D0 top
     - 21,196, 2,705.8 um2
     - +116.9 (L2 +93.9)
     - +26.4 / +8.9
     - 4 tracks on 4 edges, none after the first extra iteration
     - 0

Clock arrivals at the slow corner, in ps, from the final reports. "Aim" is
the global route hook's target for the slice pins and for the top's
registers.

.. list-table::
   :header-rows: 1

   * - top
     - ``clk`` slice pins, aim / routed
     - slice flops, mean and range
     - top registers, aim / routed mean and range
   * - A0
     - 233.5 / 232.0 (231.3 to 232.8)
     - 530.5 (523.8 to 538.1)
     - 531.3 / 531.0 (524.3 to 537.2)
   * - C0
     - 243.9 / 243.4 (238.8 to 247.6)
     - 531.5 (521.1 to 548.5)
     - 532.8 / 526.7 (519.8 to 537.3)
   * - D0
     - 236.2 / 235.5 (234.8 to 236.3)
     - 531.3 (524.7 to 536.8)
     - 533.5 / 532.2 (528.3 to 537.4)

B0's metal-only change on the new A0 layout used 19 spare cells at the top,
touched and rerouted 41 nets, moved 11 others in the router and left the
clock nets unchanged, with no wiring fault or antenna violation.

Left as they are
----------------

- The C0 top's registers landed 6.1 ps before their aim, where the slice
  pins landed on theirs. The register tree is the tree builder's and keeps
  its default spacing apart from the root nets. This widens C0's derated
  skew to 95.5 ps against 100 ps.
- C0's repair behind the aim leaves the top with 713 more cells than L2's
  (27,261 against 26,548).
- The flow pads the ``desc_ready`` ports of C0 for hold, where flat timing
  and the flow's own final timing give them over 70 ps of hold to spare at
  the fast corner. The repair's stage constraints hold the reference
  register of the port budgets as chosen after the tree; the cause was not
  traced further.
- The first global routes still overflow after their maze round at the A0
  and C0 tops (387 and 400 tracks) and by 4 tracks at D0, and the extra
  iterations clear them, as in L2.
- The congestion maps of the tops were not read for this record.
