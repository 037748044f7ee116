R1: make signoff on a clean clone of release 1.0
================================================

A clone of the project at 7559f12 with an empty ``build/``. ``make
final-slice views-slice final-top THREADS=8`` built both levels of A0 (5
minutes). The clone was then brought to a3b47c3, which writes the top's GDS
without write times, and ``make final-top`` redid only the top's final stage.
It was brought to 19b92ac, which adds only E2's figures to
``runs/signoff.csv``, and ``make signoff`` ran there without ``--record``, so
that every sign-off run compared its figures with the record. No build input
changed between these commits, which the content stamps confirm: ``make
signoff`` started with the sign-off runs. ``make handoff check-handoff
THREADS=8`` followed in the same clone.

``make signoff`` took 106 minutes, ``make handoff check-handoff`` 1.6
minutes. Both exited 0. Two DRC draws of the A0 top with seeds 2 and 3 ran in
the project's checkout beside these runs, on T7's layout, whose GDS differs
from the release's only in its write times.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold slack
     - drop, worst rail
     - power
     - DRC
   * - ``lb_slice``
     - SIGNOFF PASS, 29 passed
     - +55.5 / +7.5 ps
     - 0.231%
     - 23.28 mW
     - 531 s, 36 of 132 windows
   * - ``freeland_lb``
     - SIGNOFF PASS, 30 passed
     - +81.0 / +8.6 ps
     - 1.260%
     - 193.49 mW
     - 2,322 s, 240 of 1,196 windows
   * - ``lb_slice_b0``
     - SIGNOFF PASS, 30 passed
     - +54.9 / +7.5 ps
     - 0.231%
     - 23.36 mW
     - 421 s
   * - ``freeland_lb_b0``
     - SIGNOFF PASS, 31 passed
     - +79.1 / +8.6 ps
     - 1.264%
     - 194.15 mW
     - 1,594 s

Each run's record item compared its 16 figures with ``runs/signoff.csv`` and
passed. The last lines::

    SIGNOFF PASS lb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lb_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS freeland_lb_b0: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks of both steppings passed, and every fault case failed
as it must (for example the clock window's faults: ``clk late_max_ps 641.7
limit 595 FAIL`` and ``ring_clk late_max_ps 641.9 limit 595 FAIL``). On A0:
flat setup +53.5 ps and hold +5.4 ps; ``clk`` latest 583.5 ps and
``ring_clk`` 578.2 ps with the late derate, derated skew 82.9 and 74.3 ps;
summed drop 1.354% and 1.491%; nine chains shift at both levels. On B0: the
same chains as A0, flat setup +52.5 ps and hold +5.4 ps, ``clk`` latest
583.6 ps, both layer XORs clean below V1, both equivalence proofs
EQUIVALENT.

Further DRC draws of the A0 top (``signoff run signoff/freeland_lb.toml --only
drc --seed N``)::

    seed 2: PASS  drc  3 of 3 items passed, 3089 s; the deck ran on 240 of the die's 1196 windows
    seed 3: PASS  drc  3 of 3 items passed, 4805 s; the deck ran on 240 of the die's 1196 windows

GDS checksums
-------------

The same files came out of the project's own build, so both GDS writers are
free of write times.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - A0 ``lb_slice``
     - ``417175ae1fdb1d67896ca60906b97c23dc313b41e5027e0b6f729ac41891490d``
   * - A0 ``freeland_lb``
     - ``9ebcb383287cba9cdef385bda7c97c81e8167618619880233fbb76083b975319``
   * - B0 ``lb_slice``
     - ``8d1fad763e56e75cbe7791000bac9c2a991114489d65014002612a49c9dd5af0``
   * - B0 ``freeland_lb``
     - ``700b0de1be4d01eb8b3a22aab454222cd79891f8a837941ba8001a1a0dfe02e7``

The hand-off folders (``build/handoff/a0`` and ``build/handoff/b0``) list every
view's checksum in their ``MANIFEST``, and ``make check-handoff`` passed 9 of 9
checks for each stepping and level.

Not checked: the DRC deck on the windows that none of the draws took (the
three draws of the A0 top cover at most 720 of its 1,196 windows); LVS inside
the slices from the top, which sign-off traces at their pins only; the SRAM's
timing away from its typical view.
