# Freeland-LB

Freeland-LB is the congestion-aware uplink load balancer of a 12.8 Tb/s leaf
switch. Each of the switch's eight ingress pipelines has one slice
(`lb_slice`), which takes four descriptors a cycle, looks the destination
leaf up in its copies of a 256-leaf by 16-uplink congestion table and returns
the least congested uplink with its congestion stamp. The top level
(`freeland_lb`) merges the feedback of the eight receive paths, tracks the
utilization of the 16 local uplinks and broadcasts both to every slice. The
block is built in ASAP7 as eight hardened slices (64 SRAM macros in all)
under one top level, with a register ring on a separate 125 MHz clock.
Steppings A0 and B0 run at 850 MHz and stepping C0 at 1 GHz, all in the same
outline. Stepping D0 is a lower-cost derivative at 850 MHz with three lookup
lanes per slice (48 SRAM macros) in smaller outlines.

![Routed A0 top level](runs/images/freeland_lb_route.png)

The routed A0 top level (T7), with slices 0 to 3 along the south edge, slices 4 to 7 mirrored along the north, the spine between them and the port strips on both die edges.

## Steppings and releases

Each run named below has its record, with its commit, in `runs/`.

| level | stepping | sign-off | runs |
| --- | --- | --- | --- |
| `lb_slice` | A0 | SIGNOFF PASS | S8, R1 to R6 |
| `freeland_lb` | A0 | SIGNOFF PASS | T7, R1 to R6 |
| `lb_slice_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | E1, R1, R3 to R6 |
| `freeland_lb_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | E2, R1, R3 to R6 |
| `lb_slice_c0` | C0 | SIGNOFF PASS at 1 GHz | CS3, R2 to R6 |
| `freeland_lb_c0` | C0 | SIGNOFF PASS at 1 GHz, ports, pins and outline held to A0's routed top | R2 to R6 |
| `lb_slice_d0` | D0 | SIGNOFF PASS | DS2, DB2, R5, R6 |
| `freeland_lb_d0` | D0 | SIGNOFF PASS, its two surviving mutants proved equal at the lane's ports | DT2, DB2, DB3, R5, R6 |

| release | commit | state | content |
| --- | --- | --- | --- |
| 1.0 | 19b92ac | A0 and B0 signed off (R1) | A0 from the frozen RTL, B0 as its metal-only respin |
| 1.0.1 | ed909c9 | as release 1.0 (H1) | self-contained hand-off folders |
| 1.1 | 45ea86e | A0, B0 and C0 signed off (R2, R3) | adds C0 at 1 GHz in A0's outline |
| 1.2 | fe2d0ea | A0, B0 and C0 signed off, D0 OPEN (R4) | adds D0, three lanes at 850 MHz |
| 1.2.1 | 7a746f4 | A0, B0, C0 and D0 signed off (R5) | the testbench takes its lanes from `LANES`, so D0 signs off (DB2); D0's surviving mutants proved (DB3); layouts and GDS sums are release 1.2's |
| 1.2.2 | 47ad079 | A0, B0, C0 and D0 signed off (R6) | `sweep` checks the table on every lane after a fourth pass, and the sweep probe catches every field of both macros on every lane (B4); layouts and GDS sums are release 1.2.1's |

The history of each release and the state of each item are kept in the
integration notes under Release history.

After release 1.2.2 the sweep was mended so that no metric is aged before
its timeout: a field is now aged between ``T + 2`` and ``2T + 46`` cycles after
its last update, ``T`` being `SWEEP_PERIOD` (B5). Every level of all four
steppings was laid out again (L1), and the flat timing check now judges hold
at the slow corner and the shift mode as well. The sign-off of the new
layouts (R7) is not complete. The four slices and the A0 and C0 tops give
SIGNOFF PASS on commit 749ac4b; the B0 and D0 tops were still running when
these figures were taken. The targets table below still gives
release 1.2.2's figures.

| level (new layout) | sign-off | setup, SS | hold, FF | coverage lines / branches | mutants | cells synthesized | power | drop |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `lb_slice` A0 | SIGNOFF PASS | +42.3 ps | +6.2 ps | 99.36 / 99.20% | 100 / 100% | 27,223 | 23.25 mW | 0.231% |
| `lb_slice_b0` B0 | SIGNOFF PASS | +43.0 ps | +6.2 ps | 99.36 / 99.20% | 100 / 100% | 26,184 | 23.33 mW | 0.231% |
| `lb_slice_c0` C0 | SIGNOFF PASS at 1 GHz | +34.7 ps | +6.2 ps | 99.41 / 99.25% | 100 / 100% | 26,403 | 24.19 mW | 0.340% |
| `lb_slice_d0` D0 | SIGNOFF PASS | +104.3 ps | +7.7 ps | 99.41 / 99.25% | 100 / 100% | 23,728 | 17.97 mW | 0.373% |
| `freeland_lb` A0 | SIGNOFF PASS | +98.0 ps | +8.4 ps | 99.60 / 99.47% | 93.3 / 95.0%, survivors 4, 7, 106 as before | 13,499 | 193.3 mW for the block | 1.260% |
| `freeland_lb_c0` C0 | SIGNOFF PASS at 1 GHz | +18.4 ps | +13.5 ps | 99.63 / 99.50% | 93.3 / 95.0% | 13,442 | 202.2 mW for the block | 1.311% |
| `freeland_lb_b0`, `freeland_lb_d0` | not complete (R7) | | | | | | | |

## Targets and results

Each figure comes from the run named in the last column. R6, `make signoff` on a clean clone
of release 1.2.2 (47ad079), gave every sign-off figure of this table again.

| target | specification | A0 | B0 | C0 (1 GHz) | D0 (three lanes) | run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) | slice: setup +55.5 ps, hold +7.5 ps<br>top: setup +81.0 ps, hold +8.6 ps<br>flat: setup +53.5 ps, hold +5.4 ps | slice: setup +54.9 ps, hold +7.5 ps<br>top: setup +79.1 ps, hold +8.6 ps<br>flat: setup +52.5 ps, hold +5.4 ps | 1 GHz (1.000 ns)<br>slice: setup +33.0 ps, hold +6.9 ps<br>top: setup +16.3 ps, hold +7.3 ps<br>flat: setup +3.6 ps, hold +8.5 ps (`make STEPPING=c0 flat-timing`) | slice: setup +153.3 ps, hold +8.9 ps<br>top: setup +124.1 ps, hold +7.6 ps<br>flat: setup +117.0 ps, hold +7.7 ps (`make STEPPING=d0 flat-timing`) | S8, T7, E1, E2, CS3, CT1, CT2, DS2, DT2 |
| lookups per slice | at least 2.4 G/s | 3.401 G/s (`bench_glookups_per_s`) | 3.401 G/s | 4.0 G/s (C0 goal 2.83 G/s) | 2.551 G/s (goal 2.4 G/s) | S8, E1, CS3, CT2, DS2, DT2 |
| slice cells | about 26,000 (ceiling 52,000 x 1.5) | 26,689 synthesized | unchanged (B0 uses spares) | 22,377 synthesized, 4,225 um2 (A0 4,316 um2) | 20,697 synthesized, 4,334 um2 routed | S8, CS3, DS2 |
| top cells | about 14,000 (ceiling 28,000 x 1.5) | 13,330 synthesized | unchanged | 13,376 synthesized | 12,922 synthesized | T7, CT2, DT2 |
| outline | at most 12,183 um2 (slice) and 116,413 um2 (top), locked at RTL freeze | slice 106.92 x 113.94 um (12,182.46 um2), top 457.704 x 254.34 um (116,412.44 um2) | unchanged | A0's at both levels, with the top's ports, pins, pin order and outline held to A0's routed top (`frozen`) | D0's goals 10,400 um2 and 103,000 um2, slice 80.19 x 129.06 um (10,349 um2), top 335.934 x 297.00 um (99,772 um2) | S8, T7, CS3, CT2, DS2, DT2 |
| clock insertion | every `clk` and `ring_clk` flop and macro pin within 595 ps of its port late-derated, `clk` 510 to 566 ps, derated skew within 100 ps | `clk` 521.8 to 545.6 ps over 56,120 pins, 583.5 ps late-derated, skew 23.8 ps physical and 82.9 ps derated<br>`ring_clk` 528.8 to 541.6 ps, 578.2 ps late-derated, 74.3 ps derated (`make clock-window`) | `clk` 583.6 ps and `ring_clk` 578.2 ps late-derated, skew 82.9 and 74.3 ps derated | `clk` 522.6 to 557.4 ps over 56,130 pins, 594.9 ps late-derated, skew 34.8 ps physical and 99.1 ps derated<br>`ring_clk` 536.1 to 543.6 ps, 579.4 ps late-derated, 68.5 ps derated | `clk` aimed at 510 to 555 ps, 519.7 to 533.9 ps over 52,160 pins, 570.7 ps late-derated, skew 14.2 ps physical and 69.7 ps derated<br>`ring_clk` 523.9 to 530.4 ps, 565.4 ps late-derated, 61.5 ps derated | T7, E2, CT1, DT2 |
| SLVT share | at most 35% of cells | slice 1.2%, top 10.8%, block 2.0% (`make check-top`) | unchanged | slice 2.1%, top 11.0%, block 3.0% | slice 1.0%, top 12.5%, block 2.0% | T7, CT1, DT2 |
| spares | about 2% of cell area, every flop within 25 um | slice 2.3%, farthest flop 13.7 um<br>top 2.05% of the routed top's cells, 17.2 um, 7 groups by the merge's drop logic and 6 by `DROP_COUNT` | 60 spare cells used in the slice, 19 at the top | slice 2.33%, farthest flop 13.7 um<br>top 1.92% of the routed top's cells, 17.0 um, 7 groups by the drop logic and 6 by `DROP_COUNT` | slice 2.12%, farthest flop 14.1 um<br>top 2.21%, 21.2 um, 9 groups by the drop logic and 7 by `DROP_COUNT` | S2, T7, E1, E2, CS3, CT1, DS2, DT2 |
| static IR drop | 2% per rail, 0.5% in the slice and 1.5% in the top | slice 0.185% `VDD`, 0.231% `VSS`<br>top 1.169% `VDD`, 1.260% `VSS`<br>summed 1.354% and 1.491% (`make ir-sum`) | slice 0.185% and 0.231%<br>top 1.173% `VDD`, 1.264% `VSS`<br>summed 1.358% and 1.495% | slice 0.235% `VDD`, 0.281% `VSS`<br>top 1.236% `VDD`, 1.334% `VSS`<br>summed 1.471% and 1.615% (`make STEPPING=c0 ir-sum`) | slice 0.204% `VDD`, 0.242% `VSS`<br>top 1.258% `VDD`, 1.283% `VSS`<br>summed 1.462% and 1.525% | S8, T7, E1, E2, CS3, CT2, DS2, DT2 |
| power | (no limit) | whole block 193.5 mW at the typical corner on the workload, each slice 23.3 mW (16 mW of it the macros) | slice 23.36 mW<br>whole block 194.2 mW | whole block 205.6 mW, each slice 24.6 mW (16.0 mW of it the macros) | whole block 149.9 mW, each slice 17.95 mW (12.0 mW of it the six macros) | S8, T7, E1, E2, CS3, CT2, DS2, DT2 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20 | the same | slice 29 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20 | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 20 of 20, the two survivors proved equal at the lane's ports (`make mutant-proofs-d0`) | S8, T7, E1, E2, CS2, CT2, DB2, DB3 |
| pointer to pick, each lane | at least 200 ps setup slack for the B0 change | 449.7 to 492.4 ps (`make paths-slice`) | 400.7 to 438.7 ps<br>the new pointer loop 212.1 to 276.1 ps (`make paths-slice-b0`) | 246.4 to 308.5 ps at 1.000 ns (`make STEPPING=c0 paths-slice`) | 464.1 to 492.0 ps (`make STEPPING=d0 paths-slice`) | S7, E1, CS3, DS2 |
| metal-only change | only V1 and above change, with no cell added, removed, resized or moved | - | layer XOR below V1: 0 differences on 39 layers at both levels<br>`frozen` and the four cell goals met at both levels | - (full-layer stepping) | - (new layout) | E1, E2 |

## Building and testing

`make` rebuilds every result from the committed files and the installed
tools into `build/`, which is scratch and never committed. The sign-off
command `signoff` is required, because only its SIGNOFF PASS signs a level
off. The other tools are listed with their versions in `tools/README.rst`,
and the flow also needs OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator and Yosys.

| command | result |
| --- | --- |
| `make ci` | the test of continuous integration |
| `make signoff` | all four steppings built to GDS and signed off at both levels, with the own checks of each (116 minutes in R6) |
| `make STEPPING=c0 ...`, `make STEPPING=d0 ...` | the same targets for C0 or D0, into folders ending in `_c0` or `_d0` |
| `make place-slice`, `make place-top` | synthesis through placement of each level |
| `make route-slice`, `make final-slice`, `make final-top` | clock tree, routing and GDS, with the slices merged into the top |
| `make own-checks`, `make own-checks-b0` | the project's own checks, each with a `-fault` target that must fail |
| `make handoff`, `make check-handoff` | the hand-off views of every stepping and level in `build/handoff/`, and their check |
| `make sweep-probe`, `make bench-trace` | the probe of the sweep's table check and the testbench trace against release 1.2.1, each with a `-fault` target (B4) |
| `make pictures` | the layout pictures in `runs/images/` |

Every target and the steps of CI are described in `doc/integration.rst`
under Build targets. On a clean clone of 261e117 with an empty home folder,
`.ci/run` exited 0 in 37 minutes, beside four sign-off runs and the sweep
probe. Later commits change only documents and run records.

## Open items

- The sign-off of the B0 and D0 tops on the new layouts (R7) is not complete.
- No build of the C0 top reached a first global route free of overflow before
  the router's extra iterations, as the plan asked (CT1); the new layout
  overflows by 344 tracks on 295 edges there (L1).
- The new D0 top's first global route overflows by 3 tracks on 3 edges after
  the router's first maze round, where DT1's build had none; the first extra
  iteration clears it (L1).

The weaknesses that stay as they are, for each stepping, are listed in the
integration notes under Open items and weaknesses.

## Repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module a file, with simulation models of the SRAM macro and clock gate in `rtl/sim/` |
| `c0/rtl/` | C0's changed modules, taken by `designs/*_c0.json` in place of A0's |
| `d0/rtl/` | D0's package (`LANES` = 3), taken by `designs/*_d0.json` with C0's modules |
| `tb/` | the reference model and the top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts of both levels |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/b0/` | B0's RTL and testbench patches, ECO scripts and make rules |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | inputs of the own checks, mutant proofs, status register check and testbench trace |
| `scripts/` | the project's own checks and the macro Liberty copy |
