R4: make signoff on clean clones with D0 (release 1.2)
======================================================

``make signoff`` as one command, without ``--record``, on a clone of the
project with an empty ``build/`` and a clean ``git status``, made beside the
folder that holds the locked limits so that each run's ``lock`` item
compares the locked files (``0 of 9 locked files are missing or changed``
at every level), and each run's ``record`` item compares its figures with
``runs/signoff.csv``. It builds A0 to GDS at both levels first, then runs
two streams side by side: A0's slice and top, B0 made from A0's routed
databases and signed off, and the own checks of A0 and B0; and C0 built and
signed off, D0 built and signed off, and the own checks of C0 and D0.

First run: ff01023
------------------

The clone of ff01023 ran from 02:44 to 04:33, 109 minutes, and ``make
signoff`` exited 2. Its peak resident set was 8.4 GB in one process, and
the machine's memory in use peaked at 28.1 GB of 48 GB, with this
checkout's A0 and D0 drop runs beside it for the first hour.

::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN lb_slice_d0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL freeland_lb_d0 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

The D0 top failed one item that the project had caused:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 149.9, recorded as 6.3273 (within 0.127)

The recorded 6.33 mW came from DT2's first run, which ran beside the
slice's run and so counted the slices only by their Liberty. Here the
slice's run came first, and the top counted each slice with its 17.95 mW.
The figure was run again in the project's checkout with the slice's run in
place (DT2) and committed in 83b98b4; the records and documents were
corrected in fe2d0ea. Every other record item of every level compared
within its tolerance.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - drop, ``VDD`` / ``VSS``
     - power
     - DRC windows drawn
     - finished
   * - ``lb_slice``
     - +55.5 / +7.5 ps
     - 0.185% / 0.231%
     - 23.28 mW
     - 36 of 132
     - 03:01
   * - ``freeland_lb``
     - +81.0 / +8.6 ps
     - 1.169% / 1.260%
     - 193.49 mW for the block
     - 240 of 1,196
     - 03:35
   * - ``lb_slice_b0``
     - +54.9 / +7.5 ps
     - 0.185% / 0.231%
     - 23.36 mW
     - 36 of 132
     - 03:54
   * - ``freeland_lb_b0``
     - +79.1 / +8.6 ps
     - 1.173% / 1.264%
     - 194.15 mW for the block
     - 240 of 1,196
     - 04:28
   * - ``lb_slice_c0``
     - +33.0 / +6.9 ps
     - 0.235% / 0.281%
     - 24.60 mW
     - 36 of 132
     - 03:09
   * - ``freeland_lb_c0``
     - +16.3 / +7.3 ps
     - 1.236% / 1.334%
     - 205.63 mW for the block
     - 240 of 1,196
     - 03:46
   * - ``lb_slice_d0``
     - +153.3 / +8.9 ps
     - 0.204% / 0.242%
     - 17.95 mW
     - 36 of 117
     - 04:03
   * - ``freeland_lb_d0``
     - +124.1 / +7.6 ps
     - 1.258% / 1.283%
     - 149.90 mW for the block
     - 204 of 1,020
     - 04:30

The own checks of all four steppings passed, and each fault case failed as
it must. ``ir-sum`` gave:

::

    PASS VDD  0.185 (lb_slice) + 1.169 (freeland_lb) = 1.354 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice) + 1.260 (freeland_lb) = 1.491 % of the supply, at most 2.0
    PASS VDD  0.185 (lb_slice_b0) + 1.173 (freeland_lb_b0) = 1.358 % of the supply, at most 2.0
    PASS VSS  0.231 (lb_slice_b0) + 1.264 (freeland_lb_b0) = 1.495 % of the supply, at most 2.0
    PASS VDD  0.235 (lb_slice_c0) + 1.236 (freeland_lb_c0) = 1.471 % of the supply, at most 2.0
    PASS VSS  0.281 (lb_slice_c0) + 1.334 (freeland_lb_c0) = 1.615 % of the supply, at most 2.0
    PASS VDD  0.204 (lb_slice_d0) + 1.258 (freeland_lb_d0) = 1.462 % of the supply, at most 2.0
    PASS VSS  0.242 (lb_slice_d0) + 1.283 (freeland_lb_d0) = 1.525 % of the supply, at most 2.0

Flat timing and the clock window gave R3's figures for A0, B0 and C0 and
DT2's for D0 (C0: +3.6 ps of setup and +8.5 ps of hold flat, ``clk`` at
594.9 ps late-derated and 99.1 ps of derated skew; D0: +117.0 and +7.7 ps,
570.7 ps and 69.7 ps). The top and row checks of D0 passed (``check_top: 11
checks, 0 failed``; ``check_rows: 74599 cells on 1100 rows, 0 failed``).

Second run: fe2d0ea, the release 1.2 commit
-------------------------------------------

A clone of fe2d0ea, which differs from ff01023 in the D0 top's recorded
power, the paths report of the records (eaa2de2, not part of ``make
signoff``) and documents, was made and run the same way from 04:51. ``make
signoff`` exited 0 after 116 minutes. Its peak resident set was 8.1 GB in
one process and the machine's memory in use peaked at 27.6 GB, with the
integration's test (its first 8 minutes) and R4's hand-off check (8
minutes) beside it.

::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN lb_slice_d0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN freeland_lb_d0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Every record item passed, the D0 top's power now at 149.9 mW. D0's two
levels are open only on the testbench rows of ``signoff/pending`` (and the
top on ``levels``, which follows the slice). Every figure of the table
above, the own checks of all four steppings with their fault cases, and all
eight GDS sums below came out as in the first run.

GDS sums
--------

Both runs built the same eight GDS files:

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
     - against
   * - ``lb_slice`` A0
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
     - release 1.1 (R3), equal
   * - ``freeland_lb`` A0
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
     - release 1.1 (R3), equal
   * - ``lb_slice_b0`` B0
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
     - release 1.1 (R3), equal
   * - ``freeland_lb_b0`` B0
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``
     - release 1.1 (R3), equal
   * - ``lb_slice_c0`` C0
     - ``a5e4c19f37736012a7e0d0eb468c05b585c140c8a1e7af70e248a5c6c96711da``
     - release 1.1 (R3), equal
   * - ``freeland_lb_c0`` C0
     - ``505471a1f5a42579a3c88cd76eef25df30487e9c74b74d3df79241d70ce6e6e0``
     - release 1.1 (R3), equal
   * - ``lb_slice_d0`` D0
     - ``522c5931f47aeb7868c435ffc30538de19ad39523083b89a62ace3bd64ddf893``
     - DS2's build, equal
   * - ``freeland_lb_d0`` D0
     - ``a0581299dcfd91684b65e7eb861cc44d8f14c9a4b9a455f728093362412e9c74``
     - DT2's build, equal

The hand-off is not part of ``make signoff``. ``make handoff check-handoff
check-handoff-fault`` ran in the same clone afterwards, in 8 minutes, and
exited 0: each of the eight folders, both levels of A0, B0, C0 and D0,
passed its 18 checks, and the fault case failed its seven items::

    check_handoff: 18 checks, 0 failed
    check_handoff: 18 checks, 7 failed

What this run does not cover: the DRC deck's windows that no run drew.
