R7: make signoff on a clean clone of release 1.3
================================================

``make signoff SIGNOFF_FLAGS=--record`` as one command, on a clone of commit
59253a5 with an empty ``build/`` and a clean ``git status``, made beside the
folder that holds the locked limits. 59253a5 holds the sweep's mend and its
testbench (B5), the flat timing check in both modes (L1) and the settings of
the new layouts (L1). Every level of the four steppings was built to GDS in
the clone from the committed files, A0 first and then two streams side by
side, as in R4 to R6. Each run's ``lock`` item compared the locked files
(``0 of 7 locked files are missing or changed``; the reference model was out
of the lock for the mend). ``--record`` wrote each level's figures to
``runs/signoff.csv``, so the ``record`` item was not compared in this run.

Time and memory
---------------

The run went from 15:51 to 17:33 UTC and ``make signoff`` exited 0 after 102
minutes (``/usr/bin/time``: 1:41:54 wall). Its peak resident set was 7.95 GB
in one process. The machine's memory in use peaked at 31.0 GB of 47 GB,
sampled every 20 s. Nothing else ran beside it.

::

    SIGNOFF PASS lb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

All eight levels gave SIGNOFF PASS, with ``bench`` passing and ``gatesim``
passing from all four starts (three seeds and all ones) at each. No pending
row was read, since ``signoff/pending`` is empty. The figures of the four
slices and of the A0 and C0 tops equal those of the same levels' runs on
749ac4b in the project's checkout (L1), so the layouts rebuilt alike.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - coverage, lines / branches
     - mutants, all / control
     - power
     - gatesim, mutants
     - finished (UTC)
   * - ``lb_slice``
     - +42.3 / +6.2 ps
     - 99.359 / 99.200 %
     - 100 / 100 %
     - 23.25 mW
     - 436 s, 475 s
     - 16:05
   * - ``freeland_lb``
     - +98.0 / +8.4 ps
     - 99.597 / 99.471 %
     - 93.3 / 95.0 %
     - 193.32 mW for the block
     - 310 s, 1,478 s
     - 16:36
   * - ``lb_slice_b0``
     - +43.0 / +6.2 ps
     - 99.359 / 99.200 %
     - 100 / 100 %
     - 23.33 mW
     - 630 s, 629 s
     - 16:50
   * - ``freeland_lb_b0``
     - +97.5 / +8.4 ps
     - 99.604 / 99.482 %
     - 93.3 / 95.0 %
     - 193.94 mW for the block
     - 414 s, 1,416 s
     - 17:18
   * - ``lb_slice_c0``
     - +34.7 / +6.2 ps
     - 99.412 / 99.248 %
     - 100 / 100 %
     - 24.19 mW
     - 577 s, 584 s
     - 16:13
   * - ``freeland_lb_c0``
     - +18.4 / +13.5 ps
     - 99.634 / 99.500 %
     - 93.3 / 95.0 %
     - 202.21 mW for the block
     - 352 s, 1,594 s
     - 16:45
   * - ``lb_slice_d0``
     - +104.3 / +7.7 ps
     - 99.412 / 99.248 %
     - 100 / 100 %
     - 17.97 mW
     - 664 s, 516 s
     - 17:08
   * - ``freeland_lb_d0``
     - +111.5 / +9.3 ps
     - 99.634 / 99.500 %
     - 90.0 / 100 %
     - 150.06 mW for the block
     - 332 s, 1,227 s
     - 17:29

Against R6, the A0 and D0 slices lost 13.2 and 49.0 ps of setup and the C0
slice gained 1.7 ps, and the slices lost 0.7 to 1.3 ps of hold. The A0, B0
and C0 tops gained 17.0, 18.4 and 2.1 ps of setup and the D0 top lost
12.6 ps. Hold at the tops moved by -0.2 ps (A0, B0), +6.2 ps (C0) and
+1.7 ps (D0). Lookups stay at 3.401 G/s a slice for A0 and B0, 4.0 for C0
and 2.551 for D0.

Mutants
-------

- A0 top: 4, 7 and 106 survive, and B0's top 4, 7 and 105, as in R6. B3
  proves them equal to the lane at its ports.
- C0 top: 7, 22 and 104 survive, as in R6, proved by CB1.
- C0 slice: 30 of 30 caught. Mutant 8, the status read of 0 that survived in
  R6, is now caught by ``ring_access``. A pass now lasts about 2,040 cycles,
  so the sweep's busy bit is high when the run reads the status register.
- D0 top: 6 and 22 survive as in R6 (C0's 7 and 22, proved by DB3), and a
  third, 24, which the draw on the mended RTL brings in::

      24,all,survived,,"rtl/lb_refresh.sv:60: u_slice1.u_refresh.halves[1].set_row[34] stuck at 1 in
        'set_row[g*GROUP_ROWS+i] & set_field[u]', in the logic of u_slice1.u_refresh.halves[1].groups[4].bits"

  With it, an update of uplink ``u`` on any other row of rows 32 to 39 of
  half 1 in slice 1 also refreshes row 34's field ``u``, so leaf 0x45 keeps
  a metric past its timeout. This is a real change that the testbench
  misses: no run ages a field while other rows of its group take updates on
  the same uplink. The D0 top keeps 27 of 30 (90%, at least 85), and no
  test for it was in this run.

Own checks
----------

The own checks of all four steppings passed, and each fault case failed as
it must. Flat timing, worst slack in ps, with every path of both levels from
their routed netlists and parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - stepping
     - SS setup, functional
     - SS hold, functional / shift
     - FF hold, functional / shift
     - worst FF hold path
   * - A0
     - +63.5
     - +20.4 / +20.4
     - +6.7 / +6.7
     - inside a slice, spare flop to a refresh map flop's scan input
   * - B0
     - +64.3
     - +20.4 / +20.4
     - +6.7 / +6.7
     - as A0
   * - C0 (1 GHz)
     - +9.8
     - +22.9 / +22.9
     - +9.6 / +9.6
     - inside a slice, lane 2 to lane 3's scan input
   * - D0
     - +92.3
     - +23.6 / +23.6
     - +2.8 / +2.8
     - ``ring_in_data[27]`` to the top's ring stage

Setup in the shift mode keeps 4,855 ps or more at every stepping. The worst
functional setup path is ``rst_n``'s synchronizer to ``dec4_valid[0]`` at A0
and B0, ``dec7_ready[2]`` into slice 7 at C0, and inside a D0 slice's load
counters. Clock insertion (``make clock-window``), in ps from the port at
the slow corner:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``clk`` pins
     - ``clk`` window, latest late-derated
     - ``clk`` skew, physical / derated
     - ``ring_clk`` latest late-derated, derated skew
   * - A0
     - 56,216
     - 523.8 to 547.0, 584.4
     - 23.2 / 83.7
     - 573.2, 71.9
   * - B0
     - 56,216
     - 524.3 to 547.3, 584.7
     - 22.9 / 84.0
     - 573.2, 71.9
   * - C0
     - 56,226
     - 519.3 to 546.8, 584.0
     - 27.4 / 88.5
     - 578.1, 78.6
   * - D0
     - 52,256
     - 517.6 to 537.2, 575.6
     - 19.6 / 74.3
     - 564.4, 61.7

``ir-sum``::

    PASS VDD  0.195 (lb_slice) + 1.169 (freeland_lb) = 1.364 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice) + 1.260 (freeland_lb) = 1.491 % of the supply, at most 2.0
    PASS VDD  0.195 (lb_slice_b0) + 1.173 (freeland_lb_b0) = 1.367 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice_b0) + 1.264 (freeland_lb_b0) = 1.495 % of the supply, at most 2.0
    PASS VDD  0.340 (lb_slice_c0) + 1.217 (freeland_lb_c0) = 1.557 % of the supply, at most 2.0
    PASS VSS  0.238 (lb_slice_c0) + 1.311 (freeland_lb_c0) = 1.549 % of the supply, at most 2.0
    PASS VDD  0.211 (lb_slice_d0) + 1.259 (freeland_lb_d0) = 1.470 % of the supply, at most 2.0
    PASS VSS  0.373 (lb_slice_d0) + 1.285 (freeland_lb_d0) = 1.658 % of the supply, at most 2.0

``check_top`` passed 11 of 11 at every top. Its SLVT shares are 10.5%,
10.8% and 11.7% of the A0, C0 and D0 tops' cells, 1.2%, 1.2% and 0.6% of
the slices' and 2.0%, 2.2% and 1.5% of each block. The top's spares are
2.05%, 1.95% and 2.22% of its other cells, every flop within 17.1, 17.7 and
20.9 um of a group. The slice's are 2.31% (A0), 2.32% (C0) and 2.11% (D0),
every flop within 13.7, 13.8 and 15.1 um. ``check_rows`` found no fault at
any top. The scan shifts passed on every chain: at A0, 838 or 839 flops per
``clk`` chain in a slice and 7,001 to 7,010 through the block, and 94 and
847 on ``ring_clk``. On B0, the layer XOR found 0 differences on 39 layers
at both levels, and sign-off's ``frozen`` item found no change of ports,
placement, base layers, clock tree, pins, pin order or outline. B0's change
uses 60 spare cells in the slice and 19 at the top.

After the run, ``make paths-slice`` in the same clone gave each lane's
pointer-to-pick slack at the slow corner: 465.1 to 501.5 ps at A0, 229.4 to
274.9 ps at C0 (1.000 ns) and 460.0 to 485.3 ps at D0. ``make
paths-slice-b0``, run by the own checks, gave B0's pointer loop 210.0 to
285.8 ps and its pointer to pick 396.7 to 456.4 ps.

Hand-off
--------

After the run, ``make handoff check-handoff`` in the same clone wrote the
views of all eight folders from these databases and checked each in 5.6
minutes: ``check_handoff: 18 checks, 0 failed`` for every folder. The A0
slice's own view timing reads +35.4 ps of setup at the slow corner and
+6.1 ps of hold at the fast corner.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
   * - ``lb_slice``
     - ``bfa10296d3ac1071fc6d5ddbec1029ea5086b1648d36c6c177709c4cea195b1c``
   * - ``freeland_lb``
     - ``70594269da2dc0900effd8d8ba955488e367ed00f965aac112f29dccf85b1c47``
   * - ``lb_slice_b0``
     - ``1492063ec35e3ee9b33037b2c5506b25495c314d32560c63a1d38c6704678c13``
   * - ``freeland_lb_b0``
     - ``589cfa236a016433db36d5daa27a7d9381d38eef5e7c7be887a0cd7354ac6de1``
   * - ``lb_slice_c0``
     - ``6ea971ce11090037133981f9f1077a2683aebfb2b7a012d41b985b41e442214b``
   * - ``freeland_lb_c0``
     - ``8b27ff4d5b5ca0296447c354186c9a95e6e580be3aa231b7a0243b2f6e45a483``
   * - ``lb_slice_d0``
     - ``0aab68d1935bec6d21f651cef22355e3a2e64043eb6877a9d4b4c4b7e29bb849``
   * - ``freeland_lb_d0``
     - ``7cb94ba1dbd6523ef4da943746bef682b20003ddc3f5f24c12be4920ff665c86``

What this run does not cover: the ``record`` item, which ``--record``
replaces by writing the figures; the DRC deck's windows that no run drew;
and a test that catches the D0 top's mutant 24.
