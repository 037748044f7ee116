DB3: D0's surviving mutants proved, and a probe of the sweep's table check
=========================================================================

Follows DB2. Two mutants of sign-off's draw survived at the D0 top: 6 and 22.
Both are proved equal to D0's lane at its ports from reset (commit 7a746f4),
as CB1 proved C0's. A probe of the testbench (6d606e5) then measured how
much of the sweep's table writing the runs check, lane by lane. The RTL, the
testbench and the layouts are unchanged.

The survivors
-------------

``signoff run signoff/freeland_lb_d0.toml --only coverage,mutants -j 4``,
into a folder of its own, on 59f3d48's sources (the RTL and testbench of
DB2), beside a D0 build: coverage passed in 123 s and mutants in 684 s, with
28 of 30 caught in the whole draw and 20 of 20 in control logic (3
equivalent), the figures of DB2. The survivors are DB2's:

- 6: ``d0/rtl/lb_pkg.sv:47``, "bit 1 of a constant inverted in 'WRITE_SWEEP:
  mask[4*u +: 4] = {w.age[u], 3'b000};', in the logic of
  u_slice6.lanes[2].u_lane.u_ram1.write_mask (Yosys's $pmux, pin A, bit 1
  of 2)". In the run's ``mutated.v`` the mutant sits in the two-bit
  multiplexer of field 4 of that macro's mask, whose sweep arm is
  ``{age[4], 1'h0}`` and whose default arm, for kinds 2 and 3, is ``{1'h1 ^
  select, 1'h1}``. The pair is the twelfth of sixteen in the mask's 32-bit
  vector, field 4, whose bit 1 masks bit 19. The mutant therefore clears
  mask bit 19 on initialization writes only. This is the change of C0's
  mutant 7 in CB1, on the same instance, although the report names the
  sweep's line.
- 22: ``c0/rtl/lb_lane.sv:55``, ``address_valid`` stuck at 1 in the first
  macro's read enable of slice 5's lane 0, C0's mutant 22 in CB1.

D0 reads C0's lane (``c0/rtl/lb_lane.sv``) with its own package, which
differs from A0's only in ``LANES``. The lane does not read ``LANES``.

Proof
-----

``make mutant-proofs-d0`` copies ``rtl/`` and lays D0's files of
``c0/rtl/`` and ``d0/rtl/`` over it (the copy must hold ``LANES = 3``).
It patches one copy for each survivor (``tests/mutants/d0/6.patch`` and
``22.patch``, C0's 7 and 22 patches, applied without fuzz), and runs CB1's
miter and tasks on it. The miter reads D0's package from the copy.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - table stage
     - lane stage
     - decision covered
   * - 6
     - mask bit 19 cleared on kinds 2 and 3 (second macro)
     - proved
     - proved
     - step 8
   * - 22
     - first read enable without ``address_valid``
     - proved
     - proved
     - step 8

The target took 76 s with ``THREADS=4``, beside this checkout's sign-off
run of mutants::

    SBY 18:08:02 [lane_table] DONE (PASS, rc=0)
    SBY 18:08:03 [lane_lane] DONE (PASS, rc=0)
    SBY 18:08:14 [lane_reach] DONE (PASS, rc=0)
    SBY 18:08:41 [lane_table] DONE (PASS, rc=0)
    SBY 18:08:42 [lane_lane] DONE (PASS, rc=0)
    SBY 18:08:51 [lane_reach] DONE (PASS, rc=0)

``make mutant-proofs-d0-fault`` applies C0's caught mutants 26 and 105 and
A0's sweep-arm fault to D0's copy, and passes only when each fails as on
C0. It passed in 68 s. Mutant 26's and 105's lane stages ended UNKNOWN
(failed induction) and their bounded runs on the ports alone found the
lanes apart at step 8, and the sweep-arm fault failed the table stage::

    SBY 18:12:04 [lane_catch] DONE (FAIL, rc=2)
    SBY 18:12:28 [lane_catch] DONE (FAIL, rc=2)
    SBY 18:12:37 [lane_table] DONE (FAIL, rc=2)

Sign-off's own count is unchanged: the two stay survivors there, at 28 of
30 against a bar of 26.

Probe of the sweep's table check
--------------------------------

Sign-off's draw puts a mutant on one instance. A sweep write must change
only the fields that it ages. To see how much of that the runs check on
each lane, ``make sweep-probe`` (``tests/mutants/sweep_probe.*``) runs every
sign-off run of A0, C0 and D0 with one fault at a time. In one lane of slice
6, the second table macro's sweep writes also write bit 1 of field u (u = 0
to 15), which turns an unaged metric of 0, 1, 4 or 5 into 2, 3, 6 or 7. That
is 780 runs for each of A0 and C0 and 588 for D0, among them each run once
without a fault, and all of those passed. The target took 8 min 34 s with four
runs at a time, beside the release run of R5. Every fault that any run
caught was caught by ``sweep``:

.. list-table::
   :header-rows: 1

   * - stepping
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - A0 (testbench as released)
     - 13 of 16
     - 14 of 16
     - 16 of 16
     - 5 of 16
   * - C0 (B0 testbench)
     - 13 of 16
     - 14 of 16
     - 16 of 16
     - 5 of 16
   * - D0 (B0 testbench)
     - 16 of 16
     - 12 of 16
     - 5 of 16
     - -

On the last lane, fields 3, 4, 6, 8 and 10 are caught at every stepping. The
last lane carries only the tracked and kept leaves in ``sweep`` and never
the table check, which sees a lane's fields only through the leaves that
fall to that lane. This weakness is the released testbench's at four lanes
too. Mending it, for instance by giving every lane the table check in
turn, changes what ``sweep`` drives at four lanes. That would break the
four-lane equality that release 1.2.1 keeps, so it is listed as a weakness
and left.

The summary fails when a run without a fault does not pass, or when a log
has no BENCH line. A copy of D0's folder was changed twice to see this.
Replacing ``sweep``'s no-fault log with a caught log gave ``probe: d0 run
test_sweep without a fault: caught``. Cutting one log short gave ``probe: d0
lane 1 field 5 run test_load: no BENCH line``. The summary then exited 1.
The same summary exits 0 on the real folder.
