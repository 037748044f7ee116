CB2: slice mutant 8 on C0
=========================

Mutant 8 of the slice's sign-off holds the case match of ``SLICE_STATUS`` in
``lb_slice_regs.sv`` (line 32) at 0, so every read of that register returns
0. The mutant check catches it on A0 and B0 with ``test=ring_access`` and
finds it surviving every run on C0 (CS2). We looked for the cause in
simulation and added a directed check of the register that catches it.

Cause
-----

Only two runs of the locked testbench read ``SLICE_STATUS``. ``ring_access``
reads hop 1 once during initialization and then every hop once after the
sweep periods are written, and ``ring_reset`` reads every hop after its
second ring reset. ``drop_flag`` in the B0 bench only writes the register.
The testbench accepts a read if the reference model held its value in any
cycle from the one in which the request enters ``ring_in`` to the one in
which the response leaves ``ring_out``. The mutant's 0 therefore fails a read
only when the model held no 0 in that whole window.

The 16 reads after initialization all fall where both status bits are low,
in every stepping and at both clock periods. No sweep pass runs at any of
them, so they cannot see the mutant. The read during initialization decides
it. Its request enters the ring in cycle 25 after the core reset, and the
round trip through the ring lasts the same time in nanoseconds at either
core clock (about 120 ns at the 8 ns ``ring_clk``).

- At 1.176 ns the window is cycles 25 to 126. Initialization ends in cycle
  130, so the model held only 0x1 and the mutant fails the read. This is how
  A0 and B0 catch it, with 3 cycles to spare.
- At 1 ns the window is cycles 25 to about 144. The model held 0x1 and then
  0x0, and the mutant's 0 is accepted.

C0 moves no cycle here. A monitor bound into the top beside the locked
testbench logged every status read, and A0, B0 and C0 perform each read in
the same core cycle, with the same value and the same ``init_busy`` and
``sweep_busy`` inside the slice, at each period. The logs of the three
steppings are identical line for line. With the mutant applied, B0 at 1 ns
lets it through exactly as C0 does, and C0 at 1.176 ns catches it. The
survivor is an effect of the clock ratio on one read of the testbench, not a
difference of function.

Status reads
------------

The monitor and the testbench ran in Verilator 5.046 with the sign-off's
options, seed 1. Cycles count from the first cycle after the core reset. The
window is measured at the ports and may be a cycle or two wider than the
testbench's own.

.. list-table::
   :header-rows: 1

   * - reads
     - ``clk``
     - performed in cycle
     - A0
     - B0
     - C0
     - values in the window
     - mutant 8
   * - ``ring_access``, hop 1, during initialization
     - 1.176 ns
     - 38
     - 0x1
     - 0x1
     - 0x1
     - 0x1
     - caught
   * - ``ring_access``, hop 1, during initialization
     - 1 ns
     - 39
     - 0x1
     - 0x1
     - 0x1
     - 0x1, 0x0
     - missed
   * - ``ring_access``, hops 1 to 8 after the writes
     - 1.176 ns
     - 1,677 to 5,534
     - 0x0
     - 0x0
     - 0x0
     - 0x0
     - missed
   * - ``ring_access``, hops 1 to 8 after the writes
     - 1 ns
     - 1,959 to 6,495
     - 0x0
     - 0x0
     - 0x0
     - 0x0
     - missed
   * - ``ring_reset``, hops 1 to 8 after the ring reset
     - 1.176 ns
     - 929 to 1,739
     - 0x0
     - 0x0
     - 0x0
     - 0x0
     - missed
   * - ``ring_reset``, hops 1 to 8 after the ring reset
     - 1 ns
     - 1,047 to 1,999
     - 0x0
     - 0x0
     - 0x0
     - 0x0
     - missed

Every read was answered with status done. The locked testbench with mutant 8
in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL and run
     - ``clk`` 1.176 ns
     - ``clk`` 1 ns
   * - C0, ``ring_access``
     - BENCH FAIL
     - BENCH PASS
   * - B0, ``ring_access``
     - BENCH FAIL
     - BENCH PASS
   * - C0, ``ring_reset``
     - BENCH PASS
     - BENCH PASS

The failing runs stop on the same line::

    ERROR at 224.300 ns (core cycle 190, 127 after reset): read of hop 1 address 0x01 returned 0x00000000,
    which the model never held in cycles 88 to 189 (0x00000001 to 0x00000001 in the read window)

Directed status check
---------------------

``tests/status/status_tb.sv`` drives one slice at its ports and reads
``SLICE_STATUS`` through the slice's own ring node. From cycle 128 both
halves of the broadcast carry an update in every cycle but one in 16, as the
top's merge leaves them, so a sweep pass lasts about 2,048 cycles.
``SWEEP_PERIOD`` is written with 0x100 and must read back 4,096, so the pass
starts in cycle 4,226. The expected values come from the interface
specification (Registers, Sweep, and Initialization and resets).
Every read window is kept 16 cycles clear of a change of the status, and a
read whose window strays is reported as a bench error instead of being
judged.

.. list-table::
   :header-rows: 1

   * - read
     - window at 1 ns, cycles
     - expected
   * - in initialization
     - 16 to 72
     - 0x1
   * - after initialization
     - 152 to 208
     - 0x0
   * - before the pass
     - 4,104 to 4,160
     - 0x0
   * - at the pass start
     - 4,248 to 4,304
     - 0x2
   * - in the pass
     - 5,256 to 5,312
     - 0x2
   * - after the pass
     - 6,344 to 6,400
     - 0x0

``make status-test`` runs the check with the simulator on the slice RTL of
A0, B0 (from ``make b0-sources``) and C0, each at 1.176 ns and at 1 ns.
``make status-test-fault`` copies ``rtl/`` and ``c0/rtl/`` into the build
folder and applies ``tests/status/mutant8.patch``, which removes the case
item so that address 0x01 takes the default 0, as the mutant does. It passes
only if the C0 check then fails with the three idle reads passing and the
other three failing.

.. list-table::
   :header-rows: 1

   * - run
     - project's simulator
     - Verilator 5.046
   * - A0, B0 and C0, each at 1.176 ns and 1 ns
     - 6 of 6 reads in each of the six runs, 2.8 s for all
     - 6 of 6 reads in each of the six runs, exit 0
   * - C0 with mutant 8, at 1 ns and 1.176 ns
     - 3 passed, 3 failed in both, so ``status-test-fault`` passes
     - 3 passed, 3 failed in both, exit 1

From the fault's log::

    fault/c0_1000: status in initialization read 0x00000000 in cycles 16 to 72, expected 0x00000001
    fault/c0_1000: ERROR at cycle 72: SLICE_STATUS read 0x00000000 in initialization, expected 0x00000001
    fault/c0_1000: status at pass start read 0x00000000 in cycles 4248 to 4304, expected 0x00000002
    fault/c0_1000: status: 3 passed, 3 failed

Not checked
-----------

- The sign-off's mutant check runs the locked testbench alone, so mutant 8
  still counts as a survivor in C0's sign-off. The new check stands beside
  it and is not part of ``ci`` or of the sign-off. No sign-off was run.
- The patch removes the case item in the RTL, where the sign-off mutates the
  synthesized netlist. Both return 0 at address 0x01 and leave the other
  addresses alone, but the sign-off's own mutated netlist was not run against
  the new check.
- The check drives a slice alone. Status reads through the whole ring remain
  those of the locked testbench.
- The exact cycles in which bit 0 falls and bit 1 rises and falls are not
  checked, because every read stays 16 cycles away from them. One seed and
  one sweep period were run.
- The status targets exist in a make of A0 only, beside the mutant proofs.
- The monitor and its builds were scratch work in the build folder and are
  not kept in the project. Only ``ring_access`` and ``ring_reset`` were run
  with it, since no other run reads the register.
