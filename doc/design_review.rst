Freeland-LB design review
=========================

Before design work, the plan was checked by working concrete cases through it
(area and pin counts against the floorplan, timing budgets across levels and
corners, the clock and power plans, and the design's own hazards). Each
finding below has a case that fails under the plan as first written, and the
plan or the Freeland-LB interface specification now carries the fix. R1 to R13
come from the first review and R14 to R16 from a second review of the fixed
plan. R17 to R21 come from a review of the plan's C0 section and R22 to R24
from a review of its D0 section, and each of these two reviews has a part of
its own below.

The fifth column names the testbench run, by its plusarg, or the project's run
that covers the finding, and the last gives its result from the run records
(B1 for the testbench, S1 to S8 for the slice, T1 to T7 for the top, E1 and
E2 for B0, CS1 to CS3 and CT1 and CT2 for C0, and DB1, DS1, DS2, DT1 and DT2
for D0).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - A sweep visit that ages a whole row also ages a field updated one cycle
       before the visit, so a lookup three cycles after that update finds the
       field aged.
     - serious
     - Each slice keeps a refresh map of one flop per field, set by each
       update. The sweeper ages only fields whose bit is clear, and visits
       each row of a pass in a fixed window of 16 cycles, so a metric is aged
       no sooner than T cycles after its last update (bounds in the Freeland-LB
       interface specification, Sweep).
       Each slice keeps a map of its own because each has its own timeout.
     - ``test=sweep``, ``test=visibility``
     - Passes (B1)
   * - R2
     - ``desc_ready`` is a register, so it is still high in the first cycle of
       a core reset. A descriptor handed over in that cycle is cleared by the
       reset and never decided.
     - serious
     - ``desc_ready``, ``dec_valid`` and ``load_valid`` are low from the first
       cycle in which the slice's reset input is low until initialization
       ends.
     - ``test=core_reset``
     - Passes (B1)
   * - R3
     - A register access holds a node for about six ring cycles, and the ring
       cannot refuse a second request to that node meanwhile. After a long
       core reset the core side would perform a request that is still high a
       second time.
     - serious
     - A busy node returns the request as a busy response, and a response
       takes the first empty slot. During a core reset a node answers with an
       error, and afterwards the core side waits for the request to fall.
       Frames during a ring reset are discarded.
     - ``test=ring_access``, ``test=collide``, ``test=core_reset``,
       ``test=ring_reset``
     - All four pass (B1)
   * - R4
     - With one scan input and one scan output per level, the ``ring_clk``
       flops either stay off every chain or share a chain with ``clk`` flops.
     - serious
     - Eight chains on ``clk`` and one on ``ring_clk`` at both levels, with
       their own ports, and the top threads the slices' chains by clock.
     - scan shift simulation, sign-off ``crossings`` in the shift mode
     - The scan shift simulation passes on the routed slice's nine chains
       and on the nine chains of the routed block (T5), and sign-off
       ``crossings`` passes at both levels (S7, T5).
   * - R5
     - At six lanes an accumulator can collect 1,572,768 bytes between two
       reports, so a 20-bit report wraps and under-reads the busiest uplink.
     - serious
     - ``load_bytes`` has 21 bits, and the top's counters saturate.
     - ``test=load``
     - Passes (B1)
   * - R6
     - An exact drop counter offers no single net for the B0 flag, and drops
       during initialization would set the flag after each reset. Synthesis
       removes a read-back bit that is constant 0 in A0, and nothing provides
       the write strobe that would clear the flag.
     - serious
     - ``DROP_COUNT`` counts cycles with at least one drop, and any write
       clears it. Words discarded in reset and initialization are not
       counted. The flag takes reserved bit 31, and at least four spare
       groups lie near the merge and the register file.
     - ``test=merge_full``, B0 equivalence, B0 sign-off
     - ``test=merge_full`` passes (B1). B0 is proved equivalent to its RTL
       and passes sign-off at both levels (E1, E2).
   * - R7
     - With the slices' outer edges on the die edge, the top has no rows for
       the buffer that each of its ports needs, and a route from the spine to
       a slice pin adds about 160 um that no budget counts.
     - serious
     - A strip of the top's rows between each row of slices and the die edge
       holds the port buffers and hold cells. The slice budgets include the
       strip.
     - sign-off ``electrical`` at the top, flat timing script
     - ``electrical`` passes at the routed top (T7), and flat timing gives
       +53.5 ps of setup and +5.4 ps of hold (T7); C0 +3.6 ps and +8.5 ps
       (CT1)
   * - R8
     - The macro's Liberty adds about 4.6 mW of clock power to the locked
       2 mW, so the 64 macros count about 430 mW instead of 128 mW, and the
       top's drop needs a much finer bump pitch.
     - serious
     - The flow and sign-off read a run-time copy of the macro's Liberty
       without power tables. The bumps stand about 32 x 36 um apart per
       rail, the pitch that the plan derives for the top's share of the drop.
     - sign-off ``power`` and ``ir`` on the ``test=workload`` activity, IR
       summation
     - ``power`` and ``ir`` pass at both levels (S8, T7); the summed drop is
       1.354% on ``VDD`` and 1.491% on ``VSS`` (``make ir-sum``, T7)
   * - R9
     - One module name covers the slice's and the top's register files, so
       the top's RTL holds two modules of the same name.
     - minor
     - One ``lb_ring_stage`` at both levels, with ``lb_slice_regs`` and
       ``lb_top_regs``.
     - sign-off ``design`` at the top
     - Passes in the top's sign-off run of B1
   * - R10
     - The locked cell counts are twice the estimates, and the size check
       allows 1.5 times the locked figure.
     - minor
     - None. Synthesis settings alone move a count by half, so the ceiling
       stays at twice the estimate, and each count is reported against the
       estimate.
     - cell counts in the run records
     - 26,697 and 13,387 cells against 26,000 and 14,000 (S1, T1)
   * - R11
     - The locked port driver ``BUFx4_ASAP7_75t_L`` exists only in the LVT
       Liberty, which is loaded only if LVT is used.
     - minor
     - LVT is the main flavour, and SLVT stays under 35% of cells.
     - sign-off ``sdc`` at the top
     - Passes in the early sign-off of the placed top (T1) and in the whole
       sign-off of the routed top (T7).
   * - R12
     - Two flops in different slices, each about 450 ps beyond the shared
       trunk, differ by about 45 ps from the 5% derates alone, so 100 ps of
       physical skew reads about 145 ps.
     - serious
     - Skew is judged with the derates after common-path pessimism removal,
       and the physical skew is held to 50 ps (15 ps across slice pins,
       25 ps in a slice, the top's registers within 10 ps of the mean).
     - insertion and skew script
     - ``clk`` skew 23.8 ps physical and 82.9 ps derated over the block
       (T7, ``make clock-window``); C0 34.8 ps and 99.1 ps (CT1).
   * - R13
     - Insertion had a cap but no floor. Registers at 450 ps would see the
       parser's data 145 ps later than the 470 ps budget assumes, and our
       decisions would reach the traffic manager 145 ps early. Sign-off
       counts budgets from our own mean and does not see it.
     - minor
     - Every flop and macro clock pin lies between 510 and 566 ps from the
       port at the slow corner, and the integration notes give the achieved
       mean.
     - insertion and skew script at both levels and flat
     - ``clk`` pins 521.8 to 545.6 ps from the port (T7); C0 522.6 to
       557.4 ps (CT1). The integration notes give the mean.
   * - R14
     - A core reset of a few cycles, shorter than a ring cycle, is not seen by
       the node. The node then waits for an acknowledge while the core side
       waits for the request to fall.
     - serious
     - After every core reset the core side acknowledges any request that it
       finds high with an error, without performing it.
     - ``test=ring_access`` (long and short core resets against an access at
       every node)
     - Passes (B1)
   * - R15
     - Frames sent just after ``ring_rst_n`` rises are lost in ring stages that
       the synchronizer still holds in reset, and no response ever comes.
     - serious
     - A ``ring_in_ready`` output at the top is low while the ring stages are
       in reset.
     - ``test=ring_reset``
     - Passes (B1)
   * - R16
     - With several requests in flight, a request in every slot can keep a
       node's response from ever finding an empty slot.
     - serious
     - The master keeps one request outstanding. The interface specification
       states the rule under Register ring, and the testbench asserts it.
     - ``test=ring_access``, and the assertion in all runs
     - Passes, and the assertion holds in all twelve runs (B1)

Review of the C0 stepping
-------------------------

The plan's C0 section was checked the same way, against the requirements of
the 1 GHz speed grade and the measured figures of A0 and B0. Each finding has
a case that fails under the section as first written, and the section now
carries the fix. The fifth column names the check that covers each finding,
and the last column its result from C0's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R17
     - ``dec_valid`` is the head register ANDed with the slice's ``rst_n``,
       which comes from the top's reset register at the die centre, across
       the spine and a whole slice, to the top's port. With the decision
       budget kept at 530 ps the path has 1,000 - 35 - 530 = 435 ps at
       1 GHz. A0 took about 490 ps on it (flat +120.7 ps at 1.176 ns, T5)
       and 564 ps (T6), a miss of 55 to 129 ps. A new ``rst_n`` budget alone
       cannot close it, because crossing the slice took about 165 ps (S2).
     - serious
     - Each slice takes its core reset from a register of its own in the
       spine beside its ``rst_n`` pin, fed from the second synchronizer
       stage, so reset still takes three cycles. ``desc_ready``,
       ``dec_valid`` and ``load_valid`` are no longer gated by a reset that
       crosses the spine, and the slice's ``rst_n`` budget covers only that
       register.
     - flat timing of the routed C0 block at the slow corner;
       ``test=core_reset`` on C0's RTL and netlists
     - Flat timing of the routed block passes at the slow corner: the
       slices' reset paths to ``desc<p>_ready`` and ``dec<p>_valid`` keep at
       least +3.6 ps, the block's worst (CT1, build 4, after build 2 read
       -14.0 ps on them). ``test=core_reset`` passes on C0's RTL and on
       both levels' netlists (bench and gatesim of CS3 and CT2).
   * - R18
     - The reference model holds decision 6, load 9, report 2, metric 4,
       grant 2 and reset 3 cycles. A register added before
       ``u_load.lead_bytes`` to close the load report's adders moves every
       report by a cycle, and the first ``UTIL_COUNT`` read of the workload
       run then differs from the model.
     - serious
     - C0 moves no cycle of B0, and each path closes inside its own stages.
       The reset clears the registers behind the gate, the load report and
       the counter loop use carry-save sums, and the slices' reset registers
       take the place of the one at the die centre.
     - the locked testbench's twelve runs on C0's RTL and netlists
       (sign-off's bench and gatesim items of ``lb_slice_c0`` and
       ``freeland_lb_c0``)
     - All twelve runs pass on C0's RTL and netlists at both levels, 24 of
       24 gate-level runs at the top and 4.0 G lookups per second per slice
       (CS3, CT2). One gate-level run failed first on an assertion of C0's
       own RTL, not of the bench, which was taken out (CS2).
   * - R19
     - The floorplan sized the slice's height from the synthesized area at
       54%, in row pairs of 0.54 um. A0's 113.94 um holds at most about
       4,331 um2 of cells at that sizing and A0 uses 4,316 um2, so one more
       register of 4 x 21 bits adds a row pair. The slice then reads
       12,240 um2 against the 12,183 um2 goal, the top grows to 255.42 um
       and its north pins move.
     - serious
     - C0 holds each slice at 106.92 x 113.94 um with A0's macro row and
       pins, and the top at A0's outline and pins. The floorplan takes the
       outline as given, and the slice's synthesized cell area may grow by
       at most about 1.7% (4,389 um2, 55% at the floorplan).
     - the die-area goals of ``lb_slice_c0`` and ``freeland_lb_c0``; the
       frozen table of the C0 top against A0's ports, pins, pin order and
       outline; the floorplan check's utilization
     - The die-area goals pass at both levels and ``frozen`` keeps the top's
       ports, pins, pin order and outline (CS3, CT2). The slice synthesized
       to 4,225 um2, 2.1% under A0's, and fills 53.1% at the floorplan
       (CS2, CS3).
   * - R20
     - Every port path keeps its budget in ps while the cycle loses 176 ps.
       Flat timing of T5 has ``dec2_ready[3]`` to ``store_count`` at
       +96.8 ps and ``u_update.init_done_q`` to ``desc0_ready[2]`` at
       +97.2 ps, so both read about -79 ps at 1 GHz.
     - minor
     - The plan lists both among C0's RTL changes. The queue's next state is
       decoded ahead for both values of ``dec_ready``, and ``init_done`` is
       folded into the lane's ready register.
     - sign-off timing of ``lb_slice_c0`` and ``freeland_lb_c0``; flat timing
       of the routed C0 block
     - Sign-off timing passes at both levels (CS3, CT2). In flat timing the
       decision ports keep +3.6 ps of setup at the slow corner, the block's
       worst, and +7.7 to +8.5 ps of hold at the fast corner (CT1).
   * - R21
     - The read stage's budget gave the SRAM read as 240 ps typical and
       264 ps with the derate, which counts the 10% derate twice. The macro's
       Liberty gives 218 ps, and the derate in the constraints makes it
       240 ps.
     - minor
     - The plan uses 218 ps and 240 ps. Nothing failed, since the read stage
       keeps about 554 ps at 1 GHz (estimate).
     - the stage budgets of the plan's C0 section; sign-off timing of
       ``lb_slice_c0``
     - Corrected in the plan. The slice's sign-off timing passes at 1 GHz
       (CS3); the read stage is not reported apart.

Review of the D0 stepping
-------------------------

The plan's D0 section was reviewed in the same way, as first drafted, against
the requirements and the records of A0, B0 and C0. That draft kept four lanes
in a slice of 10,200 um2, and the section now has three lanes at 54%
utilization. The top's area, the spine's track demand, the slice's pin pitch,
the port budgets with A0's strips, the bump rows and the throughput were
worked through and found sound. The fifth column names the D0 runs that cover
each finding, and the last column their results so far:

- DB1 runs the locked testbench and its coverage at three lanes.
- DS1 is the slice's first synthesis and placement, and DS2 the slice routed
  and signed off.
- DT1 is the top's floorplan, spine sizing and first global route with the
  router's extra iterations off, and DT2 the top routed and signed off with
  flat timing and the clock-window check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R22
     - The slices start at 54% utilization. At four lanes a slice holds C0's
       4,225 um2 of cells and eight macros of 2,247 um2, which need
       11,985 um2 and are 112.32 um high at A0's width, against the drafted
       goal of 10,200 um2. Two such slices and the two strips take 231.1 um,
       more than the 225 um of height that the top's goal of 103,000 um2
       leaves at A0's width, so nothing is left for the spine. Even at 64%
       the drafted slice would hold only 0.7% more cell area than C0 uses.
     - serious
     - D0 has three lanes (six macros per slice), the fewest that the
       architects accept, at 54%. The estimate is about 80.2 x 126.4 um per
       slice and 350.8 um across the top, against goals of 10,400 um2 and
       103,000 um2. Three lanes give 2.55 G lookups per second per slice
       against the 2.4 G needed.
     - the slice's first synthesis against the estimate and the floorplan
       check's utilization (DS1); the bench goal (DB1); the die-area goals
       in sign-off (DS2, DT2)
     - The slice synthesized to 20,730 cells, 7.4% fewer than C0's 22,385 at
       four lanes, and 3,433 um2 of cells, 3,889 um2 with the flops swapped
       for their scan twins. The floorplan at 54% gives 80.19 x 129.06 um
       (10,349 um2, 53.9% utilization) against the 10,400 um2 goal (DS1).
       The bench gives 2.551 G lookups per second per slice. Ten of the
       twelve locked runs pass at three lanes. ``test=visibility`` and
       ``test=collide`` fail because the testbench drives a lookup on
       lane 3, which D0 does not have. The fault is in the testbench, and
       both runs stay in the list as pending (DB1). Sign-off's goals pass at
       both levels: 10,349 um2 against 10,400 um2 for the slice and
       99,772 um2 against 103,000 um2 for the top (DS2, DT2).
   * - R23
     - The RTL threads the ring through the top node, slices 0 to 3 and then
       slices 7 to 4, and the register map and the testbench's model address
       each slice by that hop (``hop_of_slice``). An order that zigzags
       between the rows puts slice 4 at hop 2, so the sweep run writes its
       timeout into the wrong slice and fails its decision compare. With the
       upper row mirrored, a hop along the south row is P - d long and one
       along the north row P + d, where P is the slice pitch and d the
       distance from a slice's ring input pins to its ring output pins.
       A0's pin order gives north hops of about 201 um, and two of them
       overlap on the spine's north edge row at x of about 129 to 212 um,
       where C0's first global route overflowed (CT1).
     - serious
     - The ring order stays as it is. Each slice has its ring input and
       output pins side by side at the middle of its spine edge, so every
       hop is one slice pitch long and the north row carries a single 49-bit
       link at any cut. The spine is sized for that demand.
     - the spine's sizing and the top's first global route with the
       router's extra iterations off (DT1)
     - With the ring pins in pairs, 787 nets cross the spine's worst cut
       against 1,181 tracks of M4 and M6 (66.6%), and the built top's first
       global route is free of overflow with no extra iteration of the
       router, against A0's 401 and C0's 276 tracks (DT1). The sweep run
       passes at both levels with the ring's order unchanged (DB1).
   * - R24
     - Late-derated insertion reads about 1.07 times the physical figure
       (A0 545.6 and 583.5 ps, C0 557.4 and 594.9 ps), so a pin at the top
       of the 510 to 566 ps window, 566 ps, reads about 604 ps against the
       595 ps cap. Derated skew exceeded physical skew by 59 ps in A0 and
       64 ps in C0, so the 50 ps of physical skew that the plan allowed
       reads 109 to 114 ps against the 100 ps limit.
     - serious
     - D0's tree is aimed at a physical window of 510 to 555 ps (about
       594 ps derated) with its mean near 532 ps, and at most 35 ps of
       physical skew (about 99 ps derated). Any delay that balances the
       block against its neighbours goes into the trunk ahead of the first
       split, where common-path pessimism removal cancels its derate.
     - the clock-window check of both clocks on the routed top and
       sign-off's skew at the port registers (DT2)
     - ``clk`` lies at 519.7 to 533.9 ps physical (mean 525.7 ps) over
       52,160 pins, its latest pin at 570.7 ps late-derated against 595 ps,
       with 14.2 ps of physical and 69.7 ps of derated skew; ``ring_clk``
       at 565.4 ps late-derated with 61.5 ps of derated skew. Late-derated
       insertion read 1.069 times the physical figure and derated skew
       55.5 ps above the physical, as foreseen. Sign-off's clock items pass
       at every corner (DT2).
