CT2: whole sign-off of the C0 top
=================================

``signoff run signoff/freeland_lb_c0.toml --record -j 10`` on the top of
CT1's build 4 (commit db4cb7f), in the project's checkout, with the lock
compared. The run took 62 minutes, of which the DRC deck took 60 and the
mutants 45.

Verdict: SIGNOFF FAIL, on one item:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lb_slice: no run of its own has judged this GDS; see 'signoff help levels'

The build folder had been emptied before these runs and the C0
slice rebuilt to the same layout as CS3's, but the slice's own sign-off had
not been run again in that folder before the top's, so the top found no run
of the slice on its GDS. Every other item passed:

::

    PASS  placement    4 of 4 items passed, 53 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 197 s
    PASS  bench        16 of 16 items passed, 586 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 852 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  clocks       16 of 16 items passed, 950 s
    PASS  lvs          7 of 7 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 2677 s
    PASS  drc          3 of 3 items passed, 3614 s
            note: the deck ran on 240 of the die's 1196 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s

The same run counted each slice's power and drop only as the slice's Liberty
states them, since it found no slice run to take them from: its figures were
8.80 mW for the top's own logic and 0.53% of drop. The slice was then signed
off again in the same folder (CS3, SIGNOFF PASS, its figures those of its
record), and the top's ``power``, ``ir`` and ``levels`` items were run again
with ``--only``, ``--record`` and a folder of their own (11 minutes)::

    PASS  power        4 of 4 items passed, 436 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=205.63

With the slices' runs in, the block takes 205.6 mW on the workload at the
typical corner (196.8 mW of it the eight slices), and the top's drop is
1.236% on ``VDD`` and 1.334% on ``VSS``. Summed with the slice's
(``scripts/ir_sum.py`` on both reports)::

    PASS VDD  0.235 (lb_slice_c0) + 1.236 (freeland_lb_c0) = 1.471 % of the supply, at most 2.0
    PASS VSS  0.281 (lb_slice_c0) + 1.334 (freeland_lb_c0) = 1.615 % of the supply, at most 2.0

The whole sign-off of both C0 levels, slice first, ran again on the clean
clone of the release (R2), which gives the verdicts that stand.

Figures of the first run
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (T7)
     - C0
   * - period
     - 1.176 ns
     - 1.000 ns
   * - setup slack, slow corner
     - +81.0 ps
     - +16.3 ps (fast +220.8, typical +149.7)
   * - hold slack, fast corner
     - +8.6 ps
     - +7.3 ps (slow +45.6, typical +20.5)
   * - synthesized cells
     - 13,330
     - 13,376
   * - placed cells, cell area
     - -
     - 27,031, 3,169.5 um2
   * - wire length
     - 243,825 um (B0)
     - 254,109 um, of it M4 94,636, M6 53,826, M2 50,993, M3 37,012
   * - clock skew, slew
     - -
     - 28.6 ps at the top's registers, 43.2 ps slew
   * - DRC
     - 0 on 240 windows
     - 0 on 240 of 1,196 windows
   * - mutants caught
     - 28 of 30, 19 of 20 in control
     - 28 of 30, 19 of 20 in control

The three survivors are 7 (``rtl/lb_pkg.sv`` line 47, a constant of the
sweep's write mask), 22 and 104 (``c0/rtl/lb_lane.sv`` lines 55 and 56,
``address_valid`` held at 1 in the macros' read enables), the same kinds as
A0's three. The locked testbench is not changed for them.

Not judged by this run, as the notes say: the DRC deck's other 956 windows,
crossings inside the slice (its own run judges them), the shift mode's
crossings, and flat timing, which ``make STEPPING=c0 flat-timing`` covers
(CT1).
