B3: the top's surviving mutants proved
======================================

All three survivors of the top's mutant check (4, 7 and 106 in the sign-off's
``mutants.csv``) lie in the lookup lane, ``lb_lane``. B2 argued them equal at
the ports by reading. We now prove each one equal to the lane as written, at
the lane's ports and from reset, with the register file's behavioural model
(``rtl/sim/fakeregfile_128x64.sv``) compiled in. Both table macros of each
lane are therefore part of the proof, with their 8,192 bits and their read
registers, and not boxes compared at their pins. The lane's inputs are free
in every cycle, so the proof holds in any slice and at the top. The RTL and
the testbench are unchanged.

Mutants
-------

Each mutant is a patch against ``rtl/`` in ``tests/mutants/``, and
``make mutant-proofs`` applies it to its own copy under ``build/mutants/``.
The sign-off command inserts a mutant into one instance of its netlist, while
the patch changes the lane module and so covers every instance.

.. list-table::
   :header-rows: 1

   * - mutant
     - line of ``lb_lane.sv``
     - change
   * - 4
     - 55
     - the first macro's read enable is ``~address_half``, without the valid
   * - 106
     - 56
     - the second macro's read enable is ``address_half``, without the valid
   * - 7
     - 95
     - bit 19 of the second macro's write mask is 0 on initialization writes
       (kinds 2 and 3)

Mutant 7 is reported against the sweep line of ``lb_pkg.sv`` line 47. In the
sign-off's ``mutated.v`` it inverts the constant 1 of the default arm of the
multiplexer that drives mask bit 19 (pin A, ``{mutant, 1'h1}`` beside
``{age[4], 1'h0}`` for the sweep arm), so the patch clears that bit for the
initialization kinds alone, as B2 found.

Proof
-----

A miter (``tests/mutants/lane_miter.sv``) holds the lane as written and the
mutated lane, renamed ``lb_lane_mutant``, on shared inputs. Both power up in
the same state, tables included, and the reset is low in the first cycle. The
proof is k-induction in SymbiYosys with Yices (``tests/mutants/lane.sby``), in
two stages:

- The table stage proves that the write pins of both lanes' macros are equal,
  but for mask bit 19 of the second macro, which may differ only where bits
  18 to 16 are written with 0. It proves that field 4 of every row of the
  second macro stays alike (metric bits equal, and age bits equal or the
  metric 0) and that every other table bit stays equal. A table bit takes
  only its own old value and its own write pins, so one bit at a row and
  column chosen freely in the first cycle, and then held, stands for all
  16,384 bits of a lane.
- The lane stage takes the tables' relation as proved and proves the six
  ports equal in every cycle. Its invariant holds every register equal but
  the read data, ``effective_row``, ``minimum_metric``, ``choice_ties`` and
  ``choice_stamp``, which must be equal or alike whenever the stage that
  holds them is valid. A third task covers a decision that leaves
  both lanes, so that the assumptions are seen to leave room for lookups.

A field that reads alike reads the same, since a lookup takes an aged field
as 0. Both stages are 1-inductive (depth 2).

.. list-table::
   :header-rows: 1

   * - mutant
     - table stage
     - lane stage
     - decision covered
     - time, three jobs
   * - 4
     - proved
     - proved
     - step 8
     - 48 s
   * - 7
     - proved
     - proved
     - step 8
     - 63 s
   * - 106
     - proved
     - proved
     - step 8
     - 56 s

::

    SBY  7:42:04 [lane_lane] DONE (PASS, rc=0)
    SBY  7:42:15 [lane_table] DONE (PASS, rc=0)
    SBY  7:42:27 [lane_reach] summary:   reached cover statement lane_miter._witness_.check_5655 at lane_miter.sv:186.5-186.55 step 8
    SBY  7:42:27 [lane_reach] DONE (PASS, rc=0)

The B0 sources hold the same three survivors on the same lines (numbered 4,
7 and 105 there), and B0 changes only the lane's pointer update. After
``make b0-sources``, ``make mutant-proofs MUTANT_SOURCE=build/b0/rtl
MUTANTS=build/mutants/b0`` proves all three on them as well, in 159 s.

A first miter asserted all table rows of both lanes in one induction. It did
not finish in 20 minutes, with Yices or with ABC's induction, and a copy of
the model cut to 32 rows already took 110 s, about eight times more for each
doubling. The freely chosen bit is proved in about 20 s. With field 4 held to
equality as well, the table stage fails on mutant 7 at step 1, as it must.

Faults
------

``make mutant-proofs-fault`` runs the same files on two mutants that the
testbench catches, and passes only if both fail:

- Mutant 25 (``lb_lane.sv`` line 154, bit 1 of the constant in
  ``minimum_metric[u] <= 3'(v)`` inverted, caught by ``test=visibility``).
  The lane stage is not proved (its induction fails), and a bounded run of
  12 cycles on the ports alone finds ``dec_data`` and ``pick_uplink`` apart
  at step 8 (lines 177 and 179 of the miter).
- Mutant 7 with the sweep arm's bit inverted, as its message reads
  (``7_sweep.patch``), which B2 saw ``test=sweep`` catch. The table stage
  fails at once on the mask relation of the second macro.

::

    SBY  7:43:58 [lane_lane] DONE (UNKNOWN, rc=4)
    SBY  7:44:09 [lane_catch] summary:   failed assertion lane_miter._witness_.check_5607 at lane_miter.sv:177.5-177.41 step 8
    SBY  7:44:09 [lane_catch] summary:   failed assertion lane_miter._witness_.check_5613 at lane_miter.sv:179.5-179.47 step 8
    SBY  7:44:21 [lane_table] DONE (FAIL, rc=2)

The fault target takes 56 s.

The equivalence checker
-----------------------

We first put the same question to the equivalence checker
(``make mutant-equivalence``, ``mutant_equivalence`` in ``tools/``): the lane
as written against the mutated lane lowered to generic gates before any
optimisation, no macro library read, sequential from a reset of two cycles,
with registers that no reset sets powering up alike in both designs. It
answered none of the three. Every run below ended without an answer when its
search for a relation between the registers ran out of time.

.. list-table::
   :header-rows: 1

   * - mutant
     - threads
     - budget
     - search ended after
   * - 4, reset of one cycle
     - 4
     - 600 s
     - 585 s
   * - 4, with hints that name the relation
     - 3
     - 3,600 s
     - 2,871 s
   * - 4, with the same hints
     - 3
     - 7,200 s
     - 4,695 s
   * - 4, the make target
     - 1
     - 1,800 s
     - 1,535 s
   * - 7, the make target
     - 1
     - 1,800 s
     - 1,259 s
   * - 106, the make target
     - 1
     - 1,800 s
     - 1,317 s

The checker pairs the registers of the two designs by name, and so takes
each macro's read register as equal in both, which mutants 4 and 106 break
outside valid lookups. Hints that mapped every equal register and stated the
conditional ones as invariants were proved as a step of the induction, but
the checker only took them once the mutant's read registers had been renamed
in its copy, and it still ended without an answer. That hint file is not
kept. The first run of the make target was refused at once, because the
mutant's dump had been written in the wrong form, and commit 29172e7 mended
the macro. The target fails, as an unanswered check must.

What is not checked
-------------------

- The claim assumes that both lanes power up alike. A lookup before the
  first write of its row reads whatever the macro holds, in both designs.
- The lane stage rests on the table stage, since it assumes the relation
  that the table stage proves for every input sequence.
- The proofs trust SymbiYosys, Yosys's reading of the RTL and Yices. The
  covered decision and the two faults show that the miter is not vacuous
  and can fail, not that the tools are right.
- The sign-off's own mutant check was not run again, and it still lists the
  three as survivors.
