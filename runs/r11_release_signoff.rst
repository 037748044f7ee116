R11: make signoff on a clean clone of c31e21d
=============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command, on a clone of commit
c31e21d (release 1.5) with an empty ``build/`` and a clean ``git status``,
made beside the folder that holds the locked limits. The command built every
level of the four steppings from the committed files (synthesis, layout,
B0's metal-only change and the slices' views), signed off all eight levels
in its two streams and ran the own checks of every stepping. Each run's
``lock`` item compared the project with the locked files and passed.

A first start of the same command at 04:38 UTC was stopped after ten
minutes, when a command meant for another folder's checks ended its make
processes by name. It is not counted; the run above started again from an
empty ``build/``.

Verdicts
--------

::

    SIGNOFF PASS lb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``drc`` item passed 3 of 3 at every level, on the windows that the run
drew (240 of each top's 1,196). The A0 top, which no longer carries the
route repair, has no M3.S.6 marker in them.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - coverage, lines / branches
     - mutants, all / control
     - power
   * - ``lb_slice``
     - +45.5 / +6.3 ps
     - 99.36 / 99.20 %
     - 100 / 100 %
     - 22.95 mW
   * - ``freeland_lb``
     - +31.9 / +9.2 ps
     - 99.60 / 99.47 %
     - 93.3 / 95.0 %
     - 190.67 mW for the block
   * - ``lb_slice_b0``
     - +44.9 / +6.3 ps
     - 99.36 / 99.20 %
     - 100 / 100 %
     - 23.02 mW
   * - ``freeland_lb_b0``
     - +31.4 / +9.2 ps
     - 99.60 / 99.48 %
     - 93.3 / 95.0 %
     - 191.26 mW for the block
   * - ``lb_slice_c0``
     - +26.4 / +4.3 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 24.61 mW
   * - ``freeland_lb_c0``
     - +14.3 / +9.2 ps
     - 99.63 / 99.50 %
     - 93.3 / 95.0 %
     - 205.62 mW for the block
   * - ``lb_slice_d0``
     - +141.7 / +6.8 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 17.92 mW
   * - ``freeland_lb_d0``
     - +125.0 / +8.6 ps
     - 99.63 / 99.50 %
     - 93.3 / 100 %
     - 149.81 mW for the block

The four slices rebuilt byte for byte as in R9 (equal SHA-256 sums of
``final.gds``), and their figures are R9's. The tops are L3's: the A0 top
without the route repair, and the C0 top at 1 GHz with ports, pins, pin
order and outline held to A0's routed top (``frozen`` passed 4 of 4). The
A0 top's sign-off setup went from +38.7 ps (R10) to +31.9 ps; the C0 top's
from +23.0 ps to +14.3 ps, and its hold at the fast corner from +3.1 ps to
+9.2 ps. Lookups stay at 3.401 G/s a slice for A0 and B0, 4.0 for C0 and
2.551 for D0. Every level's ``bench`` passed 16 of 16 items and ``gatesim``
24 of 24.

Own checks
----------

``make -k own-checks own-checks-b0``, ``make -k STEPPING=c0 own-checks``
and ``make -k STEPPING=d0 own-checks`` ran inside the command and passed,
each fault case failing as it must. Clock insertion (``make
clock-window``), in ps from the port at the slow corner:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``clk`` pins
     - ``clk`` window, latest late-derated
     - ``clk`` skew, physical / derated
     - ``ring_clk`` latest late-derated, derated skew
   * - A0
     - 56,216
     - 523.4 to 537.7, 574.3
     - 14.4 / 78.0
     - 570.0, 67.6
   * - B0
     - 56,216
     - 523.4 to 537.8, 574.4
     - 14.4 / 78.1
     - 570.0, 67.6
   * - C0
     - 56,226
     - 519.4 to 549.7, 587.9
     - 30.3 / 95.5
     - 568.5, 69.9
   * - D0
     - 52,256
     - 523.9 to 538.8, 576.4
     - 14.9 / 69.4
     - 566.7, 60.1

R9's C0 top had 526.7 to 561.0 ps, 599.6 ps late-derated with 380 pins
over 595 ps, and 100.2 ps of derated skew. C0's derated skew pair is now
``u_slice2/u_update.write[248]`` against ``u_merge.entry[393]``.

Flat timing (``make flat-timing``), in ps:

.. list-table::
   :header-rows: 1

   * - stepping
     - functional SS setup, worst path
     - SS hold
     - FF hold, worst path
     - shift SS setup, SS hold, FF hold
   * - A0
     - +29.2, ``dec2_ready[1]`` into slice 2
     - +26.8
     - +5.3, ``ring_in_data[19]`` to the ring stage
     - +5,026.1, +26.8, +5.3
   * - B0
     - +27.3, the same path
     - +26.8
     - +5.2, the same path
     - +5,024.5, +26.8, +5.2
   * - C0
     - +6.8, ``dec1_ready[0]`` into slice 1
     - +26.1
     - +8.8, inside slice 6
     - +5,026.9, +26.1, +8.8
   * - D0
     - +116.9, inside the top's counters
     - +19.9
     - +3.3, ``ring_in_data[11]`` to the ring stage
     - +5,046.9, +19.9, +3.3

``ir-sum``::

    PASS VDD  0.192 (lb_slice) + 1.152 (freeland_lb) = 1.344 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice) + 1.242 (freeland_lb) = 1.472 % of the supply, at most 2.0
    PASS VDD  0.192 (lb_slice_b0) + 1.156 (freeland_lb_b0) = 1.348 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice_b0) + 1.246 (freeland_lb_b0) = 1.476 % of the supply, at most 2.0
    PASS VDD  0.224 (lb_slice_c0) + 1.238 (freeland_lb_c0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.272 (lb_slice_c0) + 1.334 (freeland_lb_c0) = 1.606 % of the supply, at most 2.0
    PASS VDD  0.216 (lb_slice_d0) + 1.256 (freeland_lb_d0) = 1.472 % of the supply, at most 2.0
    PASS VSS  0.234 (lb_slice_d0) + 1.283 (freeland_lb_d0) = 1.516 % of the supply, at most 2.0

``check_top`` passed 11 of 11 at every top. Its SLVT shares are 5.1%, 17.1%
and 14.3% of the A0, C0 and D0 tops' cells, and 1.8%, 2.4% and 2.2% of each
block. The top's spares are 2.09%, 1.92% and 2.20% of its other cells,
every flop within 17.3, 17.5 and 21.5 um of a group. ``check_rows`` found no
fault at any top. The scan shifts passed on every chain, 7,001 to 7,010
flops per ``clk`` chain through the A0 block. On B0, the layer XOR found 0
differences on 39 layers at both levels, and sign-off's ``frozen`` item
passed 7 of 7 at both levels. B0's change uses 60 spare cells in the slice
and 19 at the top.

Mutants
-------

The survivors are those of R7 to R9: 4, 7 and 106 at the A0 top, 7, 22 and
104 at the C0 top, and 6 and 22 at the D0 top, proved by B3, CB1 and DB3.
The proofs read only the lane's files, which have not changed since DB3,
and were not run again. Every mutant is caught in the slices.

Time and memory
---------------

The command exited 0 after 2 hours 18 minutes (05:21:54 to 07:40:06
UTC). The largest process held 8.3 GB. The machine's memory in use peaked
at 35.0 GB of 47 GB, sampled every 20 s, with the layout pictures of L3 and
a CI run (``.ci/run`` on a clean clone of c31e21d, 06:03 to 06:21, exit 0)
beside it.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
   * - ``freeland_lb``
     - ``38035ca3459e697e46dc6cc561c4da4fdcaf3b42098d09c65096e585c6a7c6a2``
   * - ``freeland_lb_b0``
     - ``ac09a11172154618772d95e6ea9dd5623c8f189c98207f03e0793d842789d595``
   * - ``freeland_lb_c0``
     - ``cb40c4d9faa129be23f866b44f67b77f435e45e5bd8cd00b092b3d74b221907f``
   * - ``freeland_lb_d0``
     - ``b2c429320861cf6b626907e6bb0736212d410530705940b85391eaa7718f7c77``
   * - ``lb_slice``
     - ``03118fb2b351a67d4abadad9846c5fe0304f70c6e97e0d86cb1d9f97394f9435``
   * - ``lb_slice_b0``
     - ``9df822b76802302dc598d314e9ad09acb01df204d76745c11077dd0f1f3ca286``
   * - ``lb_slice_c0``
     - ``a0800f82c017268c8770fccf1793395e8996c61f0c1c1961e1ab98d559fbecc8``
   * - ``lb_slice_d0``
     - ``43958aa61a2b501058563a08094ffc0a5d45be65411dccebdcd460b6c2913c9b``

The main clone's builds of L3 gave the same sums for the four tops.

Hand-off
--------

After the run, ``make handoff check-handoff check-handoff-fault`` packed the
views of all eight levels in the same clone and checked each folder alone
(07:47 to 07:53 UTC, beside a CI run). Every folder passed its 18 checks,
with the timing of each mode and corner in the folder equal to the figures
of its ``VIEWS`` file, and the fault
case failed 7 of 18 as it must.

Not covered
-----------

- The DRC deck's windows that no run drew (240 of each top's 1,196).
- The mutant proofs, as above.
- ``make paths-slice`` and ``make paths-slice-b0``: the slices are R9's, so
  R10's path figures stand; they were not run again.
