# Freeland-LB

Freeland-LB is the congestion-aware uplink load balancer of a 12.8 Tb/s leaf
switch. Each of the switch's eight ingress pipelines has one slice
(`lb_slice`), which takes four descriptors a cycle, looks up the destination
leaf in its own copies of a 256-leaf by 16-uplink congestion table, and
returns the least congested uplink with its congestion stamp. The top level
(`freeland_lb`) merges the feedback of the eight receive paths, keeps the
utilization of the 16 local uplinks and broadcasts both to every slice. The
block is built in ASAP7 at 850 MHz (steppings A0 and B0) and at 1 GHz
(stepping C0) as eight hardened slices (64 SRAM macros in all) under one top
level, with a register ring on its own 125 MHz clock. Stepping D0 is a
lower-cost derivative at 850 MHz with three lookup lanes per slice (48 SRAM
macros) in smaller outlines of its own.

![The routed top level](runs/images/freeland_lb_route.png)

The routed top level (run T7): slices 0 to 3 along the south edge, slices 4
to 7 mirrored along the north, the spine between them and the port strips
along both die edges.

## Status

Release 1.0 is commit 19b92ac. It holds two steppings of the block,
each signed off at both levels: A0, built from the frozen RTL (`rtl/`
unchanged since 2e26ac4, see the plan's RTL freeze section), and B0, a
metal-only respin made from A0's routed databases by the scripts in `eco/b0/`.
Later commits change only documents, run records and the mutant proofs'
own files (`tests/mutants/` and their tool macro). The figures below come
from the runs named in the tables, each of which names its commit in `runs/`;
R1 is `make signoff` on a clean clone of the release commit.

| level, stepping | sign-off | run |
| --- | --- | --- |
| `lb_slice` A0 | SIGNOFF PASS | S8, R1, R2, R3 |
| `freeland_lb` A0 | SIGNOFF PASS | T7, R1, R2, R3 |
| `lb_slice_b0` B0 | SIGNOFF PASS, no cell added, removed, resized or moved | E1, R1, R3 |
| `freeland_lb_b0` B0 | SIGNOFF PASS, no cell added, removed, resized or moved | E2, R1, R3 |

`signoff/pending` is empty and removed: the placement check's tool row of T5
went once the top kept rows under its slices (T7).

Release 1.0.1 is commit ed909c9. It changes only the hand-off folders of
`make handoff`: each folder now holds its level's finished database and
routed DEF as files, and its constraints are written from that database, one
SDC per mode and corner with every port budget's reference pin spelled out,
so that a folder reads nothing outside itself. `make check-handoff` checks
both against the files that sign-off ran on and times every mode and corner
from the folder alone (H1, on a clean clone). The layouts, their GDS sums and
every sign-off figure below are release 1.0's.

Release 1.1 adds the C0 stepping, the block at a 1 GHz speed grade: B0's
function as ordinary RTL (`c0/rtl/`, frozen at 88b1c87, see the plan's C0
RTL freeze section), re-implemented in all layers at 1.000 ns in A0's
outline, pins and place in the chip. Its layouts come from commit db4cb7f
(CT1, build 4); A0's and B0's layouts, GDS sums and sign-off are release
1.0's and rebuild byte for byte from the same checkout.

| level, stepping | sign-off | run |
| --- | --- | --- |
| `lb_slice_c0` C0 | SIGNOFF PASS at 1 GHz | CS3, R2, R3 |
| `freeland_lb_c0` C0 | SIGNOFF PASS at 1 GHz, with the top's ports, pins, pin order and outline held to A0's routed top | R2, R3 (CT2 in the project's checkout passed every item but `levels`, run before the slice's own run was in the folder) |

![The routed C0 top](runs/images/freeland_lb_c0_route.png)

The routed C0 top (CT1, build 4), in A0's outline and slice places.

Release 1.1 is commit 45ea86e. On a clean clone of it beside the locked
limits (R3), `make signoff` ran as one command in 224 minutes and exited 0:
all six levels of A0, B0 and C0 were built to GDS and gave SIGNOFF PASS with
the lock and the record compared, and the project's own checks of all three
steppings passed, each fault case failing as it must. The four A0 and B0 GDS
files have release 1.0's sums, and C0's have those of CS3 and CT2. The
hand-off of all six folders then passed its check in the same clone.

Later commits add records and documents, the proofs of C0's surviving
mutants (CB1, `tests/mutants/`) and a directed check of the slice status
register (CB2, `tests/status/`, run in CI). They change no design, layout or
sign-off input.

Open: a first global route of the C0 top free of overflow before the
router's extra iterations, which the plan asked for and no build reached
(CT1 gives the cause and the limit).

Release 1.2 adds the D0 stepping, a lower-cost derivative at 850 MHz with
three lookup lanes per slice (six table macros per slice, 48 in all) in
outlines of its own: C0's RTL with D0's package (`d0/rtl/`), a slice of
80.19 x 129.06 um and a top of 335.934 x 297.00 um against goals of 10,400
and 103,000 um2, with its own floorplan, ring pins, spine, clock window and
port budgets (DS1, DT1, DS2, DT2). `make signoff` now builds and signs off
all four steppings in two streams side by side, CI covers D0, and the
hand-off has D0's folders. A0's, B0's and C0's layouts, GDS sums and
sign-off are release 1.1's and rebuild byte for byte.

| level, stepping | sign-off | run |
| --- | --- | --- |
| `lb_slice_d0` D0 | SIGNOFF OPEN: every item passes but the testbench's `visibility` and `collide` runs, which drive a lane 3 that D0 does not have, and the coverage and mutants that they stop (pending) | DS2, R4 |
| `freeland_lb_d0` D0 | SIGNOFF OPEN on the same testbench rows and `levels` (the slice is open) | DT2, R4 |

D0 is not signed off. The testbench is locked and its fault is its own;
the project's folded-lane check runs the same lookups on lanes 0 to 2 and
passes. The top's first global route is free of overflow with no extra
iteration of the router, against A0's 401 and C0's 276 tracks (DT1).

![The routed D0 top](runs/images/freeland_lb_d0_route.png)

The routed D0 top (DT2): the same arrangement as A0 on a die 14% smaller,
with channels of 5.06 um and a spine of 120 rows.

Release 1.2 is commit fe2d0ea. On a clean clone of it beside the locked
limits (R4), `make signoff` ran as one command in 116 minutes and exited 0:
all six A0, B0 and C0 levels gave SIGNOFF PASS with the lock and the record
compared and rebuilt their GDS files with release 1.1's sums, both D0
levels gave SIGNOFF OPEN on the testbench rows only, and the own checks of
all four steppings passed, each fault case failing as it must. The hand-off
of all eight folders passed its check in the clone of the earlier run
below, whose layouts are the same (R4). An earlier run of the same
command at ff01023 had failed the D0 top's record item on a power figure
recorded without the slices, corrected in 83b98b4. Later commits change
only run records and documents. The figures in this README come from the
runs named in the tables, each of which names its commit in `runs/`.

Open: D0's sign-off, which the locked testbench's two lane 3 runs keep open
at both levels (`signoff/pending`).

| item | state |
| --- | --- |
| specification, plan, design review, integration notes | written (`doc/`), all four steppings; C0's plan section, RTL changes and review R17 to R21; D0's plan section and review R22 to R24 |
| RTL | A0 frozen; B0 as a patch in `eco/b0/`, applied by `make b0-sources` to a copy under `build/`; C0's changed modules as whole files in `c0/rtl/`; D0 is C0's RTL with its own package (`d0/rtl/`, `LANES` = 3) |
| testbench and reference model | locked as released; twelve runs pass at both levels of A0, B0 and C0, and ten at D0, where `visibility` and `collide` drive lane 3 and fail (DB1, pending); coverage 99.59% of lines and 99.46% of branches at the A0 top, 99.627% and 99.49% at the C0 top; mutants all caught in the A0 slice, three survivors at the A0 top (proved equal to the RTL at the lane's ports, B3); on C0 one survivor in the slice, caught by a directed check of the status register beside the locked testbench (CB2), and three at the top, proved equal to C0's lane at its ports (CB1) |
| A0 slice and top | routed, GDS, whole sign-off PASS (S8, T7, R1 to R3) |
| B0 slice and top | metal-only ECO on spare cells, layer XOR clean below V1, equivalent to the B0 RTL, whole sign-off PASS (E1, E2, R1, R3) |
| C0 slice and top | routed at 1 GHz, GDS, whole sign-off PASS (CS3, R2 and R3 for the slice, R2 and R3 for the top; CT2 passed every item but `levels`); flat timing of the routed block positive at both corners (CT1, R2, R3) |
| hand-off views | `make handoff`: database, routed DEF, GDS, LEF, Liberty, SPEF and SDC at three corners, and netlist, for each stepping and level, with checksums and a check that times each folder alone (H1; all three steppings in R2 and R3, all four in R4) |
| D0 slice and top | routed at 850 MHz with three lanes in outlines of 10,349 um2 and 99,772 um2, GDS, whole sign-off SIGNOFF OPEN at both levels on the testbench's lane 3 runs only (DS2, DT2, R4); first global route of the top free of overflow (DT1); flat timing positive at both corners (DT2) |
| the project's own checks | all pass on all four steppings, and each fails on its fault input (`make own-checks own-checks-b0`, `make STEPPING=c0 own-checks`, `make STEPPING=d0 own-checks`; R3 and R4 in `make signoff`, R4 with D0) |

## Targets and results

| target | specification | A0 | B0 | C0 (1 GHz) | D0 (three lanes) | run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) | slice: setup +55.5 ps, hold +7.5 ps; top: setup +81.0 ps, hold +8.6 ps; flat: setup +53.5 ps, hold +5.4 ps | slice: setup +54.9 ps, hold +7.5 ps; top: setup +79.1 ps, hold +8.6 ps; flat: setup +52.5 ps, hold +5.4 ps | 1 GHz (1.000 ns): slice: setup +33.0 ps, hold +6.9 ps; top: setup +16.3 ps, hold +7.3 ps; flat: setup +3.6 ps, hold +8.5 ps (`make STEPPING=c0 flat-timing`) | slice: setup +153.3 ps, hold +8.9 ps; top: setup +124.1 ps, hold +7.6 ps; flat: setup +117.0 ps, hold +7.7 ps (`make STEPPING=d0 flat-timing`) | S8, T7, E1, E2, CS3, CT1, CT2, DS2, DT2 |
| lookups per slice | at least 2.4 G/s | 3.401 G/s (`bench_glookups_per_s`) | 3.401 G/s | 4.0 G/s against the C0 goal of 2.83 G/s | 2.551 G/s against 2.4 G/s | S8, E1, CS3, CT2, DS2, DT2 |
| slice cells | about 26,000 (ceiling 52,000 x 1.5) | 26,689 synthesized | unchanged (B0 uses spares) | 22,377 synthesized, 4,225 um2 against A0's 4,316 um2 | 20,697 synthesized, 4,334 um2 routed | S8, CS3, DS2 |
| top cells | about 14,000 (ceiling 28,000 x 1.5) | 13,330 synthesized | unchanged | 13,376 synthesized | 12,922 synthesized | T7, CT2, DT2 |
| outline | at most 12,183 um2 (slice) and 116,413 um2 (top), the locked outline of RTL freeze | slice 106.92 x 113.94 um (12,182.46 um2), top 457.704 x 254.34 um (116,412.44 um2) | unchanged | A0's at both levels; the top's ports, pins, pin order and outline held to A0's routed top (`frozen`) | D0's own goals of 10,400 um2 and 103,000 um2: slice 80.19 x 129.06 um (10,349 um2), top 335.934 x 297.00 um (99,772 um2) | S8, T7, CS3, CT2, DS2, DT2 |
| clock insertion | every `clk` and `ring_clk` flop and macro pin at most 595 ps from its port with the late derate, `clk` 510 to 566 ps; skew within 100 ps with the derates | `clk` 521.8 to 545.6 ps over 56,120 pins, 583.5 ps late-derated, skew 23.8 ps physical and 82.9 ps derated; `ring_clk` 528.8 to 541.6 ps, 578.2 ps late-derated, 74.3 ps derated (`make clock-window`) | `clk` 583.6 ps and `ring_clk` 578.2 ps late-derated, skew 82.9 and 74.3 ps derated | `clk` 522.6 to 557.4 ps over 56,130 pins, 594.9 ps late-derated, skew 34.8 ps physical and 99.1 ps derated; `ring_clk` 536.1 to 543.6 ps, 579.4 ps late-derated, 68.5 ps derated | D0's aim of 510 to 555 ps for `clk`: 519.7 to 533.9 ps over 52,160 pins, 570.7 ps late-derated, skew 14.2 ps physical and 69.7 ps derated; `ring_clk` 523.9 to 530.4 ps, 565.4 ps late-derated, 61.5 ps derated | T7, E2, CT1, DT2 |
| SLVT share | at most 35% of cells | slice 1.2%, top 10.8%, block 2.0% (`make check-top`) | unchanged | slice 2.1%, top 11.0%, block 3.0% | slice 1.0%, top 12.5%, block 2.0% | T7, CT1, DT2 |
| spares | about 2% of cell area, every flop within 25 um | slice 2.3%, farthest flop 13.7 um; top 2.05% of the routed top's cells, 17.2 um, 7 groups by the merge's drop logic and 6 by `DROP_COUNT` | slice 60 and top 19 spare cells used | slice 2.33%, farthest flop 13.7 um; top 1.92% of the routed top's cells, 17.0 um, 7 groups by the drop logic and 6 by `DROP_COUNT` | slice 2.12%, farthest flop 14.1 um; top 2.21%, 21.2 um, 9 groups by the drop logic and 7 by `DROP_COUNT` | S2, T7, E1, E2, CS3, CT1, DS2, DT2 |
| static IR drop | 2% per rail, 0.5% in the slice and 1.5% in the top | slice 0.185% `VDD`, 0.231% `VSS`; top 1.169% `VDD`, 1.260% `VSS`; summed 1.354% and 1.491% (`make ir-sum`) | slice 0.185% and 0.231%; top 1.173% `VDD`, 1.264% `VSS`; summed 1.358% and 1.495% | slice 0.235% `VDD`, 0.281% `VSS`; top 1.236% `VDD`, 1.334% `VSS`; summed 1.471% and 1.615% (`make STEPPING=c0 ir-sum`) | slice 0.204% `VDD`, 0.242% `VSS`; top 1.258% `VDD`, 1.283% `VSS`; summed 1.462% and 1.525% | S8, T7, E1, E2, CS3, CT2, DS2, DT2 |
| power | (no limit) | whole block 193.5 mW at the typical corner on the workload, each slice 23.3 mW (16 mW of it the macros) | slice 23.36 mW; whole block 194.2 mW | whole block 205.6 mW, each slice 24.6 mW (16.0 mW of it the macros) | whole block 149.9 mW, each slice 17.95 mW (12.0 mW of it the six macros) | S8, T7, E1, E2, CS3, CT2, DS2, DT2 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | the same | slice 29 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | not judged: the testbench runs that drive lane 3 fail at three lanes (pending) | S8, T7, E1, E2, CS2, CT2, DB1 |
| pointer to pick, each lane | at least 200 ps of setup slack for the B0 change | 449.7 to 492.4 ps (`make paths-slice`) | 400.7 to 438.7 ps; the new pointer loop 212.1 to 276.1 ps (`make paths-slice-b0`) | 246.4 to 308.5 ps at 1.000 ns (`make STEPPING=c0 paths-slice`) | 464.1 to 492.0 ps (`make STEPPING=d0 paths-slice`) | S7, E1, CS3, DS2 |
| metal-only change | only V1 and above change; no cell added, removed, resized or moved | - | layer XOR below V1: 0 differences on 39 layers at both levels; `frozen` and the four cell goals met at both levels | - (C0 is a full-layer stepping) | - (D0 is a new layout) | E1, E2 |

Weaknesses that the runs show and that stay as they are:

- Hold at the fast corner is thin: 7.5 ps in the slice, 8.6 ps at the top,
  5.4 ps in flat timing (an input port of the top's ring stage).
- The spine's global routing has almost no margin: M2, M4 and M6 go to the
  router whole, and the first global route of T7 overflowed before its extra
  iterations cleared it.
- The routed slice clock pins land 2 to 5 ps after the aim set on the global
  routes (T7), and the latest `clk` flop keeps 11.5 ps under the 595 ps cap.
- The merge, counters and register file are not held at the spine's centre.
  The merge's drop logic and `DROP_COUNT` stand 180 um apart, so B0's flag
  logic lies by `DROP_COUNT`, where the drop net already runs.
- The SRAM macro has a typical-corner view only, so its timing at the slow
  and fast corners is derated from it, and its power is the specification's
  2 mW.
- The DRC deck runs on a sample of windows that each sign-off run draws
  (240 of 1,196 at the top); the release run adds two further draws.
- T6's M3 corner-spacing marker at the spine's south edge was not traced to a
  cause; it has not been seen in T7's, E2's or the release's draws.
- The top's three surviving mutants (4, 7 and 106, all in the lane's SRAM
  read enable and write mask) are proved equal to the lane as written, at its
  ports from reset with the macros' model inside, by k-induction in
  SymbiYosys (B3, `make mutant-proofs`). The equivalence tool gave no answer
  on them, and the proofs assume that both designs power up alike.
- The B0 bench keeps twelve runs, the most that sign-off takes, so the two
  extra workload seeds of A0 make way for `pointer_rule` and `drop_flag`.

C0's weaknesses:

- Its margins at 1 GHz are thin: flat setup +3.6 ps at a decision port and
  flat hold +8.5 ps (CT1), top hold +7.3 ps and slice hold +6.9 ps at the
  fast corner (CT2, CS3); the latest `clk` flop lies at 594.9 ps late-derated
  against the 595 ps cap, and derated skew is 99.1 ps against 100 ps (CT1).
- The first global route of the C0 top overflows by 276 tracks on 243 edges
  before the router's extra iterations, where the plan asked for none (CT1):
  mostly M6 at the spine's north edge row, where the ring's hops between the
  north slices run with A0's frozen pin and ring order, and over the
  counters west of the centre. The extra iterations clear it, and detailed
  routing is clean.
- The top's timing by the slices' views gives paths launched by the top's
  registers about 45 ps of common-path credit against the reference register
  of the port budgets, which flat timing does not give. The C0 top is
  repaired with a 50 ps setup margin to cover it (CT1), which with the
  raised hold margin costs 2,656 cells, mostly hold buffers, and leaves the
  top's spares at 1.92% of its routed cells.
- The counters and the merge are not held at the spine centre as the plan
  first proposed; only the broadcast's column repeaters and the counters'
  report registers are banded (CT1).
- C0's surviving mutants stay survivors in sign-off's own count, because
  the locked testbench is not changed for them. The top's three (7, 22 and
  104) are proved equal to C0's lane at its ports from reset, as A0's were
  (CB1, `make mutant-proofs-c0`). The slice's (8, a status read of 0) is a
  real change that the testbench misses at 1 GHz: its one status read during
  initialization waits on the 125 MHz ring for more core cycles than at
  850 MHz, and its window then reaches past the end of initialization. C0
  answers every status read in the same cycle and with the same value as A0
  and B0. A directed check of the status register (`make status-test`,
  CB2), which CI runs, catches it, but drives a slice alone and not the
  whole ring.

D0's weaknesses and open items:

- D0 is not signed off. Both levels end SIGNOFF OPEN: the locked
  testbench's `visibility` and `collide` runs drive a lookup on lane 3,
  which D0 does not have, and fail at three lanes on the RTL and both
  netlists; coverage and mutants are not judged while they fail, and the
  top's `levels` item stays open with the slice (DB1, DS2, DT2). The fault
  is the testbench's, which is locked. The project's folded-lane check
  (`make lane-fold-test`) runs the same lookups on lanes 0 to 2 and passes,
  but it is not sign-off's bench. Every other item passes at both levels.
- The top's drop, 1.258% and 1.283% against 1.5%, keeps 0.22 points of
  margin on its worse rail against A0's 0.24, though the block draws a
  fifth less; D0's M8 straps are half as wide and the die has 70 supply
  pins a rail against A0's 98 (DT2). The top's run counts the slices'
  current only when the slice's run is already in `build/signoff`; DT2's
  first run, beside the slice's, recorded 6.33 mW without it, which failed
  R4's record item until the figure was run again.
- The slice's reset budget keeps 6.2 ps of margin: its top part is 193.8 ps
  against 200 ps (DT1). The broadcast budget was raised from C0's 300 ps to
  350 ps once the column repeaters were held over their columns (314.4 ps).
- Hold is thin as in A0: +8.9 ps in the slice and +7.6 ps at the top at the
  fast corner, +7.7 ps in flat timing at an input of the top's ring stage.
- At three lanes the locked `sweep` run checks less of the table than at
  four, and some of its lookups collide on lane 2 and are dropped from the
  comparison without an error (DB1).
- The flow's timing by the slices' models gives the top-launched reset
  paths through a slice 44.6 ps more setup slack than flat timing (DT2).
  Flat timing keeps +156.5 ps on the worst of them, so D0 keeps A0's 10 ps
  repair margins, but the top's own flow does not see that difference.
- The first global route of the top is free of overflow after the
  router's first maze round, with no extra iteration, but its pattern
  routes overflow 10,319 tracks before it (A0 8,570), and trials on one
  floorplan moved by up to about 20 edges with small changes (DT1).

## Building

`make` rebuilds every result from the committed files and the installed
tools; `build/` is scratch and never committed.

| command | result |
| --- | --- |
| `make ci` | the test command of continuous integration (below) |
| `make signoff` | (116 minutes in R4) both levels of A0 built to GDS first; then two streams side by side, each signing off one level at a time: A0, then B0 made from A0's databases, then the own checks of both; and C0 built to GDS and signed off, then D0 the same way, then the own checks of both (`SIGNOFF_FLAGS=--record` records the runs) |
| `make ... STEPPING=c0`, `make ... STEPPING=d0` | the same targets for C0 or D0, from their own file lists, constraints and settings, into folders ending in `_c0` or `_d0` |
| `make place-slice`, `make place-top` | synthesis, floorplan, grid, scan and placement of each level |
| `make route-slice`, `make final-slice` | the slice's clock tree, routing, GDS |
| `make final-top` | the top level's clock tree, routing and GDS with the slices merged |
| `make own-checks` | the project's own checks below, each with a `-fault` target that must fail |
| `make paths-slice` | each lane's pointer-to-pick path and the macro write ports, for the records |
| `make mutant-proofs`, `make mutant-proofs-c0` | the proofs that the top's surviving mutants of A0 and of C0 are equal to the lane at its ports, each with a `-fault` target |
| `make status-test` | a directed check of a slice's status register on the RTL of all three steppings at both clock periods, with its `-fault` target |
| `make b0-sources` | the B0 RTL and testbench, patched from `eco/b0/` into `build/b0/` |
| `make b0-slice`, `make b0-top` | the B0 databases, GDS, netlists, parasitics and views, made by the ECO scripts from the routed A0 databases |
| `make own-checks-b0` | the project's checks on B0, with the layer XOR (`xor-slice-b0`, `xor-top-b0`), the equivalence proofs (`equivalence-slice-b0`, `equivalence-top-b0`) and the paths of the changed logic (`paths-slice-b0`, `paths-top-b0`) |
| `make handoff`, `make check-handoff` | the hand-off views of all four steppings and both levels in `build/handoff/`, with their checksums, and their check |
| `make STEPPING=d0 spine-demand` | the signal nets that cross each cut of the placed top's spine, against its tracks (any stepping) |
| `make STEPPING=d0 slice-budgets` | the top's part of each slice port budget that the top's placement sets, measured on the routed top (any stepping) |
| `make lane-fold-test` | the testbench's `visibility` and `collide` runs with every literal lane taken modulo `LANES`, on D0's RTL, with its `-fault` target |
| `make pictures` | the small layout pictures in `runs/images/` (C0's and D0's with `STEPPING=c0` or `d0`) |

The project's own checks: `check-floorplan` (the slice's outline, macros,
pins, scan chains and spares), `check-top` (the top's slices, channels, spine,
strips, utilization, SLVT share and spares, with the groups by the flag's
logic), `check-rows` (row legality of the top), `scan-sim-slice` and
`scan-sim-top` (a shift through every chain), `xcheck` (no control output
unknown after reset), `flat-timing` (both levels' routed netlists and
parasitics timed flat at the slow and fast corners), `clock-window` (clock
insertion and skew of `clk` and `ring_clk` from the top's ports), `ir-sum`
(each level's worst drop added per rail) and, on B0, `xor-slice-b0` and
`xor-top-b0` (a layer XOR against A0 on every layer below V1). Each B0 check
has its `-b0` target; `make own-checks-b0` runs them all.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels of A0, `signoff run --only lock,design,bench` on both B0 and both C0
configurations and the status register check with its fault case; side by
side with these, the slice's flow through placement with the equivalence
proof of its placed netlist, the floorplan and scan check, the scan shift
simulation of the slice, the four-state check, and `signoff run --early` on
the slice's placed DEF and on the top's synthesized netlist, for A0, C0 and
D0 in turn; and last `signoff run --only lock,design,bench` on both D0
configurations, which end SIGNOFF OPEN on the pending testbench rows, and
the folded-lane check with its fault cases. The checks that need routed
databases run in `make signoff`, not in CI. On clean clones with an empty
home folder, `.ci/run` exited 0 in 14 minutes at 5d93d10, with D0's sign-off
runs and builds beside it, and in 12 minutes at 041235b, with the start of the release run beside
it; the later commits change only documents, run records and
`runs/signoff.csv`, whose figures CI's runs do not compare.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs a
level off. The flow also needs the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and steps,
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator and Yosys.

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module a file; `rtl/sim/` holds our own models of the SRAM macro and of the clock-gate cell for simulation |
| `c0/rtl/` | C0's changed modules, whole, which C0's file lists (`designs/*_c0.json`) take in place of A0's |
| `d0/rtl/` | D0's package (`LANES` = 3), which D0's file lists (`designs/*_d0.json`) take with C0's modules |
| `tb/` | the reference model and the top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts of both levels |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations of the four steppings, the locked limits and the pending list |
| `eco/b0/` | the B0 patches of the RTL and testbench, the ECO scripts and their make rules |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | inputs of the project's own checks, the mutant proofs, the status register check and the folded-lane check |
| `scripts/` | the project's own checks and the macro Liberty copy |
