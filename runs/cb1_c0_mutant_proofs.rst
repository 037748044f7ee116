CB1: C0's surviving mutants proved
==================================

C0's own mutant check, run with the locked testbench on the C0 top, left
three survivors (7, 22 and 104 in its ``mutants.csv``). All three lie in C0's
lookup lane, ``c0/rtl/lb_lane.sv``, and they are the same three that B3
proved on A0 (4, 7 and 106 there). We prove each one equal to C0's lane as
written, at the lane's ports and from reset, with the method of B3: the
table macros' behavioural model compiled in, a table stage, a lane stage and
a reach stage, k-induction in SymbiYosys with Yices. The RTL and the
testbench are unchanged.

Mutants
-------

Each patch in ``tests/mutants/c0/`` is written against
``c0/rtl/lb_lane.sv``. ``make mutant-proofs-c0`` assembles a C0 source
folder in ``build/mutants_c0/rtl`` (``rtl/`` with the files of ``c0/rtl/``
named in C0's design file laid over it) and patches its own copy of it for
each mutant, without fuzz.

.. list-table::
   :header-rows: 1

   * - mutant
     - line of ``lb_lane.sv``
     - change
   * - 22
     - 55
     - the first macro's read enable is ``~address_half``, without the valid
   * - 104
     - 56
     - the second macro's read enable is ``address_half``, without the valid
   * - 7
     - 95
     - bit 19 of the second macro's write mask is 0 on initialization writes
       (kinds 2 and 3)

Mutant 7 is reported against the sweep line of ``lb_pkg.sv`` (line 47), as
on A0. In the sign-off's ``mutated.v`` the mutant sits in the two-bit
multiplexer of field 4 of ``u_slice6.lanes[2].u_lane.u_ram1``'s mask. Its
arms are ``{uplink == 4, uplink == 4}`` for updates, ``{age[4], 1'h0}`` for
sweeps and the default ``{1'h1 ^ select, 1'h1}`` for kinds 2 and 3. The
macro's ``wmask_in`` takes bit 1 of the pair to mask bit 19 and bit 0 to bits
18 to 16, so the mutant clears bit 19 on initialization writes only, and the
patch does the same. The read enables of 22 and 104 were checked in the same
netlist, ``(address_valid | select) & ~address_leaf[0]`` at ``ren_in`` of
``u_slice5.lanes[0].u_lane.u_ram0`` and ``... & address_leaf[0]`` at
``u_slice2.lanes[3].u_lane.u_ram1``.

Proof
-----

The miter and ``lane.sby`` are B3's. C0 renames the lane's port
``init_done`` to ``init_done_next``, so the miter now connects the lanes'
inputs by name and drives a wire ``init_done_next`` from its own
``init_done`` input. Either lane finds its port, and A0's and C0's proofs
read the same two files.

No invariant had to be added for C0's reworked logic. The lane stage's
invariant is a relation between the two lanes, not a bound on either: every
register is held equal to its twin (``store_count``, ``in_flight``,
``ready`` and ``pointer`` among them), and the read and pipeline data are
held equal or alike where their stage is valid. ``count_kept``,
``count_moved``, ``in_flight_next`` and the ready gated by
``init_done_next`` are functions of those equal registers and of shared
inputs, so they step alike in both lanes whatever values they hold. No
bound on ``store_count`` (7) or ``in_flight`` (8) is needed. The pointer now
loads ``chosen + 1``, but only under ``choice_valid``, where
``choice_ties`` and ``choice_stamp`` are already held equal. The mutants
change only the read enables while ``address_valid`` is low and mask bit 19
on initialization writes, and both reach only data that the valid bits
gate, as on A0.

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - change
     - table stage
     - lane stage
     - decision covered
     - time, three jobs
   * - 7
     - 95
     - mask bit 19 on kinds 2 and 3
     - proved
     - proved
     - step 8
     - 113 s
   * - 22
     - 55
     - first read enable
     - proved
     - proved
     - step 8
     - 119 s
   * - 104
     - 56
     - second read enable
     - proved
     - proved
     - step 8
     - 116 s

Both proved stages are 1-inductive (depth 2). The whole target took 5 min
52 s with ``THREADS=4``, on a machine with a load average of about 17. A
first run, at a load average of about 2, took 95, 112 and 89 s.

::

    SBY 20:34:17 [lane_lane] DONE (PASS, rc=0)
    SBY 20:34:39 [lane_reach] summary:   reached cover statement lane_miter._witness_.check_5673 at lane_miter.sv:177.5-177.55 step 8
    SBY 20:34:39 [lane_reach] DONE (PASS, rc=0)
    SBY 20:35:15 [lane_table] DONE (PASS, rc=0)

The A0 targets were run again on the changed miter. ``make mutant-proofs``
proved 4, 7 and 106 in 207 s with the same nine DONE (PASS) lines, and
``make mutant-proofs-fault`` passed in 78 s with the same failures as in B3.
The miter's lines moved up by nine, so B3's lines 177, 179 and 186 are now
168, 170 and 177.

Faults
------

``make mutant-proofs-c0-fault`` runs the lane and catch tasks on two mutants
that the testbench catches on C0, and passes only if the lane stage is not
proved and a bounded run of 12 cycles on the ports alone finds the lanes
apart:

- Mutant 26 (line 154, bit 1 of the constant in
  ``minimum_metric[u] <= 3'(v)`` inverted, caught by ``test=pointer_rule``),
  A0's fault 25 on C0. ``dec_data`` and ``pick_uplink`` are apart at step 8.
- Mutant 105 (line 368, bit 1 of ``in_flight_next`` inverted, caught by
  ``test=core_reset``), in the credit count that C0 reworked.
  ``desc_ready`` is apart at step 8.

::

    SBY 20:36:03 [lane_lane] DONE (UNKNOWN, rc=4)
    SBY 20:36:33 [lane_catch] summary:   failed assertion lane_miter._witness_.check_5628 at lane_miter.sv:168.5-168.41 step 8
    SBY 20:36:33 [lane_catch] DONE (FAIL, rc=2)
    SBY 20:37:14 [lane_lane] DONE (UNKNOWN, rc=4)
    SBY 20:37:27 [lane_catch] summary:   failed assertion lane_miter._witness_.check_5655 at lane_miter.sv:166.5-166.45 step 8
    SBY 20:37:27 [lane_catch] DONE (FAIL, rc=2)

No caught mutant of C0 changes the table's write pins, so the target also
runs the table stage on B3's sweep-arm fault (``7_sweep``, bit 19 of the
second macro's mask inverted on sweep writes), laid on C0's lane, whose lines
73 to 96 are A0's. It fails as it must::

    SBY 20:40:47 [lane_table] summary:   failed assertion lane_miter._witness_.check_1601 at lane_miter.sv:84.7-84.107
    SBY 20:40:47 [lane_table] DONE (FAIL, rc=2)

The fault target takes 2.5 minutes with the three faults.

We first took mutant 3 (line 274, ``store_count[2]`` held at 0 in
``count_kept``). Its lane stage fails at once on the equal registers, but
its ports only part after about 13 cycles, once four decisions wait behind a
held head. The bounded run took 9.5 minutes for step 8 alone, so it was
stopped and mutant 105 taken instead.

What is not checked
-------------------

- The table stage is seen to fail on C0 only with ``7_sweep``, a fault
  written for the proof, since no mutant that the testbench catches on C0
  touches the tables' write pins.
- The fault target's check was not run to its end on a survivor. On mutant
  22 its lane stage passed, which alone fails the check, and the bounded run
  was stopped at step 9 after 11 minutes.
- As in B3, the claim assumes that both lanes power up alike, the lane stage
  rests on the table stage, and the proofs trust SymbiYosys, Yosys's reading
  of the RTL and Yices.
- The sign-off's own mutant check was not run again, and it still lists the
  three as survivors.
