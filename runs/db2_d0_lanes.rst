DB2: the testbench takes its lanes from LANES, and D0 signs off
================================================================

Follows DB1. Commit 8969ba0 changes the testbench so that every directed
lookup takes its lane from ``LANES``; e517a20 adds ``make bench-trace`` and
retires the folded-lane check of DB1 (``tests/lanes/``, ``make
lane-fold-test`` and its CI step), which had stood in for the two runs that
failed at three lanes. D0's layouts are not changed.

Testbench change
----------------

- Directed cases take the lanes in turn, case n on lane ``n % LANES``. A
  group of cases is repeated on the next pipelines until the turn is back at
  lane 0: one round at four lanes, three at three lanes, so that at three
  lanes every lane gets every directed visibility case (before, in, one and
  three cycles after an update, the lookups around the sweeper's visit) and
  every collide case (between and after two updates, both table halves,
  rows 10 before and after the pass).
- ``sweep`` checks lanes 0 to ``LANES``-2 and looks up its tracked leaves on
  the last lane. Release 1.2's file put both on lane 2 at three lanes.
- ``lookup_at`` fails on a lane out of range and on two directed lookups on
  one pipeline, lane and cycle. No check, tolerance, time-out or count is
  changed, and no run is dropped. ``make b0-sources`` applies the B0
  testbench patch to the changed file without fuzz (hunks offset by 31
  lines).

The two new guards were seen to fail on bad copies of the B0 testbench on
D0's RTL, in the project's simulator: a lane-3 literal in ``visibility``
gives ``bench: directed lookup on pipeline 0 lane 3 of 3``; the collide
lanes halved give ``bench: two directed lookups on pipeline 2 lane 0 in
cycle 1239``; and release 1.2's sweep lanes (``CHECK_LANES`` 3) at three
lanes give ``bench: two directed lookups on pipeline 0 lane 2 in cycle
8994``, the collision that release 1.2's file left unchecked. All twelve
runs of the B0 testbench also passed on C0's RTL with scratch packages at
five and six lanes (project's simulator, functional, not sign-off runs).

Four lanes: the same transactions and checks
--------------------------------------------

``make bench-trace`` (tests/trace) runs each sign-off test of A0 (its twelve
runs), C0 and B0 (their twelve each) on release 1.2's testbench (fe2d0ea)
and on this one, through a wrapper that prints every value driven into the
design and read back in each core cycle, the ring ports in each ring cycle,
the list of expected decisions whenever it changes and the error count. The
slice and top configurations of a stepping run the same testbench on the
same RTL, so these cover both levels. All 36 pairs were equal line for line
and every run ended BENCH PASS (``build/trace/summary.txt``, at e517a20's
sources):

.. list-table::
   :header-rows: 1

   * - stepping
     - runs
     - pairs equal
     - expected decisions (visibility, collide)
   * - A0, 1.176 ns
     - 12
     - 12
     - 88, 15
   * - C0, 1.000 ns
     - 12
     - 12
     - 88, 15 (``pointer_rule`` 16,825)
   * - B0, 1.176 ns
     - 12
     - 12
     - 88, 15 (``pointer_rule`` 16,820)

``make bench-trace-fault`` runs ``sweep`` with one check lane fewer; its
trace differs from release 1.2's at line 10,317, and the target passes only
on that difference.

D0 sign-off
-----------

``signoff run signoff/lb_slice_d0.toml --record -j 8`` and then
``freeland_lb_d0.toml`` the same way, on D0 built into an empty build folder
by ``make STEPPING=d0 final-slice views-slice final-top`` from 8969ba0's
inputs, with ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1

   * - item
     - ``lb_slice_d0``
     - ``freeland_lb_d0``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - bench
     - 16 of 16
     - 16 of 16
   * - gatesim (synthesized and final, every start)
     - 24 of 24
     - passes
   * - coverage, lines and branches
     - 99.394 % (328 of 330), 99.225 % (128 of 129)
     - 99.627 % (534 of 536), 99.49 % (195 of 196)
   * - mutants, all and control
     - 30 of 30, 20 of 20 (1 equivalent)
     - 28 of 30, 20 of 20 (3 equivalent)
   * - levels
     - N/A
     - PASS on the slice's run
   * - ``bench_glookups_per_s``
     - 2.551
     - 2.551

The uncovered line in both is ``c0/rtl/lb_load.sv`` lines 124 and 125.
The recorded figures of ``runs/signoff.csv`` came out unchanged. The GDS
sums are release 1.2's (R4): ``522c5931...ddf893`` for the slice and
``a0581299...2e9c74`` for the top.

Survivors at the top
--------------------

Two mutants survive at the D0 top, above the 85 % bar but not yet answered:

- 22: ``c0/rtl/lb_lane.sv:55``, ``address_valid`` stuck at 1 in the first
  macro's read enable, in slice 5's lane 0. It is the change that CB1 proves
  equal to C0's lane at its ports; the proof has not been run on D0.
- 6: ``d0/rtl/lb_pkg.sv:47``, bit 1 of a constant inverted in the sweep's
  write mask (``{w.age[u], 3'b000}``), in slice 6's lane 2. No better test or
  proof exists yet.

Continuous integration
----------------------

``.ci/run`` on a clean clone of e517a20 with an empty home folder exited 0 in
18 minutes, with the two D0 sign-off runs on the machine beside it.

Not done
--------

The release run of ``make signoff`` on a clean clone with this testbench has
not been made, so no release 1.2.1 is named, and A0's, B0's and C0's whole
sign-offs have not run on the changed file (their traces above are equal).
