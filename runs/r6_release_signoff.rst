R6: make signoff on a clean clone of release 1.2.2
==================================================

``make signoff`` as one command, without ``--record``, on a clone of commit
47ad079 with an empty ``build/`` and a clean ``git status``. The clone was
made beside the folder that holds the locked limits, so each run's ``lock``
item compares the locked files (``0 of 8 locked files are missing or
changed`` at every level; the testbench is not among them while it is
open). Each run's ``record`` item compares its figures with
``runs/signoff.csv`` (16 of 16 items at every level). The target runs as in
R4 and R5: A0 built to GDS at both levels, then two streams side by side.

47ad079 holds the testbench of B4, whose ``sweep`` run adds the whole-row
check on every lane after a fourth pass, with ``signoff/pending`` empty.
Its design, layout and sign-off inputs are otherwise those of release 1.2.1.
An earlier start of the same run on 478968c was stopped after 47 minutes,
with the A0 and C0 slices passed, when the testbench was changed once more
(47ad079).

Time and memory
---------------

The run went from 22:35 to 00:32 UTC and ``make signoff`` exited 0 after 116
minutes (``/usr/bin/time``: 1:56:25 wall), against 107 in R5. Its peak
resident set was 8.96 GB in one process. The machine's memory in use peaked
at 28.3 GB of 47 GB, sampled every 20 s. For the run's first 31 minutes
this checkout's sweep probe (B4, four simulations at a time) and testbench
trace ran beside it.

::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All eight levels gave SIGNOFF PASS, with ``bench`` 16 of 16 items and
``gatesim`` 24 of 24 at each. No pending row was read, since
``signoff/pending`` is empty. Every figure below equals R5's:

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
     - +55.5 / +7.5 ps
     - 99.338 / 99.174 %
     - 100 / 100 %
     - 23.28 mW
     - 929 s, 782 s
     - 23:05
   * - ``freeland_lb``
     - +81.0 / +8.6 ps
     - 99.588 / 99.459 %
     - 93.3 / 95.0 %
     - 193.49 mW for the block
     - 310 s, 1,322 s
     - 23:39
   * - ``lb_slice_b0``
     - +54.9 / +7.5 ps
     - 99.338 / 99.174 %
     - 100 / 100 %
     - 23.36 mW
     - 559 s, 510 s
     - 23:54
   * - ``freeland_lb_b0``
     - +79.1 / +8.6 ps
     - 99.596 / 99.471 %
     - 93.3 / 95.0 %
     - 194.15 mW for the block
     - 352 s, 1,435 s
     - 00:26
   * - ``lb_slice_c0``
     - +33.0 / +6.9 ps
     - 99.394 / 99.225 %
     - 96.7 / 100 %
     - 24.60 mW
     - 886 s, 885 s
     - 23:11
   * - ``freeland_lb_c0``
     - +16.3 / +7.3 ps
     - 99.627 / 99.490 %
     - 93.3 / 95.0 %
     - 205.63 mW for the block
     - 458 s, 1,655 s
     - 23:47
   * - ``lb_slice_d0``
     - +153.3 / +8.9 ps
     - 99.394 / 99.225 %
     - 100 / 100 %
     - 17.95 mW
     - 448 s, 440 s
     - 00:01
   * - ``freeland_lb_d0``
     - +124.1 / +7.6 ps
     - 99.627 / 99.490 %
     - 93.3 / 100 %
     - 149.90 mW for the block
     - 294 s, 1,599 s
     - 00:29

The survivors are those of R5, each already answered: 4, 7 and 106 at the
A0 top (4, 7 and 105 at B0) proved by B3, 8 in the C0 slice caught by the
status check (CB2), 7, 22 and 104 at the C0 top proved by CB1, and 6 and
22 at the D0 top proved by DB3. The stronger ``sweep`` found no fault in
any released stepping, and no new survivor.

The own checks of all four steppings passed, and each fault case failed as
it must. ``ir-sum`` gave R5's figures::

    PASS VDD  0.185 (lb_slice) + 1.169 (freeland_lb) = 1.354 % of the supply, at most 2.0
    PASS VDD  0.185 (lb_slice_b0) + 1.173 (freeland_lb_b0) = 1.358 % of the supply, at most 2.0
    PASS VDD  0.235 (lb_slice_c0) + 1.236 (freeland_lb_c0) = 1.471 % of the supply, at most 2.0
    PASS VDD  0.204 (lb_slice_d0) + 1.258 (freeland_lb_d0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice) + 1.260 (freeland_lb) = 1.491 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice_b0) + 1.264 (freeland_lb_b0) = 1.495 % of the supply, at most 2.0
    PASS VSS  0.281 (lb_slice_c0) + 1.334 (freeland_lb_c0) = 1.615 % of the supply, at most 2.0
    PASS VSS  0.242 (lb_slice_d0) + 1.283 (freeland_lb_d0) = 1.525 % of the supply, at most 2.0

The top and row checks gave ``check_top: 11 checks, 0 failed`` at all four
tops, and ``check_rows`` found no fault at any of them.

GDS sums
--------

All eight ``final.gds`` files have the SHA-256 sums that R5 lists, so they
are release 1.2.1's, byte for byte.

Run time of the longer sweep
----------------------------

The ``gatesim`` items took 294 to 929 s a level, against 298 to 624 s in
R5, with the probe beside the first 31 minutes of this run. The ``sweep``
runs on the A0 slice's final netlist took 102 to 112 s each inside that
item. After the run, on a quiet machine, the same build took 19.7 and 21.8 s
for ``sweep`` against 15.3 s for release 1.2.1's testbench (B4).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 41afeb1, which adds the records and
documents of this release to the release commit, with an empty home folder,
exited 0 in 797 s (13 minutes), alone on the machine after the release run
(R5: 706 s). Its steps are those of R5.

What this run does not cover: the DRC deck's windows that no run drew. The
hand-off views were not rebuilt, since no layout changed.
