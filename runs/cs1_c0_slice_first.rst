CS1: first synthesis and placement of the C0 slice at 1 GHz
============================================================

``make place-slice STEPPING=c0 THREADS=4`` on commit 791c136 with the C0
settings in the work tree, before any timing change to the RTL. The RTL was
A0's with B0's two changes applied as written in the B0 patch, so the
pointer loop was synthesized with the lane. The constraints were A0's with
the core clock at 1,000 ps and A0's slice budgets (``rst_n`` still at
350 ps). The floorplan held A0's outline and macro row.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S1, S2)
     - CS1
   * - synthesized cells
     - 26,697
     - 26,342
   * - cell area at the floorplan, flops as scan twins
     - 4,316 um2
     - 4,302 um2
   * - utilization of the held outline
     - 54.4%
     - 53.8%
   * - setup WNS at placement, slow corner, ideal clocks
     - +36.5 ps at 1,176 ps
     - -122.4 ps at 1,000 ps, TNS -1,171.9 ps

The worst paths were the ones that the plan lists under C0's RTL changes::

    dec_valid[3] (output)                 375.00  497.42 -122.42 (VIOLATED)
    desc_ready[0] (output)                435.00  534.78  -99.78 (VIOLATED)
    u_load.lead_bytes[14]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)  922.20  993.57  -71.37 (VIOLATED)
    lanes[1].u_lane.store_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  923.97  908.52   15.45 (MET)

The first two run from ``rst_n`` through one buffer tree to the gates that
hold ``dec_valid`` and ``desc_ready`` low, about 145 ps inside the slice
behind the 350 ps budget. The third runs from the lanes' pick registers
through the lane merge's ripple adders, with ``rst_n`` on ``pick_live``. B0's
pointer loop did not appear among the failing paths. The same RTL passed
all twelve runs of the B0 testbench at 1 GHz (``signoff run
signoff/freeland_lb_c0.toml --only lock,design,bench``, 4.0 G lookups per
second per slice), so the function was B0's before the timing changes.

These figures set the RTL changes of CS2. Nothing here was routed or signed
off.
