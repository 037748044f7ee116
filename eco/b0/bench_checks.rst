B0 bench checks
===============

The B0 bench is the A0 testbench with the testbench patch applied, which
``make b0-sources`` does in its copy of ``tb/``. The A0 bench stays as it is
and checks A0.

The patch changes the reference model in two places, so every A0 run checks
B0 behaviour:

- After each lookup a lane's pointer loads the uplink after the one chosen,
  modulo 16, instead of the old pointer plus one.
- ``DROP_COUNT`` reads with the drop flag in bit 31. The model sets it when
  any cycle from the clearing cycle up to the read has a drop, which is the
  count's own window, so a drop in the cycle of a clearing write leaves the
  flag set and a count of 1. A core reset clears both and a ring reset
  touches neither.

It also adds two directed runs.

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``pointer_rule``
     - 17 leaves whose ties hold 1 to 16 uplinks, including uplink 15 alone
       and 15 with 0. Every lane of every slice looks each leaf up, followed
       in the next cycle by the leaf that ties all 16, whose pick shows the
       pointer. Then 600 cycles of random leaves, mostly back to back, and
       lookups up to a core reset, some lost in the pipeline. After the
       reset the first picks must start from pointer 0, and the leaves are
       written and looked up again. Each decision is checked against the
       model and against the run's own tie sets.
   * - ``drop_flag``
     - Reads of bits 31 and 15:0 together after initialization, after
       writes to every other top register and to each slice at address 0x00
       (with the flag clear and with it set), after a burst that fills the
       queues without a drop, after one drop, 500 cycles later and on a
       second read, after a write to ``DROP_COUNT``, in the first ring cycle
       after a ring reset alone, and at the first ring edge after core
       resets of one and twelve cycles. Last, a write placed in a known core
       cycle that is the last one with a drop, which must read flag 1 and
       count 1.

Results
-------

Runs on commit 1769d08, with the B0 RTL from the RTL patch of commit 70800dd
applied in a copy of ``rtl/``, at ``clk`` 1.176 ns and ``ring_clk`` 8 ns. The
project's simulator runs as the ``simulate`` macro of the tool layer does,
with ``+test=NAME +seed=N`` added. Verilator 5.046 runs the same files built
with ``--timing --x-initial unique --x-assign unique``.

.. list-table::
   :header-rows: 1

   * - bench and RTL
     - runs
     - project's simulator
     - Verilator
   * - B0 bench on B0 RTL
     - ten A0 runs, ``pointer_rule`` and ``drop_flag``, seeds 1, 2, 3 and 7
     - 48 of 48 pass
     - 48 of 48 pass
   * - A0 bench on A0 RTL
     - the twelve runs of the A0 design file
     - 12 of 12 pass
     - 12 of 12 pass
   * - B0 bench on A0 RTL
     - ten A0 runs, ``pointer_rule`` and ``drop_flag``, seeds 1, 2 and 3
     - 33 of 36 fail, both new runs at every seed
     - 33 of 36 fail, both new runs at every seed

``pointer_rule`` sees every tie width, a wrap and a lookup after a lone
uplink on all 32 lanes, with 14,732 to 14,939 lookups in the cycle after
another over the four seeds and no feedback dropped. ``drop_flag`` ends at
11 us against its 24 us watchdog. The node answers the first read after each
core reset on the second attempt, because the first still meets the reset
and ends as an error.

On A0 RTL the first errors are the ones that the new checks are for::

    ERROR at 478.632 ns (core cycle 406, 343 after reset): dec0_data[1] is stamp 5 uplink 1, expected stamp 5 uplink 0 (leaf 0x90 accepted in cycle 400)
    ERROR at 3360.300 ns (core cycle 2857, 2794 after reset): DROP_COUNT read 0x00000001 after one drop, expected 0x80000001

The first is the lookup after uplink 15 alone. The other A0 runs but
``ring_access`` fail too, each first on a decision in pointer order, because
the model now holds the B0 rule.

Seen to fail on faults
----------------------

Each fault was planted in a copy of a B0 lane or register file written from
the description of the stepping, before the RTL patch had landed, and the
run was made in the project's simulator with seed 1.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - result
   * - pointer kept through a core reset
     - ``pointer_rule``
     - fail
   * - pointer stays at 15 instead of wrapping
     - ``pointer_rule``
     - fail
   * - pointer loads the chosen uplink, without the increment
     - ``pointer_rule``
     - fail
   * - old increment after a lone uplink
     - ``pointer_rule``
     - fail
   * - no wrap after a lone uplink 15
     - ``pointer_rule``
     - fail
   * - pointer loaded in every cycle, with or without a lookup
     - ``pointer_rule``
     - fail
   * - old increment after a tie of all 16
     - ``pointer_rule``
     - pass, the same pointer, because that tie picks the pointer itself
   * - clearing write wins over a drop in its cycle
     - ``drop_flag``
     - fail
   * - any register write clears the flag
     - ``drop_flag``
     - fail
   * - a read of ``DROP_COUNT`` clears the flag
     - ``drop_flag``
     - fail
   * - writes to other registers set the flag
     - ``drop_flag``
     - fail
   * - flag follows the drop of the cycle, not sticky
     - ``drop_flag``
     - fail
   * - no core reset of the flag
     - ``drop_flag``
     - fail
   * - flag cleared by a core reset only once the count reads 0
     - ``drop_flag``
     - fail, on the one-cycle reset only
   * - flag cleared by the ring reset
     - ``drop_flag``
     - fail

Not checked: the count's saturation with the flag set, which needs 65,535
cycles with drops, and a ring reset and a core reset together.
