CS3: whole sign-off of the C0 slice
===================================

``signoff run signoff/lb_slice_c0.toml --record -j 8`` on the routed C0
slice of commit 88b1c87's RTL, built again at db4cb7f with ``make
STEPPING=c0 final-slice`` into an empty build folder (the slice's inputs are
the same at both commits). The run took 38 minutes, with the top's partial
run and the clean clone's own checks beside it. A run on the same layout in
an earlier checkout had given the same figures and first wrote the slice's
rows of ``runs/signoff.csv``; this run compared equal and left them as they
were.

Verdict::

    SIGNOFF PASS lb_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_glookups_per_s=4 synth_cells=22377 die_area_um2=12182 core_area_um2=12182 cell_area_um2=4736.5 wire_length_um=1.5583e+05 power_mw=24.604 period_ns=1 setup_slack_ns=0.033019 hold_slack_ns=0.006936 timed_endpoints=29514 exceptions=6 excepted_endpoints=308 max_delays_ns=11

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S8)
     - C0
   * - period
     - 1.176 ns
     - 1.000 ns
   * - setup slack, slow corner
     - +55.5 ps
     - +33.0 ps
   * - hold slack, fast corner
     - +7.5 ps
     - +6.9 ps
   * - synthesized cells
     - 26,689
     - 22,377
   * - routed cell area
     - 4,781.7 um2
     - 4,736.5 um2
   * - wire length
     - -
     - 155,829 um
   * - power on the workload, typical corner
     - 23.3 mW
     - 24.6 mW (16.0 mW of it the macros)
   * - drop, ``VDD`` / ``VSS`` (limit 0.5%)
     - 0.185% / 0.231%
     - 0.235% / 0.281%
   * - lookups per second
     - 3.401 G
     - 4.0 G, against C0's 2.83 G
   * - DRC
     - 0
     - 0

The pointer-to-pick paths keep 246.4 to 308.5 ps of setup slack at the slow
corner and the macros' write ports 247.4 to 411.3 ps (``make STEPPING=c0
paths-slice``, on the same database). The macros' write ports keep 15.6 to
22.7 ps of hold at the fast corner.

The project's own checks on this slice (``make STEPPING=c0``): the
floorplan check passes 18 of 18 items with 53.1% at the floorplan, spares
2.33% of the cells' area with every flop within 13.7 um of a group and 7 to 9
groups within 25 um of each lane's pointer; the scan shift simulation shifts
all nine chains; the four-state check passes.

Not judged by this run, as its notes say: the DRC deck's windows outside the
sample it drew, the read stage apart from the rest of the slice's paths,
and the macro's timing at the slow and fast corners, which is derated from
its typical-only view.
