B5: no metric aged before its timeout
=====================================

A sweep pass visited row ``r`` of a half in the first cycle without an update
for that half, anywhere from ``r`` to 2,047 cycles into the pass. Two visits
of one row could then lie as little as ``T - 2,047 + r`` cycles apart, where
``T`` is ``SWEEP_PERIOD``. A field refreshed just before a slow visit had its
refresh bit cleared there and was aged at the next, quick one, well before
``T``. The requirements ask that each slice sweep out metrics older than its
timeout, so a metric younger than ``T`` must be kept. Commit 4fcbcaa mends
``lb_update`` of A0 and of C0 (which D0 takes), with the reference model in
the same commit. f528cdc states the new rule in the interface specification
under Sweep, and in the plan and design review R1. 4afb7a2 changes the
testbench and ed7d959 the testbench trace.

The case
--------

At ``T`` = 4,096, with half 0 updated in every cycle that is not held during
the first pass, leaf 0xfe (row 127 of half 0) gets uplink 5 at metric 7
while the sweeper is at row 126. The pass visits row 127 23 cycles later and
keeps the field. The second pass, with no updates, reaches the row 127
cycles after it starts and ages the field. On the design of 2243c33 the
testbench's new case fails at A0 and C0 on every lane::

    ERROR at 15219.792 ns (core cycle 12942, 8462 after reset): pipeline 0 lane 0 chose uplink 5
      for leaf 0xfe accepted in cycle 8455, 2269 cycles after its update in cycle 6186, within T + 2 = 4098

C0's copy fails the same way at 2,278 cycles. The reference model of 2243c33
agrees with that design, so the case checks the decisions on its own terms
and not through the model alone.

Change
------

- Row ``r`` of a pass is visited no sooner than cycle ``16r`` of the pass.
  Every 16th broadcast cycle is held at the top, so the row is visited in
  cycles ``16r`` to ``16r + 15`` whatever the updates of either half do. An
  assertion in each half checks that a row still due in the last cycle of
  its window is visited then. It fired in a scratch copy whose visits came
  one window late.
- Passes start every ``T + 16`` cycles. The period count is 21 bits wide,
  since it reaches ``T + 15``.
- Two visits of a row are then ``T + 1`` to ``T + 31`` cycles apart, and a
  field last updated in cycle ``U`` is aged between ``U + T + 2`` and
  ``U + 2T + 46``. A pass still ends within 2,048 cycles, and the visibility
  rule is unchanged.

The logic added is a pass count of 11 bits, a period count one bit wider and
two 7-bit comparisons per slice. Sign-off's synthesis counts 27,223 cells in
the A0 slice (26,689 in release 1.2.2) and 26,403 in the C0 slice (22,377),
most of the difference in the refresh map's mapping (L1).

Testbench
---------

- ``visibility``, ``collide`` and ``sweep`` planned cycles around the earlier
  sweeper, which visited rows back to back. Each case now plans the same
  race inside the row's window: the update one cycle before row 4's visit
  (``visibility``), and one cycle before and one after row 10's
  (``collide``), in the first cycle of the window. The visit cycles are
  checked in all eight slices, not only slice 0, and every lane looks the
  rows up once the pass has ended.
- ``sweep`` plans its pass starts at ``T + 16`` and holds its tracked fields
  to ``T + 2`` and ``2T + 46``. Its closest ages are ``T + 22`` for an aged
  field and ``2T + 19`` for a kept one. The whole rows of B4 are written
  during the check after the third pass, each once it has been looked up,
  and all land by cycle 15,982, before the first visit of the fourth pass in
  cycle 16,578. ``check_whole_rows`` is unchanged.
- ``visibility`` then takes a 30-cycle core reset and runs the case above.
  No lane may choose uplink 5 from ``U + 1`` to ``U + T + 2``, every lane
  must have chosen it in its 16 lookups up to ``U``, and every lane must
  choose it again by ``U + 2T + 62``. The margin of 16 lookups after the
  latest ageing is the tie-break's full turn. The case joins ``visibility``
  because sign-off takes at most twelve runs, all of them taken.
- Each new guard was seen to fail once on a bad copy of the bench or of both
  the design and the model: a field that never ages, a stuck pointer, pass
  periods of ``T - 16`` and ``T + 48``, the write sent on a full queue and
  feedback kept on into the second pass, among others.

.. list-table::
   :header-rows: 1

   * - stepping
     - ``U``
     - uplink 5 chosen again
     - age
     - lanes, and chosen by ``U + T + 2``
   * - A0
     - 6,262
     - 10,391
     - 4,129
     - 32, none
   * - B0 and C0
     - 6,262
     - 10,388
     - 4,126
     - 32, none
   * - D0
     - 6,262
     - 10,388
     - 4,126
     - 24, none
   * - A0, design of 2243c33
     - 6,186
     - 8,455
     - 2,269
     - 32, all

All twelve runs pass on the RTL at A0, B0, C0 and D0, and at the four slice
configurations. The B0 patch applies without fuzz, its testbench hunks
offset by 349 and 350 lines. ``visibility`` now runs 16,811 core cycles at
A0, ``sweep`` 20,576 (18,607 in B4) and ``collide`` 10,478, and its watchdog
is 32,000 ns.

Trace
-----

``make bench-trace`` now compares with release 1.2.2 (47ad079), on the
current RTL and model. The 27 pairs of the nine other runs at A0, C0 and B0
are equal line for line. ``visibility``, ``sweep`` and ``collide`` run on the
new testbench alone and pass. The fault target presets the ``load`` run's
leaf to another metric, and the pair differs at line 347 with both runs
passing. Release 1.2.2's trace rules, with ``sweep``'s released trace as the
first part of the new one, run at commit 2243c33.

Probe
-----

``make sweep-probe`` on the RTL and testbench of 749ac4b, six simulations at a time beside sign-off
runs, caught all 16 fields of both table macros on every lane at A0, C0
and D0, each by ``sweep`` and one field also by ``visibility``. Its fault
target was not run again.

Left as they are
----------------

- Every pass now ends in its cycle 2,032 to 2,047, also without updates, so
  ``SLICE_STATUS`` bit 1 is high for about 2,040 cycles every ``T + 16``.
- The bounds hold while the top leaves its held cycles. A slice driven alone
  with an update in every cycle falls behind its windows, as its pass fell
  behind its 2,048 cycles before, and the assertion then fires.
- In ``collide`` the refresh of the leaves after the first pass visits row
  10 keeps about 25 cycles of margin. The bench checks the order.
- ``sweep`` alone passes on the design of 2243c33, since it never loads a
  half during a pass. Only the new case shows the fault.
