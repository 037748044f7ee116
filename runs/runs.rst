Runs
====

One row for each run that decided something. Slack figures are at the slow
corner unless marked, in ps, with scan flops, clock gates, 5% OCV derates and
the specification's uncertainty in. Records of the runs are the files named in
the first column. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level, stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - S1 (``s1_slice_synthesis.rst``)
     - slice, synthesis with ``LANES`` 3 to 6
     - met by the synthesis estimate at 3 to 5 lanes, -138 at 6
     - -
     - -
     - -
     - -
     - 26,697 cells at 4 lanes
   * - S2 (``s2_slice_placement.rst``)
     - slice, detailed placement
     - +36.5
     - 0
     - -10.5 (no tree)
     - -
     - -
     - 106.92 x 113.94 um, 54.4% at floorplan
   * - S3 (``s3_slice_route.rst``)
     - slice, routed and GDS
     - +31.6 (fast +95.8)
     - 0
     - +24.9 (fast +4.2)
     - 0
     - 0 router violations
     - 4,779 um2 of cells, 58.2%
   * - T1 (``t1_top_placement.rst``)
     - top, detailed placement on placed-slice views
     - +59.3 (first try with fences: -722)
     - 0
     - +3.4 (no tree)
     - -
     - -
     - 457.7 x 254.3 um
   * - B1 (``b1_bench_mutants.rst``)
     - RTL, testbench and mutants
     - -
     - -
     - -
     - -
     - -
     - 3.401 G lookups/s per slice
   * - C1 (``c1_own_checks.rst``)
     - slice placed, the project's own checks
     - -
     - -
     - -
     - -
     - -
     - 9 of 9 scan chains shift
   * - S4 (``s4_slice_ir.rst``)
     - slice, routed, static drop
     - +27.8 (fast +92.2)
     - 0
     - +19.8 (fast +1.8)
     - 0
     - 0 router violations
     - drop 0.185% VDD, 0.231% VSS
   * - S5 (``s5_slice_signoff.rst``)
     - slice, whole sign-off: SIGNOFF PASS
     - +55.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - 4,781.7 um2 of cells, 23.3 mW
   * - T2 (``t2_top_route.rst``)
     - top, routed and GDS on routed-slice views
     - +72.7 (fast +326.1)
     - 0
     - +29.4 (fast +9.6)
     - 0
     - 20 router violations
     - 2,940 um2 of top cells, 457.7 x 254.3 um
   * - T3 (``t3_top_signoff.rst``)
     - top, whole sign-off: FAIL on drc, placement verdict, equiv, rtl, levels
     - +78.0
     - 0
     - +9.0
     - 0
     - 4,873 markers in the grid's stacks
     - 7.2 mW, drop 0.86% VDD, 0.47% VSS
   * - S6 (``s6_slice_signoff_here.rst``)
     - slice, whole sign-off in the project's checkout: SIGNOFF PASS
     - +55.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - record within 2%
   * - T4 (``t4_top_grid.rst``)
     - top, 0.48 um mesh, whole sign-off: OPEN on the placement tool row
     - +88.8
     - 0
     - +8.5
     - 0
     - 0 judged
     - 193.5 mW, drop 1.17% VDD, 1.26% VSS
   * - S7 (``s7_slice_signoff_rebuilt.rst``)
     - slice rebuilt, GDS without write times, whole sign-off: SIGNOFF PASS
     - +55.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - same figures as S6
   * - B2 (``b2_mutant_survivors.rst``)
     - testbench, survivors answered
     - -
     - -
     - -
     - -
     - -
     - slice 30 of 30 caught; top survivors 4, 7, 106 equivalent
   * - T5 (``t5_top_clock_window.rst``)
     - top, slice pins aimed at 238 ps, whole sign-off: OPEN on the placement tool row
     - +100.9 (flat +53.5)
     - 0
     - +8.4 (flat +4.2)
     - 0
     - 0 judged
     - 193.5 mW, drop 1.169% VDD, 1.260% VSS
   * - T6 (``t6_top_spares.rst``)
     - top, spares sized for 2% after repair, pins aimed at 232 ps: FAIL on electrical and drc, reverted to T5
     - +91.6 (flat +47.5)
     - 0
     - +8.7 (flat +8.2)
     - 0
     - 1 M3.S.6 marker
     - spares 2.11%; 33 scan-enable pins at 341.8 ps of slew
   * - S8 (``t7_top_closure.rst``)
     - slice, whole sign-off with the outline goal of the locked limits: SIGNOFF PASS
     - +55.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - ``die_area_um2`` 12,182 (at most 12,183)
   * - T7 (``t7_top_closure.rst``)
     - top, spares at 2%, clock aimed on the global routes, rows under the slices, whole sign-off: SIGNOFF PASS
     - +81.0 (flat +53.5)
     - 0
     - +8.6 (flat +5.4)
     - 0
     - 0 judged
     - 193.5 mW, drop 1.169% VDD, 1.260% VSS, spares 2.05%
   * - E1 (``e1_b0_slice.rst``)
     - B0 slice by metal-only ECO, whole sign-off: SIGNOFF PASS
     - +54.9
     - 0
     - +7.5
     - 0
     - 0 judged
     - 60 spare gates used, 0 cells added or moved, XOR clean below V1
   * - E2 (``e2_b0_top.rst``)
     - B0 top by metal-only ECO, whole sign-off: SIGNOFF PASS
     - +79.1 (flat +52.5)
     - 0
     - +8.6 (flat +5.4)
     - 0
     - 0 judged
     - 19 spare cells used, 194.2 mW, drop 1.173% VDD, 1.264% VSS
   * - R1 (``r1_release.rst``)
     - clean clone of release 1.0, ``make signoff``: SIGNOFF PASS at both levels of A0 and B0
     - +81.0 (B0 +79.1)
     - 0
     - +8.6
     - 0
     - 0 judged, two more draws of the top
     - same figures as T7, S8, E1 and E2 within the record's 2%
   * - B3 (``b3_mutant_proofs.rst``)
     - the top's three surviving mutants, proof at the lane's ports
     - -
     - -
     - -
     - -
     - -
     - 4, 7 and 106 proved by k-induction; the equivalence tool gave no answer
   * - H1 (``h1_handoff.rst``)
     - hand-off folders of release 1.0.1 on a clean clone of ed909c9
     - -
     - -
     - -
     - -
     - -
     - 18 of 18 checks in each of four folders; GDS sums of release 1.0
   * - CS1 (``cs1_c0_slice_first.rst``)
     - C0 slice, placement at 1.000 ns, before the RTL changes
     - -122.4
     - -1,171.9
     - -
     - -
     - -
     - 26,342 cells, 4,302 um2, 53.8% at floorplan
   * - CS2 (``cs2_c0_rtl.rst``)
     - C0 RTL changes judged at placement of both levels; first slice sign-off: FAIL on gatesim
     - slice +65.1, top -11.35 at placement
     - 0, top -27.0
     - -
     - -
     - -
     - 22,385 slice cells, 4,225 um2; 13,384 top cells
   * - CT1 (``ct1_c0_top.rst``)
     - C0 top, four routed builds, spine trials at global route
     - +11.6 (flat +3.6)
     - 0
     - fast +15.3 (flat +8.5)
     - 276 tracks on 243 edges before the extra iterations, 0 after
     - 0 router violations
     - 27,031 top cells, 3,169.5 um2
   * - CT2 (``ct2_c0_top_signoff.rst``)
     - C0 top, whole sign-off: FAIL on levels alone (no slice run in the folder)
     - +16.3
     - 0
     - +7.3
     - 0
     - 0 on 240 of 1,196 windows
     - 29 items pass
   * - CS3 (``cs3_c0_slice_signoff.rst``)
     - C0 slice, whole sign-off: SIGNOFF PASS
     - +33.0
     - 0
     - +6.9
     - 0
     - 0 judged
     - 4,736.5 um2 of cells, 24.6 mW, drop 0.235% VDD, 0.281% VSS
   * - R2 (``r2_release.rst``)
     - clean clone of release 1.1: both C0 levels and both A0 levels signed off with the record compared, own checks of all three steppings, hand-off
     - +16.3 (slice +33.0)
     - 0
     - +7.3 (slice +6.9)
     - 0
     - 0 judged
     - SIGNOFF PASS at both C0 and both A0 levels; A0 and B0 GDS sums of R1
   * - CB1 (``cb1_c0_mutant_proofs.rst``)
     - C0 top's three surviving mutants, proof at C0's lane ports
     - -
     - -
     - -
     - -
     - -
     - 7, 22 and 104 proved by k-induction; fault target fails on two caught mutants and the sweep-arm fault
   * - CB2 (``cb2_c0_status_mutant.rst``)
     - C0 slice's surviving mutant 8, cause and directed status check
     - -
     - -
     - -
     - -
     - -
     - survivor caused by the clock ratio at one read of the testbench; C0's status reads equal A0's and B0's; new check passes on all three steppings and fails on the mutant
   * - R3 (``r3_release_signoff.rst``)
     - clean clone of release 1.1 beside the locked limits: ``make signoff`` as one command, all six levels signed off with the lock and the record compared, own checks of all three steppings
     - +16.3 (C0 top), +81.0 (A0 top), +79.1 (B0 top)
     - 0
     - +7.3 (C0 top), +6.9 (C0 slice)
     - 0
     - 0 judged
     - SIGNOFF PASS at all six levels in 224 minutes; all six GDS sums equal to R1's and CS3's and CT2's
   * - DB1 (``db1_d0_bench.rst``)
     - D0 testbench at three lanes, both levels, and the folded-lane check
     - -
     - -
     - -
     - -
     - -
     - ten of twelve locked runs pass; ``visibility`` and ``collide`` drive lane 3 and fail by the testbench's own fault (pending); no coverage or mutant figure while they fail; the folded-lane check passes and its three fault cases fail
   * - DB2 (``db2_d0_lanes.rst``)
     - D0 testbench with lanes from ``LANES``, both D0 levels signed off
     - +153.3 (slice), +124.1 (top)
     - 0
     - +8.9, +7.6
     - -
     - 0 judged
     - SIGNOFF PASS at both D0 levels; the 36 four-lane traces of A0, B0 and C0 equal release 1.2's; folded-lane check retired; top mutants 28 of 30 (6 and 22 survive)
   * - DB3 (``db3_d0_mutant_proofs.rst``)
     - D0 top's two surviving mutants, proof at D0's lane ports; probe of the sweep's table check
     - -
     - -
     - -
     - -
     - -
     - 6 and 22 proved by k-induction (C0's 7 and 22 on the same instances); fault target fails on two caught mutants and the sweep-arm fault; sweep-write faults on the last lane caught for 5 of 16 fields at A0, C0 and D0
   * - B4 (``b4_sweep_every_lane.rst``)
     - testbench: ``sweep`` checks whole rows on every lane after a fourth pass; probe of both table macros
     - -
     - -
     - -
     - -
     - -
     - every field of both macros caught on every lane at A0, C0 and D0 (``make sweep-probe``); the 33 traces of the other runs equal release 1.2.1's, ``sweep``'s released trace the first part of the new one (3,392 cycles and 31,744 checked lookups added)
   * - DS1 (``ds1_d0_slice_first.rst``)
     - D0 slice, first synthesis and placement
     - +154.0 at placement
     - 0
     - -
     - -
     - -
     - 20,730 cells (C0 22,385), 3,433 um2; 80.19 x 129.06 um, 10,349 um2 at 53.9%
   * - DT1 (``dt1_d0_top.rst``)
     - D0 top, floorplan, spine sizing and first global route, routed
     - +117.0
     - 0
     - +8.1
     - 0 before extra iterations (A0 401, C0 276), no extra iteration
     - -
     - 335.934 x 297.00 um, 99,772 um2; spine 120 rows, 787 nets at the worst cut, 66.6% of its tracks; slice budgets from the top
   * - DS2 (``ds2_d0_slice_signoff.rst``)
     - D0 slice, routed, whole sign-off: SIGNOFF OPEN on the testbench rows only
     - +153.3
     - 0
     - +8.9
     - 0
     - 0 judged
     - 4,334.1 um2 of cells, 17.95 mW, drop 0.204% VDD, 0.242% VSS, 2.551 G lookups/s
   * - DT2 (``dt2_d0_top_signoff.rst``)
     - D0 top, whole sign-off: SIGNOFF OPEN on the testbench rows and ``levels``; flat timing, clock window, own checks, hand-off
     - +124.1 (flat +117.0)
     - 0
     - +7.6 (flat +7.7)
     - 0
     - 0 judged
     - 99,772 um2; ``clk`` 519.7 to 533.9 ps, 570.7 ps late-derated, 69.7 ps derated skew; SLVT 12.5% top, 2.0% block; block 149.9 mW, top drop 1.258% / 1.283%, summed 1.462% / 1.525%
   * - R4 (``r4_release_signoff.rst``)
     - clean clone beside the locked limits: ``make signoff`` with D0, four steppings in two streams, the lock and the record compared, own checks of all four steppings
     - +16.3 (C0 top), +81.0 (A0 top), +124.1 (D0 top)
     - 0
     - +7.3 (C0 top), +7.6 (D0 top)
     - 0
     - 0 judged
     - at ff01023, in 109 minutes: SIGNOFF PASS at the six A0, B0 and C0 levels, D0's slice OPEN, D0's top FAIL on the record of its power only (fixed in 83b98b4); at fe2d0ea (release 1.2), in 116 minutes, exit 0: SIGNOFF PASS at the six A0, B0 and C0 levels and SIGNOFF OPEN at both D0 levels on the testbench rows only; all six A0, B0 and C0 GDS sums equal to R3's; hand-off of eight folders checked
   * - R5 (``r5_release_signoff.rst``)
     - clean clone of 7a746f4 (release 1.2.1) beside the locked limits: ``make signoff``, four steppings in two streams, the lock and the record compared, own checks of all four steppings; testbench trace
     - +16.3 (C0 top), +81.0 (A0 top), +124.1 (D0 top)
     - 0
     - +7.3 (C0 top), +7.6 (D0 top)
     - 0
     - 0 judged
     - in 107 minutes, exit 0, peak 8.95 GB in one process and 29.8 GB on the machine: SIGNOFF PASS at all eight levels, D0's bench, gatesim, coverage and mutants among them; all eight GDS sums equal to R4's; the 36 four-lane traces equal release 1.2's; hand-off of eight folders checked; CI 706 s on 0a8db96
   * - R6 (``r6_release_signoff.rst``)
     - clean clone of 47ad079 (release 1.2.2) beside the locked limits: ``make signoff``, four steppings in two streams, the lock and the record compared, own checks of all four steppings
     - +16.3 (C0 top), +81.0 (A0 top), +124.1 (D0 top)
     - 0
     - +7.3 (C0 top), +7.6 (D0 top)
     - 0
     - 0 judged
     - in 116 minutes, exit 0, peak 8.96 GB in one process and 28.3 GB on the machine: SIGNOFF PASS at all eight levels with every figure of R5; all eight GDS sums equal to R5's; CI 797 s on 41afeb1
   * - B5 (``b5_sweep_timeout.rst``)
     - RTL, reference model and testbench: no metric aged before its timeout, in every stepping
     - -
     - -
     - -
     - -
     - -
     - the new case ages the field 4,129 cycles after its update at A0 and 4,126 at B0, C0 and D0 (``T`` = 4,096), against 2,269 on the design of 2243c33, which fails; the 27 traces of the other runs equal release 1.2.2's
   * - L1 (``l1_new_layouts.rst``)
     - every level laid out again; D0 slice outline held, A0 slice's ``scan_en`` tree repaired
     - +35.4 (A0 slice), +88.9 (A0 top), +12.0 (C0 top), +104.4 (D0 top), flow's reports
     - 0
     - +6.1 (A0 slice, fast)
     - C0 top 344 and D0 top 3 tracks after the first maze round, none after the extra iterations
     - 0 after detailed routing; 59 on the first D0 top
     - A0 slice 32,013 cells, 58.4%; D0 slice held at 80.19 x 129.06 um; first A0 slice 10 pins over the slew limit

   * - R7 (``r7_release_signoff.rst``)
     - clean clone of 59253a5 (release 1.3) beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record``, four steppings built to GDS in two streams, the lock compared, own checks of all four steppings
     - +18.4 (C0 top), +98.0 (A0 top), +111.5 (D0 top); flat +9.8 (C0)
     - 0
     - +6.2 (A0, B0 and C0 slices), +8.4 (A0 top); flat +2.8 (D0, fast)
     - 0
     - 0 judged
     - in 102 minutes, exit 0, peak 7.95 GB in one process and 31.0 GB on the machine: SIGNOFF PASS at all eight levels; D0 top mutant 24 survives, a real change; hand-off of all eight folders passed its check

   * - B6 (``b6_sweep_neighbour.rst``)
     - testbench: ``sweep`` ages a field while another row of its refresh group takes updates
     - -
     - -
     - -
     - -
     - -
     - D0 top mutant 24 caught by ``sweep``, 28 of 30; every field of row 34 forced in turn fails the new run, 8 of 16 failed the old; bench 16 of 16 at all eight configurations
   * - R8 (``r8_release_signoff.rst``)
     - R7's clone brought to 73f823a (release 1.3.1): ``make signoff SIGNOFF_FLAGS=--record`` with the layouts up to date, own checks of all four steppings
     - +18.4 (C0 top), +98.0 (A0 top), +111.5 (D0 top); flat +9.8 (C0)
     - 0
     - +6.2 (A0, B0 and C0 slices), +8.4 (A0 top); flat +2.8 (D0, fast)
     - 0
     - 0 judged
     - in 107 minutes, exit 0, peak 8.04 GB in one process and 31.8 GB on the machine: SIGNOFF PASS at all eight levels with R7's figures; D0 top mutants 28 of 30 with 24 caught
   * - B7 (``b7_first_pass.rst``)
     - testbench: the first pass after a reset at ``T - 1,902``, and ``core_reset`` ages fields written before it
     - -
     - -
     - -
     - -
     - -
     - fails on every lane of the old design; bench 16 of 16 at all eight configurations; A0 and D0 tops' coverage and mutants as before; sweep probe catches every field
   * - L2 (``l2_first_pass_layouts.rst``)
     - every level laid out again for the first pass's mend; A0 slice outline held
     - +38.1 (A0 slice), +30.4 (A0 top), +15.8 (C0 top), +93.9 (D0 top), flow's reports
     - 0
     - +5.2 (A0 slice, fast)
     - A0 top 312, C0 top 431 and D0 top 2 tracks after the first maze round, none after the extra iterations
     - 0 after detailed routing
     - A0 slice 30,408 cells, 57.5%; first A0 slice 106.92 x 113.40 um, which failed the C0 top's ``frozen``
   * - R9 (``r9_release_signoff.rst``)
     - clean clone of ea697ac beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record`` on L2's layouts, own checks of C0 and D0
     - +23.0 (C0 top), +38.7 (A0 top), +99.9 (D0 top); flat +6.1 (C0)
     - 0
     - +3.1 (C0 top), +4.3 (C0 slice); flat +4.2 (D0, fast)
     - 0
     - 1 judged on the A0 top (M3.S.6)
     - exit 2 after 155 minutes: SIGNOFF PASS at six levels, the A0 top failed on one DRC marker and the B0 top's run was stopped; C0's clock window missed (599.6 ps late-derated, 100.2 ps derated skew)
   * - R10 (``r10_a0_b0_repair_signoff.rst``)
     - clone of eded161: the A0 top's route repair, the B0 top made again, both tops signed off with ``--record``, own checks of A0 and B0
     - +38.7 (A0 top), +37.9 (B0 top); flat +34.8 (A0)
     - 0
     - +8.9 (A0 and B0 tops); flat +7.8 (A0, fast)
     - 0
     - 0 judged
     - SIGNOFF PASS at both tops; one net rerouted, no other net moved; layer XOR clean, B0 equivalent
   * - L3 (``l3_clock_branch_layouts.rst``)
     - the tops laid out again: the slices' clock branches at twice the spacing, C0's repair on the global routes after the clock aim; nine trials
     - +26.7 (A0 top), +11.9 (C0 top), +116.9 (D0 top), flow's reports; flat +6.8 (C0, trial 7)
     - 0
     - +9.4 (A0 top, fast), +13.4 (C0 top, fast), +8.9 (D0 top, fast)
     - A0 top 387, C0 top 400 and D0 top 4 tracks after the first maze round, none after the extra iterations
     - 0 after detailed routing
     - routed slice pins within 1.5 ps of the aim at every stepping, where C0's landed 11.6 ps late in L2
   * - R11 (``r11_release_signoff.rst``)
     - clean clone of c31e21d beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``, every level built, own checks of all four steppings
     - +14.3 (C0 top), +31.9 (A0 top), +31.4 (B0 top), +125.0 (D0 top); flat +6.8 (C0)
     - 0
     - +4.3 (C0 slice), +6.3 (A0 slice); flat +3.3 (D0, fast)
     - 0
     - 0 judged
     - exit 0 after 138 minutes: SIGNOFF PASS at all eight levels; C0's clock window 587.9 ps late-derated and 95.5 ps derated skew; the four slices' GDS equal to R9's
   * - L4 (``l4_grid_overhang_layouts.rst``)
     - release 1.5's tops measured with the own M1 to M3 deck; the slices' abstracts cover their grid beyond the outline; the tops laid out again, two builds
     - +33.2 (A0 top), +10.2 (C0 top), +123.1 (D0 top), flow's reports
     - 0
     - +7.1 (A0 top, fast), +10.0 (C0 top, fast), +7.9 (D0 top, fast)
     - A0 top 493, C0 top 441 and D0 top 2 tracks after the first maze round, none after the extra iterations
     - 0 after detailed routing; own deck: one M3.S.1 gap of 14 nm on each of release 1.5's A0, B0 and C0 tops, none on the new tops
     - the first build's touching obstructions left 40 pins (A0, C0) and 2,804 (D0) without access
   * - R12 (``r12_release_signoff.rst``)
     - clean clone of 45c0eac beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``, every level built, own checks of all four steppings
     - +13.4 (C0 top), +39.5 (A0 and B0 tops), +133.0 (D0 top); flat +13.4 (C0)
     - 0
     - +4.3 (C0 slice), +4.6 (C0 top), +6.1 (A0 and B0 tops); flat +5.2 (A0, fast)
     - 0
     - 0 judged; own deck 0 markers at all eight levels
     - exit 0 after 3 hours 53 minutes, beside other runs: SIGNOFF PASS at all eight levels; C0's clock window 580.3 ps late-derated and 84.5 ps derated skew; the four slices' GDS equal to R11's

Release runs
------------

These runs were made on clean clones of the release commits. The table
gives what each one showed, and the rows above give its figures.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - result
   * - 1.0
     - 19b92ac
     - R1
     - ``make signoff`` on a clean clone of the release commit gave SIGNOFF
       PASS at both levels of A0 and B0.
   * - 1.0.1
     - ed909c9
     - H1
     - ``make check-handoff`` on a clean clone checked each folder's database
       and DEF against the files that sign-off ran on and timed every mode
       and corner from the folder alone. The layouts, their GDS sums and
       every sign-off figure are release 1.0's.
   * - 1.1
     - 45ea86e
     - R2, R3
     - In R3, beside the locked limits, ``make signoff`` ran as one command
       in 224 minutes and exited 0. All six levels of A0, B0 and C0 were
       built to GDS and gave SIGNOFF PASS with the lock and the record
       compared, and the project's own checks of all three steppings passed,
       each fault case failing as it must. The four A0 and B0 GDS files have
       release 1.0's sums, and C0's have those of CS3 and CT2. The hand-off
       of all six folders then passed its check in the same clone.
   * - 1.2
     - fe2d0ea
     - R4
     - Beside the locked limits, ``make signoff`` ran as one command in 116
       minutes and exited 0. The six A0, B0 and C0 levels gave SIGNOFF PASS
       with the lock and the record compared and rebuilt their GDS files
       with release 1.1's sums. Both D0 levels gave SIGNOFF OPEN on the
       testbench rows only, and the own checks of all four steppings passed,
       each fault case failing as it must. The hand-off of all eight folders
       passed its check in the clone of the earlier run at ff01023, whose
       layouts are the same. That earlier run had failed the D0 top's record
       item on a power figure recorded without the slices, which was
       corrected in 83b98b4.
   * - 1.2.1
     - 7a746f4
     - R5
     - Beside the locked limits, ``make signoff`` ran as one command in 107
       minutes and exited 0. All eight levels of A0, B0, C0 and D0 gave
       SIGNOFF PASS with the lock and the record compared, with no pending
       row, and rebuilt release 1.2's eight GDS files byte for byte. The own
       checks of all four steppings passed, each fault case failing as it
       must. In the same clone the testbench's 36 four-lane traces of A0, C0
       and B0 were equal to release 1.2's, and the hand-off of all eight
       folders passed its check.
   * - 1.2.2
     - 47ad079
     - R6
     - Beside the locked limits, ``make signoff`` ran as one command in 116
       minutes and exited 0. All eight levels gave SIGNOFF PASS with the lock
       and the record compared, with no pending row, every sign-off figure
       equal to R5's and release 1.2.1's eight GDS files rebuilt byte for
       byte. The own checks of all four steppings passed, each fault case
       failing as it must. The testbench's longer ``sweep`` found no fault
       in a released stepping.
   * - 1.3
     - 59253a5
     - R7
     - Beside the locked limits, ``make signoff`` ran as one command in 102
       minutes and exited 0, building every level of the four steppings to
       GDS from the new layouts' settings. All eight levels gave SIGNOFF
       PASS with the lock compared, and ``--record`` wrote their figures to
       the record. The own checks of all four steppings passed, each fault
       case failing as it must, and the hand-off of all eight folders passed
       its check in the same clone. The D0 top's mutant 24 survives and is a
       real change that no test catches.
   * - 1.3.1
     - 73f823a
     - R8
     - In R7's clone brought to the release commit, ``make signoff`` found
       every layout up to date, ran as one command in 107 minutes and
       exited 0. All eight levels gave SIGNOFF PASS with the lock compared
       and every sign-off figure equal to R7's, and the own checks of all
       four steppings passed, each fault case failing as it must. The D0
       top's mutant 24 is caught by the new ``sweep`` case.
   * - 1.4
     - eded161
     - R9, R10
     - ``make signoff`` on a clean clone of ea697ac gave SIGNOFF PASS at six
       levels with the lock compared and failed the A0 top on one DRC
       marker. eded161 reroutes that net, and the A0 and B0 tops then gave
       SIGNOFF PASS. The C0 and D0 layouts are the same at both commits.
       The own checks passed at A0, B0 and D0, each fault case failing as
       it must, and C0's clock window failed, which release 1.5 mends.
   * - 1.5
     - c31e21d
     - R11
     - On a clean clone with an empty ``build/``, ``make signoff`` built every
       level of the four steppings and ran as one command in 138 minutes
       and exited 0. All eight levels gave SIGNOFF PASS with the lock
       compared, and the own checks of all four steppings passed, each fault
       case failing as it must, the C0 top's clock window among them. The
       hand-off of all eight folders passed its check in the same clone.
   * - 1.6
     - 45c0eac
     - R12
     - On a clean clone with an empty ``build/``, ``make signoff`` built every
       level of the four steppings and ran as one command in 3 hours 53
       minutes, beside CI, the hand-off and other builds, and exited 0. All
       eight levels gave SIGNOFF PASS with the lock compared and the own M1
       to M3 deck finding no marker, and the own checks of all four
       steppings passed, each fault case failing as it must.
