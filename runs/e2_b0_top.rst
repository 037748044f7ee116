E2: the B0 top by metal-only ECO, and its sign-off
===================================================

Commits a11ef40 to d7fb2a2 and a3b47c3, on the routed A0 top of T7 and the
B0 slice of E1. ``make b0-top`` with four threads in the project's checkout,
then the project's B0 checks and ``signoff run signoff/freeland_lb_b0.toml
--record -j 8`` at commit def0a3e, with the lock compared.

Change and method
-----------------

A sticky flag sets on any cycle in which the merge drops a feedback update,
clears on a ring write to ``DROP_COUNT`` and on a core reset, and reads as
``DROP_COUNT`` bit 31. The ECO script finds by query the net through which
the merge reaches every ``DROP_COUNT`` flop (synthesis moved the drop's OR
tree into the register file's cone, so no merge cell drives a register-file
cell), works out its polarity by evaluating bit 0's next state, and reads the
write strobe, write flag, address and core reset from their registers. The
flag's flop is a spare flop that is already on ``clk`` and a scan chain. The
read of bit 31 is ORed into the next state of ``u_ring.core_data[31]``, which
A0 built with a constant 0 there. Before routing, the script evaluates the new
logic against the stepping's truth table in all 384 cases.

ECO report lines (``build/freeland_lb_b0/eco.rpt``)::

    eco: drop net net3210 (polarity 0), 4 copies
    eco: spare cells free 390, DROP_COUNT at (105.4, 121.7), core_data[31] at (22.8, 124.1)
    eco: drop_flag          SDFHx1   spare_group33_flop1      at (106.0, 120.8)
    eco: logic check passed in 384 cases
    eco: 19 spare cells used, 38 nets touched, 38 of them rerouted
    eco: 4 other nets moved by the router: u_util._00205_ net1949 net5037 net7862
    eco: clock nets unchanged, 0 wiring faults, 0 antenna violations

The first version of the script ran on T5's top, which had only four spare
groups near ``DROP_COUNT``; on T7's it finds six and takes the flag's logic
from groups 1, 2, 32, 33 and 34. The address decode of bits 4 to 7 and the
last NAND of the read path come from group 1, beside ``core_data[31]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (T7)
     - B0 (E2)
   * - sign-off setup / hold slack
     - +81.0 / +8.6 ps
     - +79.1 / +8.6 ps
   * - flag flop D, setup at slow / hold at fast (``make paths-top-b0``)
     - -
     - +348.5 / +48.6 ps
   * - ``core_data[31]`` D, setup at slow / hold at fast
     - -
     - +568.5 / +63.8 ps
   * - flat setup at slow / hold at fast (``make flat-timing-b0``)
     - +53.5 / +5.4 ps
     - +52.5 / +5.4 ps
   * - summed drop of both levels, ``VDD`` / ``VSS`` (``make ir-sum-b0``)
     - 1.354% / 1.491%
     - 1.358% / 1.495%
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - -
     - 42
   * - layer XOR below V1, top with the slices (``make xor-top-b0``)
     - -
     - 39 layers compared, 0 differ
   * - equivalence to the B0 RTL (``make equivalence-top-b0``)
     - -
     - EQUIVALENT, slices compared at their pins
   * - clock window, latest late-derated ``clk`` / ``ring_clk`` flop
     - 583.5 / 578.2 ps
     - 583.6 / 578.2 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.169% / 1.260%
     - 1.173% / 1.264%
   * - power, typical corner, workload
     - 193.5 mW
     - 194.2 mW

Sign-off (36 minutes, with a DRC draw of the A0 top running beside it)::

    PASS  frozen       7 of 7 items passed
            ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    PASS  goals        6 of 6 items passed
            cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0
    PASS  placement    legal check_placement: clean
    PASS  rtl          registers 2420 of 2441 registers' next states proved equal to the RTL
                       random 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  mutants      all 28 of 30 caught, control 19 of 20 caught
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=194.15 period_ns=1.176 setup_slack_ns=0.079116 hold_slack_ns=0.008592 ...
    SIGNOFF PASS freeland_lb_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutants that survive at the top on B0 are the three of A0 (numbered 4, 7
and 105 on the B0 sources). The rtl item proves 2,420 of 2,441 registers
formally and rests the other 21 on its random runs, as sign-off does for an
undecided point; the equiv item, against the resynthesized B0 RTL, proves all
2,441.

``make own-checks-b0`` passes on E1 and E2: both scan shifts with A0's chain
lengths, the four-state check of the patched RTL, flat timing, the clock
window, the summed drop, the floorplan, row and top checks, both layer XORs,
both equivalence proofs and the paths of the changed logic.

Not checked: the DRC deck on windows that the run did not draw. The ECO
script's fault case (``make equivalence-top-b0-fault``) gives NOT-EQUIVALENT
on a copy whose ``core_data[31]`` takes A0's next state again, as it must.
