R12: make signoff on a clean clone of 45c0eac
=============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command, on a clone of commit
45c0eac (release 1.6) with an empty ``build/`` and a clean ``git status``,
made beside the folder that holds the locked limits. The command built every
level of the four steppings from the committed files (synthesis, layout,
B0's metal-only change and the slices' views), signed off all eight levels
in its two streams and ran the own checks of every stepping. Each run's
``lock`` item compared the project with the locked files and passed.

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

The ``drc`` item passed 4 of 4 at every level. The own deck
(``own/metal_gaps``, M1 to M3 spacing at every edge over the whole die)
ran its 3 rules and found no marker at any level. The flow's deck ran on
the windows that the run drew (240 of each A0, B0 and C0 top's 1,196, 204
of D0's 1,020, and 36 of each slice's 132, or 117 at D0) and found no
judged marker.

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
     - +39.5 / +6.1 ps
     - 99.60 / 99.47 %
     - 93.3 / 95.0 %
     - 190.78 mW for the block
   * - ``lb_slice_b0``
     - +44.9 / +6.3 ps
     - 99.36 / 99.20 %
     - 100 / 100 %
     - 23.02 mW
   * - ``freeland_lb_b0``
     - +39.5 / +6.1 ps
     - 99.60 / 99.48 %
     - 93.3 / 95.0 %
     - 191.37 mW for the block
   * - ``lb_slice_c0``
     - +26.4 / +4.3 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 24.61 mW
   * - ``freeland_lb_c0``
     - +13.4 / +4.6 ps
     - 99.63 / 99.50 %
     - 93.3 / 95.0 %
     - 205.60 mW for the block
   * - ``lb_slice_d0``
     - +141.7 / +6.8 ps
     - 99.41 / 99.25 %
     - 100 / 100 %
     - 17.92 mW
   * - ``freeland_lb_d0``
     - +133.0 / +7.8 ps
     - 99.63 / 99.50 %
     - 93.3 / 100 %
     - 149.71 mW for the block

The four slices rebuilt byte for byte as in R11 (equal SHA-256 sums of
``final.gds``), and their figures are R11's. The tops are L4's, with the same
sums as L4's builds in the main clone. Against R11, the A0 top's sign-off
setup went from +31.9 ps to +39.5 ps and its hold at the fast corner from
+9.2 ps to +6.1 ps (a spare flop into ``u_util.util_count[101]``'s scan
input); the C0 top's setup from +14.3 ps to +13.4 ps and its fast hold from
+9.2 ps to +4.6 ps (``dec7_ready[0]`` into slice 7); the D0 top's setup from
+125.0 ps to +133.0 ps and its fast hold from +8.6 ps to +7.8 ps. Lookups
stay at 3.401 G/s a slice for A0 and B0, 4.0 for C0 and 2.551 for D0.

Own checks
----------

``make -k own-checks own-checks-b0``, ``make -k STEPPING=c0 own-checks``
and ``make -k STEPPING=d0 own-checks`` ran inside the command and passed,
each fault case failing as it must; ``check-metal-gaps-fault`` is among
them. Clock insertion (``make clock-window``), in ps from the port at the
slow corner:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``clk`` pins
     - ``clk`` window, latest late-derated
     - ``clk`` skew, physical / derated
     - ``ring_clk`` latest late-derated, derated skew
   * - A0
     - 56,216
     - 519.3 to 534.1, 570.5
     - 14.8 / 76.8
     - 570.3, 66.4
   * - B0
     - 56,216
     - 519.5 to 534.1, 570.5
     - 14.6 / 76.5
     - 570.4, 66.4
   * - C0
     - 56,226
     - 513.6 to 542.6, 580.3
     - 29.0 / 84.5
     - 568.1, 67.4
   * - D0
     - 52,256
     - 524.1 to 540.2, 577.7
     - 16.1 / 69.4
     - 566.2, 58.7

R11's C0 top had 519.4 to 549.7 ps, 587.9 ps late-derated and 95.5 ps of
derated skew.

Flat timing (``make flat-timing``), in ps:

.. list-table::
   :header-rows: 1

   * - stepping
     - functional SS setup
     - SS hold
     - FF hold
     - shift SS setup, SS hold, FF hold
   * - A0
     - +33.2, inside the top's counters
     - +27.0
     - +5.2
     - +4,984.5, +27.0, +5.2
   * - B0
     - +33.2
     - +27.0
     - +5.3
     - +4,984.5, +27.0, +5.3
   * - C0
     - +13.4
     - +26.1
     - +8.8
     - +5,026.5, +26.1, +8.8
   * - D0
     - +123.1
     - +19.9
     - +7.2
     - +5,046.8, +19.9, +7.2

``ir-sum``::

    PASS VDD  0.192 (lb_slice) + 1.153 (freeland_lb) = 1.345 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice) + 1.243 (freeland_lb) = 1.473 % of the supply, at most 2.0
    PASS VDD  0.192 (lb_slice_b0) + 1.156 (freeland_lb_b0) = 1.348 % of the supply, at most 2.0
    PASS VSS  0.230 (lb_slice_b0) + 1.246 (freeland_lb_b0) = 1.477 % of the supply, at most 2.0
    PASS VDD  0.224 (lb_slice_c0) + 1.238 (freeland_lb_c0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.272 (lb_slice_c0) + 1.335 (freeland_lb_c0) = 1.606 % of the supply, at most 2.0
    PASS VDD  0.216 (lb_slice_d0) + 1.257 (freeland_lb_d0) = 1.473 % of the supply, at most 2.0
    PASS VSS  0.234 (lb_slice_d0) + 1.282 (freeland_lb_d0) = 1.516 % of the supply, at most 2.0

``check_top`` passed 11 of 11 at every top. Its SLVT shares are 4.9%, 17.4%
and 10.1% of the A0, C0 and D0 tops' cells, and 1.7%, 2.4% and 1.8% of each
block. The top's spares are 2.08%, 1.92% and 2.22% of its other cells,
every flop within 17.2, 17.4 and 21.0 um of a group, with 7, 7 and 8 spares
by the drop logic and 7, 6 and 6 by ``DROP_COUNT``. On B0, the layer XOR
found 0 differences on 39 layers at both levels, and sign-off's ``frozen``
item passed at both levels.

Mutants
-------

The survivors are those of R7 to R11: 4, 7 and 106 at the A0 top, 7, 22
and 104 at the C0 top, and 6 and 22 at the D0 top, proved by B3, CB1 and
DB3. The proofs read only the lane's files, which have not changed since
DB3, and were not run again. Every mutant is caught in the slices.

Time and memory
---------------

The command exited 0 after 3 hours 53 minutes (15:00:43 to 18:54:06 UTC),
against R11's 2 hours 18 minutes alone. Beside it ran a CI run on a clean
clone of f050479 (15:22 to 15:48, exit 0), the layout pictures, a rebuild of
release 1.5's D0 top for L4 and the hand-off of the main clone
(17:59 to 18:11). Memory was not sampled through the run; one look at
15:42, with CI beside it, read 33 GB in use of 47 GB.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
   * - ``freeland_lb``
     - ``16a009da8d135b9c1f6d966f2e39de60c6758b73fc80295a4d558046e7e30c62``
   * - ``freeland_lb_b0``
     - ``710cb69bedc8c6bc468c93753cdf45e3d5412d09b7f0f810f4d58876ce89fc9b``
   * - ``freeland_lb_c0``
     - ``294393eb3c6116e0b554604b32f26556b3f0e8d72c717e2351d9c3bff1ad2ac8``
   * - ``freeland_lb_d0``
     - ``68e3f8ae92f9430ccdb4b31c038f5e1cd5ab11b7e49e5d5e398a2fc481abf747``
   * - ``lb_slice``
     - ``03118fb2b351a67d4abadad9846c5fe0304f70c6e97e0d86cb1d9f97394f9435``
   * - ``lb_slice_b0``
     - ``9df822b76802302dc598d314e9ad09acb01df204d76745c11077dd0f1f3ca286``
   * - ``lb_slice_c0``
     - ``a0800f82c017268c8770fccf1793395e8996c61f0c1c1961e1ab98d559fbecc8``
   * - ``lb_slice_d0``
     - ``43958aa61a2b501058563a08094ffc0a5d45be65411dccebdcd460b6c2913c9b``

The main clone's builds of L4 gave the same sums for the four tops.

Hand-off
--------

``make handoff check-handoff check-handoff-fault`` ran in the main clone on
45c0eac's flow (at f050479), whose eight levels have the sums above, while
R12 ran (17:59 to 18:11 UTC). Every folder passed its 18 checks, and the
fault case failed 7 of 18 as it must. The slices' and tops' abstracts carry
the grid's metal beyond their outlines (39 M3 obstructions in each of the
A0, B0 and C0 slices, 21 in D0's, 105 in the A0, B0 and C0 tops and 71 in
D0's).
