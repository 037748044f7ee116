DT2: the D0 top routed and signed off
=====================================

``make STEPPING=d0 final-slice views-slice final-top`` into an empty build
folder at commit 5d93d10, whose D0 inputs are those of d6bba49 (DT1), then
``make b0-sources``, ``signoff run signoff/freeland_lb_d0.toml --record``
beside the slice's run (DS2), and the project's own checks (``make
STEPPING=d0 -k`` of every own check with its fault case, then ``ir-sum``
and ``ir-sum-fault`` once the sign-off reports were in). This build ran at
the flow's default of four threads, where DT1's ran at eight, and gave the
same figures: 21,056 cells, +117.0 ps of setup at the slow corner and
+8.1 ps of hold at the fast corner in the flow's final report.

The sign-off run took 21.3 minutes and peaked at 7.5 GB in one process. Its
rows of ``runs/signoff.csv`` were committed in ff01023.

Sign-off
--------

Verdict::

    SIGNOFF OPEN freeland_lb_d0 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=12922 die_area_um2=99772 cell_area_um2=2684.8 wire_length_um=2.2786e+05 period_ns=1.176 setup_slack_ns=0.124112 hold_slack_ns=0.007593 ...

Every item that failed is a row of ``signoff/pending``: the testbench's
``visibility`` and ``collide`` runs fail at three lanes (DB1), coverage and
mutants are not judged while they fail, and ``levels`` stays open because
the slice's own run is OPEN for the same reason (DS2). All the other items
pass, among them the slack of all 36 mode and corner items, the clocks'
slew and port skew, equivalence, crossings, routing, DRC (0 in the 204 of
1,020 windows drawn), LVS, and the goals:

::

    PASS  goals        2 of 2 items passed
        bench_glookups_per_s: 2.551 (at least 2.4)
        die_area_um2: 99772 (at most 1.03e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (T7)
     - D0
   * - die
     - 457.704 x 254.34 um, 116,412 um2
     - 335.934 x 297.00 um, 99,772 um2 (goal 103,000 um2)
   * - setup slack, slow corner (sign-off, by the slices' views)
     - +81.0 ps
     - +124.1 ps
   * - hold slack, fast corner
     - +8.6 ps
     - +7.6 ps
   * - top's synthesized cells, routed cells
     - 13,330, -
     - 12,922, 21,056
   * - wire length
     - -
     - 227,862 um
   * - first global route, overflow before extra iterations
     - 401 tracks
     - 0, no extra iteration (DT1)

Power and drop
--------------

Sign-off counts each slice at the top with the power and current of the
slice's own run in ``build/signoff`` (its note: ``each lb_slice counts with
the 17.95 mW of its own run``). This run started beside the slice's run,
which empties its folder when it starts, so it found no slice run and
counted the slices only as their Liberty states them. Its ``power`` figure,
6.33 mW, is the top's own logic, and its drop, 0.415% on ``VDD`` and 0.428%
on ``VSS``, that of the top's own cells, and these were the figures that it
recorded. The release run (R4), with the slice's run first, counted each
slice with its 17.95 mW and found the recorded power 6.33 mW against its
149.9 mW, so its ``record`` item failed on ``power_mw``. The top's
``power``, ``ir`` and ``levels`` items were then run again in this checkout
with the slice's run of DS2 in place, with ``--only``, ``--record`` and a
folder of their own, which replaced the recorded figure::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.2577 % (at most 1.5), 8.8 mV at u_slice5 (125.343, 220.662)
        drop/VSS: 1.2833 % (at most 1.5), 8.98 mV at u_slice2 (210.591, 76.261)
    OPEN  levels       0 of 1 items passed
    figures: power_mw=149.93

The block takes 149.9 mW on the workload at the typical corner (A0
193.5 mW), 143.6 mW of it the eight slices. The top's drop, 1.258% and
1.283% against 1.5%, lies about 0.09 points above A0's 1.169% and 1.260%
although the block draws about a fifth less; D0's M8 straps are half as
wide as A0's and its narrower die has 70 supply pins a rail on M9 against
A0's 98, and which of the two sets the difference was not measured. Summed
with the slice's (``scripts/ir_sum.py`` on the slice's report and this
one)::

    PASS VDD  0.204 (lb_slice_d0) + 1.258 (freeland_lb_d0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.242 (lb_slice_d0) + 1.283 (freeland_lb_d0) = 1.525 % of the supply, at most 2.0

``make STEPPING=d0 ir-sum`` reads the top's report in ``build/signoff``, so
on this run's report, without the slices, it had summed 0.619% and 0.671%.

Flat timing and the clock window
--------------------------------

``make STEPPING=d0 flat-timing`` times both levels' routed netlists and
parasitics flat:

::

    flat_timing slow worst block slack_ps 117.0 from u_util.report_valid[7]$_SDFF_PP0_/QN to u_util.sum_bytes[22]$_DFF_P_/D
    flat_timing slow worst top_to_slice slack_ps 134.2 from dec7_ready[1] to u_slice7/lanes[1].u_lane.head_data[0]$_SDFFE_PP0P_/D
    flat_timing slow worst slice_to_top slack_ps 272.3 from u_slice2/lanes[1].u_lane.head_data[1]$_SDFFE_PP0P_/QN to dec2_data[8]
    flat_timing slow worst top_through_slice slack_ps 156.5 from slice_rst_n[3]$_DFF_P_/QN to desc3_ready[2]
    flat_timing slow setup wns_ps 117.0 tns_ps 0.0 paths 0
    flat_timing fast worst block slack_ps 7.7 from ring_in_data[21] to u_ring.hold_data[21]$_DFFE_PP_/D
    flat_timing fast worst inside_slice slack_ps 8.9 from u_slice1/spare_group34_flop1/QN to u_slice1/u_refresh.halves[0].groups[4].bits[81]$_SDFF_PP0_/SI
    flat_timing fast hold wns_ps 7.7 tns_ps 0.0 paths 0

``make STEPPING=d0 clock-window`` traces both clocks flat from the top's
ports at the slow corner, against D0's window (R24):

.. list-table::
   :header-rows: 1

   * - figure
     - limit or aim
     - ``clk``
     - ``ring_clk``
   * - pins
     - -
     - 52,160
     - 885
   * - physical insertion
     - 510 to 555 ps (``clk``), mean near 532 ps
     - 519.7 to 533.9 ps, mean 525.7 ps
     - 523.9 to 530.4 ps
   * - latest pin, late-derated
     - at most 595 ps
     - 570.7 ps (margin 24.3 ps)
     - 565.4 ps (margin 29.6 ps)
   * - physical skew
     - at most 35 ps (``clk``)
     - 14.2 ps
     - 6.5 ps
   * - derated skew
     - at most 100 ps
     - 69.7 ps (margin 30.3 ps)
     - 61.5 ps (margin 38.5 ps)

Derated skew reads 55.5 ps above the physical skew on ``clk`` and the
latest pin 1.069 times its physical figure, as R24 foresaw. The mean lies
6 ps under the aim of 532 ps, because the slices' clock pins, aimed at
236.2 ps on the global routes, land at 230.3 ps once routed (DT1).

Port paths in the flow and flat
-------------------------------

The top's flow and sign-off time the slices by their models, and the port
budgets are counted from a reference register's clock pin. A path that the
top launches and that leaves through a slice gets the common-path credit of
the top's register tree in the flow, but not in flat timing, where the
reference is a register inside a slice. The three port paths that flat
timing names, timed in the flow's way (the routed top with its slow-corner
parasitics, the flow's written constraints and the slice's slow model, in a
scratch session of ``report_checks``) and flat:

.. list-table::
   :header-rows: 1

   * - path
     - flow, by the slice's model
     - sign-off, by the model
     - flat
     - flow minus flat
   * - ``slice_rst_n[3]`` register through slice 3 to ``desc3_ready[2]``
     - +201.1 ps
     - +211.6 ps
     - +156.5 ps
     - 44.6 ps
   * - ``dec7_ready[1]`` to slice 7
     - +133.8 ps
     - -
     - +134.2 ps
     - -0.4 ps
   * - slice 2 to ``dec2_data[8]``
     - +269.2 ps
     - -
     - +272.3 ps
     - -3.1 ps

Only the top-launched path through a slice differs, by 44.6 ps, as in C0
(52.5 ps of credit against 7.8, CT1). Paths that start or end at the slice's
pins agree within 3.1 ps. The worst flat slack of any top-launched path
through a slice is +156.5 ps, which is 111.9 ps more than the difference, so
D0's top needs no setup margin for it and keeps A0's repair margins of
10 ps for setup and hold; C0's blanket 50 ps margin is not used.

Own checks
----------

``make STEPPING=d0 -k`` of every own check exited 0, and each fault case
failed as it must:

- ``check-top``: 11 of 11 items. Eight slices, channels of 5.058 um (limit
  12 um), a spine of 32.40 um (120 rows) on the die's centre, strips of
  3.24 um holding all 1,032 port buffers, 20.9% of the top's rows used.
  SLVT 12.5% of the top's cells, 1.0% of the slice's and 2.0% of the block's
  (limit 35%). Spares 2.21% of the top's other cell area in 38 groups,
  every top flop within 21.2 um of a group (limit 25 um), 9 groups within
  25 um of the merge's drop logic and 7 of ``DROP_COUNT``.
- ``check-rows``: no cell off its row or site, turned or overlapping.
- ``scan-sim-top``: all nine chains of the top shift.
- ``flat-timing``, ``clock-window``: as above.
- ``ir-sum``: 0.619% and 0.671% on this run's report, which leaves out
  the slices; 1.462% and 1.525% with the slices' current (see Power and
  drop).
- ``make STEPPING=d0 spine-demand``: 787 nets at the worst cut (x = 110 um)
  against 1,181 tracks of M4 and M6, 66.6%.
- ``make STEPPING=d0 slice-budgets``: the broadcast's part 314.4 ps of
  350 ps, the reset's 193.8 ps of 200 ps, the load report's 350.0 ps of
  400 ps.

``make handoff-d0`` then packed both levels, and its check passed 18 of 18
items in each folder.

Not checked by this run: the slices' current in the top's drop, which its
later ``--only`` run and R4 give; the DRC deck's windows outside the 204
drawn; and the testbench rows of ``signoff/pending``.
