R8: make signoff of release 1.3.1
=================================

Release 1.3.1 (73f823a) changes only the testbench (B6), so R8 ran in R7's
clone, brought to the release commit with ``git pull`` and a clean ``git
status``, on R7's build. ``make signoff SIGNOFF_FLAGS=--record`` found every
layout up to date by its content stamps, remade only the patched B0 sources,
and signed off all eight levels in two streams, with the own checks of all
four steppings. Each run's ``lock`` item compared the locked files (``0 of 7
locked files are missing or changed``). ``--record`` rewrote
``runs/signoff.csv``, which came out equal to R7's.

Time and memory
---------------

The run went from 18:51 to 20:37 UTC and exited 0 after 107 minutes
(``/usr/bin/time``: 1:46:41 wall), against R7's 102 with its layouts built
in the run. Its peak resident set was 8.04 GB in one process, and the
machine's memory in use peaked at 31.8 GB of 47 GB, sampled every 20 s.
For about 15 minutes a start of the mutant proofs ran beside it, and was
stopped.

::

    SIGNOFF PASS lb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lb_slice_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS freeland_lb_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every slack, coverage, power and drop figure equals R7's at all eight
levels. ``gatesim`` passed from all four starts at every level, in 274 to
794 s against R7's 310 to 664 s, since ``sweep`` now runs 29,324 core cycles against 20,576.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all / control
     - gatesim, mutants
   * - ``lb_slice``
     - 100 / 100 %
     - 629 s, 525 s
   * - ``freeland_lb``
     - 93.3 / 95.0 %, survivors 4, 7 and 106
     - 274 s, 1,711 s
   * - ``lb_slice_b0``
     - 100 / 100 %
     - 694 s, 740 s
   * - ``freeland_lb_b0``
     - 93.3 / 95.0 %, survivors 4, 7 and 105
     - 320 s, 1,472 s
   * - ``lb_slice_c0``
     - 100 / 100 %
     - 691 s, 714 s
   * - ``freeland_lb_c0``
     - 93.3 / 95.0 %, survivors 7, 22 and 104
     - 351 s, 1,731 s
   * - ``lb_slice_d0``
     - 100 / 100 %
     - 794 s, 644 s
   * - ``freeland_lb_d0``
     - 93.3 / 100 %, survivors 6 and 22
     - 278 s, 1,780 s

At the D0 top, mutant 24 is caught where it survived in R7. The survivors
left are those that B3, CB1 and DB3 prove equal to the lane at its ports.
Those proofs read only the lane's own files (``lb_pkg.sv``,
``lb_table_ram.sv``, ``lb_lane.sv`` and the macro model), which no commit
since DB3 has changed. They were not run again.

The own checks gave R7's results at every stepping: flat timing passed at
both corners in both modes (FF hold +6.7, +6.7, +9.6 and +2.8 ps at A0, B0,
C0 and D0), and ``clock-window``, ``ir-sum``, ``check-top``, ``check-rows``,
both scan shifts, ``xcheck`` and B0's layer XOR passed, each fault case
failing as it must.

What this run does not cover: the ``record`` item, which ``--record``
replaces by writing the figures; the DRC deck's windows that no run drew;
and a clean clone, since the layouts were R7's. The hand-off was not
rebuilt, since no layout changed.
