B6: a field aged while its neighbours take updates
===================================================

R7's sign-off of the D0 top drew a mutant of the refresh map that survived
the testbench::

    24,all,survived,,"rtl/lb_refresh.sv:60: u_slice1.u_refresh.halves[1].set_row[34] stuck at 1 in
      'set_row[g*GROUP_ROWS+i] & set_field[u]', in the logic of u_slice1.u_refresh.halves[1].groups[4].bits"

Rows 32 to 39 of a half share one gated clock in the refresh map. With the
mutant, an update of a field on any row of that group also sets the refresh
bit of the same field on row 34, so leaf 0x45 keeps a metric past its
timeout while leaf 0x47 or another leaf of the group takes updates. No run
aged a field while the other rows of its group were updated on the same
uplink, so the mutant survived. It is a real change of the decisions, and
the design and the draw stay as they are.

Change
------

Commit 73f823a ends the ``sweep`` run with a case on leaf 0x45 (row 34 of
half 1). The other eleven runs and everything that ``sweep`` did before are
unchanged.

- All 16 fields of leaf 0x45 are written with metric 4. At D0 they land in
  cycles 20,519 to 20,535, and the bench checks the landing cycles and the
  row.
- Leaf 0x47 (row 35 of half 1) is updated on all 16 uplinks every 512
  cycles until the last lookup, 272 updates in all. Each slice keeps the
  run's own ``SWEEP_PERIOD`` (``T`` = 4,096 + 32 times the slice), so an
  update of every uplink falls between any two visits of row 34.
- Every lane of every pipeline looks the leaf up 16 times up to the last
  kept cycle, ``U + T + 2``, where every decision must carry stamp 4, and 16
  times from ``U + 2T + 47``, where every decision must carry stamp 0 and
  each lane must choose all 16 uplinks in its turn. The scoreboard judges
  every decision against the model as well, and the number of decisions
  must match the lookups sent (768 at three lanes, 1,024 at four).

The run now ends at 34.5 us of simulated time, so its watchdog goes from
30 us to 40 us.

Results
-------

A scratch copy of the refresh map that forces row 34 of half 1 in slice 1
for one field at a time, simulated as the sweep probe does, failed the old
``sweep`` run for 8 of the 16 fields only (0, 4, 5, 7, 8, 9, 14 and 15) and
fails the new one for all 16. With field 10 forced the new check reports::

    pipeline 1 lane 0 chose only uplinks 0xfbff

The mutant's first error matches the forced field 11.

.. list-table::
   :header-rows: 1

   * - configuration
     - items run
     - result
   * - ``freeland_lb_d0``
     - lock, design, bench, coverage, mutants
     - bench 16 of 16; coverage 99.6% of lines, 99.5% of branches; mutants
       28 of 30, with 24 caught by ``sweep``, 6 and 22 surviving as before,
       and 20 of 20 in control
   * - the other seven configurations
     - lock, design, bench
     - bench 16 of 16 at each

The B0 patch still applies without fuzz, its testbench hunks now offset by
464 and 465 lines. ``make bench-trace`` exited 0: the 27 pairs of the other
runs equal release 1.2.2's, and ``visibility``, ``sweep`` (now 29,324 core
cycles) and ``collide`` pass on the new testbench alone.

These runs did not simulate the netlists. The whole sign-off of every level
on this testbench, with ``gatesim``, is R8.
