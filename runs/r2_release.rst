R2: release 1.1 on a clean clone
================================

A clone of the project at db4cb7f with an empty ``build/``. ``make
final-slice views-slice final-top`` built both levels of A0 and, beside it,
``make STEPPING=c0 final-slice views-slice final-top`` both levels of C0
(14 minutes together); ``make b0-slice b0-top`` then made B0 from A0. The
project's own checks of the three steppings ran on these builds. The clone
was then brought to 45ea86e, the release commit, which adds only records,
documents and the C0 top's figures in ``runs/signoff.csv``, so no build
input changed. There, with ``git status`` clean, C0's two sign-off runs ran
as ``make signoff`` runs them, slice first, without ``--record``, so that
each compared its figures with the record; ``make STEPPING=c0 ir-sum
ir-sum-fault`` followed, and ``make handoff check-handoff
check-handoff-fault`` ran beside the slice's run.

After C0's runs, A0's two whole sign-off runs ran in the same clone, slice
first, with the record compared, and ``make ir-sum ir-sum-fault`` after them.

What was not run here: ``make signoff`` as one command, and the whole
sign-off runs of B0 (about 50 minutes), which did not fit the time left.
B0's two GDS files built in the clone have release 1.0's sums (below), so
they are the layouts that R1 signed off; for the same reason ``ir-sum-b0``,
which reads those runs' reports, was not run in the clone.

GDS sums
--------

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``final.gds`` in the clone
     - against
   * - ``lb_slice`` A0
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
     - R1, equal
   * - ``freeland_lb`` A0
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
     - R1, equal
   * - ``lb_slice_b0`` B0
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
     - R1, equal
   * - ``freeland_lb_b0`` B0
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``
     - R1, equal
   * - ``lb_slice_c0`` C0
     - ``a5e4c19f37736012a7e0d0eb468c05b585c140c8a1e7af70e248a5c6c96711da``
     - CS3's build, equal
   * - ``freeland_lb_c0`` C0
     - ``505471a1f5a42579a3c88cd76eef25df30487e9c74b74d3df79241d70ce6e6e0``
     - CT2's build, equal

C0 sign-off
-----------

Both C0 runs compared their figures with ``runs/signoff.csv`` and found
every one within the record's 2% (``record`` 16 of 16 at each level)::

    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_c0: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold slack
     - drop, worst rail
     - power
     - time
   * - ``lb_slice_c0``
     - SIGNOFF PASS, 28 passed
     - +33.0 / +6.9 ps
     - 0.281%
     - 24.60 mW
     - about 30 minutes
   * - ``freeland_lb_c0``
     - SIGNOFF PASS, 30 passed, ``levels`` and ``frozen`` among them
     - +16.3 / +7.3 ps
     - 1.334%
     - 205.63 mW for the block
     - 46 minutes

A0 on the same clone, after C0::

    SIGNOFF PASS lb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both compared their figures with the record (``record`` 16 of 16 each):
slice setup +55.5 ps and hold +7.5 ps, 23.28 mW; top setup +81.0 ps and hold
+8.6 ps, 193.49 mW for the block. ``make ir-sum`` gave 1.354% on ``VDD`` and
1.491% on ``VSS``, and its fault case failed as it must.

Each DRC run drew its own sample of windows, as sign-off does; the windows
that neither this run nor CT2 drew were not checked.

The ``lock`` item read N/A in the clone, because the clone stood outside the
folder that holds the lock, so the item found no lock to compare with. A
clone of 45ea86e made beside the lock ran ``signoff run --only lock`` on all
six configurations, and each passed.

Own checks
----------

In the clone, on the builds above:

- A0: ``check-floorplan``, ``scan-sim-slice``, ``xcheck``, ``check-rows``,
  ``check-top``, ``scan-sim-top``, ``flat-timing``, ``clock-window`` and
  each one's fault case: all pass, and every fault case fails as it must.
- B0: the same checks with ``-b0``, the layer XOR at both levels, the
  equivalence proofs at both levels and the path reports: all pass.
- C0: the same checks as A0 with ``STEPPING=c0``: all pass (flat setup
  +3.6 ps and hold +8.5 ps; ``clk`` late maximum 594.9 ps against 595 ps,
  derated skew 99.1 ps against 100 ps), and ``ir-sum`` adds the
two C0 runs' drops to 1.471% on ``VDD`` and 1.615% on ``VSS`` against 2%,
while its fault case fails.

Hand-off: ``make handoff check-handoff check-handoff-fault`` exited 0: each
of the six folders passes 18 of 18 checks, and the fault case fails its seven
items. Every folder's ``VIEWS`` names the repository at 45ea86e.
