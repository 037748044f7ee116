R5: make signoff on a clean clone of release 1.2.1
==================================================

``make signoff`` as one command, without ``--record``, on a clone of commit
7a746f4 with an empty ``build/`` and a clean ``git status``. The clone was
made beside the folder that holds the locked limits, so each run's ``lock``
item compares the locked files (``0 of 8 locked files are missing or
changed`` at the D0 top; the testbench itself is not among them while it is
open). Each run's ``record`` item compares its figures with
``runs/signoff.csv`` (16 of 16 items at every level). The target runs as in
R4: A0 built to GDS at both levels, then two streams side by side.

7a746f4 holds the testbench of DB2, which takes every directed lane from
``LANES``, with ``signoff/pending`` empty, and the D0 mutant proofs of DB3.
Its design, layout and sign-off inputs are those of DB2 (8969ba0 and
e517a20).

Time and memory
---------------

The run went from 18:26 to 20:14 UTC and ``make signoff`` exited 0 after 107
minutes (``/usr/bin/time``: 1:47:21 wall). Its peak resident set was 8.95 GB
in one process. The machine's memory in use peaked at 29.8 GB of 47 GB,
sampled every 20 s. For the run's first 10 minutes this checkout's sweep
probe (DB3) ran beside it, four simulations at a time.

::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All eight levels gave SIGNOFF PASS. At both D0 levels ``bench`` passed 16
of 16 items and ``gatesim`` 24 of 24, and ``coverage`` and ``mutants``
passed. The D0 top's
``levels`` passed on the slice's run. No pending row was read, since
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - coverage, lines / branches
     - mutants, all / control
     - power
     - finished (UTC)
   * - ``lb_slice``
     - +55.5 / +7.5 ps
     - 99.338 / 99.174 %
     - 100 / 100 %
     - 23.28 mW
     - 18:44
   * - ``freeland_lb``
     - +81.0 / +8.6 ps
     - 99.588 / 99.459 %
     - 93.3 / 95.0 %
     - 193.49 mW for the block
     - 19:17
   * - ``lb_slice_b0``
     - +54.9 / +7.5 ps
     - 99.338 / 99.174 %
     - 100 / 100 %
     - 23.36 mW
     - 19:33
   * - ``freeland_lb_b0``
     - +79.1 / +8.6 ps
     - 99.596 / 99.471 %
     - 93.3 / 95.0 %
     - 194.15 mW for the block
     - 20:07
   * - ``lb_slice_c0``
     - +33.0 / +6.9 ps
     - 99.394 / 99.225 %
     - 96.7 / 100 %
     - 24.60 mW
     - 18:50
   * - ``freeland_lb_c0``
     - +16.3 / +7.3 ps
     - 99.627 / 99.490 %
     - 93.3 / 95.0 %
     - 205.63 mW for the block
     - 19:27
   * - ``lb_slice_d0``
     - +153.3 / +8.9 ps
     - 99.394 / 99.225 %
     - 100 / 100 %
     - 17.95 mW
     - 19:43
   * - ``freeland_lb_d0``
     - +124.1 / +7.6 ps
     - 99.627 / 99.490 %
     - 93.3 / 100 %
     - 149.90 mW for the block
     - 20:11

The figures are R4's for A0, B0 and C0 and DB2's for D0. The D0 top's
93.3 % is 28 of 30, with survivors 6 and 22, which DB3 proves equal to D0's
lane at its ports.

The own checks of all four steppings passed, and each fault case failed as
it must. ``ir-sum`` gave the figures of R4::

    PASS VDD  0.185 (lb_slice) + 1.169 (freeland_lb) = 1.354 % of the supply, at most 2.0
    PASS VDD  0.185 (lb_slice_b0) + 1.173 (freeland_lb_b0) = 1.358 % of the supply, at most 2.0
    PASS VDD  0.235 (lb_slice_c0) + 1.236 (freeland_lb_c0) = 1.471 % of the supply, at most 2.0
    PASS VDD  0.204 (lb_slice_d0) + 1.258 (freeland_lb_d0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice) + 1.260 (freeland_lb) = 1.491 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice_b0) + 1.264 (freeland_lb_b0) = 1.495 % of the supply, at most 2.0
    PASS VSS  0.281 (lb_slice_c0) + 1.334 (freeland_lb_c0) = 1.615 % of the supply, at most 2.0
    PASS VSS  0.242 (lb_slice_d0) + 1.283 (freeland_lb_d0) = 1.525 % of the supply, at most 2.0

The top and row checks gave ``check_top: 11 checks, 0 failed`` at all four
tops, and ``check_rows: 74599 cells on 1100 rows, 0 failed`` for D0.

GDS sums
--------

All eight GDS files are release 1.2's (R4), byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
     - against R4
   * - ``lb_slice`` A0
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
     - equal
   * - ``freeland_lb`` A0
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
     - equal
   * - ``lb_slice_b0`` B0
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
     - equal
   * - ``freeland_lb_b0`` B0
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``
     - equal
   * - ``lb_slice_c0`` C0
     - ``a5e4c19f37736012a7e0d0eb468c05b585c140c8a1e7af70e248a5c6c96711da``
     - equal
   * - ``freeland_lb_c0`` C0
     - ``505471a1f5a42579a3c88cd76eef25df30487e9c74b74d3df79241d70ce6e6e0``
     - equal
   * - ``lb_slice_d0`` D0
     - ``522c5931f47aeb7868c435ffc30538de19ad39523083b89a62ace3bd64ddf893``
     - equal
   * - ``freeland_lb_d0`` D0
     - ``a0581299dcfd91684b65e7eb861cc44d8f14c9a4b9a455f728093362412e9c74``
     - equal

Testbench at four lanes
-----------------------

``make bench-trace THREADS=8`` then ran in the same clone, in 41 s, and
exited 0. All 36 pairs of A0's, C0's and B0's runs, on release 1.2's
testbench and on this one, were equal line for line and ended BENCH PASS,
with DB2's counts: ``visibility`` 88 and ``collide`` 15 distinct expected
decisions at each stepping, ``pointer_rule`` 16,825 at C0 and 16,820 at B0.
The ``sweep`` runs' traces cover 15,215 core cycles at each stepping.

Hand-off
--------

The hand-off is not part of ``make signoff``. ``make handoff check-handoff
check-handoff-fault`` ran in the same clone after the run and CI below, in
286 s, and exited 0. Each of the eight folders, both levels of A0, B0, C0
and D0, passed its 18 checks, and the fault case failed its seven items::

    check_handoff: 18 checks, 0 failed
    check_handoff: 18 checks, 7 failed

Continuous integration
----------------------

``.ci/run`` on a clean clone of 0a8db96, which adds the sweep probe (DB3)
and documents to the release commit, with an empty home folder, exited 0 in
706 s (12 minutes), alone on the machine after the release run. Its steps
are those of DB2, without the folded-lane check.

What this run does not cover: the DRC deck's windows that no run drew, and
the sweep's table check on the last lane (DB3).
