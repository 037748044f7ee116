Freeland-LB interface specification
===================================

Freeland-LB picks an uplink for every descriptor of the eight ingress
pipelines of a leaf switch. The top level ``freeland_lb`` holds eight copies
of the slice ``lb_slice``, one for each pipeline ``p`` (0 to 7). A slice has
``LANES`` lookup lanes (``lb_pkg::LANES``), four in A0, B0 and C0 and three in
D0. Each lane holds its own copy of the congestion table and answers one
descriptor per cycle.
The top merges congestion feedback from the eight receive paths, keeps the
local utilization of the 16 uplinks, and broadcasts both to every slice.

This page states what is seen at the ports and registers. Cycle numbers count
rising edges of ``clk`` (850 MHz, 1 GHz in C0). "At the end of cycle c" means
at the rising edge that ends cycle c. The reference model in the testbench
follows this page, and so does the RTL.

The block has four steppings, A0, B0, C0 and D0. A0 and B0 differ only in
the tie-break pointer and in bit 31 of ``DROP_COUNT``, and C0 has B0's
function and every cycle of B0 at a faster clock. D0 is C0 with three lanes
per slice at A0's clock (see Steppings). Every rule that does not name a
stepping holds for all four.

Ports of the top level
----------------------

``L`` is ``LANES`` (4, or 3 in D0), and the lanes are numbered 0 to ``L-1``.
Lane ``i`` of pipeline ``p`` uses bit ``i`` of each of
``desc<p>_valid``, ``desc<p>_ready``, ``dec<p>_valid`` and ``dec<p>_ready``,
bits ``[32i+31:32i]`` of ``desc<p>_data`` and bits ``[7i+6:7i]`` of
``dec<p>_data``. The widths of each stepping are listed under Steppings.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1 GHz in C0)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 125 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc<p>_valid``
     - in
     - L
     - clk
     - descriptor valid, one bit a lane
   * - ``desc<p>_ready``
     - out
     - L
     - clk
     - descriptor ready, one bit a lane
   * - ``desc<p>_data``
     - in
     - 32L
     - clk
     - descriptor words
   * - ``dec<p>_valid``
     - out
     - L
     - clk
     - decision valid
   * - ``dec<p>_ready``
     - in
     - L
     - clk
     - decision ready
   * - ``dec<p>_data``
     - out
     - 7L
     - clk
     - decision words
   * - ``fb<p>_valid``
     - in
     - 1
     - clk
     - feedback valid (no ready)
   * - ``fb<p>_data``
     - in
     - 15
     - clk
     - feedback word
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring frame valid
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - ring port ready
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring frame valid
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - ring frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - scan chains on ``clk``
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ring_clk
     - scan chain on ``ring_clk``

A valid/ready link transfers in every cycle in which both are high. The ring
input transfers when ``ring_in_valid`` and ``ring_in_ready`` are both high.
Inside the block the ring links carry no ready.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - descriptor (32)
     - ``[31:22]`` ignored, ``[21:8]`` length in bytes, ``[7:0]`` destination leaf
   * - decision (7)
     - ``[6:4]`` stamp, ``[3:0]`` uplink
   * - feedback (15)
     - ``[14:7]`` leaf, ``[6:3]`` uplink, ``[2:0]`` metric
   * - ring frame (48)
     - ``[47]`` response, ``[46]`` write, ``[45:44]`` status, ``[43:40]`` hop,
       ``[39:32]`` register address, ``[31:0]`` data

Ring status codes are 0 (done), 1 (busy) and 2 (error). A request carries
status 0.

Congestion table
----------------

Every lane of every slice holds a copy of one table of 256 leaves by 16
uplinks. Each field holds a 3-bit remote metric and an age bit. A copy is kept
in two ``fakeregfile_128x64`` macros. The macro of half ``h`` holds the leaves
with ``leaf[0] = h``, at row ``leaf[7:1]``. Field ``u`` of a row is bits
``[4u+3:4u]``, with the age bit at ``4u+3`` and the metric below it.

Every lane of a slice sees the same writes in the same cycle. Updates and
initialization reach every slice in the same cycle, and sweep writes follow the
slice's own ``SWEEP_PERIOD``. Three kinds of write reach a half:

- an update writes one field with age 0 and the metric of the feedback word;
- a sweep write sets the age bit of the fields of one row that no update has
  refreshed since the sweeper's last visit to that row;
- initialization after a core reset writes every field with age 1 and metric 0.

No write reads the macro first. A half takes at most one write per cycle.

Lookup
------

Cycle ``t`` is the cycle in which a lane's ``desc_valid`` and ``desc_ready``
are both high. The lane looks up row ``leaf[7:1]`` of half ``leaf[0]`` in its
own copy and computes, for every uplink ``u``:

- ``remote[u]`` = the field's metric, or 0 if the field's age bit is set;
- ``effective[u]`` = the larger of ``remote[u]`` and ``local[u]``, where
  ``local`` is the set of local metrics at the slice's broadcast input in cycle
  ``t+1`` (see Local metrics);
- ``stamp`` = the smallest ``effective[u]``;
- the tie set, the uplinks whose effective metric equals the stamp.

The lane's pointer ``ptr`` picks among the tie set: the chosen uplink is the
first uplink of the tie set at or after ``ptr``, counting upwards and wrapping
from 15 to 0. After each lookup the pointer takes a new value, modulo 16,
which depends on the stepping:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``ptr`` after a lookup
   * - A0
     - ``ptr + 1``
   * - B0, C0, D0
     - the chosen uplink + 1

The pointer is 0 after a core reset and holds in cycles without a lookup.
Each lane has its own pointer and its own order. In B0, C0 and D0 a lane
therefore rotates through a tie set that stays the same (with ties on uplinks
3 and 9 and ``ptr = 0``, lookups choose 3, 9, 3, 9), where A0 chooses 3 until
the pointer has passed it.

The decision ``{stamp, uplink}`` is offered on ``dec_valid`` from cycle
``t+6`` or from the cycle after the lane's previous decision leaves, whichever
is later. Decisions of a lane leave in the order in which its descriptors were
accepted. Lanes are independent, and the order between lanes is free.

Update visibility
-----------------

An update reaches the slice's broadcast input in cycle ``U``. A lookup accepted
in cycle ``t`` sees the update if ``t >= U+1`` and does not see it if
``t <= U``. So a lookup accepted three cycles after the update reaches the
slice (``t = U+3``) sees it, with two cycles to spare. The same rule holds for
sweep writes, whose ``U`` is the cycle given under Sweep, and for the
initialization writes.

Two updates for the same field in one half are applied in the order of their
broadcast cycles, and a lookup sees the later one once it is visible. An
update and a sweep write never meet on one half in the same cycle, because the
sweeper visits a half only in a cycle in which the broadcast carries no update
for that half. When a sweep write and an update hit the same field in
different cycles, the later one decides the field.

At the top level, a feedback word that is at ``fb<p>`` in cycle ``F`` reaches
every slice's broadcast input in cycle ``F+4`` at the earliest. It gets there in
exactly ``F+4`` when its queue is empty in cycle ``F+1``, its half is granted
to pipeline ``p`` in cycle ``F+2`` (see Merge) and ``F+2`` is not a held cycle.
Lookups at the top's descriptor ports accepted in cycle ``F+5`` or later then
see it.

Backpressure
------------

Each lane has an 8-entry decision queue and counts credits: 8, less the
lookups accepted but not yet dequeued. ``desc_ready`` is a register. Outside reset and
initialization it is high in a cycle exactly when the lane has at least one
credit after the events of the previous cycle. A lane therefore accepts one descriptor every
cycle for as long as ``dec_ready`` stays high, and never loses a lookup when
``dec_ready`` is held low for any number of cycles. ``dec_valid`` and
``dec_data`` hold their values while ``dec_ready`` is low.

Feedback and merge
------------------

A feedback word at ``fb<p>`` in cycle ``F`` is taken into the input register
of pipeline ``p`` and enters the merge in cycle ``E = F+1``. The merge keeps a
4-entry queue for each pipeline and each half (16 queues); the word goes to
the queue of pipeline ``p`` and half ``leaf[0]``.

- A word that enters the merge while the core is in reset or during the first
  128 cycles after it (cycles 0 to 127, see Resets) is discarded and not
  counted.
- Otherwise, a word that finds its queue holding 4 entries in cycle ``E`` is
  dropped, even if an entry leaves the queue in the same cycle. A cycle with
  at least one dropped word adds one to ``DROP_COUNT``.
- Otherwise the word is written at the end of cycle ``E`` and can be granted
  from cycle ``E+1``.

Each half has a round-robin arbiter with a pointer over the 8 pipelines,
reset to 0. In a cycle that is not held, it grants the first non-empty queue
of that half at or after the pointer, and the pointer moves to the granted
pipeline plus one, modulo 8. The granted entry leaves its queue at the end of
the cycle. A cycle ``c`` (counted from 0 after a core reset) is held when
``c < 128`` or ``c mod 16 = 15``. The held cycle in every 16 leaves each slice a
cycle without updates for its sweeper.

An update granted in cycle ``G`` reaches every slice's broadcast input in cycle
``G+2``, in broadcast slot ``h`` of its half, with ``row = leaf[7:1]``, its
uplink and its metric.

Local metrics
-------------

Every cycle from cycle 130 after a core reset, each slice reports one of its 16
per-uplink byte accumulators to the top and clears it. The uplink reported in
cycle ``d`` is ``(d - 130) mod 16``. A lookup accepted in cycle ``t`` that
chooses uplink ``u`` adds its length to the first report of ``u`` in cycle
``t+9`` or later. All slices report the same uplink in every cycle, because
they leave reset together.

The top keeps a 24-bit utilization counter for each uplink. The sum of the
eight reports of cycle ``d`` is added to the counter of their uplink at the end
of cycle ``d+2``, and the counter saturates at 2^24-1. A decay step at the end
of a cycle replaces every counter ``C`` by ``C - (C >> DECAY_SHIFT)``, with any
addition of that cycle applied to the result. Decay steps come every
``DECAY_INTERVAL`` cycles: a 16-bit interval counter starts at 0 after reset,
counts up by one every cycle, and in a cycle in which it has reached
``DECAY_INTERVAL - 1`` or more, the decay step is taken and the counter
returns to 0. ``DECAY_INTERVAL = 0`` turns decay off, and the counter then
keeps counting and wraps at 2^16.

The local metric of uplink ``u`` is ``min(7, C_u >> METRIC_SHIFT)``. The metric
computed from the counter value written at the end of cycle ``c`` is at every
slice's ``bc_local`` input in cycle ``c+4``. Taken together, the report of cycle ``d``
first shows in ``local`` in cycle ``d+6``, and a lookup uses ``local`` from the
cycle after it is accepted.

Sweep
-----

``SWEEP_PERIOD`` holds the timeout ``T`` of a slice, at least 4,096 cycles. A
period counter starts at 2,048 when initialization ends (cycle 130), counts up
by one every cycle, and in a cycle in which it has reached ``T + 15`` or more
it returns to 0 and a pass starts in the next cycle. With ``T`` unchanged from
cycle 130 on, the first pass starts in cycle ``T - 1,902`` (cycle 2,194 for
``T`` = 4,096) and later passes every ``T + 16`` cycles. Initialization thus
stands for a pass that started ``T + 16`` cycles before the first one and had
visited every row by cycle 129, before any update can reach a slice. A pass
starts at row 0 of both halves and covers rows 0 to 127 of each half. Let
the first cycle of a pass be its cycle 0. A pass that is still running when
the next one starts begins again at row 0, which cannot happen while the top
leaves its held cycles.

Let ``c`` be a cycle in which the broadcast input carries no update for half
``h``, and a pass is at row ``r`` of that half and at its cycle ``16r`` or
later. In cycle ``c+1`` the sweeper reads the refresh bits of row ``r`` of
half ``h``, sets the age bit of every field of that row whose refresh bit is
clear, clears the 16 refresh bits of that row and moves to row ``r+1``. That
write obeys the visibility rule with ``U = c``. An update at the broadcast
input in cycle ``U`` sets its field's refresh bit at the end of cycle ``U+1``.
Initialization and a core reset clear every refresh bit.

Since every 16th cycle is held at the top, row ``r`` is visited in cycles
``16r`` to ``16r + 15`` of every pass, whatever the updates of either half,
and a pass ends after at most 2,048 cycles. A field last updated in cycle
``U`` is therefore aged between ``T + 2`` and ``2T + 46`` cycles after ``U``:
lookups accepted up to cycle ``U + T + 2`` still see its metric. This holds
from the first pass after a reset on, since a slice takes no update before
cycle 128 (cycle 131 in the whole block, see Initialization and resets), after
the pass that initialization stands for.

Initialization and resets
-------------------------

The top synchronizes ``rst_n`` in two ``clk`` stages and registers the result
once. That registered reset goes to every slice and to the top's own logic,
so the whole core domain enters and leaves reset in the same cycle. In C0
and D0 each slice and the top's own logic take it from a register of their
own, all loaded in the same cycle. The same holds for ``ring_rst_n`` on
``ring_clk``. At the slice, ``rst_n`` and ``ring_rst_n`` are synchronous inputs.

Cycle 0 is the first cycle in which the slice's reset input is high after a
core reset. The slice writes rows 0 to 127 of both halves of every copy in
cycles 0 to 128 (row ``r`` at the end of cycle ``r+1``), with age 1 and metric
0 in every field. Updates at the broadcast input in cycles 0 to 127 are
ignored, which the top ensures by holding cycles 0 to 127.

From the first cycle in which the slice's reset input is low, up to and
including cycle 129 after it, ``desc_ready``, ``dec_valid`` and
``load_valid`` are low. ``desc_ready`` is first high in cycle 130. A core
reset clears the lanes, their queues, pointers and credits, the load
accumulators, the refresh map, the sweeper, the slice's and the top's
registers, the merge and its queues, and the utilization counters. It does
not touch the ring stages, the table contents (initialization rewrites them)
or the ring domain.

A ring reset clears the ring stages and the ring side of every node's
handshake, and nothing in the core domain. Frames in the ring while the ring
stages are in reset are discarded. ``ring_in_ready`` follows ``ring_rst_n``
two or three ``ring_clk`` cycles later, at both edges, and is low in every
cycle in which the ring stages are held in reset. A frame offered before
``ring_in_ready`` falls is accepted and then lost to the reset. An access that
a node had started before a ring reset may or may not reach the register file,
and no response comes for it.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top's node, slices 0
to 3 and slices 7 to 4, and out at ``ring_out``. Every node holds a frame for
one ring cycle. A request with hop ``n`` is for the node that it reaches after
passing ``n`` nodes: hop 0 is the top, hops 1 to 4 are slices 0 to 3, and hops
5 to 8 are slices 7 to 4. A node that passes a request on lowers its hop by
one. Responses pass unchanged. A request for hop 9 or more leaves the ring as
a request.

A node that is idle when a request for it arrives takes it, and the slot
leaves the node empty. It raises a request to its register file in the core
domain, which performs the access once, and the node puts its response, with
status done, into the first cycle in which its input slot is empty after the
access ends. A read's response carries the register's value, and a write's
response carries the data field of its request unchanged. Every response that
a node sends (done, busy or error) has hop 0 and the write bit and address of
its request. An access takes about six ring cycles in the node.

- A request that finds its node busy leaves the node as a response with
  status busy and its data unchanged. A node is busy from taking a request
  until its response leaves. After a ring reset that cut off a raised
  request, it is also busy until the core side has dropped the acknowledge of
  that access, and for one ring cycle more, so that a late acknowledge is
  never taken for a new request. After a ring reset with no access open, the
  first request is taken.
- While the node sees the core domain in reset (a level synchronized into
  ``ring_clk``), a request for it leaves at once as a response with status
  error, and an access that it is waiting for ends with an error response.
- An access that meets a core reset too short for the node to see ends with
  an error response: after every core reset, the core side acknowledges any
  request that it finds high with an error, without performing it, and takes
  new requests only once it has seen the request low.
- An access whose acknowledge the node already holds when a core reset
  starts was performed once. Its response has status done, unless it leaves
  while the node sees the core in reset, when it has status error.
- An access answered with error may have been performed, before or after the
  core reset. The data field of an error response is not specified.

The master keeps at most one request outstanding on the ring. It may offer
the next request from the ``ring_clk`` cycle in which the response to the last
one, or the request itself, is at ``ring_out``. With several requests in
flight, a node's response can find no empty slot for as long as requests keep
arriving, so this rule is part of the interface, and the testbench asserts it.

Registers
---------

Addresses are word addresses in the 8-bit address field. Reads of an unused
address return 0. Writes to an unused address or to a read-only register are
ignored. Both register files are in the core domain.

Slice registers (hops 1 to 8):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``SWEEP_PERIOD``
     - read/write
     - 0x10000
     - timeout ``T`` in cycles, bits ``[19:0]``. A write stores bits
       ``[19:0]`` of its data, or 4,096 when they are below 4,096. A metric
       is kept at least ``T`` cycles, and passes start every ``T + 16``
       cycles (see Sweep).
   * - 0x01
     - ``SLICE_STATUS``
     - read
     - 0x1
     - bit 0 initialization running, 1 through cycle 129 after a core reset.
       Bit 1 sweep pass running, 1 from the cycle after a pass starts until
       both halves have visited row 127.

Top registers (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``DROP_COUNT``
     - read, write clears
     - 0
     - drop count and, in B0, C0 and D0, drop flag (see below)
   * - 0x01
     - ``DECAY_INTERVAL``
     - read/write
     - 1024
     - bits ``[15:0]``, cycles between decay steps; 0 turns decay off
   * - 0x02
     - ``DECAY_SHIFT``
     - read/write
     - 3
     - bits ``[4:0]``; a shift of 24 or more leaves the counters unchanged
   * - 0x03
     - ``METRIC_SHIFT``
     - read/write
     - 14
     - bits ``[4:0]``; a shift of 24 or more gives local metrics of 0
   * - 0x10 + u
     - ``UTIL_COUNT_u``
     - read
     - 0
     - bits ``[23:0]``, utilization counter of uplink ``u`` (0 to 15)

A register write takes effect at the end of the cycle in which the core side
performs it.

``DROP_COUNT`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - A0
     - B0, C0, D0
   * - ``[15:0]``
     - count of cycles with at least one dropped feedback word, saturating at
       0xffff
     - as A0
   * - ``[30:16]``
     - 0
     - 0
   * - 31
     - reserved, reads 0
     - drop flag

The drop flag is sticky. It is set at the end of every cycle with at least
one dropped word (see Feedback and merge), also when the count is saturated,
and stays set until a write to ``DROP_COUNT`` or a core reset clears it.
Words discarded during reset and the first 128 cycles set neither the count
nor the flag. A write clears both whatever its data, and a read changes
neither. Both are in the core domain, so a ring reset leaves them as they are.

The table gives the count and the flag at the end of a cycle for each way in
which a drop, a write, a core reset and a ring reset can meet in it. A write
here is a write to ``DROP_COUNT`` that the core side performs in that cycle.
An access cut off by a ring reset may or may not be performed (see
Initialization and resets), and acts as the table says if it is.

.. list-table::
   :header-rows: 1

   * - core reset
     - ring reset
     - drop
     - write
     - count
     - flag (B0, C0, D0)
   * - asserted
     - any
     - any
     - any
     - 0
     - 0
   * - released
     - any
     - no
     - no
     - unchanged
     - unchanged
   * - released
     - any
     - yes
     - no
     - count + 1, or 0xffff when saturated
     - 1
   * - released
     - any
     - no
     - yes
     - 0
     - 0
   * - released
     - any
     - yes
     - yes
     - 1
     - 1

In A0, bit 31 reads 0 in every row.

Steppings
---------

B0 is a metal-only respin of A0. Its ports, word formats, timing and every
other register are those of A0.

C0 is a new layout of B0's function for a 1 GHz speed grade, with A0's ports
and pins. Only the period of ``clk`` changes. C0 moves no cycle, so the
reference model holds the same latencies in every stepping:

- decision, 6 cycles: a descriptor accepted in cycle ``t`` is decided in
  ``t+6`` (Lookup)
- load, 9 cycles: its length goes into the first report of its uplink in
  ``t+9`` or later (Local metrics)
- report, 2 cycles: the reports of cycle ``d`` are added to their counter at
  the end of ``d+2`` (Local metrics)
- metric, 4 cycles: a counter written at the end of ``c`` shows at
  ``bc_local`` in ``c+4`` (Local metrics)
- grant, 2 cycles: an update granted in ``G`` reaches the slices in ``G+2``
  (Feedback and merge)
- reset, 3 cycles: ``rst_n`` passes two synchronizer stages and a register
  before it reaches the slices (Initialization and resets)

D0 is C0 with three lookup lanes in each slice instead of four, at A0's
850 MHz. It has C0's function and every cycle listed above, and only
``LANES`` changes. Lanes 0 to 2 exist in every pipeline, and D0's descriptor
and decision ports are three lanes wide:

.. list-table::
   :header-rows: 1

   * - port
     - A0, B0, C0
     - D0
   * - ``desc<p>_valid``, ``desc<p>_ready``, ``dec<p>_valid``,
       ``dec<p>_ready``
     - 4
     - 3
   * - ``desc<p>_data``
     - 128
     - 96
   * - ``dec<p>_data``
     - 28
     - 21

Every other port keeps its width and use. No register, ring frame field or
word format carries a lane number, so D0 has C0's register map, hops and ring
protocol. A slice decides at most three descriptors a cycle, 2.55 G lookups
per second at 850 MHz, which still covers the 2.4 G packets per second of a
pipeline at minimum size. The load reports count the length of every lookup
of the three lanes as they do at four (Local metrics), also when several
lanes choose the same uplink in one cycle. D0 is laid out in smaller outlines
of its own at both levels, so its pins and its place in the chip are not
A0's.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
     - C0
     - D0
     - rule
   * - ``clk``
     - 850 MHz
     - 850 MHz
     - 1 GHz
     - 850 MHz
     - Ports of the top level
   * - lanes per slice (``L``)
     - 4
     - 4
     - 4
     - 3
     - Ports of the top level
   * - table macros per slice
     - 8
     - 8
     - 8
     - 6
     - Congestion table
   * - tie-break pointer after a lookup
     - ``ptr + 1``
     - chosen uplink + 1
     - chosen uplink + 1
     - chosen uplink + 1
     - Lookup
   * - core reset of each slice
     - the top's one reset register
     - the top's one reset register
     - a register of its own
     - a register of its own
     - Initialization and resets
   * - ``DROP_COUNT`` bit 31
     - reserved, reads 0
     - drop flag, sticky
     - drop flag, sticky
     - drop flag, sticky
     - Registers

Scan and test
-------------

``scan_en`` high shifts every chain by one bit per clock edge. The eight chains
on ``clk`` never include a ``ring_clk`` flop, and the chain on ``ring_clk``
never includes a ``clk`` flop. Synchronizer flops are on no chain. Every clock
gate passes its clock while ``scan_en`` is high. In functional mode
``scan_en`` is low.
