R3: make signoff on a clean clone of release 1.1
===============================================

A clone of the project at 45ea86e, the release 1.1 commit, with an empty
``build/`` and a clean ``git status``, made beside the folder that holds the
locked limits, so that the ``lock`` item compares the locked files at every
level. ``make signoff`` ran there as one command, without ``--record``, so
that every sign-off run compared its figures with ``runs/signoff.csv``. It
built A0 to GDS at both levels, signed off the slice and then the top, made
B0 from A0's routed databases and signed it off the same way, built C0 to
GDS and signed it off the same way, and then ran the project's own checks of
all three steppings with their fault cases.

``make signoff`` exited 0 after 224 minutes, and every level of every
stepping gave SIGNOFF PASS::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 31 passed; not applicable: antenna, rebuilt, faults

The ``lock`` item passed in each run (``0 of 7 locked files are missing or
changed`` in the C0 slice's), where R2's clone, outside that folder, read it
as not applicable. Each run's ``record`` item passed 16 of 16, so every
figure lies within 2% of ``runs/signoff.csv``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup / hold slack
     - drop, worst rail
     - power
     - DRC windows drawn
     - finished
   * - ``lb_slice``
     - +55.5 / +7.5 ps
     - 0.231%
     - 23.28 mW
     - 36 of 132
     - 19:46
   * - ``freeland_lb``
     - +81.0 / +8.6 ps
     - 1.260%
     - 193.49 mW for the block
     - 240 of 1,196
     - 20:37
   * - ``lb_slice_b0``
     - +54.9 / +7.5 ps
     - 0.231%
     - 23.36 mW
     - 36 of 132
     - 21:03
   * - ``freeland_lb_b0``
     - +79.1 / +8.6 ps
     - 1.264%
     - 194.15 mW for the block
     - 240 of 1,196
     - 21:37
   * - ``lb_slice_c0``
     - +33.0 / +6.9 ps
     - 0.281%
     - 24.60 mW
     - 36 of 132
     - 22:10
   * - ``freeland_lb_c0``
     - +16.3 / +7.3 ps
     - 1.334%
     - 205.63 mW for the block
     - 240 of 1,196
     - 22:51

The clock times are those of each run's report in the clone. The run
started at 19:09; A0's builds took the first 9 minutes, B0's 3 minutes after A0's top, and C0's two builds
about 7 minutes after B0's top. Two other jobs with up to four threads each
(CB1 and CB2) shared the machine during A0's runs.

Own checks
----------

The own checks ran after the six sign-off runs, on the same builds, each
with its fault case, which failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
     - C0
   * - flat timing, setup / hold
     - +53.5 / +5.4 ps
     - +52.5 / +5.4 ps
     - +3.6 / +8.5 ps
   * - ``clk`` physical, late-derated maximum, derated skew
     - 521.8 to 545.6 ps, 583.5 ps, 82.9 ps
     - 521.8 to 545.6 ps, 583.6 ps, 82.9 ps
     - 522.6 to 557.4 ps, 594.9 ps, 99.1 ps
   * - ``ring_clk`` late-derated maximum, derated skew
     - 578.2 ps, 74.3 ps
     - 578.2 ps, 74.3 ps
     - 579.4 ps, 68.5 ps
   * - drop summed, ``VDD`` / ``VSS``
     - 1.354% / 1.491%
     - 1.358% / 1.495%
     - 1.471% / 1.615%
   * - floorplan, rows, top, scan shift at both levels, four-state
     - pass
     - pass, with the layer XOR and both equivalence proofs
     - pass

Every figure equals R2's and the records of the runs that built the
layouts. The hand-off (``make handoff check-handoff check-handoff-fault``)
is not part of ``make signoff``; it ran in the same clone afterwards, in 7
minutes, and exited 0. Each of the six folders passed its 18 checks, and the
fault case failed its seven items::

    check_handoff: 18 checks, 0 failed
    check_handoff: 18 checks, 7 failed

What this run does not cover: each DRC run checks only the windows it draws,
as sign-off does; the windows that neither this run nor the earlier ones
drew were not checked. The directed status check and the C0 mutant proofs
(CB1, CB2) came after the release commit and are not part of ``make
signoff``.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds``
     - against
   * - ``lb_slice`` A0
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
     - release 1.0 (R1), equal
   * - ``freeland_lb`` A0
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
     - release 1.0 (R1), equal
   * - ``lb_slice_b0`` B0
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
     - release 1.0 (R1), equal
   * - ``freeland_lb_b0`` B0
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``
     - release 1.0 (R1), equal
   * - ``lb_slice_c0`` C0
     - ``a5e4c19f37736012a7e0d0eb468c05b585c140c8a1e7af70e248a5c6c96711da``
     - CS3 and R2, equal
   * - ``freeland_lb_c0`` C0
     - ``505471a1f5a42579a3c88cd76eef25df30487e9c74b74d3df79241d70ce6e6e0``
     - CT2 and R2, equal

Continuous integration
----------------------

After this record's first commit (79a03f8), the integration's test command
(``.ci/run``, which runs ``make ci``) ran on a clean clone of that commit
with an empty home folder and no other job on the machine. It exited 0 in
18.2 minutes, with the new status check and its fault case among its steps.
