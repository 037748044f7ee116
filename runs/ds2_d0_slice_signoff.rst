DS2: the D0 slice routed and signed off
=======================================

``make STEPPING=d0 final-slice views-slice`` into an empty build folder at
commit 5d93d10 (the slice's inputs are those of d6bba49, with the broadcast
and reset budgets of 350 and 200 ps that DT1 measured on the top), then
``make b0-sources`` and ``signoff run signoff/lb_slice_d0.toml --record``.
The run took 16.3 minutes, with the top's run (DT2), C0's builds and the
integration's test beside it, and peaked at 5.26 GB in one process. It
wrote the slice's rows of ``runs/signoff.csv``, which were committed in
ff01023. An earlier run of the same database had stopped with an error in
its ``bench`` item, because the B0 copy of the testbench that the D0
configurations read (``make b0-sources``) had not been made in the fresh
build folder; it was stopped and is not counted.

Verdict::

    SIGNOFF OPEN lb_slice_d0 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=20697 die_area_um2=10349 core_area_um2=10349 cell_area_um2=4334.1 wire_length_um=1.446e+05 period_ns=1.176 setup_slack_ns=0.15332 hold_slack_ns=0.008945 ...

Every item that failed is a row of ``signoff/pending``: the testbench's
``visibility`` and ``collide`` runs, which drive a lookup on lane 3, fail at
three lanes on the RTL (bench, 14 of 16 items) and on the synthesized and
final netlists from every start (gatesim, 20 of 24 items), and coverage and
mutants are not judged while they fail (DB1). All the other items pass,
among them the slack of all 36 mode and corner items, equivalence of the
final netlist to the RTL, crossings, routing, DRC, LVS, power and drop, and
the goals:

::

    PASS  goals        2 of 2 items passed
        bench_glookups_per_s: 2.551 (at least 2.4)
        die_area_um2: 10349 (at most 10400)
    PASS  ir           2 of 2 items passed
        drop/VDD: 0.20414 % (at most 0.5), 1.43 mV at clkbuf_leaf_39_clk (16.794, 39.15)
        drop/VSS: 0.24214 % (at most 0.5), 1.69 mV at rebuffer886 (36.612, 39.42)

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S8)
     - C0 (CS3)
     - D0
   * - period
     - 1.176 ns
     - 1.000 ns
     - 1.176 ns
   * - setup slack, slow corner
     - +55.5 ps
     - +33.0 ps
     - +153.3 ps
   * - hold slack, fast corner
     - +7.5 ps
     - +6.9 ps
     - +8.9 ps
   * - synthesized cells
     - 26,689
     - 22,377
     - 20,697
   * - routed cells, cell area
     - 4,781.7 um2
     - 4,736.5 um2
     - 25,336 cells, 4,334.1 um2
   * - outline
     - 106.92 x 113.94 um, 12,182 um2
     - as A0
     - 80.19 x 129.06 um, 10,349 um2 (goal 10,400 um2)
   * - wire length
     - -
     - 155,829 um
     - 144,602 um
   * - power on the workload, typical corner
     - 23.3 mW
     - 24.6 mW (16.0 mW of it the macros)
     - 17.95 mW (12.0 mW of it the six macros)
   * - drop, ``VDD`` / ``VSS`` (limit 0.5%)
     - 0.185% / 0.231%
     - 0.235% / 0.281%
     - 0.204% / 0.242%
   * - lookups per second
     - 3.401 G
     - 4.0 G
     - 2.551 G, against 2.4 G
   * - DRC
     - 0
     - 0
     - 0 in the 36 of 117 windows drawn

The slice's global route ends free of overflow. Its log reads 788 tracks
on 645 edges after the pattern routes, 5 tracks on 5 edges after the first
maze round, and none after one extra iteration of the router, and detailed
routing is clean.

Synthesis now counts 20,703 cells, 6,193 of them registers, and meets
1,176 ps by its own estimate with 4 ps to spare; DS1's 20,730 cells came
from C0's budgets of 300 and 150 ps for the broadcast and the reset, and
sign-off counts 20,697 of them. The slice's clock reaches its flops at 293.1 ps at the slow corner, with
12.2 ps of skew, and the shift mode keeps +1,699.7 ps of setup slack.

The pointer-to-pick paths keep 464.1 to 492.0 ps of setup slack at the
slow corner and the macros' write ports 462.2 to 578.9 ps, with 15.1 to
20.9 ps of hold at the fast corner (``make STEPPING=d0 paths-slice`` on the
same database, once the report took the lane count from the stepping's
package; it had assumed four lanes).

The project's own checks on this slice (``make STEPPING=d0``, on the same
build): the floorplan check passes 10 of 10 items on the floorplan and 18
of 18 on the placed slice, with 54.4% utilization by its count, the 49 ring
pairs side by side and centred within 0.2 um, eight ``clk`` chains of 775
and 776 flops and a ``ring_clk`` chain of 94, spares at 2.12% of the other
cells' area in 57 groups with every flop within 14.1 um of a group and 10, 8
and 8 groups within 25 um of the three lanes' pointers; the scan shift
simulation shifts all nine chains; the four-state check passes. Each fault
case failed as it must.

Not judged by this run, as its notes say: the DRC deck's windows outside the
36 it drew, and the macro's timing at the slow and fast corners, which is
derated from its typical-only view. The slice is not signed off while the
testbench rows stay open.
