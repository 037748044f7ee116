Freeland-LB plan
================

Freeland-LB picks an uplink for every descriptor that the eight ingress
pipelines of a 12.8 Tb/s leaf switch send into the fabric. We build it in
ASAP7 at 850 MHz as one top level, ``freeland_lb``, that holds eight hardened
copies of one slice, ``lb_slice``, one for each pipeline. A slice looks up the
destination leaf of each descriptor in its copies of the congestion table
and returns the least congested uplink with its congestion stamp. The top
merges the congestion feedback of the eight receive paths, keeps the local
utilization of the 16 uplinks, and broadcasts both to all slices.

The ports, registers and the rules seen at them are stated in the Freeland-LB
interface specification, and this plan covers what lies behind them. A
measured figure names the run that gave it (S1 or T7, for example, in the
run table). A figure marked as an estimate rests on the kit's cell sizes, a
typical-only SRAM model or hand arithmetic, and the last section names the
run that will replace it.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``freeland_lb``, sign-off configuration ``freeland_lb``
   * - slice
     - ``lb_slice``, instances ``u_slice0`` to ``u_slice7``, configuration
       ``lb_slice``
   * - B0 stepping
     - configurations ``freeland_lb_b0`` and ``lb_slice_b0``, with the same
       limits
   * - C0 stepping
     - configurations ``freeland_lb_c0`` and ``lb_slice_c0``, each with
       locked limits of its own, ``clk`` at 1 GHz (1.000 ns), RTL in
       ``c0/rtl/``
   * - clocks
     - ``clk`` (850 MHz, 1.176 ns) and ``ring_clk`` (125 MHz, 8 ns),
       asynchronous to each other
   * - modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
   * - resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
   * - memory
     - ``fakeregfile_128x64`` behind the wrapper ``lb_table_ram``
   * - size parameter
     - ``LANES`` in ``lb_pkg``, 4 (3 to 6 are allowed)

Slice
-----

A slice has ``LANES`` lookup lanes. Each lane answers one descriptor per cycle
from its own copy of the table, so four lanes give 3.4 G lookups per second
against 2.4 G packets per second at minimum size on one pipeline. The
testbench's sustained workload measures 3.401 G per second per slice (B1).
Each copy takes two macros, which makes eight macros per slice and 64 in the
block.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - work
   * - ``lb_lane``
     - ``LANES``
     - lookup pipeline, tie-break pointer, 8-entry decision queue
   * - ``lb_table_ram``
     - 2 a lane
     - wrapper around one ``fakeregfile_128x64``, one per table half
   * - ``lb_update``
     - 1
     - broadcast input registers, initialization and sweep engine, write
       staging registers beside each macro
   * - ``lb_refresh``
     - 1
     - refresh map, one flop per field (2 halves x 128 rows x 16 uplinks)
   * - ``lb_load``
     - 1
     - per-uplink byte accumulators, drained to the top
   * - ``lb_ring_stage``
     - 1
     - ring node and its handshake into the core domain (same module at the
       top)
   * - ``lb_slice_regs``
     - 1
     - the slice's register file

Clock gates, synchronizers and macros are used only through the wrappers
``lb_clock_gate``, ``lb_sync`` and ``lb_table_ram``, at both levels.

Memories
~~~~~~~~

The table macro is the kit's ``fakeregfile_128x64``, 128 rows of 64 bits with
one read port and one write port with a bit mask, 8.36 x 33.6 um. All its
signal pins lie on one long edge on M4. The half of a leaf selects the macro
and the rest of the leaf is the row, as the interface specification lays out
under Congestion table. Because the write port has a bit mask, an update
writes one 4-bit field, a sweep sets chosen age bits of a row, and
initialization writes whole rows, all without reading the macro first.

The kit gives the macro a typical-corner Liberty only (0.7 V, 25 C) and no
layout. We time it with a 10% derate, so its read clock-to-output of 218 ps
counts as 240 ps, and the figures that rest on it are estimates. DRC and
LVS treat it as a black box. The kit's Verilog model does not have the LEF's
ports, so the simulator uses our own model of it.

Lookup pipeline
~~~~~~~~~~~~~~~

Cycle ``t`` is the cycle in which a lane accepts a descriptor.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - accept
     - descriptor into the lane's input register
   * - t+1
     - address
     - read address and enable to the half's macro, compare with the write
       that the half takes at the same edge
   * - t+2
     - read
     - read data (240 ps after the edge), half select, merge of a colliding
       write
   * - t+3
     - effective
     - mask aged fields, then the larger of remote and local metric per uplink
   * - t+4
     - minimum
     - 16-way minimum and the mask of uplinks that reach it
   * - t+5
     - pick
     - first uplink of the mask at or after the pointer, pointer update,
       decision into the queue
   * - t+6
     - decision
     - ``dec_valid`` high when the queue was empty

An update at the slice's broadcast input in cycle ``U`` is registered at the
end of ``U``, staged beside each macro at the end of ``U+1`` and written at
the end of ``U+2``. A lookup reads its row at the end of ``t+1``. Lookups with
``t >= U+2`` therefore find the update in the array. The lookup with
``t = U+1`` reads the old row at the edge that writes the new one, and the
read stage merges the staged write into the data. That one-stage bypass gives
the rule of the interface specification (Update visibility), visible from
``t = U+1``, which is two cycles ahead of the required ``t = U+3``. If the
write path ever needs another register, the bypass must grow with it so that
the rule stays at ``t <= U+3``. Sweep and initialization writes take the same
path.

The pick stage holds the pointer and the chosen uplink side by side. In A0 the
pointer only counts. The B0 change (see B0 stepping) closes a one-cycle loop
from the pointer through the rotating pick and a 4-bit increment back to the
pointer.

``desc_ready`` is a register. Eight queue entries cover the six cycles in
flight and the cycle that the registered ready takes to react, so a lane takes
one descriptor every cycle while ``dec_ready`` stays high. The credit rule is
in the interface specification under Backpressure. ``dec_valid`` and
``dec_data`` come from an output register at the head of the queue, because
the decision budget leaves little time behind the pin.

Load and sweep
~~~~~~~~~~~~~~

Each lookup adds its packet length to the slice's accumulator for the chosen
uplink, and every cycle the slice reports one accumulator to the top and
clears it, so each is drained every 16 cycles. At six lanes an accumulator can
collect 16 x 6 x 16,383 = 1,572,768 bytes between reports, which needs 21 bits
(20 bits hold 1,048,575). ``load_bytes`` is therefore 21 bits wide at all
lane counts, and the top's counters saturate.

The refresh map holds 4,096 flops outside the macros. An update sets its
field's bit as it enters the slice, and a sweep visit ages only the fields
whose bit is clear and then clears the row. A pass visits each row in its own
window of 16 cycles, which a held broadcast cycle guarantees, so two visits of
a row lie one pass period apart within 15 cycles, and passes start every
T + 16 cycles so that no metric is aged sooner than the timeout T (bounds in
the interface specification, Sweep). The map is the largest unit of
the slice. With its set and read logic it takes 12,851 of the slice's 26,697
synthesized cells (S1), about half and not the third that we first assumed,
because every one of its flops needs a gate of its own to set and clear it.
It is clocked through 32 clock gates, one for each group of 8 rows of a half,
which open only for a set, a sweep visit or reset.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``lb_fb_in``
     - feedback input registers at the spine ends, one per pipeline
   * - ``lb_merge``
     - a 4-entry queue for each pipeline and half (16 queues), a round-robin
       arbiter per half, drop on a full queue, and one net that is high in
       every cycle with at least one drop
   * - ``lb_util``
     - 16 saturating utilization counters fed by the load reports, decay, and
       the 3-bit local metrics
   * - ``lb_bcast``
     - broadcast register in the middle of the spine and one repeater
       register set for each column of two slices
   * - ``lb_ring_stage``
     - first node of the ring (hop 0)
   * - ``lb_top_regs``
     - the top's register file, with ``DROP_COUNT``
   * - ``lb_reset_sync``
     - reset synchronizers for both domains and the reset registers that feed
       the slices

A feedback word at ``fb<p>`` in cycle ``F`` is registered at the spine end at
the end of ``F`` and enters the merge in ``F+1``. An update granted in cycle
``G`` is loaded into the broadcast register at the end of ``G`` and into the
four column repeaters at the end of ``G+1``, and reaches the slices in
``G+2``. Each hop is one register-to-register path along the spine. The
placer puts the merge east of the centre (see Floorplan), so the longest hop
runs from the west feedback registers to the merge, about 305 um. It meets
the clock at placement, where the top's worst path (+59.3 ps) lies inside the
counters (T1). The merge issues nothing in held cycles (the first 128 after
reset and one in every 16), as the interface specification states under
Feedback and merge.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``ring_clk`` at 125 MHz, asynchronous to it. In
the shift mode both run at 100 MHz with ``scan_en`` high. The locked clock
uncertainty is 35 ps for setup and 8 ps for hold in both modes.

The two clocks meet only in ``lb_ring_stage``, in the top and in each slice:

- The node's request and the core side's acknowledge each cross through an
  ``lb_sync``. The address, data, write flag and error flag stay stable while
  they are qualified.
- The core reset crosses into ``ring_clk`` as a level through an ``lb_sync``.
- ``ring_in_ready`` comes from the top's ring reset register, in the ring
  domain.

Both resets are asynchronous at the top's ports. ``lb_reset_sync`` passes each
one through two synchronizer stages and one reset register on its clock.
That register feeds all slices and the top's logic, so a whole domain
enters and leaves reset in one cycle. All other flops take their reset
synchronously, because ASAP7's scan flop has no asynchronous reset. What each
reset does alone is stated in the interface specification under
Initialization and resets.

A slice must lower ``desc_ready``, ``dec_valid`` and ``load_valid`` in the
first cycle in which its reset input is low, before any register can react.
Each of these outputs is therefore its register ANDed with the reset input,
which makes a short combinational path from the ``rst_n`` pin to three output
groups. Its budget is under Port budgets below.

Floorplan
---------

Slice
~~~~~

The slice is drawn as a lower-row instance, with its spine edge to the north
and its outer edge to the south.

- A band along the spine edge holds the broadcast input registers, the
  refresh map, the sweeper, the load accumulators, the ring stage and the
  register file.
- The eight macros stand upright in one row under the band. A lane's two
  macros face each other across a 10.01 um channel (the west one mirrored),
  so both read ports meet the lane's read logic and write staging in that
  channel. Lane 0 is at the west end, and the macros of neighbouring lanes
  touch back to back.
- Under its macros, each lane's effective, minimum and pick stages and its
  queue form a column down to its descriptor and decision pins on the
  outer edge.

The floorplan script sizes the outline from the synthesized netlist at 54%
utilization. It counts each flop at the area of the scan flop that replaces
it, and the sign-off placement check counts the same way with the taps
added (cells, taps and macros over the core area).

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - floorplan (S2)
   * - cells
     - 26,000 at 0.15 um2, 3,900 um2
     - 26,697 at 0.162 um2, 4,316 um2
   * - macros
     - 8 x 8.36 x 33.6 um, 2,247 um2
     - 2,247 um2
   * - width
     - 115 um
     - 106.92 um
   * - height
     - 100 um
     - 113.94 um
   * - utilization at the floorplan
     - 54%
     - 54.4%

- Width. The macro row sets it. A lane takes two macros of 8.36 um and a
  channel of 10.01 um (10 um, rounded with the lane to the 0.054 um site),
  which is 26.73 um, and four lanes take 106.92 um.
- Height. (4,316 + 2,247) um2 / 0.54 / 106.92 um = 113.7 um, rounded up to
  211 row pairs of 0.54 um, gives 113.94 um.
- Utilization. The floorplan holds 53.9% without the taps and 54.4% with
  them. Placement brings it to 56% (S2), and the routed slice holds 58.2%
  (S3).

The first estimate left a 1 um keep-out behind every macro, 2 um between
back-to-back macros and 1 um at each end of the row, which made it 115 um
wide. The floorplan leaves none of these. A macro has all its signal pins on
the channel edge and none on its back edge, so nothing needs to reach it
there. The rows stop 1 um short of every macro, so no cell stands against its
pins in the channel or against its north and south edges. The end macros
stand on the slice's west and east edges, which carry no pins and face a
plain channel of the top. The routed slice has no router violations (S3).

From north to south, the band takes 57.78 um (the 3,310 um2 of its units at
54%), the macros stand from y = 22.13 um to 55.73 um, and the lane columns
take the 22.13 um below them. The script first puts the macro row right under
the band on the row grid (y = 22.14 um) and then lowers it to the next point
at which the macros' M4 pins lie on M4 tracks, because the router reaches
those pins only along a track. Before that snap the router found no access
point on 1,680 macro pins (S3).

Taps stand every 25 um, and every row segment ends in one, so the short rows
of the channels are tapped at both ends.

Pins lie on M5 tracks, spread evenly along their edge. The west and east
edges have no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - outer
     - ``desc_valid``, ``desc_ready``, ``desc_data`` (4 + 4 + 128)
     - 136
   * - outer
     - ``dec_valid``, ``dec_ready``, ``dec_data`` (4 + 4 + 28)
     - 36
   * - spine
     - ``bc_valid``, ``bc_row``, ``bc_uplink``, ``bc_metric``, ``bc_local``
       (2 + 14 + 8 + 6 + 48)
     - 78
   * - spine
     - ``load_valid``, ``load_uplink``, ``load_bytes`` (1 + 4 + 21)
     - 26
   * - spine
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data`` (1 + 48 + 1 + 48)
     - 98
   * - spine
     - ``scan_en``, ``scan_in``, ``scan_out``, ``scan_ring_in``,
       ``scan_ring_out`` (1 + 8 + 8 + 1 + 1)
     - 19
   * - spine
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4

The outer edge carries 172 pins, 0.62 um apart. Each lane's 43 pins
(descriptor, then decision) sit under its own 26.73 um column, lanes in order
from the west. The spine edge carries 225 pins, 0.48 um apart. From the west
they are the ring inputs, the scan inputs of both clocks, the broadcast,
``scan_en``, the clocks and resets, the load report, the scan outputs and the
ring outputs, so the chains and the ring pass from west to east as the top
threads the lower row, and the clock pins sit just east of the centre.

Top
~~~

Slices 0 to 3 stand along the south edge from west to east (R0). Slices 4 to
7 stand along the north edge, mirrored about the x axis (MX), with slice 4
over slice 0. Each slice's outer edge faces the die edge and its spine edge
faces the spine. The plain channels between slices are 10.008 um wide (the
limit is 12 um), which is the nearest width to 10 um that keeps every slice
origin on the M5 track pitch, and hold no cells.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - floorplan (T1)
   * - width
     - 4 x 115 + 3 x 10 = 490 um
     - 4 x 106.92 + 3 x 10.008 = 457.704 um
   * - strips
     - 11 rows, 2.97 um
     - 12 rows, 3.24 um
   * - spine
     - 74 rows, 19.98 um
     - 74 rows, 19.98 um
   * - height
     - 2.97 + 100 + 20 + 100 + 2.97 = 226 um
     - 3.24 + 113.94 + 19.98 + 113.94 + 3.24 = 254.34 um
   * - area
     - 0.111 mm2
     - 0.116 mm2
   * - top cells
     - 14,000
     - 13,387 synthesized, 2,407 of them registers

- Spine. The cells do not set its height. The top's logic uses only 25.6% of
  the spine's rows at placement (T1). The wires set it instead. Just west of
  the centre the spine carries about 470 horizontal nets: the broadcast
  (78), the load reports of four slices (104), the feedback of four
  pipelines (64), the ring (about 200, between the ring ports and the top's
  node and over two slice-to-slice links) and scan and reset (about 25). M4
  and M6 offer 20.8 + 15.6 = 36.4 tracks per um, and at 70% use the 470 nets
  need 470 / (0.7 x 36.4) = 18.4 um. The west end also takes 173 ports,
  which need 19 um of edge at four-track spacing on M4 and M6. We make the
  spine 74 rows (19.98 um) high. A trial global route of the placed top
  found 1,210 gcell edges over the router's derated capacity, all in the
  spine beside the counters, and none over the physical tracks (T1).
- Strips. A strip of the top's rows between each row of slices and the die
  edge holds a buffer for each port there and the port paths' hold cells.
  Twelve rows (3.24 um) leave room for a buffer under each port and several
  hold cells behind it. The 688 buffers of a strip use 4.0% of its rows
  (T1).

Only two groups of the top's cells are held to a region. The feedback input
registers stand in an 8 um box at each spine end, beside their ports, because
the 590 ps budget leaves them only the rest of the cycle. The reset
synchronizers and reset registers stand in a small box at the die centre,
from where the reset registers reach all eight slices. The first placements
also fenced the spine and a box at its centre for the merge, the counters
and the broadcast register. The legalizer treats every region as a fence, so
spare groups, port buffers and repair buffers were pushed out of place and
setup missed by 722 ps. With the regions for feedback and reset alone, setup
holds +59.3 ps at the slow corner with ideal clocks (T1).

The rest of the top's logic is left to the placer, which put the broadcast
register at x = 217 um (the die centre is at 229 um), the counters at 166 um,
the merge at 311 um and the register file at 134 um. The merge, the counters
and the register file are therefore not at the spine centre, as the first
floorplan drew them. The B0 flag does not need them there, because its spare
groups are placed after global placement beside the merge's drop logic and
``DROP_COUNT`` wherever these have settled (see Spare cells).

.. list-table::
   :header-rows: 1

   * - die edge
     - ports
     - count
   * - south
     - descriptors and decisions of pipelines 0 to 3, each straight over its
       slice pin
     - 688
   * - south, centre channel
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
   * - north
     - descriptors and decisions of pipelines 4 to 7
     - 688
   * - west, spine end
     - feedback of pipelines 0, 1, 4 and 5 (64), the ring ports (99), and
       ``scan_en``, ``scan_in``, ``scan_ring_in`` (10)
     - 173
   * - east, spine end
     - feedback of pipelines 2, 3, 6 and 7 (64), and ``scan_out``,
       ``scan_ring_out`` (9)
     - 73

The clock and reset ports lie in the centre channel, between slices 1 and 2.
Each clock runs up the channel, about 127 um, to a trunk buffer at the spine
centre, which feeds two trees. The slices' tree runs along the middle of the
spine to a point midway between the two columns of each half and on to one
point for each column, which feeds the slice above and the slice below. A
chain of delay cells ahead of it brings the mean of the eight slice clock
pins to its aim, and the column buffers are sized to bring each column to
that figure. The top's registers hang from a tree of their own, behind a
delay chain that brings them to the mean of the slices' flops. ``ring_clk``
is built the same way with an aim of its own. How the aims are set and the
measured tree are in the clock insertion budget below.

Slices route signals on M2 to M6. Their grid has rails on M1 and M2 and
straps on M5 and M6 at 4.32 um pitch, and extra M5 straps over each macro
join its M4 supply rails to the M6 straps, which are the slice's supply
pins. The top routes on M2 to M7. Its own rows take rails on M1 and M2 and M5
straps like the slices, and its mesh has straps 0.48 um wide on M8 and M9:

- M9 pairs run north to south every 5.4 um across the whole die.
- M8 pairs run east to west every 8.37 um outside the slices, in the spine,
  the strips and the channels.
- Over the slices there is no M8. Every M9 strap is stacked down to each
  slice M6 strap of the same supply that it crosses, so M7 carries only the
  landing of each stack and its tracks stay free between them.

The straps were 1.08 um wide at first (M9 pairs every 10.8 um), which made
the landing pads of the stacks on M6 and M7 wider than the 0.64 um that those
layers allow, and put two V6 bars side by side 34 nm apart against 45 nm
(T3). At 0.48 um every pad is within the limit and holds one V6 bar a row,
and the doubled M9 pitch keeps about the same metal in the stacks (T4).

Each rail is fed from bump pins on its M9 straps, on the straps nearest to
every 32.4 um in seven rows (36.3 um apart), with the ground bumps about
halfway between the power bumps, about 32 x 36 um apart per rail.

Budgets
-------

Clock insertion
~~~~~~~~~~~~~~~

The neighbouring pipeline blocks are balanced to 595 ps, so our registers aim
close to that figure, not merely under it, or our port budgets would lose the
difference. Every flop and macro clock pin lies between 510 and 566 ps from
the top's ``clk`` port at the slow corner. The upper end is the cap less the
late derate (566 x 1.05 = 594 ps). The window is 56 ps wide, enough for the
physical skew below.

.. list-table::
   :header-rows: 1

   * - segment
     - target at the slow corner
     - measured
   * - top ``clk`` port to each slice's clock pin
     - 250 ps, all eight within 15 ps
     - aimed at 236.5 ps on the global routes, mean 238.3 ps routed (T7)
   * - slice clock pin to its flops and macros
     - about 300 ps, all within 25 ps
     - 287.7 to 303.7 ps, mean 295.5 ps (S4, the slice of S8)
   * - top ``clk`` port to the top's registers
     - the slices' mean, within 10 ps
     - aimed at 531.6 ps on the global routes (T7)
   * - total
     - 510 to 566 ps
     - 521.8 to 545.6 ps over 56,120 pins, mean 533.1 ps, traced flat (T7)

The slice's tree is aimed at 308 ps on placement estimates, which read the
routed tree 10 to 15 ps slow, and the routed slice lands at a mean of
296.6 ps. The 32 gated branches of the refresh map arrive at 293.8 to
300.8 ps and the macro clock pins at 294.4 to 299.8 ps. Sign-off reads
294.7 ps and 12.3 ps of skew on the same database, and ``ring_clk`` arrives
at 313.6 ps with 1.4 ps of skew (S3).

With the slice pins at 250 ps and within 15 ps of each other, the total
leaves 5 ps below the upper end of the window. That reckoning left out that
the late and early arrivals differ by about 3% even before the derate,
through the libraries' ranges of pin capacitance. With the pins aimed at
245 ps, the flat trace found 587 flops of slices 1 and 5 at 598.6 ps with the
late derate (T4). The top's tree then aimed its slice pins at 238 ps, and the
latest flop read 589.2 ps with the derate (T5). Two things were left. The
routed pins landed 3 to 17 ps after an aim set on placement estimates,
depending on small changes of the placement (T4 to T6). ``ring_clk`` shared
the aim of ``clk`` but runs about 20 ps longer inside a slice, so its flops
reached 607.4 ps with the derate (T5).

The top now aims each clock's slice pins so that the slices' flops land at
532 ps on average. The aim is 532 ps less the slice's latency of that clock,
295.5 ps for ``clk`` and 315.2 ps for ``ring_clk`` on the slice of S8. It is
set first on placement estimates at the tree's step and then again on the
global routes, where the delay chains and the column buffers are sized once
more. On the global routes the slice pins are aimed at 236.5 ps on ``clk``
and 216.8 ps on ``ring_clk``, and the routed pins land 2 to 5 ps after that
aim (T7). The flops of ``ring_clk`` lie 528.8 to 541.6 ps from its port
(T7).

.. list-table::
   :header-rows: 1

   * - figure, slow corner (T7, ``make clock-window``)
     - ``clk``
     - ``ring_clk``
   * - latest pin with the late derate (cap 595 ps)
     - 583.5 ps, 583.6 ps in B0 (E2)
     - 578.2 ps, 578.2 ps in B0 (E2)
   * - skew, physical and with the derates after CRPR (limit 100 ps)
     - 23.8 ps and 82.9 ps
     - 74.3 ps with the derates

``ring_clk`` has no 510 to 566 ps window, but the clock window check holds
it to the same 595 ps cap and 100 ps skew limit as ``clk``.

Skew
~~~~

The specification's limit of 100 ps between any two clock pins holds at the
slow corner with the sign-off derates, after common-path pessimism is removed.
The common path is the trunk to the spine centre, about 90 ps (estimate).
Beyond it each branch takes about 450 ps, and the 5% late and early derates
on two such branches take 0.05 x 450 x 2 = 45 ps of the 100 ps. We therefore
hold the physical skew to 50 ps:

- 15 ps across the eight slice clock pins
- 25 ps inside a slice (13.4 ps measured, S3)
- 10 ps between the top's registers and the slices' mean

The worst pair of registers in two slices then differs by 40 ps, and the
remaining 10 ps cover the difference between a slice's own extraction and the
flat one.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers of their
level, as sign-off counts them, and all minimum delays are 0. The top's budgets
are locked:

.. list-table::
   :header-rows: 1

   * - top ports
     - direction
     - clock
     - budget
   * - ``desc<p>_valid``, ``desc<p>_data``
     - in
     - ``clk``
     - 470 ps
   * - ``desc<p>_ready``
     - out
     - ``clk``
     - 470 ps
   * - ``dec<p>_ready``
     - in
     - ``clk``
     - 530 ps
   * - ``dec<p>_valid``, ``dec<p>_data``
     - out
     - ``clk``
     - 530 ps
   * - ``fb<p>_valid``, ``fb<p>_data``
     - in
     - ``clk``
     - 590 ps
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 40% (3.2 ns)
   * - scan ports, and all ports in the shift mode
     - in, out
     - their clock
     - 40%

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF.

A descriptor or decision signal crosses the strip between the port and the
slice pin. The slice's budget for it is the top's, with two terms added in
both directions:

- 42 ps for the strip. The strip's ``BUFx4`` takes about 40 ps at the slow
  corner with its derate, whether it drives the slice pin or the 4 fF port
  load, and the straight wire across the strip about 2 ps.
- 18 ps for the clock offsets, because the top's budget counts from the
  top's mean and the slice's from its own. A slice's clock pin may lie
  7.5 ps from the mean of the slice pins, and the top's registers 10 ps from
  the slices' mean, 17.5 ps in all.

For the broadcast inputs, the load outputs and the reset input the budget
follows from the top's register timing (estimate):

- A broadcast bit leaves a column repeater at most 10 ps after the mean,
  takes 62 ps from clock to output, 43 ps through one buffer that drives both
  slices of the column and 3 ps of wire. With the derate and the slice's
  7.5 ps that is about 130 ps.
- A load report bit runs to the counters' input registers. The placer put
  the counters at about x = 166 um (T1), so the report of slice 3 runs about
  260 um. Scaled from 125 ps for 190 um through two buffers, the wire and
  buffers take about 170 ps, and with the register's 25 ps of setup, the
  derate and 17.5 ps of clock offsets that is about 225 ps.
- The core reset leaves the reset register at the die centre (62 ps) and
  crosses a three-level tree to the eight slices (about 150 ps). With the
  derate and the offsets that is about 240 ps.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget
     - derivation
   * - ``desc_valid``, ``desc_data`` (in), ``desc_ready`` (out)
     - 530 ps
     - 470 ps + 42 ps of strip + 18 ps of clock offsets
   * - ``dec_ready`` (in), ``dec_valid``, ``dec_data`` (out)
     - 590 ps
     - 530 ps + 42 ps of strip + 18 ps of clock offsets
   * - ``bc_*`` (in)
     - 300 ps
     - The top's part takes about 130 ps. The slice needs about 50 ps from
       pin to register and keeps 841 ps.
   * - ``load_*`` (out)
     - 400 ps
     - The top's part takes about 225 ps at the placed positions, and the
       rest is margin. The slice's report register sits at the pin.
   * - ``rst_n`` (in)
     - 350 ps
     - The top's part takes about 240 ps.
   * - ``ring_*``, ``ring_rst_n``, scan ports
     - 40% of their clock
     - As at the top. Two neighbours' registers leave 20% (1.6 ns) for the
       wire between them.

These budgets stand in the slice's sign-off configuration and SDC, and the
slice meets them with +55.5 ps of setup slack in its sign-off (S8). Flat
timing of the routed block times each path across both levels whole, in
place of the budgets, and keeps +53.5 ps of setup slack (T7).

The feedback ports end in the top's input registers at the spine ends and do
not reach a slice. Their path takes a port buffer and a few um of wire, about
40 ps of the 551 ps left after the budget.

The reset input reaches three output groups through one gate. With the
budgets above, ``rst_n`` to ``desc_ready`` keeps
1,176 - 35 - 350 - 530 = 261 ps, and ``rst_n`` to ``dec_valid`` keeps
1,176 - 35 - 350 - 590 = 201 ps. The slice's reset tree therefore drives
these gates from its first level. These are the placed slice's worst paths,
from the north edge to the south edge, with +36.5 ps (S2).

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification allows 2% static drop per rail from the bumps to any cell.
Because the drops of the two levels add, we share it out as 1.5% for the top
(bump to the slices' M6 straps) and 0.5% inside a slice (M6 straps to the
cells). At the typical corner (0.7 V) that is 10.5 mV and 3.5 mV.

Each macro counts as 2 mW, its whole power. The macro's Liberty also gives
each clock pin 1.345 pJ per edge, which would add about 4.6 mW per macro at
850 MHz, so the flow and sign-off read a run-time copy of that Liberty without
its power tables. The timing in the copy is unchanged.

Our first estimate of the total is about 250 mW at the typical corner, of
which 128 mW is for the 64 macros and about 120 mW for the cells. On
0.116 mm2 that is 2.15 W/mm2, or 3.1 A/mm2 (estimate, from cell counts and the
locked macro power).

The top's share sets the bump pitch (estimate):

- We took M8 and M9 straps of each rail 1.08 um wide at about 10 um pitch.
  The kit states no resistance for M8 and M9, so we take M7's 0.401 ohm per
  square, which gives 4.0 ohm per square for each rail and layer.
- A resistor-mesh solve of one bump cell, at the average current density,
  gives 4.7 mV at a 35 um pitch per rail and 6.3 mV at 40 um (a bump feeds
  3.9 mA at 35 um).
- Over a macro row the current density is about 1.8 times the average, which
  gives 8.5 mV and 11.4 mV. The stacked vias down to M6 add about 0.3 mV.
- Against 10.5 mV, a 35 um pitch per rail fits and 40 um does not. The bumps
  stand about 32 x 36 um apart per rail.

The solve took M8 over the slices as well. The grid as built has none there,
and the M9 straps over a slice are joined across only through the slice's
M6 straps, so the top's drop over the macro rows is the least certain of
these figures until sign-off's ir check runs.

In the slice the macros dominate. Each draws 2.9 mA through its 44 M4 supply
rails and the M5 straps over it, and with M5 and M6 straps at 4.32 um pitch
we estimate 1.4 mV on that path. The cells' rails and via stacks add about 0.9
mV, so the slice's drop is about 2.3 mV (0.33%), within 3.5 mV. The project's
IR summation (``scripts/ir_sum.py``) adds the slice's worst drop to the top's
worst drop on each rail, which bounds the drop at any cell from above, and
holds the sum to 2%.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the main flavour. Flops, clock buffers, clock gates, spare cells and
the port drivers in the SDC are LVT, which also keeps the LVT Liberty loaded
for ``BUFx4_ASAP7_75t_L``. SLVT is allowed on at most 35% of the cells, where
timing repair needs it. RVT is used where slack allows. SLVT cells are 1.0%
of the routed slice (S3) and 5.8% of the placed top (T1). On the routed block
they are 1.2% of the slice's cells, 10.8% of the top's and 2.0% over the
whole block (T7, ``make check-top``).

Cells
~~~~~

Our estimates were about 26,000 cells per slice and 14,000 in the top, about
222,000 in all. The first synthesis counted the slice at each allowed lane
count (S1):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - slice cells
     - clock by the synthesis estimate
   * - 3
     - 23,794
     - met
   * - 4
     - 26,697
     - met
   * - 5
     - 28,617
     - met
   * - 6
     - 31,060
     - missed by 138 ps, in the load accumulators

Four lanes give the count nearest 26,000, so ``LANES`` stays 4. Of the
26,697 cells, the refresh map takes 12,851, the load accumulators 3,619, the
update unit 3,031 and each lane about 1,590. After the clock tree, timing
repair and routing the slice holds 31,279 cells (S3). The top's logic
synthesized to 13,387 cells (T1), so the block holds
8 x 26,697 + 13,387 = 226,963 synthesized cells. The locked cell ceilings
are twice the estimates (52,000 and 28,000), because synthesis settings alone
move a count by half.

RTL freeze
----------

The RTL is frozen. Both levels have reached GDS and a whole sign-off run on
this RTL, and none of those runs called for an RTL change, so the frozen RTL
is the one that ``rtl/`` has held since the first full synthesis. From here
on the RTL changes only for a reason from a report, a review finding or a
failing test, and the commit names that reason. The B0 stepping below is a
change of this kind, made in metal on the A0 layout.

The outlines that 54% utilization of the slices gives are these. The core
fills the die at both levels, since the top's port strips and the slices'
pin bands lie inside the core.

.. list-table::
   :header-rows: 1

   * - level
     - die and core, um
     - ``die_area_um2``
     - run
   * - ``lb_slice``
     - 106.92 x 113.94
     - 12,182.46
     - S5, S6, S8
   * - ``freeland_lb``
     - 457.704 x 254.34
     - 116,412.44
     - T3, T4, T7

The locked limits hold these outlines as a die-area goal of sign-off, at most
12,183 um2 for the slice and 116,413 um2 for the top (S8, T7).

Test and late change
--------------------

Scan
~~~~

All flops but the synchronizers' are scan flops, and chains never mix the
two clocks. Each level has eight chains on ``clk`` and one on ``ring_clk``.
At the top, chain ``i`` runs through chain ``i`` of slices 0 to 7 in order
and then through a share of the top's flops, so that the slices' scan inputs
stay as the RTL joins them, and the ring chain does the same. The chains are stitched by location after the first global placement.
A slice's chains hold 837 or 838 flops on ``clk`` and 94 on ``ring_clk``
(S2), and the top's own share is 295 or 296 and 95 (T1). A top chain on
``clk`` therefore holds 6,991 to 7,000 flops and takes 70 us to load at
100 MHz, and the chain on ``ring_clk`` holds 847. The RTL ties the scan
outputs low. The test enable of all clock gates is ``scan_en``, which gets a
buffer tree of its own.

Spare cells
~~~~~~~~~~~

A spare group holds two scan flops, clocked and on a chain, two NAND2, two
NOR2, two inverters, one AOI22 and one XOR2, all LVT with x1 drive, and a tie
cell that holds their inputs low. It takes 1.49 um2. Spares take about 2% of
each level's cell area, and no flop may lie more than 25 um from a group. We
measure that distance as Manhattan, which is the stricter reading.

- Slice. 2% of the 4,316 um2 of cells is 58 groups. One stands beside each
  lane's pick stage, found by its pointer flops, and the other 54 set the
  pitch of a grid, which rounds up to 8 x 8 points 13.4 um by 14.2 um apart.
  The slice therefore has 68 groups, 2.3% of its cell area (S2). A grid
  point that falls on a macro moves to the nearest free side of the macro,
  which for most is the lane channel. The farthest flop is 13.7 um from a
  group.
- Top. The clock tree and timing repair add about a quarter to the top's
  cell area after the spares are placed, so groups sized at 2% of the placed
  cells came to 1.63% of the routed top's (T5). The groups are now sized on
  1.25 times the cell area at placement. Four stand beside ``DROP_COUNT`` and
  four beside the merge's drop logic, 3 um clear of the spine's edges, and
  the rest lie along the spine's centre line at an even pitch. The netlist
  has no name for the drop logic, so it is found as the cells in
  ``DROP_COUNT``'s combinational fan-in that the merge's registers reach
  (201 cells). The routed top has 39 groups, 2.05% of its other cells, with
  7 groups within 25 um of the drop logic and 6 within 25 um of
  ``DROP_COUNT``, and the farthest flop lies 17.2 um from a group (T7). The
  strips hold no flops.

B0 stepping
~~~~~~~~~~~

The B0 stepping makes two changes after netlist freeze. It may change only V1
and above. No cell is added, moved, swapped or resized, and new logic comes
from spare cells alone. Scripts make the B0 layouts from the routed A0
databases, and the flow is not run again.

A0's RTL and testbench stay as they are. B0's changes to them exist only as
two patches, one for the RTL and one for the testbench, which
``make b0-sources`` applies to copies in the build folder. The patches are
applied without fuzz, so a patch that no longer fits A0 stops the build. The
patched RTL keeps every A0 name, because the ECO scripts and the equivalence
checker find registers and nets by those names. Its one new register is
``drop_flag`` in ``lb_top_regs``.

B0 is signed off by its own configurations, ``lb_slice_b0`` and
``freeland_lb_b0``, on the patched sources. Their frozen table compares each
B0 layout with the routed A0 database it was made from, so that a cell that
was added, moved or resized fails sign-off. A layer XOR against A0 must show
all layers below V1 unchanged, and B0 is proved equal to the patched RTL.

The A0 reference model knows neither change, so B0 is verified only with the
patched testbench. Its bench keeps A0's directed runs and the workload, and
adds ``test=pointer_rule`` and ``test=drop_flag``. The sign-off bench takes
at most twelve runs, so the workload's runs with seeds 2 and 3 are left out
of B0.

Change 1. Each lane's tie-break pointer loads the uplink after the one chosen,
instead of advancing by one. The new logic is a 4-bit increment of the chosen
uplink and a 4-bit 2-to-1 multiplexer that loads it on a lookup, about 16
spare gates (three XOR2, four AOI22, and NAND2, NOR2 and inverters). Its
longest path is five gate levels with wires to groups up to 25 um away, which
we estimate at 200 ps at the slow corner. A0 therefore keeps:

- at least 200 ps of setup slack on the path from the pointer through the
  rotating pick to the chosen uplink
- the spares of at least four groups within 25 um of each lane's pick stage
  (8, 8, 11 and 8 groups lie within 25 um of the pointers of lanes 0 to 3,
  S2)
- the pointer's and the chosen uplink's nets under their RTL names, which the
  ECO script finds by query

Change 2. A sticky status bit in the top sets in any cycle in which the merge
drops a feedback word on a full queue, and clears on a ring write to
``DROP_COUNT`` and on a core reset. A drop in the cycle of the write wins, as
it does for the count. The bit reads as ``DROP_COUNT`` bit 31, which A0
reserves and reads as 0. A0 keeps what it needs:

- ``DROP_COUNT`` counts cycles with at least one drop, and its count enable
  is the single net that sets the flag.
- Any write clears the count, which gives the register file a write strobe
  for ``DROP_COUNT``.
- The core reset reaches all flops synchronously, and the flag's reset is a
  gate on its input.
- The flag's flop is a spare that is already on a clock leaf and a scan
  chain, and the read multiplexer reaches bit 31 through spare gates.
- At least four spare groups lie within 25 um of the merge and of
  ``DROP_COUNT``. At placement 23 lie within 25 um of the merge and 5 of
  ``DROP_COUNT`` (T1). On the routed top 7 lie within 25 um of the merge's
  drop logic and 6 of ``DROP_COUNT`` (T7).

The merge and the register file stand about 177 um apart (T1), and the count
enable already runs between them, so the flag can be built at either end.
The register file is in the core domain, so the flag needs no new
synchronizer.

The slice's change was made in E1 and the top's in E2.

In the slice, the ECO script finds every object by query on the routed A0
database: the four pointer flops of each lane, the D nets of its four
``pick_uplink`` flops, ``choice_valid`` and the nearest inverted net of the
core reset's tree. For each lane it takes 15 spare gates, 60 in all, from
groups within 22.6 um of the pointer flops. They form an increment of the
chosen uplink, an AOI22 for each bit that picks the increment on a lookup
and the pointer otherwise, and NOR2 gates with the reset. The 16 pointer D
pins move to the new logic, and the old next-state logic stays in place with
nothing reading it. Only the touched nets are routed again. At the slow
corner the new pointer loop keeps 212.1 to 276.1 ps of setup slack, lane 3
the least because its AOI22 gates came from groups up to 22.6 um away. The
pointer-to-pick paths lose about 45 ps to the loads of the new gates and
keep 400.7 to 438.7 ps (E1).

At the top, synthesis pulled the merge's OR tree of drops into the register
file's cone, so no merge cell drives a register-file cell. The ECO script
therefore finds the drop net by query, as the net through which the merge
reaches every ``DROP_COUNT`` flop, and works out its polarity from the next
state of bit 0. The flag's flop is the spare ``spare_group33_flop1`` beside
``DROP_COUNT``, already on ``clk`` and a scan chain. The read of bit 31 is
ORed into the next state of ``u_ring.core_data[31]``, which A0 built with a
constant 0. The merge's drop logic and ``DROP_COUNT`` stand 180 um apart,
so the flag is built beside ``DROP_COUNT``, where the drop net already runs.
Its logic takes 19 spare cells, and before routing the script checks it
against the stepping's truth table in all 384 cases (E2).

.. list-table::
   :header-rows: 1

   * - figure
     - slice (E1)
     - top (E2)
   * - spare cells used
     - 60
     - 19
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - layer XOR against A0 below V1
     - 39 layers compared, 0 differ
     - 39 layers compared, 0 differ
   * - equivalence to the B0 RTL
     - equivalent
     - equivalent, slices compared at their pins
   * - sign-off setup / hold slack
     - +54.9 / +7.5 ps
     - +79.1 / +8.6 ps
   * - whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

C0 stepping
-----------

C0 re-implements the block in all layers for a 1 GHz speed grade of the
switch. It carries B0's function as ordinary RTL and takes A0's place in the
chip. Each slice is 106.92 x 113.94 um with A0's macro row and pins, and the
top is 457.704 x 254.34 um with A0's pins, channels and strips. The core
clock runs at 1.000 ns, and the other targets of the specification stay as
they were. No cycle of B0 moves (decision 6, load 9, report 2, metric 4,
grant 2 and reset 3 cycles), because the locked testbench compares each
decision, load report, metric and register read with its model cycle by
cycle.

C0's RTL is kept as whole-module files in ``c0/rtl/``, which C0's file lists
take in place of A0's. ``rtl/`` and the B0 patches stay as released, so A0
and B0 still rebuild byte for byte from the same checkout. C0 is signed off
by ``lb_slice_c0`` and ``freeland_lb_c0``, each with locked limits of its
own, and the top's frozen table holds its ports, pins, pin order and outline
to A0's routed top. C0's runs are named CS1, CS2 and so on for the slice
and CT1, CT2 and so on for the top.

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - C0
   * - core clock
     - 850 MHz (1.176 ns)
     - 1 GHz (1.000 ns)
   * - ``ring_clk``, shift mode
     - 125 MHz, both clocks at 100 MHz
     - as A0
   * - function
     - A0's
     - B0's, in RTL
   * - outline and pins
     - slice 106.92 x 113.94 um, top 457.704 x 254.34 um
     - A0's at both levels
   * - top port budgets
     - 470, 530 and 590 ps, ring and scan 40%
     - as A0, in ps
   * - lookups per slice
     - at least 2.4 G/s
     - at least 2.83 G/s (2.4 G/s x 1,000/850)
   * - insertion, skew, SLVT, spares, drop, layers
     - see Budgets
     - as A0

Clocks at 1 GHz
~~~~~~~~~~~~~~~

``clk`` runs at 1 GHz (1.000 ns). Setup is timed at the slow corner (SS,
0.63 V, 100 C) with 5% OCV derates and 35 ps of uncertainty, and hold at the
slow and the fast (FF) corner with 8 ps. ``ring_clk`` stays at 125 MHz, and
both clocks run at 100 MHz in the shift mode. Paths between the two clocks,
and the reset ports into their synchronizers, are bounded by the shorter
period, which becomes 1.000 ns.

A cycle leaves 965 ps between edges for clock to output, logic, wire and
setup, 176 ps less than in A0. A path of A0 with less than 176 ps of slack
therefore misses at 1 GHz unless synthesis and repair at the new period win
the difference back. Hold does not depend on the period, and the thin hold of
A0 at the fast corner (7.5 ps in the slice and 5.4 ps flat, S8 and T7) stays
a risk of the new layout.

With the cycles unchanged, the testbench's workload should read about 4.0 G
lookups per second per slice (3.401 G/s x 1,000/850, B1) against the
specification's 2.83 G/s (estimate).

Lookup pipeline at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The six-cycle lookup keeps its stages. The table gives what each stage has at
1.000 ns. Where A0 measured a path, its slack less 176 ps stands for the path
as A0 built it. The other stages are counted at about 40 ps a gate level with
its wire, the figure of the B0 estimate, against the 965 ps of the cycle less
about 62 ps of clock to output and 25 ps of setup.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - A0 at 1.176 ns
     - C0 at 1.000 ns
   * - t
     - accept
     - 611 ps left from the descriptor pins to the input register by the
       530 ps budget
     - 435 ps left. The word goes straight into the input register, and
       ``desc_valid`` passes the accept gate into the credit logic.
   * - t+1
     - address
     - not reported apart. The macros' write ports, fed from the staging
       registers, keep 429.5 ps of slack (T5).
     - about 254 ps of slack on the write ports. The read address and
       enable leave the input register through one gate (estimate).
   * - t+2
     - read
     - 730 ps to spare at placement (S2)
     - 240 ps of read (218 ps typical with the 10% derate), then half select
       and merge, with about 554 ps to spare (estimate)
   * - t+3
     - effective
     - not reported apart
     - age mask and a 3-bit maximum per uplink, about 5 levels or 200 ps
       (estimate)
   * - t+4
     - minimum
     - not reported apart
     - threshold ORs, stamp and tie mask, about 10 levels or 400 ps
       (estimate)
   * - t+5
     - pick
     - pointer to pick 449.7 to 492.4 ps of slack (S7). B0's pointer loop,
       built from spares, 212.1 to 276.1 ps (E1).
     - pointer to pick about 274 to 316 ps of slack, and the pointer loop
       about 36 to 100 ps before synthesis improves it (estimate)
   * - t+6
     - decision
     - 551 ps left from the head register to the pins by the 590 ps budget
     - 375 ps left

The read figures rest on the macro's typical-only view. None of the stages
needs a new register. The paths that miss at 1.000 ns lie at the lane's
ports, in the core reset, in the load report and in the top's counters, and
are taken up under RTL changes below.

Insertion and skew at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbouring blocks stay balanced to 595 ps, so C0 keeps A0's insertion
targets for ``clk`` and ``ring_clk``:

- every flop and macro clock pin at most 595 ps from its port with the late
  derate, and ``clk`` pins 510 to 566 ps from the port at the slow corner
- at most 100 ps of skew with the derates after common-path pessimism
  removal, which holds the physical skew to 50 ps (15 ps across the slice
  pins, 25 ps inside a slice, 10 ps from the top's registers to the slices'
  mean)

``ring_clk`` is held to the same cap and skew limit as in A0, and its flops
lay inside the window as well (528.8 to 541.6 ps, T7). The top aims each
clock's slice pins on the global routes, as in T7, so that the slices' flops
land at 532 ps on average with the C0 slice's own latency.

The cap is now about 60% of a cycle (A0's ``clk`` pins lay at a mean of
533.1 ps, T7). Port budgets count from the mean arrival, so the latency
itself costs no budget. The derates on two branches of about 450 ps still
take about 45 ps from each path between slices, which is now 4.5% of the
cycle, and the window leaves no room to borrow skew for a late path.

Port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The top's budgets are locked at A0's values in ps (470, 530 and 590 ps, ring
and scan 40%), because they follow from the neighbours' logic and not from
the period. The slice's descriptor and
decision budgets follow from them as in A0. The broadcast, load and reset
budgets are derived again for 1.000 ns:

- The top's part of a path is its register's clock to output (or the
  receiving register's setup), the buffers and wire between that register and
  the slice pin at their placed positions, the 5% derate, and the clock
  offsets (7.5 ps for the slice pin, 10 ps for the top's registers).
- The budget is the top's part with some margin, and the slice keeps the
  965 ps of the cycle less the budget.

The C0 top has not been placed, so the top's parts below are first estimates
from A0's placement and the changes planned in this section. The top's placed
figures (CT1) replace them, and a budget that the placed top exceeds is
raised before the slice is signed off.

- Broadcast. Nothing changes from A0. A column repeater drives both slices of
  its column through one buffer, about 130 ps.
- Load report. With the counters held at the spine centre (see Spine routing
  at 1 GHz), the longest report runs about 200 um, from slices 3 and 7,
  against 260 um in A0. Scaled from 125 ps for 190 um, wire and buffers take
  about 130 ps, and with the register's 25 ps of setup, the derate and
  17.5 ps of clock offsets that is about 180 ps. At A0's positions it stays
  about 225 ps.
- Core reset. Each slice takes its reset from a register of its own
  beside its ``rst_n`` pin (see RTL changes). The budget covers that
  register's 62 ps from clock to output and a few um of wire to one pin,
  about 75 ps with the derate, and 17.5 ps of clock offsets, which is about
  95 ps. In A0 it covered the reset register at the die centre and the
  three-level tree across the spine to eight slices (about 240 ps). That
  crossing becomes a path from the second synchronizer stage to the eight
  slice registers, which has a whole cycle and takes about 250 ps of it.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget
     - derivation
   * - ``desc_valid``, ``desc_data`` (in), ``desc_ready`` (out)
     - 530 ps
     - 470 ps + 42 ps of strip + 18 ps of clock offsets, as A0
   * - ``dec_ready`` (in), ``dec_valid``, ``dec_data`` (out)
     - 590 ps
     - 530 ps + 42 ps of strip + 18 ps of clock offsets, as A0
   * - ``bc_*`` (in)
     - 300 ps (estimate)
     - The top's part takes about 130 ps. The slice needs about 50 ps from
       pin to register and keeps 665 ps.
   * - ``load_*`` (out)
     - 400 ps (estimate)
     - The top's part takes about 180 ps with the counters at the spine
       centre, and 225 ps at A0's positions. The slice keeps 565 ps for its
       report registers and the gate of ``load_valid``.
   * - ``rst_n`` (in)
     - 150 ps (estimate)
     - The top's part, the slice's own reset register beside the pin, takes
       about 95 ps. A0's 350 ps covered the tree across the spine.
   * - ``ring_*``, ``ring_rst_n``, scan ports
     - 40% of their clock
     - as A0

With these budgets the slice's reset reaches ``desc_ready`` with
1,000 - 35 - 150 - 530 = 285 ps and ``dec_valid`` with
1,000 - 35 - 150 - 590 = 225 ps. The placed A0 slice took about 165 ps from
its ``rst_n`` pin to ``dec_valid`` (S2), which leaves about 60 ps. In flat
timing, the path from a slice's reset register through the slice to a top
``dec<p>_valid`` port should take about 300 ps of its 435 ps (estimate),
where A0's path from the die centre took about 490 ps (T5).

The feedback ports keep their 590 ps and end in the top's input registers at
the spine ends, which leaves 375 ps for a port buffer and a few um of wire
(about 40 ps, as in A0).

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stay at the locked 2 mW each, read from the copy of their Liberty
without power tables as in A0. The cells' power grows with the clock. We
scale the cells' share of A0's measured figures by 1,000/850 and keep the
128 mW of the 64 macros, which gives about 205 mW for the block at the
typical corner. The drops scale with the current of their level on A0's grid
and bump pitch (about 32.4 x 36.3 um per rail), which C0 keeps. The shares
stay 0.5% in the slice and 1.5% in the top, 2% summed per rail.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (S8, T7)
     - C0 (estimate)
   * - power of a slice (16 mW of it the macros)
     - 23.3 mW
     - 24.6 mW
   * - power of the top's own logic
     - 7.2 mW (the block less eight slices)
     - 8.5 mW
   * - power of the block
     - 193.5 mW
     - 205 mW
   * - slice drop, ``VDD`` / ``VSS`` (limit 0.5%)
     - 0.185% / 0.231%
     - 0.195% / 0.244%
   * - top drop, ``VDD`` / ``VSS`` (limit 1.5%)
     - 1.169% / 1.260%
     - 1.24% / 1.34%
   * - summed, ``VDD`` / ``VSS`` (limit 2%)
     - 1.354% / 1.491%
     - 1.43% / 1.58%

The top's ``VSS`` keeps the least margin, about 0.16% of its 1.5%. The
figures leave out the logic that C0 adds, which is at most 1.7% of the
slice's cell area (see Cell area at 1 GHz).

Spine routing at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~

A0's spine kept almost no routing margin. M2, M4 and M6 went to the router
whole, and the first global route of T7 overflowed until the router's extra
iterations cleared it. A trial route of the placed top had found 1,210 gcell
edges over the derated capacity, all beside the counters (T1). C0 keeps the
74 rows (19.98 um) of A0's spine, because the outline is held, so the margin
must come from the spine's contents:

- Fewer nets at the centre. The top's ring node is held at the spine's west
  end beside the ring ports, which takes the 100 or so ring nets between the
  ports, the node and slice 0 out of the spine's middle. Just west of the centre the spine then carries
  about 370 nets in place of 470, about 51% of the M4 and M6 tracks
  (estimate). The slices' reset registers are fed by a tree like A0's reset,
  so the reset adds no nets to the spine.
- Units at the centre. The merge, the counters and the broadcast register
  are held at the spine centre, where A0's placer had put the counters at
  166 um and the merge at 311 um (T1). The load reports then reach the
  counters from four slices on each side, where six came from the east in
  A0, and the west feedback ends at the centre instead of running on to the
  merge. A region acts as a fence and pushed spares and buffers out of place
  in T1, so we place these units' registers ahead of global placement and
  leave their logic, the spares and the repair buffers to the placer.
- Layer assignment. The spine's long buses (broadcast, load reports,
  feedback and the ring links) are routed on M4 and M6, and the local nets of
  the spine's cells are kept to M2 and M3.

The first global route of the C0 top must be free of overflow without extra
iterations. A trial global route of the placed top, as in T1, checks this
before the clock tree is built.

As built, C0 holds the broadcast's column repeaters and the counters' report
registers to a band of eight rows in the middle of the spine, and each
slice's reset register beside its pin. The counters and the merge were not
held at the centre, and no layer was assigned to the long buses: trials on
the placed top showed that keeping the ring's hops on the upper layers
tripled the overflow, and the band lowered it by about 12%. The first global
route still overflows by 276 tracks on 243 edges, most of them on M6 at the
spine's north edge row, where the ring's hops between the north slices run,
and west of the centre over the counters. The router's extra iterations
clear it, and detailed routing is clean. CT1 gives the trials and the cause.

Cell area at 1 GHz
~~~~~~~~~~~~~~~~~~

With the outline held, the slice's cell area is held too. The floorplan takes
A0's outline, macro row and pins as given and no longer sizes the height from
the netlist. Sized at 54% as in A0, the slice would gain a row pair above
about 4,331 um2 of cells, which makes it 114.48 um high, over its die-area
goal, and moves the top's north pins. A0's 4,316 um2 of cells fill 54.4% of
the outline with the macros and taps (S2). We hold the floorplan to 55%,
which leaves the slice at most 4,389 um2 of synthesized cells, about 1.7%
more than A0, counted as the floorplan check counts them. The synthesized
area and count are reported against A0's 4,316 um2 and 26,697 cells, and are
not padded or cut to fit.

RTL changes
~~~~~~~~~~~

These changes follow from A0's closed timing, and C0's first synthesis and
placement at 1.000 ns will confirm them. Each closes its path inside its own
stages, because a register added on a path would move a decision, a report
or a metric, and the locked testbench compares every cycle. Two of them come
from the design review's C0 findings (R17, the reset, and R20, the lane's
ports). The RTL as written will be recorded with its runs.

.. list-table::
   :header-rows: 1

   * - path
     - A0 at 1.176 ns
     - at 1.000 ns (estimate)
     - change
   * - ``u_reset_sync.core_rst_n`` through a slice to ``dec7_valid`` (flat)
     - +120.7 ps (T5), +47.5 ps (T6)
     - -55 to -129 ps
     - a reset register for each slice
   * - slice ``rst_n`` into the load report's adders at ``u_load.lead_bytes``
     - +55.5 ps (S8)
     - about -120 ps
     - reset on the lead registers
   * - pick registers through the load report's adders to
       ``u_load.lead_bytes`` (flat)
     - +53.5 ps (T5)
     - about -122 ps
     - carry-save or split sums
   * - utilization counter loop in ``u_util``
     - +59.3 ps at placement (T1)
     - about -117 ps
     - carry-save form with one adder
   * - ``dec<p>_ready`` to ``store_count`` (flat)
     - +96.8 ps (T5)
     - about -79 ps
     - next state decoded ahead
   * - ``u_update.init_done_q`` to ``desc<p>_ready`` (flat)
     - +97.2 ps (T5)
     - about -79 ps
     - ``init_done`` folded into the ready register
   * - B0's pointer loop
     - +212.1 to +276.1 ps, from spares (E1)
     - about +36 to +100 ps
     - ordinary RTL

- B0's function. The pointer loads the chosen uplink plus one, and bit 31 of
  ``DROP_COUNT`` is the sticky drop flag, set in a cycle with a dropped
  feedback word and cleared by a write to the register and by the core
  reset, as the interface specification states under Registers. Both are
  written as ordinary logic in the lane and in the top's register file. The
  pointer, the rotating pick and the increment stay together in the pick
  stage, and synthesis builds the loop with the rest of the lane from the
  first run.
- Core reset. The second synchronizer stage of ``lb_reset_sync`` feeds a
  reset register for each slice, placed in the spine beside that slice's
  ``rst_n`` pin, and one for the top's own logic in the box at the die
  centre. Reset still takes three cycles (two synchronizer stages and one
  register), and the whole core domain still enters and leaves it in one
  cycle. ``desc_ready``, ``dec_valid`` and ``load_valid`` stay low from the
  first cycle of a slice's reset. Their gate is then driven by a register
  beside the slice, so the reset behind it crosses one slice and no longer
  the spine.
- Reset into the load report. A0 gates each lane's pick with ``rst_n`` ahead
  of the lane merge (``pick_live``), so the reset runs through the adders.
  The lead registers behind the adders take the reset instead, which drops
  the same lookups in the same cycle.
- The load report's adders. The lane merge sums up to four 14-bit lengths in
  ripple adders, about 1.0 ns from the pick registers to ``lead_bytes``. We
  keep the sums in carry-save form up to ``lead_bytes`` and let the
  accumulator's adder finish them, or split each sum and finish the upper
  half's carry in the accumulator's stage. The first synthesis at 1.000 ns
  decides between the two.
- The top's counter loop. Each counter takes ``C - (C >> S)`` plus the
  reports' sum in one cycle, about 30 gate levels of decode, 24-bit add and
  saturation (T1). The interface fixes the cycle in which a report lands, so
  no register may be added. ``DECAY_SHIFT`` and the reported uplink come from
  registers. We form ``C + ~(C >> S) + 1 + sum`` with one row of 3:2
  compressors and one parallel-prefix adder, clear the shifted term in
  cycles without a decay step, and take saturation from the adder's carry
  out.
- ``dec<p>_ready`` to the queue. The queue's next count, read index and head
  are decoded ahead for both values of ``dec_ready``, which selects among
  them last, as the credit logic already does for ``ready``.
- ``init_done`` to ``desc<p>_ready``. In A0, ``desc_ready`` is the lane's
  ready register ANDed with ``init_done`` from ``u_update`` and with the
  reset, so the path runs from the band at the spine edge to the outer edge.
  The ready register takes the next value of ``init_done`` instead, and only
  the reset gates it at the pin.

C0 RTL freeze
~~~~~~~~~~~~~

C0's RTL is frozen at commit 88b1c87: ``c0/rtl/`` has not changed since, and
``rtl/`` and the B0 patches are as released. Each change of the list above
was judged at placement, one class of path at a time (CS2); the last
placement runs met about 5% of the period at both levels (slice +65.1 ps,
top -11.35 ps on the counter loop, which closed after the tree), and the
first whole sign-off of the slice asked for one more change, the reset of
the load report's lead flags behind the adders and the removal of an
assertion that judged the slices before their reset had acted (CS2). The
split sums were not needed: the lane merge in carry-save form met at the
first try.

The slice synthesized to 22,377 cells and 4,225 um2 at sign-off (CS3),
against A0's 26,697 cells and 4,316 um2, so the held outline keeps 2.1% of
area in hand where the plan allowed 1.7% of growth (R19). The top
synthesized to 13,384 cells against A0's 13,387.

The C0 layout changed after the freeze in its scripts and settings alone:
the middle band left out the reset box (CT1, build 2), and the top's repair
margins were raised against flat timing and sign-off's hold (CT1, builds 3
and 4).

Estimates and measured figures
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - measured, or the run that will replace the estimate
   * - slice cells
     - 26,000
     - 26,697 synthesized (S1), 31,279 routed (S3)
   * - top cells
     - 14,000
     - 13,387 synthesized (T1)
   * - refresh map
     - a third of the slice
     - 12,851 cells (S1)
   * - average cell area of the slice
     - 0.15 um2
     - 0.162 um2 (S2)
   * - slice outline
     - 115 x 100 um
     - 106.92 x 113.94 um, 54.4% at the floorplan (S2)
   * - die
     - 490 x 226 um
     - 457.704 x 254.34 um (T1)
   * - spine height
     - 20 um
     - 19.98 um, routed with no overflow (T7), with M2, M4 and M6 given to
       the global router whole; the first global route of T7 overflowed
       until its extra iterations cleared it
   * - slice insertion and skew
     - 293 ps, 25 ps
     - 287.7 to 303.7 ps, mean 295.5 ps (S4, the slice of S8)
   * - top insertion to the slice pins and the top's registers, skew
     - 250 ps, 15 and 10 ps
     - slice pins aimed at 236.5 ps on the global routes and 238.3 ps mean
       routed; every ``clk`` flop and macro pin 521.8 to 545.6 ps from the
       port, 23.8 ps of physical skew and 82.9 ps with the derates (T7,
       ``make clock-window``)
   * - slice budgets for descriptors and decisions
     - 530 and 590 ps
     - flat setup slack of the block +53.5 ps (T7); top to slice +96.8 ps,
       slice to top +97.2 ps (T5, ``make flat-timing``)
   * - slice budgets for broadcast, load and reset
     - 300, 400 and 350 ps
     - met in flat timing, with the path from the reset register through a
       slice at +120.7 ps (T5)
   * - power
     - 250 mW at the typical corner
     - 193.5 mW for the whole block, 23.3 mW of it in each slice (T7, S8);
       194.2 mW in B0 (E2)
   * - drop per level
     - 1.3% and 0.33%
     - top 1.169% and 1.260%, slice 0.185% and 0.231%, summed 1.354% and
       1.491% (T7, S8); B0 top 1.173% and 1.264% (E2)
   * - bump pitch per rail
     - 35 um
     - 32.4 x 36.3 um as placed (T1, T4)
   * - spare groups
     - 51 per slice, 23 at the top
     - 68 (2.3%, S2) and 39 at the top (2.05% of the routed top's other
       cells, T7)
   * - scan chain length
     - 7,300 flops
     - 6,991 to 7,000 flops (S2, T1, T7)
   * - lookups per second per slice
     - 3.4 G
     - 3.401 G (B1)
   * - B0 reserve on the pick path
     - 200 ps
     - 449.7 to 492.4 ps of setup slack on the routed A0 slice (S7); in B0
       400.7 to 438.7 ps, and 212.1 to 276.1 ps on the new pointer loop (E1)
   * - macro timing and power
     - 240 ps read, 2 mW
     - none, because the kit has no other view of the macro
   * - C0 read stage at 1.000 ns
     - about 554 ps to spare
     - not reported apart; the slice's worst path at sign-off is elsewhere
       (setup +33.0 ps, CS3)
   * - C0 pointer loop
     - +36 to +100 ps of setup slack
     - pointer to pick +246.4 to +308.5 ps on the routed slice (CS3,
       ``make STEPPING=c0 paths-slice``); the loop back to the pointer is
       not reported apart
   * - C0 slice cell area
     - at most 4,389 um2, 55% at the floorplan
     - 4,225 um2 and 22,377 cells synthesized, 53.1% at the floorplan (CS2,
       CS3)
   * - C0 slice budgets for broadcast, load and reset
     - 300, 400 and 150 ps
     - kept; the routed block timed flat meets them with the top's parts as
       built (flat setup +3.6 ps, worst on a decision port, CT1 and CT2)
   * - C0 spine nets just west of the centre
     - about 370
     - the units were not held at the centre (the counters' mean lies at
       169 um); the first global route overflowed by 276 tracks on 243
       edges before the router's extra iterations, which cleared it (CT1)
   * - C0 power
     - about 205 mW for the block
     - 205.6 mW for the block, 24.6 mW a slice (CS3, CT2, R2)
   * - C0 drop summed per rail
     - 1.43% ``VDD``, 1.58% ``VSS``
     - 1.471% ``VDD``, 1.615% ``VSS``: slice 0.235% and 0.281%, top
       1.236% and 1.334% (R2)
   * - C0 lookups per second per slice
     - about 4.0 G
     - 4.0 G against the goal of 2.83 G (CS3, CT2)

D0 stepping
-----------

D0 is a lower-cost derivative of the block at 850 MHz. It has three lookup
lanes per slice in place of four, the fewest that the specification's
architects accept (three to six lanes at two macros a lane), so each slice
holds six table macros and the block 48. Three lanes decide at most three
descriptors a cycle, 2.55 G lookups per second per slice against the
pipeline's 2.4 G packets per second at minimum size. D0 is C0's RTL, which
carries B0's function as ordinary logic, with ``LANES`` at 3 and no other
change, so every cycle of the interface specification stays as in C0
(decision 6, load 9, report 2, metric 4, grant 2 and reset 3 cycles). It is
built in all layers at 1.176 ns with outlines, floorplans and pins of its
own, because the chip's floorplan is drawn again round it.

D0's package is kept in ``d0/rtl/``, and D0's file lists take it in place of
``rtl/lb_pkg.sv`` together with C0's modules, so ``rtl/``, ``eco/b0/`` and
``c0/rtl/`` stay as released and A0, B0 and C0 rebuild byte for byte. D0 is
signed off by ``lb_slice_d0`` and ``freeland_lb_d0`` with locked limits of
their own, and its runs are named DB1 for the testbench, DS1 and DS2 for the
slice and DT1 and DT2 for the top.

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - D0
   * - lanes and macros per slice
     - 4 lanes, 8 macros
     - 3 lanes, 6 macros
   * - core clock, ``ring_clk``, shift
     - 850 MHz, 125 MHz, 100 MHz
     - as A0
   * - function and cycles
     - A0's
     - C0's (B0's function)
   * - slice area
     - 12,183 um2
     - at most 10,400 um2
   * - block area
     - 116,413 um2
     - at most 103,000 um2
   * - lookups per slice
     - at least 2.4 G/s
     - as A0
   * - port budgets, insertion, skew, SLVT, spares, drop, layers
     - see Budgets
     - as A0

Slice at three lanes
~~~~~~~~~~~~~~~~~~~~

D0's first synthesis (DS1) counts 20,730 cells, 7.4% fewer than C0's 22,385
at four lanes, with 3,433 um2 of cells before the scan swap. The lanes and
the load report's lane merge shrink with the lane count, and the refresh
map, which is about half of the slice, does not depend on it.

.. list-table::
   :header-rows: 1

   * - unit
     - C0 cells
     - D0 cells
   * - lanes, all
     - 5,739
     - 4,301
   * - refresh map and sweeper
     - 8,915
     - 9,774
   * - load report
     - 3,656
     - 2,784
   * - update path
     - 2,754
     - 2,659
   * - ring stage, registers, clock gates, macro wrappers
     - 1,299
     - 1,184

The floorplan script takes the width from the macro row and the height from
54% utilization, as in A0. Three lanes of two macros back to back, each lane
26.73 um wide with its 10.01 um channel, give 80.19 um. The cells with their
flops counted as scan twins take 3,889 um2 and the macros 1,685 um2, so 54%
gives 10,322 um2, 128.7 um high, which rounds up to 129.06 um on row pairs.
The slice is 80.19 x 129.06 um (10,349 um2, 53.9%), against the goal of
10,400 um2 and the first estimate of 80.2 x 126.4 um.

- The macro row stands at y = 22.13 um, as in A0, and each lane's column of
  read, pick and queue logic runs under its macros to its pins on the outer
  edge.
- The band along the spine edge holds the refresh map, the sweeper, the load
  report, the ring stage and the register file. It keeps most of its area on
  three quarters of A0's width, so it is 72.90 um high in place of 57.78 um.
- The outer (south) edge holds each lane's 43 descriptor and decision pins
  under its own macros, 0.62 um apart, in A0's order.
- The spine (north) edge holds the other 225 pins, 0.356 um apart (A0:
  0.48 um). The 49 ring input bits and 49 ring output bits stand in pairs
  (``ring_in_valid`` beside ``ring_out_valid``, then each data bit beside its
  output bit) at the middle of the edge, and the other ports keep A0's order
  split evenly either side, the scan inputs and the broadcast to the west and
  the clocks, the load report and the scan outputs to the east.

Ring pins
~~~~~~~~~

The ring's order is fixed by the RTL and the register map (the top's node,
slices 0 to 3, then slices 7 to 4), and the model addresses each slice by its
hop. With the upper row mirrored about the x axis, a slice's pins keep their
x positions in both rows, so a south hop runs P - d and a north hop P + d
along the spine, where P is the slice pitch and d the distance from a slice's
ring input pins to its ring output pins. A0's pins, with the input at the
west end and the output at the east end, made the north hops about 1.7
pitches long and let two of them overlap on the north edge row, where C0's
first global route overflowed (CT1). With each input bit beside its output
bit, d is one pin pitch, every hop runs one slice pitch, and each row of the
spine carries a single 49-bit link at any cut.

Top at three lanes
~~~~~~~~~~~~~~~~~~

The top keeps A0's arrangement: two rows of four slices with the upper row
mirrored, the spine between them, and a strip of 12 rows (3.24 um) along the
north and south die edges for the port buffers.

- Channels. The channels between slices carry no rows and no wiring but the
  clock and reset trunk up the centre one, so D0 narrows them to about 5 um
  (5.058 um, the next step that keeps the slice origins on the M5 tracks and
  the die's width on the row sites). The die is 4 x 80.19 + 3 x 5.058 =
  335.934 um wide.
- Spine. Its height is set by its horizontal demand. On the placed top about
  780 signal nets cross the worst cut, inside the counters west of the
  centre (``make STEPPING=d0 spine-demand``), against 36.4 tracks per um of
  M4 and M6, where M2 mostly carries the cells' own wiring. The first build
  at 96 rows (25.92 um) used 82% of those tracks at the worst cut, and its
  first global route overflowed by 35 tracks. D0 has 120 rows (32.40 um,
  1,181 tracks, a share of 66.6% on the built top), which the narrower
  channels leave room for.
- Die. 335.934 x 297.00 um, 99,772 um2, against the goal of 103,000 um2
  and A0's 116,413 um2 (14% smaller).

The first global route of the top must be free of overflow before the
router's extra iterations. Three other causes showed in D0's trials (DT1):

- The grid's M8 straps are stacked down to the M5 straps through M6 and M7
  pads as wide as the strap, which take the M6 tracks under them. D0's M8
  straps are 0.24 um wide in place of 0.48 um. They carry current only the
  few um between an M9 strap and the next M5 strap, so the drop hardly
  moves.
- The counters settle as a dense block west of the centre. Global placement
  pads every cell by four sites at a density of 0.45.
- The broadcast's column repeaters, left to the placer, settled near the
  centre up to 140 um from the slices that they drive (see Port budgets of
  D0). They are held over their columns, in a band 16 rows south of the
  spine's middle, halfway between two M8 pairs.

With these the first global route of the built top is free of overflow and
the router runs no extra iteration, against A0's 401 tracks (T7) and C0's 276
(CT1). DT1 gives the builds and trials that led there.

Clock of D0
~~~~~~~~~~~

The neighbouring blocks are still balanced to 595 ps, and D0 keeps the
specification's limits for both clocks: every flop and macro clock pin at
most 595 ps from its port with the late derate, and at most 100 ps of skew
with the derates. A0 and C0 aimed ``clk`` at a physical window of 510 to
566 ps, whose top did not allow for the derate. Late-derated insertion read
1.07 times the physical figure (A0 545.6 to 583.5 ps, C0 557.4 to 594.9 ps),
so a pin at 566 ps would read about 604 ps. Derated skew read 59 to 64 ps
above the physical skew.

- Window. D0 aims ``clk`` at a physical window of 510 to 555 ps (about
  594 ps derated), with its mean at 532 ps.
- Skew. At most 35 ps of physical skew, which reads about 99 ps derated.
- Trunk. The delay that brings the slices' flops to 532 ps goes into the
  trunk between the clock port and the trunk buffer at the spine centre,
  ahead of the first split, so that common-path pessimism removal cancels
  its derate. The branches keep only what the top's registers and the
  slices need apart (``CLOCK_DELAY_IN_TRUNK``).

The slice is aimed as in A0, at 308 ps on placement estimates. The taller
die lengthens the trunk's run up the centre channel by about 15 um, which
the trunk's delay cells absorb.

.. list-table::
   :header-rows: 1

   * - ``clk``, slow corner, traced flat from the port
     - aim
     - built top (DT2)
   * - physical window
     - 510 to 555 ps, mean near 532 ps
     - 519.7 to 533.9 ps, mean 525.7 ps, over 52,160 pins
   * - physical skew
     - at most 35 ps
     - 14.2 ps
   * - latest pin with the late derate
     - at most 595 ps
     - 570.7 ps
   * - skew with the derates
     - at most 100 ps
     - 69.7 ps

``ring_clk`` lies at 523.9 to 530.4 ps and at most 565.4 ps with the late
derate. The slices' clock pins, aimed at 236.2 ps on the global routes, land
at 230.3 ps once routed, so the flops lie about 6 ps under the mean of
532 ps that the tree aims at.

Port budgets of D0
~~~~~~~~~~~~~~~~~~

The top's budgets are the specification's (470, 530 and 590 ps, ring and
scan 40%), and the slice's descriptor and decision budgets follow from them
as in A0 (530 and 590 ps). The budgets of the ports that the top's
placement sets were measured on D0's routed top (``make STEPPING=d0
slice-budgets``): each input's latest arrival at the slice pins after the
slices' mean clock arrival, and each output's time from the slice pin to
its capture with the uncertainty.

.. list-table::
   :header-rows: 1

   * - slice ports
     - top's part on the routed top
     - budget
   * - ``desc_valid``, ``desc_data`` (in), ``desc_ready`` (out)
     - 470 ps + strip + clock offsets, as A0
     - 530 ps
   * - ``dec_ready`` (in), ``dec_valid``, ``dec_data`` (out)
     - 530 ps + strip + clock offsets, as A0
     - 590 ps
   * - ``bc_*`` (in)
     - 314.4 ps
     - 350 ps
   * - ``rst_n`` (in)
     - 193.8 ps
     - 200 ps
   * - ``load_*`` (out)
     - 350.0 ps
     - 400 ps
   * - ``ring_*``, ``ring_rst_n``, scan ports
     - as A0
     - 40% of their clock

The broadcast budget was C0's 300 ps until the column repeaters were held over
their columns. Left to the placer, they settled near the spine centre and the
run to the farthest slice took 468 ps through five buffers. Held in a band
over their column, between the two slices that they drive, they take
314.4 ps. The reset budget rose from 150 ps to 200 ps. The reset register of
a slice stands beside its pin, but it is clocked up to 26 ps after the
slices' mean and drives the pin through a slew buffer, so the reset keeps
only 6.2 ps of margin. With these budgets the slice's reset reaches
``dec_valid`` with 1,176 - 35 - 200 - 590 = 351 ps. All three are D0's
own and are set in the slice's constraints and sign-off configuration
(DT1).

Repair margins of D0
~~~~~~~~~~~~~~~~~~~~

C0's top was repaired with a blanket 50 ps setup margin to cover the
common-path credit that the flow's timing by the slices' models gives paths
that the top launches and that leave through a slice, and that flat timing
does not give. D0 measures that difference on its routed top instead (DT2):
44.6 ps on the worst such path (``slice_rst_n[3]`` through slice 3 to
``desc3_ready[2]``: +201.1 ps in the flow, +156.5 ps flat), and at most
3.1 ps on paths that start or end at a slice's pins. Every top-launched path
through a slice keeps at least +156.5 ps flat, more than three times the
difference, so D0 keeps A0's repair margins of 10 ps for setup and hold and
adds none for it. A D0 derivative whose flat slack on these paths fell
under the measured difference would need the margin derived from it.

Grid, drop, spares and power of D0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0 keeps A0's grids at both levels. The top's bumps stand in seven rows over
the die's height and every 32.4 um across, so the narrower die has fewer bump
columns but carries less current. The drop is shared as in A0, 0.5% in the
slice and 1.5% in the top, 2% summed per rail. The spares follow A0's rules
at both levels, about 2% of each level's cell area with every flop within
25 um of a group.

The figures of the built D0 (DS2, DT2):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - D0
   * - power on the workload, typical corner
     - no limit
     - slice 17.95 mW (12.0 mW of it the six macros); block 149.9 mW
       (A0 193.5 mW)
   * - drop, slice
     - 0.5%
     - 0.204% ``VDD``, 0.242% ``VSS``
   * - drop, top
     - 1.5%
     - 1.258% ``VDD``, 1.283% ``VSS``
   * - drop, summed
     - 2%
     - 1.462% and 1.525%
   * - spares
     - about 2% of the level's cell area, every flop within 25 um
     - slice 2.12% in 57 groups, farthest flop 14.1 um; top 2.21% in 38
       groups, farthest flop 21.2 um
   * - SLVT share
     - at most 35%
     - slice 1.0%, top 12.5%, block 2.0%

The top's drop lies about 0.09 points above A0's 1.169% on ``VDD``
although the block draws about a fifth less. The top's M8 straps are half as wide as A0's, and the narrower die has
70 supply pins a rail on M9 against A0's 98; which of the two sets the
difference was not measured. It keeps 0.22 points under the top's 1.5% on
its worse rail (``VSS``).
