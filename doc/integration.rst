Freeland-LB integration notes
=============================

Freeland-LB is the uplink load balancer of the leaf switch. It is one hard
block, ``freeland_lb``, that sits beside the eight ingress pipelines and holds
one hardened slice, ``lb_slice``, for each. It takes descriptors from each
pipeline's parser on its south and north edges, returns decisions to the
traffic manager on the same edges, takes congestion feedback from the receive
paths at the ends of its spine, and is configured over a register ring. Its
outline is 457.704 x 254.34 um (0.116 mm2, T1). It has 1,626 signal ports, two
clocks and one supply pair.

The ports, word formats, registers and the rules seen at the ports are in
the Freeland-LB interface specification. These notes give what chip
integration needs beyond that. The block comes in four steppings. A0 and B0
have the same outline, pins and budgets (see B0 stepping), C0 is the block at
1 GHz in A0's outline (see C0 stepping), and D0 is a three-lane derivative at
850 MHz in outlines of its own (see D0 stepping). The figures above are
A0's.

Hand-off views
--------------

``make handoff-a0``, ``make handoff-b0``, ``make handoff-c0`` and ``make
handoff-d0`` write the views of both levels of one stepping into
``build/handoff/<stepping>/<level>``, and ``make handoff`` writes all four.
They are packed from the finished databases of each
level and never start a flow stage, so the databases must be built first.
Each stepping's views come from its routed slice and top, which are those
of release 1.5 (slices L2, tops L3, R11), where the packing was checked in
R11's clone. B0's come from the B0 databases that the ECO scripts make from
A0's.
No file in a folder reads a file outside it.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``<level>.odb``
     - the finished database that sign-off ran on, a copy of the level's
       ``final.odb`` (for B0 the ECO scripts' output)
   * - ``<level>.def``
     - the routed DEF that sign-off ran on, a copy of the level's
       ``final.def``
   * - ``<level>.gds``
     - the layout, in the top with the eight slices merged in
   * - ``<level>.lef``
     - the abstract: the pins, an obstruction over the whole outline on
       every layer that the level uses, and an obstruction over each piece
       of the supply grid that reaches beyond the outline (the edge rails,
       and the via stacks and strap ends on them, up to 23 nm out)
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at the slow (0.63 V, 100 C), typical (0.70 V, 25 C) and
       fast (0.77 V, 0 C) corners
   * - ``<level>.v``
     - the netlist, with the scan chains and spare cells
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the parasitics, extracted in the session of each corner
   * - ``<level>_func_ss.sdc``, ``_func_tt.sdc``, ``_func_ff.sdc``
     - the constraints of the functional mode at each corner
   * - ``<level>_shift_ss.sdc``, ``_shift_tt.sdc``, ``_shift_ff.sdc``
     - the constraints of the shift mode at each corner
   * - ``VIEWS``
     - notes: the source database and DEF with their checksums, the commit,
       the committed SDC that each SDC was written from, and the timing of
       the database in each mode and corner
   * - ``MANIFEST``
     - the SHA-256 of every other file (``sha256sum -c MANIFEST``)

Each timing model is written in a session of its own corner, from the flow's
final constraints without their port drivers, so that the models carry the
block's own clock insertion as clock-tree paths on ``clk`` and ``ring_clk``.
The top's model at a corner is written on the slice's model of the same
stepping and corner.

Each SDC is written from the database in a session of its corner, with the
folder's parasitics of that corner and the committed constraints of its mode
read behind the built tree, as our stage reports and sign-off read them. It
holds those constraints whole: the clocks as propagated, uncertainty,
derates, port drivers and loads, case analysis, the clock crossings and the
port budgets. It sources no file and uses SDC commands alone, so
``lb_common.sdc`` is not part of the hand-off. The committed constraints
count each port budget from the mean clock arrival at our registers, and on
a built tree they take the clock pin of the register nearest that mean as
the budget's reference. The written SDC names that pin with
``-reference_pin``, one pin for ``clk`` and one for ``ring_clk``.

The register nearest the mean differs between the corners, and a budget
path's slack depends on the register taken, not only on its mean arrival.
On release 1.0's layouts, timing a corner with another corner's SDC moved
the worst setup slack by up to 4.8 ps. Each corner must therefore be timed
with its own SDC, with the SPEF and models of the same corner. A timer that
reads the committed constraints itself can take another register at the
same mean (OpenSTA took another one in the A0 slice at the slow corner,
0.7 ps apart in setup slack), so the written SDCs are the ones that match
our figures.

Once the sums are written, the packing checks each folder
(``check-handoff``, with its fault target):

- The database and DEF have the checksums of the ``final.odb`` and
  ``final.def`` that the level's sign-off configuration names.
- The abstract's pins match the DEF's in name, direction and shape, and every
  timing model and the netlist have exactly the DEF's signal pins.
- Each SDC holds SDC commands alone and was written from the SDC that
  sign-off reads in its mode.
- Each mode and corner is timed in a fresh session from the folder's netlist,
  parasitics and SDC, with the kit's Liberty and, in the top, the slice's
  models of the same stepping. It must read no file outside the folder and
  give the setup and hold slack that ``VIEWS`` states, within 0.5 ps.
- The manifest covers every file with its right sum.

Note these limits of the views:

- The kit's extraction rules hold one RC corner, so the three SPEF files of a
  level carry the same parasitics.
- The timing in ``VIEWS`` is the layout tool's. Sign-off extracts afresh and
  times in OpenROAD, so its slack differs (for the A0 slice, +42.3 ps of
  setup slack in sign-off against +35.4 ps here at the slow corner).
- The kit has no layout for the table macro ``fakeregfile_128x64``, so the
  GDS holds empty cells for the block's 64 copies. The chip's DRC and LVS
  must treat the macro as a black box, as ours do.
- The slice's views are those that our top is built on. The chip needs only
  the top's, apart from the slice's timing models, which the top's netlist
  needs where it is timed with its own parasitics and SDC.

Pins
----

Every signal pin of the top lies on the die edge. The descriptor and decision
ports lie on M5, each straight over the slice pin that its net reaches, so
they follow the slice's order. The spine ends alternate M4 and M6 from south
to north, spread evenly over the spine's height.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - count
   * - south
     - pipelines 0 to 3 from the west, each lane ``l`` in order from the
       west: ``desc_valid[l]``, ``desc_ready[l]``, 32 bits of ``desc_data``,
       ``dec_valid[l]``, ``dec_ready[l]``, 7 bits of ``dec_data``
     - 688
   * - south, channel between slices 1 and 2
     - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n`` from the west,
       1.92 um apart on M5
     - 4
   * - north
     - pipelines 4 to 7 from the west, in the same order, pipeline 4 over
       pipeline 0
     - 688
   * - west, spine end, from the south
     - ``scan_in[0]`` to ``[7]``, ``scan_ring_in``, ``scan_en``, feedback of
       pipelines 0 and 1, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data[0]`` to ``[47]``, feedback of pipelines 4 and 5,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[47]``
     - 173
   * - east, spine end, from the south
     - feedback of pipelines 2, 3, 6 and 7, ``scan_out[0]`` to ``[7]``,
       ``scan_ring_out``
     - 73

A pipeline's feedback is ``fb<p>_valid`` and then ``fb<p>_data[0]`` to
``[14]``. The supply pins are on M9 (see Supply).

Within a slice the descriptor and decision pins of a lane (43) sit under the
lane's own column on the outer edge, 0.62 um apart. The spine edge carries
225 pins 0.48 um apart, from the west: the ring inputs, the scan inputs of
both clocks, the broadcast, ``scan_en``, the clocks and resets, the load
report, the scan outputs and the ring outputs. Slices 4 to 7 are mirrored
about the x axis, so their spine edges face south.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift mode
   * - ``clk``
     - core clock, 850 MHz
     - 100 MHz
   * - ``ring_clk``
     - register ring clock, 125 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - core reset, active low, asynchronous at the port
     -
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous at the port
     -

Clock insertion
~~~~~~~~~~~~~~~

The neighbouring pipeline blocks are balanced to 595 ps from the clock source
at the slow corner. Every flop and macro clock pin of our block must lie
between 510 and 566 ps from the ``clk`` port at the slow corner, at most
595 ps with the 5% late derate. Each clock enters at its port, runs up the
centre channel to a trunk buffer at the spine centre and splits into a tree
for the slices' clock pins and one for the top's own registers.

The top aims each clock's slice pins so that the slices' flops land at 532 ps
on average. The aim is 532 ps less the slice's own latency of that clock, so each
clock has an aim of its own, 233.5 ps for ``clk`` and 216.2 ps for
``ring_clk`` on A0's global routes (L3). It is set first on placement
estimates at the tree's step and then again on the global routes, where the
delay chains and the column buffers are sized once more. The branch nets to
the slices keep twice each layer's spacing from other wires, so that their
routed delay follows the estimate that aims them (L3).

.. list-table::
   :header-rows: 1

   * - segment, slow corner
     - target
     - measured
   * - ``clk`` port to the slice clock pins
     - 250 ps, all eight within 15 ps
     - aimed at 233.5 ps on the global routes, 232.8 ps there after the
       aim and 232.0 ps routed (231.3 to 232.8 ps, L3)
   * - slice clock pin to its flops and macros
     - about 300 ps, all within 25 ps
     - mean 296.5 ps (R9, sign-off's clock arrival of the A0 slice, whose
       layout R11 rebuilt byte for byte)
   * - ``clk`` port to the top's registers
     - the slices' mean, within 10 ps
     - aimed at 531.3 ps on the global routes, 531.5 ps there and 531.0 ps
       routed (L3)
   * - ``clk`` port to every flop and macro
     - 510 to 566 ps, 595 ps with the late derate
     - 523.4 to 537.7 ps over 56,216 pins, mean 530.0 ps, the latest
       574.3 ps with the late derate (R11), 574.4 ps in B0 (R11)

The whole-block figures are traced flat by ``make clock-window``, each slice
from its own routed netlist and parasitics. The physical skew of ``clk`` is
14.4 ps, and 78.0 ps with the sign-off derates after common-path pessimism
removal, against the limit of 100 ps (R11).

The port budgets below count from the mean arrival at our registers, not from
the port, so they assume that the neighbours' registers see the edge when
ours do. The chip's tree should therefore treat our ``clk`` port as a sink
with the block's mean insertion behind it, which the timing models carry, and
balance it with the neighbours' registers. Where our registers see the edge
earlier or later than the neighbours', the difference comes off the budget of
every link in one direction.

``ring_clk`` has no window of its own, but ``make clock-window`` holds its
pins to the 595 ps cap with the late derate and to 100 ps of derated skew.
It needs its own aim because it runs about 20 ps longer than ``clk`` inside
a slice.
Its slice pins are aimed at 216.2 ps on the global routes (L3). Its flops
lie 527.7 to 534.5 ps from the port, the latest at 570.0 ps with the late
derate, and its derated skew is 67.6 ps (R11). B0 leaves the latest at
570.0 ps (R11). The budgets of ``ring_clk`` count from
its mean arrival at the ring registers.

Resets
~~~~~~

Each reset is synchronized inside the block on its own clock (two stages and
one register), and every flop takes it synchronously. The clock must
therefore run while its reset is low, and the reset must stay low across at
least two rising edges of its clock. The synchronizer's register feeds all
eight slices and the top's logic, so a whole domain enters and leaves reset
in the same cycle.

- ``rst_n`` clears the whole core domain and rewrites the congestion tables.
  ``desc_ready`` rises in cycle 130 after the synchronized reset ends. The
  ring keeps running, and an access to a register file while the core domain
  is in reset ends with an error response.
- ``ring_rst_n`` clears the ring stages only. Lookups, feedback and the
  register contents carry on. ``ring_in_ready`` is low while the ring stages
  are held in reset. An access in flight may or may not have been performed,
  and no response comes for it.

Both reset ports are timed only as far as their synchronizers, bounded by
1,176 ps, and have no hold check. The cycle-exact rules are in
the interface specification under Initialization and resets.

Port timing
-----------

The budgets below are locked. Each is the delay outside the block,
counted from the mean clock arrival at our registers, and all minimum delays
are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - external delay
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
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 40% of the period (3.2 ns)
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 40% of the period (3.2 ns)
   * - scan ports in the functional mode
     - in, out
     - their clock
     - 40% of the period
   * - every port in the shift mode
     - in, out
     - their clock
     - 40% of 10 ns

The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_L`` and
that every output drives 4 fF. We time setup at SS and hold at SS and FF,
with 5% on-chip variation on cells and wires (10% on the table macro), 35 ps
of clock uncertainty for setup and 8 ps for hold. Each port has a buffer
inside the block. The top meets these budgets with +31.9 ps of setup slack
in its sign-off, and the block timed flat across both levels keeps +29.2 ps
at the slow corner, on ``dec2_ready[1]`` into slice 2 (R11). B0 keeps
+31.4 ps at the top and +27.3 ps flat (R11). Hold is thin
(see Open items and weaknesses).

The slices' own budgets matter only inside our top. They are derived from
the top's in the Freeland-LB plan under Port budgets, and are listed here for
the slice's views.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget
   * - ``desc_valid``, ``desc_data`` (in), ``desc_ready`` (out)
     - 530 ps
   * - ``dec_ready`` (in), ``dec_valid``, ``dec_data`` (out)
     - 590 ps
   * - ``bc_*`` (in)
     - 300 ps
   * - ``rst_n`` (in)
     - 350 ps
   * - ``load_*`` (out)
     - 400 ps
   * - ``ring_*``, ``ring_rst_n``, scan ports
     - 40% of their clock

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Its grid is
a mesh of 0.48 um straps. M9 pairs run north to south every 5.4 um across the
die, M8 pairs run east to west outside the slices, and over a slice every M9
strap stacks down to the slice's M6 straps. The supply pins stand for the
bumps: 98 ``VDD`` and 98 ``VSS`` pins, each 10 um of an M9 strap, on every
sixth strap of a rail (32.4 um) in seven rows 36.3 um apart, with the ground
bumps about halfway between the power bumps (counted on T5's database). Every
pin must be connected to a bump.

The static drop allowed from a bump to any cell is 2% per rail, of which the
top takes 1.5% and a slice 0.5%. Any drop ahead of the bumps is the chip's
own.

.. list-table::
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
     - run
   * - top, bump to the slices' straps (limit 1.5%)
     - 1.152%
     - 1.242%
     - R11
   * - slice, straps to its cells (limit 0.5%)
     - 0.192%
     - 0.230%
     - R9, R11
   * - summed (limit 2%)
     - 1.344%
     - 1.472%
     - R11 (``make ir-sum``)
   * - B0 top, bump to the slices' straps (limit 1.5%)
     - 1.156%
     - 1.246%
     - R11

The B0 slice has the A0 slice's drop (R11).

The sign-off power check on the workload reads 190.7 mW for the whole block
at the typical corner, of which each slice takes 22.95 mW, 16.0 mW of it in
its eight macros (R11). B0 reads 191.3 mW for the block and 23.02 mW for
a slice (R11). Each macro counts as 2 mW, its whole power, because the kit
gives it no power view of its own.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - 8
     - chains on ``clk``
   * - ``scan_ring_in``, ``scan_ring_out``
     - 1
     - chain on ``ring_clk``

Both clocks shift at 100 MHz with ``scan_en`` high, and the shift mode's
constraints give every port 40% of the period. Chain ``i`` on ``clk`` runs
from ``scan_in[i]`` through chain ``i`` of slices 0 to 7 in that order and
then through a share of the top's own flops, to ``scan_out[i]``. The chain
on ``ring_clk`` threads the ring flops of slices 0 to 7 and then the top's
ring flops in the same way. No chain mixes the two clocks, and synchronizer
flops are on no chain. The spare flops are on the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - top's flops
     - flops in each slice
     - flops in all
     - load time at 100 MHz
   * - ``clk``, each of eight
     - 297 or 298
     - 838 or 839
     - 7,001 to 7,010
     - 70 us
   * - ``ring_clk``
     - 95
     - 94
     - 847
     - 8.5 us

The counts are those of the shift simulations of the routed A0 slice and
block (``make scan-sim-slice``, ``make scan-sim-top``), which pass through
all nine chains (R11).

Register ring
-------------

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, both at the
west end of the spine. It passes the top's node (hop 0), slices 0 to 3 (hops
1 to 4) and slices 7 to 4 (hops 5 to 8). The master must follow two rules:

- It offers a frame only while ``ring_in_ready`` is high.
- It keeps at most one request outstanding, and sends the next request only
  after the response to the last one, or the request itself, has come out at
  ``ring_out``. With more in flight, a node's response can wait for an empty
  slot for as long as requests keep arriving.

A response with status busy means that the node did not take the request,
which the master may send again. A response with status error means that a
core reset met the access. The frame formats and the full rules are
in the interface specification under Word formats and Register ring.

B0 stepping
-----------

B0 is a metal-only respin made from the routed A0 databases. No cell is
added, moved, swapped or resized, so its outline, pins, ports and budgets
are those of A0. Its netlist, SPEF and timing models differ,
so the B0 views replace the A0 views as a whole. The changes are seen at the
ports and registers:

- Each lane's tie-break pointer loads the uplink after the one chosen
  (15 wraps to 0) on every lookup, instead of advancing by one. A core reset
  still sets it to 0, and it holds in cycles without a lookup.
- ``DROP_COUNT`` bit 31, which reads 0 in A0, is a sticky drop flag. It sets
  in any cycle in which the merge drops a feedback word on a full queue. A
  write to ``DROP_COUNT`` and a core reset clear it. A drop in the cycle of
  the write wins, so the flag reads 1 afterwards. A ring reset leaves it as
  it is, because the flag is in the core domain.

The interface specification states both steppings, under Lookup, Registers
and Steppings.

Both changes are built from spare cells, 60 in the slice and 19 at the top.
At both levels sign-off finds no cell added, removed, resized or moved, and
the layer XOR against A0 finds no difference on the 39 layers below V1. Both
B0 levels are proved equivalent to the B0 RTL and give SIGNOFF PASS (E1, E2,
and R11 on the layouts of release 1.5). The B0 slice keeps +44.9 ps
of setup slack and +6.3 ps of hold, and the B0 top +31.4 ps and +9.2 ps
(R11).

C0 stepping
-----------

C0 is the block at a 1 GHz speed grade, re-implemented in all layers. It
takes A0's place in the chip: the top's outline (457.704 x 254.34 um), its
signal and supply pins, their order and the port budgets in ps are A0's, and
sign-off holds the top's ports, pins, pin order and outline to A0's routed
top. Its function is B0's, written as ordinary logic: the tie-break pointer
and the sticky drop flag behave at the ports exactly as under B0 stepping
above, and no cycle of B0 moves. The specification's other targets stay as
they are; the lookup rate goal scales to 2.83 G lookups per second per
slice.

- ``clk`` runs at 1.000 ns. ``ring_clk`` stays at 8 ns, and both clocks run
  at 10 ns in the shift mode.
- Clock insertion keeps A0's window: every ``clk`` and ``ring_clk`` flop and
  macro clock pin within 595 ps of its port with the late derate, ``clk``
  pins 510 to 566 ps from the port, and at most 100 ps of derated skew.
- The port budgets at the top's pins are A0's in ps (470, 530 and 590 ps;
  ring and scan ports 40% of their clock), so at 1 GHz the block's own share
  of each port path is 176 ps shorter than at 850 MHz.
- Inside the block, each slice takes its core reset from a register of its
  own beside its ``rst_n`` pin. Reset still takes three ``clk`` cycles from
  the top's ``rst_n`` port, and ``desc_ready``, ``dec_valid`` and
  ``load_valid`` still fall in the first cycle of a slice's reset.

``make handoff-c0`` writes C0's views of both levels into
``build/handoff/c0/`` with the same contents and checks as A0's and B0's;
they replace A0's views as a whole, since the netlist, parasitics, timing
models and constraints all differ (the constraints are C0's functional SDC
at 1 GHz and A0's shift SDC).

.. image:: ../runs/images/freeland_lb_c0_route.png
   :alt: The routed C0 top level

The routed C0 top of release 1.5 (L3), in A0's outline and slice places.


D0 stepping
-----------

D0 is a lower-cost derivative at A0's 850 MHz with three lookup lanes per
slice, six table macros per slice and 48 in all, in outlines of its own at
both levels. It is not a drop-in for A0 or C0: the chip's floorplan is drawn
again round it. Its function and every cycle are C0's, and the interface
specification states its ports under Steppings.

- The top is 335.934 x 297.00 um (99,772 um2, 14% smaller than A0) and has
  1,282 signal ports, two clocks and one supply pair. Each pipeline has three
  lanes: ``desc<p>_data`` is 96 bits and ``dec<p>_data`` 21 bits wide, and
  the lane's valid and ready ports are three wide. Every other port keeps
  A0's name, width and edge.
- The pins keep A0's edges and order (see Pins): the descriptor and decision
  ports of pipelines 0 to 3 on the south edge and of pipelines 4 to 7 on the
  north edge, 516 on each, with a lane's 43 pins under its own column of the
  slice; the clocks and resets on the south edge in the centre channel; the
  feedback, register ring and scan ports at the ends of the spine, 173 on
  the west edge and 73 on the east edge. Within a slice the 49 ring input
  bits and 49 ring output bits stand in pairs at the middle of the spine
  edge, whose 225 pins are 0.356 um apart.
- ``clk`` runs at 1.176 ns, ``ring_clk`` at 8 ns and both at 10 ns in the
  shift mode. The limits of clock insertion are A0's (595 ps with the late
  derate, 100 ps of derated skew). D0 aims ``clk`` at a physical window of
  510 to 555 ps, lower than A0's 510 to 566 ps, so that its latest pin keeps
  margin under 595 ps once derated.
- The port budgets at the top's pins are A0's (470, 530 and 590 ps; ring and
  scan ports 40% of their clock).
- The supply grid and the bump pattern are A0's, on a narrower die.

``make handoff-d0`` writes D0's views of both levels into
``build/handoff/d0/`` with the same contents and checks as the other
steppings, from the routed D0 databases that ``make STEPPING=d0 final-top``
builds. The constraints are D0's functional SDC at 1.176 ns and A0's shift
SDC.

D0 is signed off at both levels (DB2, R11). Release 1.2's testbench drove some
directed lookups of its ``visibility`` and ``collide`` runs on lane 3 by a
literal index, so both levels ended SIGNOFF OPEN on those runs (DB1, R4).
The testbench now takes every directed lane from ``LANES``; at four lanes it
drives and checks exactly as before (``make bench-trace``, DB2), and at
three lanes every run passes on the RTL and on both netlists from every
start, with coverage and mutants judged. The folded-lane check that stood
in for the two runs is retired.

.. image:: ../runs/images/freeland_lb_d0_route.png
   :alt: The routed D0 top level

The routed D0 top of release 1.5 (L3), with A0's arrangement on a die 14% smaller,
channels of 5.06 um and a spine of 120 rows.

Build targets
-------------

``make`` builds every result from the committed files. The targets build A0
unless ``STEPPING`` names another stepping, and B0 has targets of its own.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make ci``
     - the test command of continuous integration (see Continuous
       integration below)
   * - ``make signoff``
     - Both levels of A0 are built to GDS first. Two streams then run side
       by side, each signing off one level at a time. The first signs off
       A0, then B0 made from A0's databases, and runs the own checks of
       both. The second builds C0 to GDS and signs it off, then D0 in the
       same way, and runs the own checks of both.
       ``SIGNOFF_FLAGS=--record`` records the runs. The target took 116
       minutes in R4, 107 in R5, 116 in R6 and 102 in R7, 107 minutes in
       R8 with the layouts already built, and 138 in R11 from an
       empty ``build/``.
   * - ``make <target> STEPPING=c0``, ``make <target> STEPPING=d0``
     - the same targets for C0 or D0, from their own file lists,
       constraints and settings, into folders ending in ``_c0`` or ``_d0``
   * - ``make place-slice``, ``make place-top``
     - synthesis, floorplan, grid, scan and placement of each level
   * - ``make route-slice``, ``make final-slice``
     - the slice's clock tree, routing and GDS
   * - ``make final-top``
     - the top level's clock tree, routing and GDS, with the slices merged.
       The slices' clock branches keep twice the spacing from other wires,
       and C0 runs the repair on the global routes after the clocks are
       aimed (L3)
   * - ``make own-checks``
     - the project's own checks (see Own checks), each with a ``-fault``
       target that must fail
   * - ``make paths-slice``
     - each lane's pointer-to-pick path and the macro write ports, for the
       records
   * - ``make mutant-proofs``, ``make mutant-proofs-c0``,
       ``make mutant-proofs-d0``
     - the proofs that the top's surviving mutants of A0, C0 and D0 are
       equal to the lane at its ports, each with a ``-fault`` target
   * - ``make sweep-probe``
     - a measurement of the testbench: every sign-off run of A0, C0 and D0
       with one sweep-write fault at a time in one table macro of one lane,
       and the fields that some run caught, macro by macro and lane by lane.
       It fails unless every field is caught (DB3, B4, B5), and its ``-fault``
       target must fail on three changed copies of D0's results.
   * - ``make status-test``
     - a directed check of a slice's status register on the RTL of all three
       steppings at both clock periods, with its ``-fault`` target
   * - ``make b0-sources``
     - the B0 RTL and testbench, patched from ``eco/b0/`` into ``build/b0/``
   * - ``make b0-slice``, ``make b0-top``
     - the B0 databases, GDS, netlists, parasitics and views, made by the ECO
       scripts from the routed A0 databases
   * - ``make own-checks-b0``
     - the project's checks on B0, with the layer XOR (``xor-slice-b0``,
       ``xor-top-b0``), the equivalence proofs (``equivalence-slice-b0``,
       ``equivalence-top-b0``) and the paths of the changed logic
       (``paths-slice-b0``, ``paths-top-b0``)
   * - ``make handoff``, ``make check-handoff``
     - the hand-off views of all four steppings and both levels in
       ``build/handoff/``, with their checksums, and their check (see
       Hand-off views)
   * - ``make STEPPING=d0 spine-demand``
     - the signal nets that cross each cut of the placed top's spine,
       against its tracks (any stepping)
   * - ``make STEPPING=d0 slice-budgets``
     - the top's part of each slice port budget that the top's placement
       sets, measured on the routed top (any stepping)
   * - ``make bench-trace``
     - every sign-off test of A0, B0 and C0 on release 1.2.2's testbench
       and on this one, with a trace of every value driven and read, on the
       current RTL and reference model. The 24 pairs of the runs other than
       ``visibility``, ``sweep``, ``collide`` and ``core_reset`` must be
       equal. Those four plan their cycles around the sweeper's visits, so
       they run on this testbench alone, must pass and are counted (B5,
       B7). It reads the
       repository's history, so it is not in CI, and it has a ``-fault``
       target.
   * - ``make pictures``
     - the small layout pictures in ``runs/images/`` (C0's and D0's with
       ``STEPPING=c0`` or ``STEPPING=d0``)

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
   * - ``check-floorplan``
     - the slice's outline, macros, pins, scan chains and spares
   * - ``check-top``
     - the top's slices, channels, spine, strips, utilization, SLVT share and
       spares, with the spare groups by the flag's logic
   * - ``check-rows``
     - row legality of the top
   * - ``scan-sim-slice``, ``scan-sim-top``
     - a shift through every chain
   * - ``xcheck``
     - no control output unknown after reset
   * - ``flat-timing``
     - both levels' routed netlists and parasitics timed flat, setup and hold
       at the slow corner and hold at the fast corner, in the functional and
       the shift mode, one corner a session
   * - ``clock-window``
     - clock insertion and skew of ``clk`` and ``ring_clk`` from the top's
       ports
   * - ``ir-sum``
     - each level's worst drop, added per rail
   * - ``xor-slice-b0``, ``xor-top-b0``
     - on B0 only, a layer XOR against A0 on every layer below V1

Every B0 check has a ``-b0`` target, and ``make own-checks-b0`` runs them
all.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

Continuous integration runs ``make ci`` from ``.ci/run``. The target runs
these steps:

- ``signoff run --only lock,design,bench,coverage,mutants`` at both levels
  of A0, ``signoff run --only lock,design,bench`` on both B0 and both C0
  configurations, and the status register check with its fault case.
- Side by side with these, for A0, C0 and D0 in turn, the slice's flow
  through placement with the equivalence proof of its placed netlist, the
  floorplan and scan check, the scan shift simulation of the slice, the
  four-state check, and ``signoff run --early`` on the slice's placed DEF and
  on the top's synthesized netlist.
- Last, ``signoff run --only lock,design,bench`` on both D0 configurations.

The checks that need routed databases run in ``make signoff``, not in CI.

Release history
---------------

Each release is a commit of the repository. The runs made on clean clones
of each release are summarized in the run table (Runs, under Release runs),
and every run named here has its record, with its commit, beside that table.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 19b92ac. It holds steppings A0 and B0, each signed off
at both levels. A0 is built from the frozen RTL (``rtl/``, unchanged since
2e26ac4, see the Freeland-LB plan under RTL freeze). B0 is a metal-only respin
made from A0's routed databases by the scripts in ``eco/b0/``. The commits
that followed it changed only documents, run records and the mutant proofs'
own files (``tests/mutants/`` and their tool macro). R1 is ``make signoff``
on a clean clone of the release commit.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` A0
     - SIGNOFF PASS
     - S8, R1, R2, R3
   * - ``freeland_lb`` A0
     - SIGNOFF PASS
     - T7, R1, R2, R3
   * - ``lb_slice_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - E1, R1, R3
   * - ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - E2, R1, R3

``signoff/pending`` was empty at release 1.0 and was removed. The placement
check's legality item, whose tool row was open at the top in T4 to T6,
passes since the top keeps rows of the slice's width under each slice (T7).

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 is commit ed909c9. It changes only the hand-off folders of
``make handoff``. Each folder now holds its level's finished database and
routed DEF as files, and its constraints are written from that database,
one SDC per mode and corner with every port budget's reference pin named,
so that a folder reads nothing outside itself (see Hand-off views).
``make check-handoff`` checks the database and DEF against the files that
sign-off ran on and times every mode and corner from the folder alone (H1,
on a clean clone). The layouts, their GDS sums and every sign-off figure are
release 1.0's.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 45ea86e. It adds C0, the block at a 1 GHz speed grade
(see C0 stepping). C0 is B0's function written as ordinary RTL, with its
changed modules in ``c0/rtl/``, frozen at 88b1c87 (see the Freeland-LB plan
under C0 RTL freeze). It is re-implemented in all layers at 1.000 ns in
A0's outline, pins and place in the chip. Its layouts come from commit
db4cb7f (CT1, build 4). A0's and B0's layouts, GDS sums and sign-off are
release 1.0's and rebuild byte for byte from the same checkout.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice_c0`` C0
     - SIGNOFF PASS at 1 GHz
     - CS3, R2, R3
   * - ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz, with the top's ports, pins, pin order and
       outline held to A0's routed top
     - R2, R3

Both C0 levels were first signed off together on a clean clone of the
release (R2). CT2, in the project's checkout, passed every item of the C0
top but ``levels``, because it ran before the slice's own run was in the
folder. Later commits add records and documents, the proofs of C0's
surviving mutants (CB1, ``tests/mutants/``) and a directed check of the
slice status register (CB2, ``tests/status/``, run in CI). They change no
design, layout or sign-off input.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit fe2d0ea. It adds D0, a lower-cost derivative at
850 MHz with three lookup lanes per slice, six table macros per slice and 48
in all, in outlines of its own (see D0 stepping). D0 is C0's RTL with D0's
package (``d0/rtl/``). Its slice is 80.19 x 129.06 um and its top
335.934 x 297.00 um, against goals of 10,400 and 103,000 um2, and it has its
own floorplan, ring pins, spine, clock window and port budgets (DS1, DT1,
DS2, DT2). The top's first global route is free of overflow with no extra
iteration of the router, against A0's 401 and C0's 276 tracks (DT1).

With this release ``make signoff`` builds and signs off all four steppings
in two streams side by side, CI covers D0, and the hand-off has D0's
folders. A0's, B0's and C0's layouts, GDS sums and sign-off are release
1.1's and rebuild byte for byte.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice_d0`` D0
     - SIGNOFF OPEN. Every item passes but the testbench's ``visibility``
       and ``collide`` runs, which drive a lane 3 that D0 does not have, and
       the coverage and mutants that they stop (pending).
     - DS2, R4
   * - ``freeland_lb_d0`` D0
     - SIGNOFF OPEN on the same testbench rows and on ``levels``, because
       the slice is open
     - DT2, R4

D0 was not signed off at release 1.2. The commits that followed changed
the testbench so that it takes its lanes from ``LANES`` (DB2), retired the
folded-lane check, added the proofs of D0's surviving mutants (DB3), and
changed run records and documents. Release 1.2.1 signs D0 off.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 is commit 7a746f4. It changes the testbench and nothing of
the design or layouts: every directed lookup takes its lane from ``LANES``,
``sweep`` keeps its checking lanes and its tracked-lookup lane apart, and
``lookup_at`` fails on a lane out of range or on two directed lookups on
one pipeline, lane and cycle (DB2). At four lanes the testbench drives and
checks exactly as release 1.2's: the 36 traces of A0's, C0's and B0's runs
are equal line for line (``make bench-trace``, DB2, and again in R5). The
folded-lane check and its CI step are retired, ``signoff/pending`` is
empty, and D0's two surviving mutants at the top are proved equal to its
lane at its ports (DB3, ``make mutant-proofs-d0``).

``make signoff`` on a clean clone of the release commit beside the locked
limits exited 0 in 107 minutes, with a peak of 8.95 GB in one process and
29.8 GB on the machine (R5). All eight GDS files are release 1.2's, byte for
byte.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - R5
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - R5
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz
     - R5
   * - ``lb_slice_d0`` D0
     - SIGNOFF PASS, 29 passed, with ``bench`` 16 of 16 and ``gatesim`` 24
       of 24
     - DB2, R5
   * - ``freeland_lb_d0`` D0
     - SIGNOFF PASS, 30 passed, ``levels`` on the slice's run; mutants 28 of
       30, with the two survivors proved (DB3)
     - DB2, DB3, R5

The commits after the release add the sweep probe (``make sweep-probe``,
DB3), which measures the testbench and is not part of ``make signoff``,
and change run records and documents.

Release 1.2.2
~~~~~~~~~~~~~

Release 1.2.2 is commit 47ad079. It changes the testbench and nothing of
the design or layouts. ``sweep`` writes the leaves whose fields were all
fresh after its second pass whole again after its third, and every lane of
every slice looks each of them up after the fourth (B4). Every field of
both table macros is then caught on every lane by ``make sweep-probe``,
where the last lane had caught 5 of 16 (DB3). The other eleven runs drive
and check exactly as release 1.2.1's, and ``sweep``'s released trace is the
first part of the new one (``make bench-trace``, B4).

``make signoff`` on a clean clone of the release commit beside the locked
limits exited 0 in 116 minutes, with a peak of 8.96 GB in one process and
28.3 GB on the machine (R6). All eight levels gave SIGNOFF PASS with the
lock and the record compared. Every sign-off figure, the surviving mutants
among them, is R5's, and all eight GDS files are release 1.2.1's, byte for
byte. The stronger ``sweep`` found no fault in a released stepping.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - R6
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - R6
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz
     - R6
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS, ``levels`` on the slice's run; mutants 28 of 30 at the
       top, with the two survivors proved (DB3)
     - R6

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit 59253a5. It mends the sweep so that no metric is
aged before its timeout. A pass visits row ``r`` in its cycles ``16r`` to
``16r + 15``, and passes start every ``T + 16`` cycles, so a field is aged
between ``T + 2`` and ``2T + 46`` cycles after its last update (B5, the
interface specification under Sweep). The reference model and the testbench
follow, and ``visibility`` checks that a refresh is kept for its timeout
after a slow pass. The flat timing check now judges setup and hold at the
slow corner and hold at the fast corner, in the functional and the shift
mode. Every level of all four steppings was laid out again (L1). The D0
slice now holds its outline, and the slice's flow repairs the scan enable
tree with its case analysis lifted. B0 was made again from the new A0
layout by its metal-only ECO.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the release
commit beside the locked limits exited 0 in 102 minutes, with a peak of
7.95 GB in one process and 31.0 GB on the machine (R7). All eight levels
gave SIGNOFF PASS with the lock compared, and the own checks of all four
steppings passed, each fault case failing as it must. The hand-off of all
eight folders then passed its check in the same clone.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - L1, R7
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - L1, R7
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz
     - L1, R7
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS; mutants 27 of 30 at the top, with 6 and 22 proved
       (DB3) and 24 a real change that no test catches
     - L1, R7

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is commit 73f823a. It changes the testbench and nothing of
the design or layouts. ``sweep`` ends with a case on leaf 0x45 (row 34 of
half 1): its fields are written once, leaf 0x47 beside it in the refresh
map's group of eight rows is updated on every uplink every 512 cycles, and
every lane must see the fields kept up to ``T + 2`` and aged from
``2T + 47`` (B6). It catches the D0 top's mutant 24, a real change in the
refresh map that survived release 1.3's testbench (R7). The other eleven
runs drive and check exactly as before (``make bench-trace``).

``make signoff SIGNOFF_FLAGS=--record`` in R7's clone, brought to the
release commit, found every layout up to date and signed off all eight
levels again with their own checks (R8).

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - R8
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - R8
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz
     - R8
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS; mutants 28 of 30 at the top, with 6 and 22 proved
       (DB3)
     - B6, R8

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit eded161. It mends the first pass after a reset. The
period counter of each slice now starts at 2,048 when initialization ends,
so the first pass starts in cycle ``T - 1,902`` and a field updated before
it is aged within ``2T + 46`` cycles, as in every later pass. Releases 1.3
and 1.3.1 kept such a field up to ``2T + 2,063`` cycles on row 127 (B7, the
interface specification under Sweep). The reference model follows, and
``core_reset`` now ends with fields written from cycle 131 on rows 127 and
95 in two slices with different timeouts, which fails on the old design on
every lane. Every level of all four steppings was laid out again (L2). The
A0 slice now holds the outline of its RTL freeze, as C0's already did, and
the A0 top's final stage reroutes one scan net that the kit's deck found
14 nm from a supply pad's corner on M3. B0 was made again from the new A0
layout by its metal-only ECO.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ea697ac, before
the route repair, gave SIGNOFF PASS at six levels and failed the A0 top on
that one DRC marker (R9). The A0 and B0 tops were signed off again on
eded161 with the repair, together with the own checks of both steppings
(R10). C0 and D0 carry no repair, and their layouts are the same at both
commits.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS, the top after the route repair
     - L2, R9, R10
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - L2, R9, R10
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz; the own clock window check fails on the top
       (open)
     - L2, R9
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS; mutants 28 of 30 at the top, with 6 and 22 proved
       (DB3)
     - L2, B7, R9

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit c31e21d. It lays the three tops out again so that the
C0 top keeps the clock window (L3). On release 1.4's C0 top the routed
slice pins landed 11.6 ps later than the global routes' aim, because the
slices' clock branches take coupling from the spine's signal wires that the
estimate does not foresee, and 380 ``clk`` pins lay over 595 ps with the
late derate. The branch nets now keep twice each layer's spacing from other
wires, and the routed slice pins land within 1.5 ps of their aim at every
stepping. At C0 the flow's repair on the global routes now runs after the
clocks are aimed, which keeps the ``desc_ready`` ports' setup in flat timing.
The slices, the RTL, the testbench and the reference model are release
1.4's. The A0 top no longer needs the route repair of release 1.4, whose
script and list stay in ``eco/route_repair/`` and run at eded161.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of c31e21d built
every level of the four steppings from an empty ``build/``, gave SIGNOFF
PASS at all eight levels with the lock compared, passed the own checks of
all four steppings, each fault case failing as it must, and exited 0 in
138 minutes (R11). The four slices rebuilt byte for byte as in R9.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - L2 (slice), L3 (top), R11
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - L2, L3, R11
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz, and the own clock window check passes
     - L2, L3, R11
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS; mutants 28 of 30 at the top, with 6 and 22 proved
       (DB3)
     - L2, L3, R11

Release 1.6
~~~~~~~~~~~

Release 1.6 is commit 45c0eac. The slices' supply grid reaches beyond their
outlines: the edge rails by 9 nm, and the via stacks and strap ends on them
by up to 17 nm on M3 and 23 nm on M5. The slices' abstracts cut their
obstructions back to the outline and so hid that metal from the top's
router, and release 1.5's A0, B0 and C0 tops each held one M3 gap of 14 nm
beside such a stack, against the kit's 18 nm (L4). Sign-off's drc did not
show them: the flow's deck drops every M1 to M3 spacing marker that touches
an edge of 36 nm or less, and reads a fifth of a top's windows. The
abstracts now carry the grid's metal beyond the outline as obstructions of
their own, the three tops are laid out again and B0 is made again from the
new A0 top. Every sign-off run also measures M1 to M3 spacing at every
edge, over the whole die, with the project's own deck
(``signoff/metal_gaps.drc``), and none of the eight levels has a marker.
The slices, the RTL, the testbench and the reference model are release
1.5's.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 45c0eac built
every level of the four steppings from an empty ``build/``, gave SIGNOFF
PASS at all eight levels with the lock compared, passed the own checks of
all four steppings, each fault case failing as it must, and exited 0 in
3 hours 53 minutes, beside other runs (R12). The four slices rebuilt byte for byte as in R11.

.. list-table::
   :header-rows: 1

   * - level, stepping
     - sign-off
     - runs
   * - ``lb_slice`` and ``freeland_lb`` A0
     - SIGNOFF PASS
     - L2 (slice), L4 (top), R12
   * - ``lb_slice_b0`` and ``freeland_lb_b0`` B0
     - SIGNOFF PASS, no cell added, removed, resized or moved
     - L2, L4, R12
   * - ``lb_slice_c0`` and ``freeland_lb_c0`` C0
     - SIGNOFF PASS at 1 GHz, and the own clock window check passes
     - L2, L4, R12
   * - ``lb_slice_d0`` and ``freeland_lb_d0`` D0
     - SIGNOFF PASS; mutants 28 of 30 at the top, with 6 and 22 proved
       (DB3)
     - L2, L4, R12

State of the work
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - specification, plan, design review, integration notes
     - written for all four steppings, with C0's plan section, RTL changes
       and review items R17 to R21, and D0's plan section and review items
       R22 to R24
   * - RTL
     - A0's RTL is frozen apart from the sweep's mends in ``lb_update``
       (B5, and the first pass in release 1.4), which C0 and D0 take too. B0 is a patch in ``eco/b0/``, applied by ``make
       b0-sources`` to a copy under ``build/``. C0's changed modules are
       whole files in ``c0/rtl/``. D0 is C0's RTL with its own package
       (``d0/rtl/``, ``LANES`` = 3).
   * - testbench and reference model
     - The reference model follows the mended sweep and its first pass
       (B5, B7). It and the testbench are locked as release 1.4 holds them,
       and each sign-off run compares them with the lock. The testbench takes its lanes from ``LANES`` (DB2),
       checks the table on every lane after a fourth pass (B4), plans its
       sweep cases in the visit windows (B5), ages a field beside updates of
       its refresh group (B6) and ages fields written before the first pass
       after a reset (B7). Twelve runs pass at both levels of all four
       steppings (R12). Coverage is
       99.60% of lines and 99.47% of branches at the A0 top, and 99.63% and
       99.50% at the C0 and D0 tops. Every mutant is caught in the four
       slices. The three survivors at the A0 top are proved equal to the RTL
       at the lane's ports (B3), and the three at the C0 top to C0's lane
       (CB1). At the D0 top, 6 and 22 are C0's 7 and 22, proved on D0's lane
       (DB3).
   * - A0 slice and top
     - routed, GDS, whole sign-off PASS (slice L2, top L4, R12)
   * - B0 slice and top
     - metal-only ECO on spare cells of the A0 layout, layer XOR clean
       below V1, equivalent to the B0 RTL, whole sign-off PASS (L2, L4, R12)
   * - C0 slice and top
     - routed at 1 GHz, GDS, whole sign-off PASS (L2, L4, R12). Flat timing
       of the routed block is positive at both corners in both modes, and
       the clock window is kept (R12).
   * - D0 slice and top
     - Routed at 850 MHz with three lanes in outlines of 10,349 um2 and
       99,772 um2, GDS, whole sign-off SIGNOFF PASS at both levels (L2, L4,
       R12). Flat timing is positive at both corners in both modes (R12).
   * - hand-off views
     - ``make handoff`` writes the database, routed DEF, GDS, LEF, Liberty,
       SPEF and SDC at three corners, and the netlist, for each stepping and
       level, with checksums and a check that times each folder alone (H1,
       all four steppings in R4, on release 1.3's layouts after R7, and on
       release 1.5's after R11, and on release 1.6's beside R12: 18 checks in
       each of the eight folders, none
       failed, and the fault case failed as it must)
   * - the project's own checks
     - All pass on all four steppings, and each fails on its fault input
       (``make own-checks own-checks-b0``, ``make STEPPING=c0
       own-checks``, ``make STEPPING=d0 own-checks``). ``make signoff``
       runs them (R3 to R12).

Open items and weaknesses
-------------------------

Two items are open. The C0 top has no first global route free of overflow
before the router's extra iterations, which the plan asked for and no build
reached (CT1, and 441 tracks on 351 edges in L4). The D0 top's first global
route overflows by 2 tracks on 2 edges after the router's first maze round,
where DT1's build had none (L4).

The runs also show the weaknesses below, which stay as they are.

A0 and B0
~~~~~~~~~

- Hold at the fast corner is thin: 6.3 ps in the slice, 6.1 ps at the top
  (a spare flop into a counter's scan input) and 5.2 ps in flat timing
  (5.3 ps in B0, R12).
- The A0 top keeps +39.5 ps of setup in sign-off and +33.2 ps flat, in the
  top's counters, where release 1.3 kept +98.0 ps (R12, R7). B0's new pointer loop keeps only 139.2 to
  168.8 ps of setup slack at the slow corner, against 210.0 to 285.8 ps on
  release 1.3's layouts (R10, on the B0 slice that R12 signs off again).
- The spine's global routing has almost no margin. M2, M4 and M6 go to the
  router whole, and the first global route overflows by 493 tracks on 411
  edges after its first maze round until the extra iterations clear it
  (L4).
- R9's DRC found one M3 corner-to-corner fault (M3.S.6) on release 1.4's
  A0 top, beside the M3 pad of a supply stack at the spine's row edge,
  which a route repair then avoided (R10). Such pads of the slices' grid
  reach 17 nm beyond the slices' outlines, and the slices' abstracts hid
  them from the top's router until L4, which also found one M3 gap of
  14 nm beside such a pad on release 1.5's A0, B0 and C0 tops. The abstracts
  now cover them (L4). The router itself still does not model M3.S.6, and
  the flow's deck checks it on 240 of a top's 1,196 windows only, so the
  other windows may hold such faults, at every stepping.
- The merge, the counters and the register file are not held at the spine's
  centre. The merge's drop logic and ``DROP_COUNT`` stand 180 um apart, so
  the B0 flag's logic lies beside ``DROP_COUNT``, where the drop net already
  runs (E2).
- The table macro has a typical-corner view only, so its timing at the slow
  and fast corners is derated from it, and its power is the specification's
  2 mW.
- The flow's DRC deck runs on a sample of windows that each sign-off run
  draws, 240 of the top's 1,196 in T7. Release 1.0's run added two further
  draws at the top (R1). Its M1 to M3 spacing rules also drop every marker
  that touches an edge of 36 nm or less. The own deck that sign-off runs
  beside it (``signoff/metal_gaps.drc``) measures those layers' 18 nm at
  every edge over the whole die; the larger spacings that the kit sets at
  short edges, and every other rule, are judged on the drawn windows only.
- T6's M3 corner-spacing marker at the spine's south edge was not traced to a
  cause. It has not come back in the windows that T7, E2 and R1 drew. That
  edge is where the south slices' grid reaches beyond their outlines unseen
  by the top's router until L4; whether that made T6's marker was not
  checked.
- The three mutants that survive at the top (4, 7 and 106, numbered 4, 7 and
  105 on the B0 sources) all lie in the lane's SRAM read enable and write
  mask. They are proved equal to the lane as written, at its ports from
  reset and with the macros' model inside, by k-induction in SymbiYosys (B3,
  ``make mutant-proofs``). The equivalence tool gave no answer on them, and
  the proofs assume that both designs power up alike.
- The B0 bench keeps twelve runs, the most that sign-off takes, so the two
  extra workload seeds of A0 make way for ``pointer_rule`` and ``drop_flag``.
- The top's abstract closes M1 to M9 over the whole outline, so the chip
  routes nothing over the block and reaches the supply pins from above.

C0
~~

- C0 at 1 GHz keeps little margin. Flat timing keeps +13.4 ps of setup and
  +8.8 ps of hold at the fast corner (R12). Sign-off's hold at the fast
  corner is +4.6 ps at the top (``dec7_ready[0]`` into slice 7) and +4.3 ps
  in the slice, and the top's sign-off setup is +13.4 ps (R12).
  The integration's own flat timing should keep the decision ports' hold
  and setup in view.
- The C0 top's clock window keeps 14.7 ps under the 595 ps cap (580.3 ps
  late-derated) and 15.5 ps under the 100 ps derated skew (84.5 ps, R12).
  Its routed slice pins land 6.9 ps before the global route's aim (A0's
  5.2 ps), where L3's landed on it; the cause was not traced (L4).
- The flow pads C0's ``desc_ready`` ports for hold, where flat timing and
  the flow's own final timing give them over 70 ps of hold to spare at the
  fast corner. Behind the clock aim it pads them with faster cells, and
  the ports keep setup; the cause of the padding was not traced (L3).
- The first global route of the C0 top overflows by 441 tracks on 351 edges
  before the router's extra iterations, where the plan asked for none (L4,
  276 on 243 edges in CT1). In CT1 most of it was on M6 at the spine's north
  edge row, where the ring's hops between the north slices run with A0's
  frozen pin and ring order, and the rest over the counters west of the
  centre. The congestion maps of L1 to L4 were not read. The extra iterations clear it,
  and detailed routing is clean.
- The top's timing by the slices' views gives paths launched by the top's
  registers about 45 ps of common-path credit against the reference register
  of the port budgets, which flat timing does not give. The C0 top is
  repaired with a 50 ps setup margin to cover it (CT1). With the raised hold
  margin this cost 2,656 cells in CT1, mostly hold buffers, and the top's
  spares are 1.92% of its routed cells (R12).
- The counters and the merge are not held at the spine centre as the plan
  first proposed. Only the broadcast's column repeaters and the counters'
  report registers are banded (CT1).
- C0's three surviving mutants at the top (7, 22 and 104) stay survivors in
  sign-off's own count. They are proved equal to C0's lane at its ports
  from reset, as A0's were (CB1, ``make mutant-proofs-c0``).
- The slice's mutant 8 (a status read of 0) is caught by ``ring_access``
  since R7 only because a pass now takes about 2,040 cycles, so the sweep's
  busy bit is high when the run reads the register. In release 1.2.2 the
  run's one status read during initialization came too late at 1 GHz and
  the mutant survived. The directed check of the status register (``make
  status-test``, CB2), which CI runs, still catches it on its own, but it
  drives a slice alone and not the whole ring.

D0
~~

- The top's drop is 1.257% and 1.282% against 1.5%, and 1.473% and 1.516%
  summed with the slice's (R12). It keeps 0.22 points of margin on its worse
  rail against A0's 0.26, though the block draws a fifth less. D0's M8 straps are
  half as wide, and the die has 70 supply pins a rail against A0's 98 (DT2).
- The top's run counts the slices' current only when the slice's run is
  already in ``build/signoff``. DT2's first run, made beside the slice's,
  recorded 6.33 mW without it, which failed R4's record item until the
  figure was run again.
- The slice's reset budget keeps 6.2 ps of margin, with its top part at
  193.8 ps against 200 ps (DT1). The broadcast budget was raised from C0's
  300 ps to 350 ps once the column repeaters were held over their columns
  (314.4 ps).
- Hold is thin as in A0: +6.8 ps in the slice and +7.8 ps at the top at the
  fast corner, and +7.2 ps in flat timing at the fast corner (R12).
- The two mutants that survive at the D0 top, 6 and 22, stay survivors in
  sign-off's own count (28 of 30). They are C0's 7 and 22 on the same
  instances, and are proved equal to D0's lane at its ports from reset
  (DB3, ``make mutant-proofs-d0``). Release 1.3's testbench also missed 24,
  a real change of the refresh map that ``sweep`` now catches (B6). Mutant 6 is reported against the
  sweep's line of ``d0/rtl/lb_pkg.sv``, but it clears a mask bit on
  initialization writes only.
- ``sweep`` checks the table on lanes 0 to ``LANES``-2 after its second and
  third passes, and on every lane only after its fourth, through the 62
  leaves whose fields are all fresh then (B4). At three lanes the first
  check runs on two lanes where four lanes give it three. The whole-row
  writes land before the fourth pass's first visit (by cycle 15,982 against
  16,578 at A0, B5), a margin that rests on the pass schedule and that the
  bench checks.
- The flow's timing by the slices' models gives the top-launched reset
  paths through a slice 44.6 ps more setup slack than flat timing (DT2).
  Flat timing kept +93.6 ps on the worst of them in R7 (+156.5 ps in DT2),
  so D0 keeps A0's 10 ps repair margins, but the top's own flow does not
  see that difference.
- The top's first global route overflows by 2 tracks on 2 edges after the
  router's first maze round, which the first extra iteration clears (L4).
  DT1's build had none there, and its pattern routes overflowed 10,319
  tracks before it (A0 8,570). Trials on one floorplan moved by up to about
  20 edges with small changes (DT1), and a trial global route of L1's tree
  database without timing repair had none.
