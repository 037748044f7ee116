B7: fields written before the first pass
========================================

Until c6eef5b the period counter of each slice started at 0 when
initialization ended, so the first pass after a core reset started in cycle
``T + 146``. A field written before that pass had its refresh bit cleared by
the first pass and was aged only by the second one. For row 127 that came as
late as ``2T + 2,063`` cycles after the update, against the bound of
``2T + 46`` under Sweep in the interface specification. c6eef5b starts the
counter at 2,048, so that initialization stands for a pass that ended by
cycle 129 and the first pass starts in cycle ``T - 1,902`` (2,194 at
``T`` = 4,096). The reference model still started its counters at 0, and
``sweep`` and ``collide`` planned their cases from ``T + 146``. No case wrote
a late row before the first pass and waited for it to age, which is why the
bench had passed the old design.

Change
------

Commit ea697ac changes the reference model, the testbench, the slice status
check and the testbench trace, and the commit of this record mends the
precondition of the sweep probe's fault target. The RTL is that of c6eef5b.

- The model starts each period counter at 2,048 (``ROWS * ROW_CYCLES``)
  after a core reset. Its line count is unchanged.
- The testbench derives every pass start from one function, the first pass
  at ``T - 1,902`` and later ones every ``T + 16``. ``collide`` refreshes row
  10 24 cycles after the first pass has visited it, as before.
- ``sweep`` keeps its tracked fields 3 to 5 on the first visits of their rows
  and now checks that they land in their planned cycles. Its table pattern
  now starts in cycle 130, beside the period writes, and pipelines 6 and 7
  feed it as fast as the merge takes it, so that it is written before the
  first pass reaches each row. A refresh of the kept leaf waits while a
  planned tracked update is due. Field 7 had a time below field 6's and went
  out two cycles after it, and its time now says so.
- ``core_reset`` ends with a new case. After a core reset all 16 fields of
  leaf 0xfe (row 127 of half 0) and of leaf 0xbf (row 95 of half 1) are
  written from cycle 131, the first cycle in which an update can reach the
  slices, uplink 5 of leaf 0xfe first. Slice 0 sweeps with ``T`` = 4,096 and
  slice 5 with ``T`` = 5,105, and the other slices keep the reset value. Every
  lane of slices 0 and 5 looks each leaf up 16 times up to ``U + T + 2`` of
  its first field, where every decision must carry the leaf's metric, and 16
  times from ``U + 2T + 47`` of its last, where every decision must carry
  stamp 0 and each lane must choose every uplink. The other slices must still
  show the metrics at the end. The bench also checks that the first passes
  start in cycles 2,194 and 3,203. The scoreboard judges every decision
  against the model.
- ``core_reset`` now runs 12,483 core cycles, and its watchdog is 20 us.
- The slice status check reads before, in and after the first pass at
  ``T - 1,902``.
- The testbench trace lists ``core_reset`` with the runs that plan the
  sweeper's visits.

Results
-------

The bench runs on the RTL of c6eef5b and the testbench of ea697ac, with
``make b0-sources`` applying the locked B0 patch without fuzz, its
testbench hunks offset by 633 and 635 lines and its model hunks by 2 as
before.

.. list-table::
   :header-rows: 1

   * - configuration
     - items run
     - result
   * - every one of the eight
     - lock, design, bench
     - bench 16 of 16 at each, the twelve runs taking 8.4 to 14.5 s
   * - ``freeland_lb_d0``
     - coverage, mutants
     - coverage 99.6% of lines and 99.5% of branches; mutants 28 of 30, with
       6 and 22 surviving as in B6, and 20 of 20 in control (28 minutes)
   * - ``freeland_lb``
     - coverage, mutants
     - coverage 99.6% of lines and 99.5% of branches; mutants 28 of 30 and
       19 of 20 in control, with 4, 7 and 106 surviving, those of
       ``tests/mutants`` (36 minutes)

The runs of ``sweep`` and ``core_reset`` report at A0::

    tracked fields aged at T + 22 at the earliest and fresh at 2T + 19 at the latest, against T + 3 and 2T + 46
    table checked after passes 2 and 3 from cycles 8794 and 13124: 63952 lookups, 55248 of them on aged fields
    first pass: leaves 0xfe and 0xbf written in cycles 131 to 147, first passes in cycles 2194 (T = 4096)
      and 3203 (T = 5105): 1280 lookups, 0 up to T + 2 without the metric, 0 from 2T + 47 without stamp 0,
      8 of 8 lanes chose every uplink of both leaves

The tracked ages and the count of aged table fields are those of the old
bench on the old design. Field 3 lands one cycle before its row's visit,
field 4 seven cycles after it and field 5 three cycles before it, also as
before. The whole rows of B4 are written by cycle 13,752, and the fourth
pass reaches row 0 in cycle 14,530.

.. list-table::
   :header-rows: 1

   * - run at A0
     - core cycles before
     - core cycles after
   * - ``sweep``
     - 29,324
     - 27,276
   * - ``visibility``
     - 16,811
     - 12,715
   * - ``collide``
     - 10,478
     - 8,430
   * - ``core_reset``
     - 1,990
     - 12,483

The bench times above were taken with layout runs sharing the machine.
``sweep`` is the longest run at 3.7 to 6.2 s, and ``core_reset`` takes 0.7 to
1.2 s.

``make status-test status-test-fault`` passed: six reads pass on A0, B0 and
C0 at both clock periods, and the copy with mutant 8 fails three of them.
``make bench-trace`` passed with 24 pairs equal to release 1.2.2 and 12 runs
changed. ``core_reset`` joins the changed runs because of its new case. Its
released trace, less the closing ``BENCH PASS``, is the first 2,284 lines of
the new one, which was compared once by hand. ``ring_access`` reads
``SLICE_STATUS`` during the moved first pass, but both testbenches read it
on the same design and model, so its pair stays equal.

``make sweep-probe`` passed and caught all 16 fields of both table macros on
every lane at A0, C0 and D0, each by ``sweep`` and field 9 also by
``visibility``, as in B5. The precondition of ``make sweep-probe-fault``
still expected ``sweep`` alone at D0's macro 1 lane 2, so it had failed
at least since B5's probe, which found field 9 caught by ``visibility``
too. It now allows that catch, and the three copies of the probe folder
fail the summary with their own messages.

On the old design
-----------------

The new case was run on a copy of the sources at ea697ac with the
``lb_update.sv`` files of ba71be3, which differ from c6eef5b only in the
start of the period counter. Sign-off's bench fails ``core_reset`` there at
the first lookup from ``U + 2T + 47``, in the scoreboard and in the case
alike::

    ERROR at 12250.392 ns (core cycle 10416, 8392 after reset): dec0_data[0] is stamp 7 uplink 0,
      expected stamp 0 uplink 0 (leaf 0xfe accepted in cycle 10410)
    ERROR at 12250.392 ns (core cycle 10416, 8392 after reset): lookup after the fields age:
      pipeline 0 lane 0 accepted in cycle 10410 decided stamp 7 uplink 0, expected stamp 0 uplink -1

``visibility``, ``sweep``, ``collide`` and ``ring_access`` fail there too,
each in the scoreboard, since the model now follows the specification.
With the reference model of ba71be3, which agrees with that design, the
case alone fails in the simulator. With the error limit lifted on a scratch
copy of the bench, all 256 lookups of slices 0 and 5 from ``U + 2T + 47``
carry the metric, and the first passes start in cycles 4,242 and 5,251
instead of 2,194 and 3,203. The per-lane check of every uplink does not
fail there, since all 16 fields stay equal, and it is meant for a field
kept alone.

Not run
-------

- Sign-off's gate-level simulation and every layout step were not run. The
  bench ran on the RTL only.
- Coverage and mutants were run for the A0 and D0 tops alone.
- The comparison of ``core_reset``'s released trace with the first part of
  the new one was made once by hand and is not part of ``make bench-trace``.
- At 1 GHz the done response of slice 0's period write leaves the ring in
  cycle 136, so the write may land just after initialization. The first
  pass still starts in cycle 2,194, which the case checks.
- One of about 25 runs of ``sweep`` on this bench in the project's simulator
  ended with ``BENCH FAIL``, and its log was not kept. The same run passed
  every other time, in the simulator and in all eight sign-off benches.
  Twenty more runs of ``sweep`` in the project's simulator on f8072b0's
  testbench and RTL, eight with seed 1 and twelve with seeds 2 to 13, all
  passed, each log kept. The cause was not found, and the failure stays
  listed as a weakness of the testbench.
