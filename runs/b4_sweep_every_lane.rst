B4: sweep's table check on every lane
=====================================

Follows DB3, whose probe found that ``sweep`` never ran its table check on
the last lane. Commits 6c84c8f and 47ad079 change the testbench, efbaf86
moves ``make bench-trace`` to release 1.2.1, and 478968c takes the probe to
both table macros of every lane. The RTL, constraints and layouts of every
stepping are unchanged.

Cause
-----

``sweep`` looks its table leaves up on lanes 0 to ``LANES``-2, sixteen
lookups of a leaf in a row, after the second and third passes. The last
lane carries the tracked and kept lookups in every one of those cycles. Its
copy of the table was seen only through those nine leaves and through
leaves 0 and 1, which every lane looks up just before the check after the
second pass. A sweep write that disturbs a fresh field shows in a decision
only where that field ties at the minimum. After the second pass that holds
for the metric-1 fields of the leaves whose sixteen fields were all
refreshed (leaf mod 8 below 2). After the third pass every leaf has some
aged field, which reads as metric 0, so the table check then sees little of
such a fault. The probe's fault writes bit 1 of one unaged field on sweep
writes, which turns a metric of 1, 4 or 5 into 3, 6 or 7. DB3 found it
caught on the last lane for 5 of 16 fields (3 and 10 through leaf 1, and 4,
6, 8 and 10 through the tracked fields of the second half), and on the
checked lanes for 12 to 16.

Change
------

The first three passes drive and check exactly as before. After the run's
drain, ``check_whole_rows`` does the following:

- It waits until no feedback is queued or in flight. It then writes all 16
  fields of the 62 table leaves with leaf mod 8 below 2 (31 in each half,
  992 words through pipelines 6 and 7), alone on the broadcast, and waits
  until the reference model has applied every one of them.
- It waits for the fourth pass of every slice. Each of those rows must have
  been visited after the last of the writes, with no field aged in the
  reference model.
- Every lane of every slice then looks each leaf up sixteen times in a row,
  each lane starting at its own leaf. The reference model checks every
  decision, as it does in every run. The number of decisions must be
  ``PIPES x LANES x 16 x 62``, and each must carry stamp 1, since every
  leaf has fields at metric 1 and none aged.

Each leaf has two or three fields at metric 1 (field u where u = 3 x leaf
mod 7). Over the 31 leaves of a half these cover all 16 uplinks, so every
field of both macros can show on every lane at any lane count. The tracked
and kept lookups and the guard against two directed lookups on one
pipeline, lane and cycle are unchanged. No check, tolerance, time-out or
count is changed, and no run is dropped or merged. The ``sweep`` watchdog
stays at 30,000 ns, and the run now ends at about 22 us at 1.176 ns (18 us
before) and at about 19 us at 1.0 ns. ``make b0-sources`` applies the
locked B0 patch without fuzz, with its hunks offset by 125 lines.

The writes must land before the fourth pass reaches their rows. The last
lands in cycle 15,948 after reset at four to six lanes and 16,043 at three,
and the fourth pass first visits a row in cycle 16,516. About 470 cycles
remain at three lanes, and the bench fails if they are lost.

The new bench checks were seen to fail on bad copies of the testbench on
A0's RTL in the project's simulator:

.. list-table::
   :header-rows: 1

   * - copy
     - message
   * - writes started 700 cycles late
     - ``bench: row 0 of half 0 in slice 0 visited in cycle 16516, before the
       last write of the whole rows in cycle 16649``
   * - field 0 of each leaf not written
     - ``bench: row 0 of half 0 in slice 0 has aged fields before its check``
   * - the drop count taken one low
     - ``bench: a write of the whole rows was dropped``
   * - the last lane left out of the lookups
     - ``bench: 23808 decisions in the check after pass 4, expected 31744``
   * - leaves that were not written whole looked up
     - ``bench: 31744 decisions in the check after pass 4 have a stamp other
       than 1``

All twelve runs of A0's testbench passed on A0's RTL with scratch packages
at three, five and six lanes, and all twelve runs of the B0 testbench on
B0's, C0's and D0's RTL and on C0's RTL at five and six lanes (project's
simulator, functional, not sign-off runs).

Eleven runs unchanged, sweep extended
-------------------------------------

``make bench-trace`` now compares with release 1.2.1 (7a746f4). The 33
pairs of A0's, C0's and B0's runs other than ``sweep`` are equal line for
line. For ``sweep``, the released trace without its closing ``BENCH PASS``
is the first part of the new trace, and ``tests/trace/trace_counts.py``
counts both:

.. list-table::
   :header-rows: 1

   * - ``sweep``, A0 and B0 at 1.176 ns
     - core cycles
     - lookups
     - decisions
     - feedback words
     - ring cycles
   * - release 1.2.1
     - 15,215
     - 177,120
     - 177,120
     - 9,272
     - 2,236
   * - this testbench
     - 18,607
     - 208,864
     - 208,864
     - 10,264
     - 2,735
   * - added
     - 3,392
     - 31,744
     - 31,744
     - 992
     - 499

C0 at 1.0 ns adds the same 3,392 cycles, 31,744 lookups and decisions and
992 words to its 175,880 lookups, with 424 ring cycles. Every added decision
is checked against the reference model, and no run expects a named decision
in the added part. The table check of the first three passes still reports
64,000 lookups, 55,296 of them on aged fields. The new check reports 31,744
lookups at four lanes and 23,808 at three, all with stamp 1.
``bench-trace-fault`` (one checking lane fewer) differs from the released
trace at line 10,317, so its check fails as it must.

Probe of both macros
--------------------

``make sweep-probe`` now faults the sweep writes of each table macro in
turn. That is 2 x ``LANES`` x 16 faults a stepping, each through all twelve
runs, or 1,548 runs for each of A0 and C0 and 1,164 for D0 with the runs
without a fault. It fails unless every field is caught. Every field of both
macros is caught on every lane, each by ``sweep``:

.. list-table::
   :header-rows: 1

   * - stepping
     - macro 0, lanes 0 to 3
     - macro 1, lanes 0 to 3
   * - A0 (this testbench)
     - 16, 16, 16, 16 of 16
     - 16, 16, 16, 16 of 16
   * - C0 (B0 testbench)
     - 16, 16, 16, 16 of 16
     - 16, 16, 16, 16 of 16
   * - D0 (B0 testbench)
     - 16, 16, 16 of 16 (three lanes)
     - 16, 16, 16 of 16

No field needed a reason to be left. On 47ad079 the target took 29 minutes
(1,759 s) with four simulations at a time, beside the release run of R6.
``make sweep-probe-fault``
fails the summary on three changed copies of D0's folder, in which the run
without a fault is caught, a log is cut short, and the only catching run of
one field passes.

Run time
--------

``sweep`` simulates 22% more cycles. Built as sign-off builds the bench
(Verilator, A0's RTL), it takes 8.82 G instructions against 7.22 G
(callgrind, 22.2% more) and about 1.4 s of CPU against 1.2 s (the fastest
of five runs each, on a loaded machine). On the A0 slice's final netlist
inside the top, built as sign-off's ``gatesim`` builds it in R6's clone and
run from its first random start on a quiet machine, ``sweep`` took 19.7 and
21.8 s against 15.3 and 15.3 s for release 1.2.1's testbench (two runs
each). ``make signoff`` took 116 minutes in R6 against 107 in R5.

Left unchecked
--------------

- The probe's fault is one kind of sweep-write error, a mask bit too many
  with the sweep's data. A sweep write that fails to set an age bit changes
  the decisions of that leaf, which the reference model checks, but the
  probe does not measure how often the runs meet it.
- The whole-row check covers the 62 leaves whose fields were all fresh, not
  every leaf. The other leaves are looked up on lanes 0 to ``LANES``-2 only.
- The margin of the whole-row writes ahead of the fourth pass is about 470
  cycles at three lanes. It rests on the pass schedule, and the bench fails
  if it is lost.
