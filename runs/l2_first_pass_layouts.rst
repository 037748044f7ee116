L2: new layouts for the first pass after a reset
================================================

The first pass's mend (c6eef5b) changes the reset value of the sweeper's
period counter in ``lb_update``, which the slices of every stepping hold.
A0, C0 and D0 were laid out again at both levels from their synthesis, and
B0 was made again from the new A0 databases by its metal-only change. Every
build ran with four threads, one stepping at a time per make and three
makes side by side, in a clean clone with an empty ``build/``. A slice took
about 5 minutes to GDS, a top about 5 to 7, and B0's two levels about 3.

First builds
------------

On c6eef5b every level built to GDS with no error. The A0 slice now
synthesizes to 26,513 cells, where the RTL of release 1.3.1 gives 27,231
with the same synthesis on this machine. The utilization target alone then
gave it 106.92 x 113.40 um, two rows less than the outline of the RTL
freeze, and the A0 top came out 457.704 x 253.26 um. The partial sign-off
of the C0 top (``--only logic,layout,decks,timing``), which holds its ports,
pins and outline to A0's routed top, failed on it::

    FAIL  frozen       2 of 4 items passed, 108 s
            fail pins: 934 changes: dec4_data[0] (was M5 22.656 253.176 22.68 253.26, is M5 22.656 254.256 22.68 254.34), ...
            fail outline: 2 changes: core (was 0.0 0.0 457.704 253.26, is 0.0 0.0 457.704 254.34), ...

The C0 slice already held A0's outline and macro row by its own settings.
419ca30 moves the held height of 113.94 um, the macro row at y 22.14 um and
the 55% stop into A0's settings, which C0 takes, and D0 keeps its own
outline and places its macro row by its band as before. At the held height
the A0 slice's cells take 53.6% of the outline at the floorplan.

The partial sign-offs of the A0, C0 and D0 slices and of the A0 top on
c6eef5b passed all 21 items that each ran. The runs of the C0 and D0 tops
were stopped once A0 was to be built again.

Final builds
------------

All levels were built again on 419ca30. The C0 and D0 slices and tops came
out with the same DEF, GDS and netlist as on c6eef5b (equal MD5 sums). The
figures are the flow's own final reports, at the slow and fast corners, in
ps. Sign-off's figures of the same databases are in R9.

.. list-table::
   :header-rows: 1

   * - level
     - cells, routed
     - setup, slow
     - hold, slow / fast
     - first global route after its maze round
     - DRC after detailed routing
   * - A0 slice
     - 30,408, 4,694.8 um2, 57.5%
     - +38.1 (L1 +35.4)
     - +23.3 / +5.2
     - 25 tracks on 22 edges, none after the extra iterations
     - 0
   * - A0 top
     - 23,738, 2,924.4 um2
     - +30.4 (L1 +88.9)
     - +29.1 / +9.5
     - 312 tracks on 268 edges, none after them
     - 0
   * - B0 slice
     - 30,408
     - +38.5
     - +23.3 / +5.2
     - (A0's routes)
     - -
   * - B0 top
     - 23,738
     - +29.9
     - +29.1 / +9.5
     - (A0's routes)
     - -
   * - C0 slice
     - 31,628, 4,796.4 um2, 58.4%
     - +25.1 (L1 +34.6)
     - +26.1 / +5.3
     - 31 tracks on 28 edges, none after them
     - 0
   * - C0 top
     - 26,548, 3,138.6 um2
     - +15.8 (L1 +12.0)
     - +32.1 / +5.5
     - 431 tracks on 341 edges, none after them
     - 0
   * - D0 slice
     - 28,262, 4,366.8 um2, 59.0%
     - +135.9 (L1 +92.3)
     - +19.9 / +6.1
     - 5 tracks on 5 edges, none after them
     - 0
   * - D0 top
     - 21,343, 2,715.0 um2
     - +93.9 (L1 +104.4)
     - +26.0 / +9.3
     - 2 tracks on 2 edges, none after the first extra iteration
     - 0

The A0 top's worst setup paths now end at the slices' ``dec_ready[1]``
pins (+30.4 ps into slices 7 and 3), where the slice's own timing of the
same input ends at the lane's ready register with +40.9 ps. In L1 the top
kept +88.9 ps.

Route repair
------------

R9's sign-off of the A0 top failed on one marker of the kit's DRC deck,
M3.S.6 (corner-to-corner spacing of 20 nm), at (131.29, 137.14). The M3
jog of ``net5141``, the scan net from ``load_slew5265`` to slice 5's
``scan_in[0]``, ended 3 nm beside and 14 nm below the corner of a supply
stack's M3 pad at the spine's north row edge. The router had reported no
violation, since it does not model that rule.

eded161 adds a stage to the top's final rule. A stepping may list nets in
``flow/freeland_lb/repairs_<stepping>.tcl``, each with a layer and a box.
``flow/scripts/top_route_repair.tcl`` destroys each net's wire, blocks the
box on that layer, routes the net again and removes the blockage. It stops
if a cell changed, a clock net's wire moved, a net was left unrouted, the
wiring check found a fault or the router reported a violation. A0's list
blocks M3 from (131.18, 137.00) to (131.36, 137.142) um for ``net5141``,
which now jogs at x 131.517 um, with no other net moved. C0 and D0 list
nothing, and their final stages did not run again. R10 signs the repaired
A0 top and the B0 top made from it off.

Cells
-----

The synthesized slices have 26,513 cells at A0, 26,549 at C0 and 23,881 at
D0, and the tops 13,302, 13,351 and 13,053. The new reset value sets one
bit of one counter, yet the A0 slice lost 718 cells against the same
synthesis of release 1.3.1's RTL, and its worst slack before any repair
went from -65.3 ps to -167.9 ps. Both have 6,675 registers. We did not trace
the difference through the mapping.

Left as they are
----------------

- The C0 top's first global route still overflows, by 431 tracks on 341
  edges after the first maze round (L1 344 on 295), and the extra
  iterations clear it. The plan asks for none.
- The D0 top's first global route overflows by 2 tracks on 2 edges after
  the first maze round (L1 3 on 3), which the first extra iteration clears.
- The A0 top's first global route overflows by 312 tracks on 268 edges
  after the first maze round (L1 311 on 266), and the extra iterations
  clear it.
- Fast-corner hold is thin in the flow's reports: +5.2 ps in the A0 slice
  and +5.3 ps in the C0 slice. Sign-off's own figures are in R9.
- The C0 top's clock tree lands the flops about 9 ps later than the flow
  aimed them on the global routes, so the own clock window check fails at
  C0 (R9). It was not mended in this layout.
- The congestion maps of the tops were not read for this record.
