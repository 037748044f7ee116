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
A0's views come from the routed slice of S8 and the routed top of T7. B0's
come from the B0 databases that the ECO scripts make from those (E1, E2).
C0's come from the routed C0 slice of CS3 and the routed C0 top of CT2.
D0's come from the routed D0 slice of DS2 and the routed D0 top of DT2.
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
     - the abstract: the pins, and an obstruction over the whole outline on
       every layer that the level uses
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
  times in OpenROAD, so its slack differs (for the A0 slice, +55.5 ps of
  setup slack in sign-off against +27.8 ps here at the slow corner).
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
on average. The aim is 532 ps less the slice's own latency of that clock,
295.5 ps for ``clk`` and 315.2 ps for ``ring_clk``, so each clock has an aim
of its own. It is set first on placement estimates at the tree's step and
then again on the global routes, where the delay chains and the column
buffers are sized once more. The routed pins land 2 to 5 ps after the aim set
on the global routes (T7).

.. list-table::
   :header-rows: 1

   * - segment, slow corner
     - target
     - measured
   * - ``clk`` port to the slice clock pins
     - 250 ps, all eight within 15 ps
     - aimed at 236.5 ps on the global routes, mean 238.3 ps routed (T7)
   * - slice clock pin to its flops and macros
     - about 300 ps, all within 25 ps
     - 287.7 to 303.7 ps, mean 295.5 ps (S4, the slice of S8)
   * - ``clk`` port to the top's registers
     - the slices' mean, within 10 ps
     - aimed at 531.6 ps on the global routes (T7)
   * - ``clk`` port to every flop and macro
     - 510 to 566 ps, 595 ps with the late derate
     - 521.8 to 545.6 ps over 56,120 pins, mean 533.1 ps, the latest
       583.5 ps with the late derate (T7), 583.6 ps in B0 (E2)

The whole-block figures are traced flat by ``make clock-window``, each slice
from its own routed netlist and parasitics. The physical skew of ``clk`` is
23.8 ps, and 82.9 ps with the sign-off derates after common-path pessimism
removal, against the limit of 100 ps (T7).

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
Its slice pins are aimed at 216.8 ps on the global routes and land at a mean
of 220.9 ps. Its flops lie 528.8 to 541.6 ps from the port, the latest at
578.2 ps with the late derate, and its derated skew is 74.3 ps (T7). B0
leaves the latest at 578.2 ps (E2). The budgets of ``ring_clk`` count from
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
inside the block. The top meets these budgets with +81.0 ps of setup slack
in its sign-off, and the block timed flat across both levels keeps +53.5 ps
(T7). B0 keeps +79.1 ps at the top (E2). Hold is thin (see Open items and
weaknesses).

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
     - 1.169%
     - 1.260%
     - T7
   * - slice, straps to its cells (limit 0.5%)
     - 0.185%
     - 0.231%
     - S8
   * - summed (limit 2%)
     - 1.354%
     - 1.491%
     - T7 (``make ir-sum``)
   * - B0 top, bump to the slices' straps (limit 1.5%)
     - 1.173%
     - 1.264%
     - E2

The B0 slice has the A0 slice's drop (E1).

The sign-off power check on the workload reads 193.5 mW for the whole block
at the typical corner, of which each slice takes 23.3 mW, 16 mW of it in its
eight macros (T7, S8). B0 reads 194.2 mW for the block and 23.36 mW for a
slice (E2, E1). Each macro counts as 2 mW, its whole power, because the kit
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
     - 295 or 296
     - 837 or 838
     - 6,991 to 7,000
     - 70 us
   * - ``ring_clk``
     - 95
     - 94
     - 847
     - 8.5 us

The counts are those of the placed slice (S2) and the placed top (T1). A shift
through all nine chains of the routed block passes in simulation
(``make scan-sim-top``, T7).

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
B0 levels are proved equivalent to the B0 RTL and give SIGNOFF PASS (E1, E2).
The B0 slice keeps +54.9 ps of setup slack and +7.5 ps of hold, and the B0
top +79.1 ps and +8.6 ps.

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

D0 is not signed off. Every check of both levels passes except those that
the locked testbench stops: its ``visibility`` and ``collide`` runs drive a
lookup on lane 3, which D0 does not have, and wait for its decision, so they
fail at three lanes on the RTL and the netlists, and coverage and mutants
are not judged while they fail. Both levels therefore end SIGNOFF OPEN. The
project's folded-lane check runs the same lookups on lanes 0 to 2 of D0's
RTL and passes.

Open items and weaknesses
-------------------------

Both levels of all three steppings are signed off with SIGNOFF PASS: the A0
slice in S8, the A0 top in T7, the B0 slice in E1, the B0 top in E2, and
both C0 levels at 1 GHz on a clean clone of release 1.1 (R2). ``make
signoff`` on a clean clone of release 1.1 signed off all six levels in one
run, with the project's own checks of all three steppings (R3). The
placement check's legality item, open at the top in T4 to T6, passes since
the top keeps rows of the slice's width under each slice (T7). D0 is not
signed off: both of its levels end SIGNOFF OPEN on the testbench's runs that
drive lane 3, and every other item passes (DS2, DT2, and R4 on a clean clone
of release 1.2 with all four steppings; see D0 stepping).

The runs show these weaknesses, which stay as they are:

- Hold at the fast corner is thin: 7.5 ps in the slice (S8), 8.6 ps at the
  top and 5.4 ps in flat timing, at an input port of the top's ring stage
  (T7).
- The spine's global routing has almost no margin. M2, M4 and M6 go to the
  router whole, and the first global route of T7 overflowed before its extra
  iterations cleared it.
- The routed slice clock pins land 2 to 5 ps after the aim set on the global
  routes, and the latest ``clk`` flop keeps 11.5 ps under the 595 ps cap
  (T7).
- The merge, the counters and the register file are not held at the spine's
  centre. The merge's drop logic and ``DROP_COUNT`` stand 180 um apart, so
  the B0 flag's logic lies beside ``DROP_COUNT``, where the drop net already
  runs (E2).
- The table macro has a typical-corner view only, so its timing at the slow
  and fast corners is derated from it, and its power is the specification's
  2 mW.
- The DRC deck runs on a sample of windows that each sign-off run draws, 240
  of the top's 1,196 in T7.
- T6's M3 corner-spacing marker at the spine's south edge was not traced to a
  cause. It has not come back in the windows that T7 and E2 drew.
- The three mutants that survive at the top (4, 7 and 106, numbered 4, 7 and
  105 on the B0 sources) are proved equal to the lane as written at its
  ports, from reset and with the macros' model inside, by k-induction (B3).
  The equivalence tool gave no answer on them.
- The B0 bench keeps twelve runs, the most that sign-off takes, so the two
  extra workload seeds of A0 make way for ``pointer_rule`` and ``drop_flag``.
- The top's abstract closes M1 to M9 over the whole outline, so the chip
  routes nothing over the block and reaches the supply pins from above.
- C0 at 1 GHz keeps little margin: +3.6 ps of setup at a decision port and
  +8.5 ps of hold in flat timing (CT1), +7.3 ps of hold at the top and
  +6.9 ps in the slice at the fast corner, the latest ``clk`` flop at
  594.9 ps late-derated against 595 ps and 99.1 ps of derated skew against
  100 ps (CT1, CT2, CS3). The integration's own flat timing should keep the
  decision ports' hold and setup in view.
- C0's first global route of the top overflows before the router's extra
  iterations (276 tracks on 243 edges), on M6 at the spine's north edge and
  over the counters; the routed top is clean (CT1).
- C0's four surviving mutants still count as survivors in sign-off, because
  the locked testbench is not changed for them. The top's three (7, 22 and
  104) are proved equal to C0's lane at its ports (CB1). The slice's (8)
  reads the status register as 0, a change that the testbench misses at
  1 GHz only because its one read during initialization then spans the end
  of initialization; a directed check of the register catches it (CB2).
- D0's top drop is 1.258% and 1.283% against 1.5%, 1.462% and 1.525%
  summed with the slice's, a little above A0's though the block draws a
  fifth less (DT2).
- D0's slice reset budget keeps 6.2 ps of margin (193.8 ps of 200 ps on
  the routed top), and its hold is thin as in A0: +8.9 ps in the slice,
  +7.6 ps at the top, +7.7 ps in flat timing (DS2, DT2).
- At three lanes the locked ``sweep`` run checks less of the table, and
  some of its lookups collide on lane 2 and are dropped from its comparison
  without an error (DB1).
