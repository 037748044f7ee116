DB1: the testbench on D0's RTL at three lanes
=============================================

D0 is C0's RTL with ``LANES`` at 3 in its own package, at 850 MHz. We ran the
testbench's twelve runs on it at both levels, then coverage and mutants, on
commit 82a04c4. The work tree held D0's files uncommitted: the package in
``d0/rtl/``, the file lists ``designs/lb_slice_d0.json`` and
``designs/freeland_lb_d0.json``, both sign-off configurations, the D0
constraints and flow settings. The testbench is the B0 one from ``make
b0-sources``, which takes ``LANES`` from the package.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/lb_slice_d0.toml --only lock,design,bench``
     - lock and design pass, bench 14 of 16 items with ``visibility`` and
       ``collide`` failing
   * - ``signoff run signoff/freeland_lb_d0.toml --only bench -j 4``
     - bench 14 of 16 items, the same two runs fail
   * - ``--only coverage -j 4``, both levels
     - error without a figure, because ``visibility`` fails
   * - ``--only mutants -j 4``, both levels
     - error without a figure, because ``visibility`` fails with no mutant
       on
   * - ``bench_glookups_per_s``, both levels
     - 2.551 (three lanes at 1.176 ns)

The other ten runs pass at both levels. Both levels run the same testbench
on the whole block (the slice's configuration names ``dut.u_slice0`` as its
instance), and the logs of ``visibility``, ``collide`` and ``sweep`` are the
same at both levels apart from the simulator's timing lines.

Cause
-----

The failures are the testbench's own. Six directed lookups name lane 3 as a
literal (``lookup_at(pipe, 3, ...)``). At three lanes the testbench drives and
watches lanes 0 to 2 only, so the descriptor is never put on a port, no
``directed lookup refused`` error is raised, and the expectation waits for a
decision until the run ends::

    ERROR: no decision for lookup three cycles after the update (pipeline 0 lane 3 accepted in cycle 1152)
    ERROR: no decision for lookup after the pass (pipeline 2 lane 3 accepted in cycle 4333)
    96 updates broadcast, 0 feedback words dropped, 4 decay steps, 18 errors
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - run
     - line of the testbench
     - lookup on lane 3
     - expected
     - errors
   * - ``visibility``
     - 879
     - three cycles after the update, one in each of 16 trials, on the
       trial's slice
     - stamp 1 on the updated uplink
     - 16
   * - ``visibility``
     - 907
     - 40 cycles after an update just ahead of the sweeper, pipelines 2 and 3
     - stamp 5, uplink 9
     - 2
   * - ``collide``
     - 1605
     - four cycles after two updates of one field, pipeline 0
     - stamp 1, uplink 5
     - 1
   * - ``collide``
     - 1622
     - half 1 after an update on both halves, pipeline 2
     - stamp 0, uplink 2
     - 1
   * - ``collide``
     - 1643, 1647
     - rows 10 of halves 0 and 1 after the sweeper's pass, pipelines 3 and 4
     - stamp 2 on uplink 3, stamp 5 on uplink 8
     - 2

Line numbers are those of the patched copy in ``build/b0/tb/`` and are the
same in ``tb/``, since the B0 patch adds only later lines. Each run's error
count equals its lane-3 expectations (18 and 4), and no other error appears,
so every decision that the design gave in those runs matched the model.

``sweep`` passes. It names no lane in a directed lookup, but its table check
runs on a literal three lanes (``CHECK_LANES``) and its tracked leaves on the
last lane (``LANES - 1``). At four lanes these are lanes 0 to 2 and lane 3. At
three lanes both use lane 2, so while the table is checked after the second
and third passes, every cycle queues two directed lookups on lane 2 of each
pipeline, 20,992 pairs between core cycles 8,994 and 14,623 of seed 1. Only
one descriptor of a pair reaches the port. None of these lookups carries an
expectation and the model judges the decision of the one that was driven, so
the run passes with part of its table check or of its tracked lookups left
out. In Verilator 5.046, which the sign-off uses, 10,498 pairs drove the
lookup of a tracked or kept leaf and the rest the table's. In the project's
simulator every pair drove the tracked or kept leaf. We counted the pairs
with a scratch copy of the testbench in the build folder that logs them. The
run's summary counts lane 2's tracked lookups as table lookups::

    table checked after passes 2 and 3 from cycles 8899 and 13249: 155816 lookups, 74472 of them on aged fields

At four lanes the same count is 64,000 and no pair is queued.

Stand-in check
--------------

``make lane-fold-test`` copies the B0 testbench into ``build/lanes_d0/`` with
every literal lane of a ``lookup_at`` call written as ``N % LANES``
(``tests/lanes/fold_lanes.py``). At three lanes the six lane-3 lookups move to
lane 0, and lanes 0 to 2 keep their own. The copy's ``lookup_at`` also fails
a lookup on a lane that does not exist and a second directed lookup on one
pipeline, lane and cycle, so a fold that puts two lookups together cannot
pass. The target runs ``visibility`` and ``collide`` of the copy on D0's RTL
with the simulator and passes only if each log ends in ``BENCH PASS`` with no
error. ``make lane-fold-test-fault`` must see three cases fail:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result
   * - update bypass of every lane off in a copy of the RTL
       (``bypass.valid`` held at 0 in ``lb_lane.sv``)
     - ``visibility``
     - BENCH FAIL at the error limit of 20, ``lookup one cycle after the
       update`` on lane 2
   * - lanes folded in pairs (``N / 2``)
     - ``collide``
     - BENCH FAIL, two directed lookups on pipeline 2 lane 0 and on lane 1
   * - no fold
     - ``visibility``
     - BENCH FAIL, directed lookup on pipeline 0 lane 3 of 3

From the fault case's log::

    fault/bypass: ERROR at 1360.632 ns (core cycle 1156, 1093 after reset): lookup one cycle after the update: pipeline 0 lane 2 accepted in cycle 1150 decided stamp 3 uplink 0, expected stamp 1 uplink 2

.. list-table::
   :header-rows: 1

   * - testbench and RTL
     - ``visibility``
     - ``collide``
   * - locked, D0, sign-off's simulator (both levels)
     - BENCH FAIL, 18 errors
     - BENCH FAIL, 4 errors
   * - locked, D0, project's simulator
     - BENCH FAIL, 18 errors
     - BENCH FAIL, 4 errors
   * - folded, D0, project's simulator (``lane-fold-test``)
     - BENCH PASS
     - BENCH PASS
   * - folded, D0, Verilator 5.046 built by hand
     - BENCH PASS
     - BENCH PASS
   * - folded, C0 at four lanes, project's simulator
     - BENCH PASS
     - BENCH PASS

Both targets together take about 6 s. They were first run with ``make -f
Makefile -f tests/lanes/lanes.mk``, before the Makefile included the file,
and again from the Makefile at commit 796381b with the same result. ``make
ci`` runs both; the sign-off does not.

Coverage and mutants
--------------------

Neither gives a figure while a run fails. Coverage on the slice (the top
gives the same lines, in 201 s)::

    ERROR coverage     1 of 2 items passed, 187 s
            error run: run test=visibility of freeland_lb_tb does not pass: BENCH FAIL, after: ERROR: no decision for lookup three cycles after the update (pipeline 0 lane 3 accepted in cycle 1152)

Mutants on the slice (the top gives the same lines, in 496 s)::

    ERROR mutants      0 of 1 items passed, 259 s
            error run: with no mutant on, run test=visibility of freeland_lb_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR: no decision for lookup three cycles after the update (pipeline 0 lane 3 accepted in cycle 1152)

Open
----

- ``visibility`` and ``collide`` of the locked testbench stay failing at
  both levels of D0 and are listed as pending. The stand-in check is an
  additional check and does not replace them.
- D0 has no coverage or mutant figure, since the sign-off computes neither
  while a run fails.
- At three lanes ``sweep`` checks less of the table than at four lanes, as
  described above. The stand-in check does not cover it.
- The six checks that ran on lane 3, the last lane, run on lane 0 in the
  copy.
- One seed was run. No stage of the flow was run for this record.
