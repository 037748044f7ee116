L1: new layouts of every level
==============================

The sweep's mend (B5, 4fcbcaa) changes ``lb_update`` in the slice of every
stepping, so A0, C0 and D0 were laid out again at both levels from their
synthesis, and B0 was made again from the new A0 databases by its
metal-only change. Every build ran with four threads, one stepping at a
time per make and three makes side by side. A slice took about 10 minutes
to GDS and a top about 5, and B0's two levels 15 minutes together.

First builds
------------

On 4fcbcaa the A0 and C0 slices and tops built to GDS. Two things failed:

- The D0 slice gained a few cells, and the utilization target alone then
  gave it a pair of rows more: 80.19 x 130.14 um (10,436 um2), over its area
  goal of 10,400 um2. The D0 top, drawn for slices 129.06 um high, left 59
  violations after detailed routing, shorts and spacing on M3 to M6 at the
  north edge of the four south slices (``5_route_drc.rpt``), and its final
  report stopped on the shorts::

      [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

  The D0 slice now holds its outline of 80.19 x 129.06 um, as C0 holds A0's,
  and stops if its cells take more than 55% of it (45042ca). At that height
  its cells take 54.4%.
- The partial sign-off of the A0 slice (``--only logic,layout,decks,timing``)
  failed ``electrical`` on ten pins of one net, in both modes::

      fail slew/func/SS: 10 pins over; worst rebuffer662/A 0.3258 ns (at most 0.32)

  The net is in the ``scan_en`` tree, an ``INVx1_ASAP7_75t_R`` left by timing
  repair with nine inverters behind it. The functional constraints hold
  ``scan_en`` constant, so the flow's repair never sees the tree, while
  sign-off checks its slew in both modes. 45042ca first repaired design
  rules again after timing repair, which found nothing to repair, and the
  layout came out the same. b9ccc8b lifts the case analysis in the slice's
  post-route hook, repairs with 20% margins on the global-route parasitics
  and sets it again, as the top's hook does. It found two slew violations
  and repaired one net. The C0 and D0 slices had passed ``electrical``.

The partial sign-offs of the C0 and D0 slices and of the three tops passed
every item they reached. The runs of the tops were stopped during ``drc``
once the slices were to be built again.

Final builds
------------

All slices and tops were built again on b9ccc8b, and B0 after them. The
figures are the flow's own final reports, at the slow and fast corners, in
ps. Sign-off's figures of the same databases are in R7.

.. list-table::
   :header-rows: 1

   * - level
     - cells, routed
     - setup, slow
     - hold, slow / fast
     - first global route after its maze round
     - DRC after detailed routing
   * - A0 slice
     - 32,013, 4,803.9 um2, 58.4%
     - +35.4
     - +20.4 / +6.1
     - 33 tracks on 27 edges, none after the extra iterations
     - 0
   * - A0 top
     - 24,340, 2,975.2 um2
     - +88.9
     - +26.2 / +9.2
     - 311 tracks on 266 edges, none after them
     - 0
   * - B0 slice
     - 32,013
     - +34.6
     - +20.4 / +6.1
     - (A0's routes)
     - -
   * - B0 top
     - 24,340
     - +88.9
     - +26.2 / +9.2
     - (A0's routes)
     - -
   * - C0 slice
     - 29,977, 4,685.5 um2, 57.4%
     - +34.6
     - +22.9 / +5.9
     - 25 tracks on 20 edges, none after them
     - 0
   * - C0 top
     - 26,348, 3,118.8 um2
     - +12.0
     - +50.3 / +16.1
     - 344 tracks on 295 edges, none after them
     - 0
   * - D0 slice
     - 28,191, 4,384.9 um2, 59.2%
     - +92.3
     - +23.6 / +8.4
     - 9 tracks on 9 edges, none after them
     - 0
   * - D0 top
     - 20,943, 2,679.8 um2
     - +104.4
     - +29.2 / +9.5
     - 3 tracks on 3 edges, none after the first extra iteration
     - 0

Against the layouts of release 1.2.2, the A0 slice lost about 20 ps of setup
(+55.5 ps in S8) on its path from ``rst_n`` to ``dec_valid``, which the mend
does not touch, and the D0 slice about 60 ps (+153.3 ps in DS2).

Cells
-----

The project's synthesis gives the A0 slice 27,231 cells (26,697 on the RTL
of 2243c33) and the C0 slice 26,411 (22,385), for 12 and 69 um2 more area.
By module nearly all of C0's growth is in ``lb_refresh``, whose RTL did not
change: 8,915 cells and 1,854.7 um2 before, 13,031 and 1,923.4 um2 now, which
is close to A0's mapping of the map (12,786 before, 13,242 now). The map's
row clears take ``visit``, which now passes a comparison of the pass count,
and synthesis now maps the map in more and smaller gates. We take the later
``visit`` to be the cause but did not trace the mapping further. The C0
slice's cells take 57.4% of its held outline once routed.

Left as they are
----------------

- The D0 top's first global route now overflows by 3 tracks on 3 edges
  after the router's first maze round, which the first extra iteration
  clears. DT1's build had none there, and the plan asks for none. A trial
  global route of the same tree database with the same layer adjustments
  and no timing repair had none, so the figure moves with small changes of
  the netlist, as DT1's trials did. It was not mended in this layout.
- The C0 top's first global route still overflows, now by 344 tracks on 295
  edges against CT1's 276 on 243, and the extra iterations clear it.
