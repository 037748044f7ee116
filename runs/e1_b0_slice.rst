E1: the B0 slice by metal-only ECO, and its sign-off
=====================================================

Commits 1a1e734 to 88531ed, on the routed A0 slice of S7 and S8. ``make
b0-slice`` with four threads, then the project's B0 checks and ``signoff run
signoff/lb_slice_b0.toml --record -j 8`` in the project's checkout at commit
def0a3e, with the lock compared.

Change and method
-----------------

Each lane's tie-break pointer loads the uplink after the one chosen. The ECO
script reads the routed A0 database and finds every object by query: the four
pointer flops of each lane, the D nets of its four ``pick_uplink`` flops
(which carry the chosen uplink in a lookup cycle), ``choice_valid`` and the
nearest inverted net of the core reset's tree. For each lane it takes 15
spare gates from groups within 22.6 um of the pointer flops: an increment of
the chosen uplink (two INV, three XOR2, one NAND2 and one NOR2), an AOI22 for
each bit that picks the increment on a lookup and the pointer otherwise, and a
NOR2 with the reset. The 16 pointer D pins are moved to the new logic, whose
inputs come off the spare groups' tie nets; the old next-state logic stays in
place with nothing reading it. Only the touched nets are routed again.

ECO report lines (``build/lb_slice_b0/eco.rpt``)::

    60 spare gates used, 134 nets touched, all rerouted
    the router also moved 2 untouched nets on M2 and M3
    clock nets unchanged, no M1 shape changed, 0 router violations

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S8)
     - B0 (E1)
   * - sign-off setup / hold slack
     - +55.5 / +7.5 ps
     - +54.9 / +7.5 ps
   * - pointer loop, lanes 0 to 3, slow corner
     - (no loop)
     - +276.1, +252.8, +264.4, +212.1 ps
   * - pointer to pick, lanes 0 to 3, slow corner
     - +481, +483, +492, +450 ps
     - +438.1, +424.6, +438.7, +400.7 ps
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - -
     - 136
   * - layer XOR below V1 (``make xor-slice-b0``)
     - -
     - 39 layers compared, 0 differ
   * - equivalence to the B0 RTL (``make equivalence-slice-b0``)
     - -
     - EQUIVALENT; the same netlist against the A0 RTL is not
   * - wire length
     - 158,730 um
     - 160,150 um
   * - power, typical corner, workload
     - 23.28 mW
     - 23.36 mW

The pointer-to-pick paths lost about 45 ps to the loads that the new gates
add to the choice and pointer nets, and keep at least 400.7 ps. Lane 3 has the
least loop slack because its AOI22 gates came from groups up to 22.6 um away.

Sign-off (18 minutes, with a DRC draw of the top running beside it)::

    PASS  frozen       7 of 7 items passed
            ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    PASS  goals        6 of 6 items passed
            cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0
    PASS  rtl          registers 6760 of 6760 registers' next states proved equal to the RTL
    PASS  mutants      all 30 of 30 caught, control 20 of 20 caught
    PASS  coverage     lines 99.338 %, branches 99.174 %
    figures: ... power_mw=23.361 period_ns=1.176 setup_slack_ns=0.054891 hold_slack_ns=0.007474 ...
    SIGNOFF PASS lb_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The layer XOR's fault case (``make xor-fault``) moves one INVx1 by a site in
a copy of the A0 GDS, and the XOR then fails on 16 layers, as it must.

Not checked: the DRC deck on windows that the run did not draw (36 of 132);
three partial draws put 51 of the 60 used spares inside a checked window. The
ECO script has no retry for a pin without access, which did not occur.
