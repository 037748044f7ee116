T7: the top closed with spares at 2%, the clock aimed on the global routes and rows under the slices
=====================================================================================================

Commits 3475212 and fc1fc47. ``make final-top THREADS=6`` on the slice of S7
and S8, the project's own checks, then ``signoff run
signoff/freeland_lb.toml --record -j 8`` in a checkout of fc1fc47 beside the
project's own, with the lock compared, after the slice's run S8 on the same
slice.

Causes
------

T5 left four things open at the top, and T6 had failed on two more:

- The spares were 1.63% of the routed top's cells, since the tree and repair
  add about a quarter to the cell area after the spares are placed, and
  ``DROP_COUNT`` had only four groups within 25 um.
- The routed slice clock pins landed 3 to 17 ps after an aim set on
  placement estimates, and ``ring_clk`` flops reached 607.4 ps with the late
  derate against the 595 ps cap, because both clocks' pins had one aim while
  ``ring_clk`` runs about 20 ps longer inside a slice.
- ``check_placement`` stopped with a range error on the rows, which leave the
  slices' bands empty (the tool row).
- T6's 33 scan-enable pins at 342 ps: the constraints hold ``scan_en``
  constant in both modes, so the flow's repair on the global routes never saw
  its tree, and its only repair, at the tree's step, ran on placement
  estimates.

Fixes
-----

- Spares are sized on 1.25 times the cell area at placement, four groups
  beside ``DROP_COUNT`` and four beside the merge's drop logic. The netlist
  has no name for the drop logic, so it is found as the cells in
  ``DROP_COUNT``'s combinational fan-in that the merge's registers reach
  (201 cells). The groups keep 3 um off the spine's edges.
- The global route's hook repairs the scan-enable tree on the global routes
  with the case analysis lifted, then sizes the slice delay chains, the
  column buffers and the register delay chains again on the global routes.
  Each clock's pins are aimed so that the slices' flops land at 532 ps on
  average, with the slice's own latency of that clock.
- The final stage gives each slice rows of its own width beneath it, after
  every cell, tap, filler and rail is in place. The channels stay without
  rows. The row check and the floorplan check now take several rows at one
  height.
- The first build of these (A1, A2) failed sign-off's port-buffer item on
  ``ring_rst_n``: repair after the tree had taken out its buffer. Every port
  whose net reaches a cell other than a buffer now gets a buffer again after
  each repair (``ring_rst_n`` and ``scan_en`` at the tree's step).

Clock aim on the global routes (``post_grt`` lines of the route step, then the
final report)::

    post_grt: clk slice pins 242.5 -> 236.1 ps (aim 236.5), registers 535.5 -> 531.9 ps (aim 531.6)
    post_grt: ring_clk slice pins 222.6 -> 216.4 ps (aim 216.8), registers 536.3 -> 531.6 ps (aim 531.6)
    clk_slice_pin_mean_ps        238.3      ring_clk_slice_pin_mean_ps   220.9

Across the three builds of this round the routed pins landed 2.2 to 3.9 ps
(``clk``) and 4.5 to 4.9 ps (``ring_clk``) after the aim set on the global
routes, against 3 to 17 ps after the placement aim in T4 to T6.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T7
   * - spares, share of the other cells / farthest flop
     - 1.63% / 18.2 um
     - 2.05% / 17.2 um (39 groups)
   * - groups within 25 um of the drop logic / of ``DROP_COUNT``
     - 5 / 4 (merge taken at all its cells)
     - 7 / 6
   * - ``clk`` pins, physical min / mean / max
     - 522.6 / 536.3 / 551.5 ps
     - 521.8 / 533.1 / 545.6 ps
   * - latest ``clk`` pin with the late derate (cap 595)
     - 589.2 ps
     - 583.5 ps
   * - ``clk`` skew, physical / derated after CRPR (limit 100)
     - 28.8 / 86.3 ps
     - 23.8 / 82.9 ps
   * - ``ring_clk`` pins, physical min / max, latest late-derated
     - 553.8 / 569.1, 607.4 ps
     - 528.8 / 541.6, 578.2 ps
   * - ``ring_clk`` skew, derated after CRPR (limit 100)
     - 80.8 ps
     - 74.3 ps
   * - flat setup / hold slack
     - +53.5 / +4.2 ps
     - +53.5 / +5.4 ps
   * - top setup / fast hold in the flow's final report
     - +96.3 / +9.2 ps
     - +76.9 / +9.5 ps
   * - SLVT share, top / block
     - 10.3% / 2.0%
     - 10.8% / 2.0%

Flat timing's worst hold is still an input port of the top's ring stage
(``ring_in_data[23]`` to ``u_ring.ring_out_data[23]``, +5.4 ps). The
fast-corner hold of the slice (+7.5 ps in S8) and of the top (+9.5 ps in the
flow's report) stays thin.

Own checks on T7: ``check-top`` 11 of 11, ``check-rows``, ``clock-window`` (both
clocks now capped), ``flat-timing`` at both corners and ``scan-sim-top`` (nine
chains, 6,991 to 7,000 flops on ``clk`` and 847 on ``ring_clk``) pass. The
fault cases of ``check-top``, ``check-rows`` and ``clock-window`` fail as they
must; the clock window's fault now also loads ``ring_clk``'s first column and
must put that clock over its cap.

Sign-off
--------

The slice was signed off again first, since the locked limits now hold the
outline of RTL freeze as a die-area goal (S8, 14 minutes)::

    PASS  goals        2 of 2 items passed
            bench_glookups_per_s 3.401 (at least 2.4), die_area_um2 12182 (at most 12183)
    SIGNOFF PASS lb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run of the top on this round's layout (A2) failed the
electrical check, ``port_buffers: 1 ports meet logic with no buffer or pad
between: ring_rst_n``, and was stopped before its DRC. Commit fc1fc47 mended
that, and the run on its layout took 47 minutes::

    PASS  placement    4 of 4 items passed
            legal check_placement: clean
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.169 % (at most 1.5), drop/VSS 1.2601 % (at most 1.5)
    PASS  drc          3 of 3 items passed, 2760 s
            note: the deck ran on 240 of the die's 1196 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: ... power_mw=193.49 period_ns=1.176 setup_slack_ns=0.081011 hold_slack_ns=0.008592 ...
    SIGNOFF PASS freeland_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the placement check's verdict clean, the tool row for
``freeland_lb:placement:legal`` leaves ``signoff/pending``, which is now empty
and removed, and the project's row check stays as a check of its own. The
M3 corner-spacing marker of T6 did not come back in the windows that this
run's deck drew; its cause was not found, and the deck samples windows, so a
marker elsewhere is not ruled out.

Not checked: the DRC deck on the windows that this run did not draw (see the
release run for further seeds).
