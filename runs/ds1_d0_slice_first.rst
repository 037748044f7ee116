DS1: first synthesis and placement of the D0 slice
==================================================

``make STEPPING=d0 place-slice THREADS=8`` at commit 82a04c4 with D0's
sources, constraints and settings in the work tree (landed in e9ebe9d and
38009ce). The RTL is C0's with ``LANES`` at 3, and the constraints are C0's
at 1,176 ps, with C0's slice budgets for the broadcast, the load report and
the reset (300, 400 and 150 ps). The floorplan script sizes the outline from
the netlist at 54%, as it did for A0, and places the ring's input and output
bits in pairs at the middle of the spine edge (``SLICE_RING_PINS = middle``).

Synthesis
---------

Synthesis counts 20,730 cells, 6,193 of them registers, and meets 1,176 ps
by its own estimate with 19 ps to spare. By unit, from the cell report of
each run (cells and their area, macros aside):

.. list-table::
   :header-rows: 1

   * - unit
     - C0, four lanes
     - D0, three lanes
   * - lanes (all)
     - 5,739 cells, 823.9 um2
     - 4,301 cells, 617.1 um2
   * - refresh map and sweeper (``lb_refresh``)
     - 8,915 cells, 1,854.7 um2
     - 9,774 cells, 1,870.6 um2
   * - load report (``lb_load``)
     - 3,656 cells, 466.9 um2
     - 2,784 cells, 388.0 um2
   * - update path (``lb_update``)
     - 2,754 cells, 429.7 um2
     - 2,659 cells, 409.7 um2
   * - ring stage, registers, clock gates, macro wrappers, slice
     - 1,299 cells, 160.9 um2
     - 1,184 cells, 147.8 um2
   * - slice
     - 22,363 cells, 3,736.0 um2
     - 20,702 cells, 3,433.2 um2
   * - table macros
     - 8
     - 6

The lane count moves the lanes and the load report's lane merge (which
takes ``LANES * (LANES - 1) / 2`` adders); the refresh map does not depend on
it. A0's slice counted 26,697 cells. D0 is 7.4% under C0 where the plan's
estimate was 11%, because the refresh map came out 10% larger in this
synthesis, which the lane count does not explain.

Floorplan and placement
-----------------------

::

    floorplan: 3 lanes, macros of 8.36 x 33.6 um
    floorplan: core 80.19 x 129.06 um, cells 3889 um2, macros 1685 um2, utilization 53.9%
    floorplan: band 72.90 um high for 3141 um2, macro row at y 22.13 um

The macro row of three lanes sets the width, 80.19 um, and 54% of the cells
(flops counted as their scan twins) and macros sets the height, 129.06 um,
so the slice is 10,349 um2 against the goal of 10,400 um2 and the plan's
estimate of 80.2 x 126.4 um. The band along the spine edge, which holds the
refresh map, the sweeper, the load report, the ring stage and the register
file, is 72.90 um high against A0's 57.78 um, because it keeps most of its
area on three quarters of the width.

Each lane's 43 descriptor and decision pins lie on the outer edge under its
own macros, 0.62 um apart. The spine edge holds 225 pins, 0.356 um apart
(A0: 0.48 um), with the 49 ring input bits and 49 ring output bits in pairs
from 22.62 to 57.18 um, centred on the edge, and the other ports split
evenly either side.

At placement with ideal clocks the slice keeps +154.0 ps of setup slack at
the slow corner (the worst endpoints are in the ring stage, at ``ring_clk``),
and the floorplan check passes 10 of 10 items on the floorplan and 18 of 18
on the placed slice, with the ring pairs side by side and centred within
0.2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S1, S2)
     - C0 (CS1)
     - D0
   * - synthesized cells
     - 26,697
     - 22,385
     - 20,730
   * - cell area at the floorplan, flops as scan twins
     - 4,316 um2
     - 4,225 um2
     - 3,889 um2
   * - outline
     - 106.92 x 113.94 um
     - A0's
     - 80.19 x 129.06 um
   * - utilization at the floorplan
     - 53.9%
     - 53.1%
     - 53.9%
   * - setup WNS at placement, slow corner, ideal clocks
     - +36.5 ps
     - -122.4 ps at 1,000 ps
     - +154.0 ps

The outline and pins set here are D0's. Nothing in this run was routed or
signed off.
