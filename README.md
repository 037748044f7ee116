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

The routed A0 top level of release 1.3 (L1), with slices 0 to 3 along the south edge, slices 4 to 7 mirrored along the north, the spine between them and the port strips on both die edges.

## Steppings and releases

Each run named below has its record, with its commit, in `runs/`.

| level | stepping | sign-off | runs |
| --- | --- | --- | --- |
| `lb_slice` | A0 | SIGNOFF PASS | L1, R7, R8 |
| `freeland_lb` | A0 | SIGNOFF PASS | L1, R7, R8 |
| `lb_slice_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | L1, R7, R8 |
| `freeland_lb_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | L1, R7, R8 |
| `lb_slice_c0` | C0 | SIGNOFF PASS at 1 GHz | L1, R7, R8 |
| `freeland_lb_c0` | C0 | SIGNOFF PASS at 1 GHz, ports, pins and outline held to A0's routed top | L1, R7, R8 |
| `lb_slice_d0` | D0 | SIGNOFF PASS | L1, R7, R8 |
| `freeland_lb_d0` | D0 | SIGNOFF PASS, its two surviving mutants proved equal at the lane's ports | L1, R7, B6, R8 |

| release | commit | state | content |
| --- | --- | --- | --- |
| 1.0 | 19b92ac | A0 and B0 signed off (R1) | A0 from the frozen RTL, B0 as its metal-only respin |
| 1.0.1 | ed909c9 | as release 1.0 (H1) | self-contained hand-off folders |
| 1.1 | 45ea86e | A0, B0 and C0 signed off (R2, R3) | adds C0 at 1 GHz in A0's outline |
| 1.2 | fe2d0ea | A0, B0 and C0 signed off, D0 OPEN (R4) | adds D0, three lanes at 850 MHz |
| 1.2.1 | 7a746f4 | A0, B0, C0 and D0 signed off (R5) | the testbench takes its lanes from `LANES`, so D0 signs off (DB2); D0's surviving mutants proved (DB3); layouts and GDS sums are release 1.2's |
| 1.2.2 | 47ad079 | A0, B0, C0 and D0 signed off (R6) | `sweep` checks the table on every lane after a fourth pass, and the sweep probe catches every field of both macros on every lane (B4); layouts and GDS sums are release 1.2.1's |
| 1.3 | 59253a5 | A0, B0, C0 and D0 signed off (R7) | no metric is aged before its timeout (B5); every level laid out again (L1); flat timing judges hold at the slow corner and the shift mode too |
| 1.3.1 | 73f823a | A0, B0, C0 and D0 signed off (R8) | `sweep` also checks a field aged while the other rows of its refresh group take updates, which catches a surviving mutant of the D0 top (B6); layouts and GDS sums are release 1.3's |

Since release 1.3 a field is aged between `T + 2` and `2T + 46` cycles after
its last update, `T` being `SWEEP_PERIOD` (B5). The history of each release
and the state of each item are kept in the integration notes under Release
history.

## Targets and results

Each figure comes from R7, `make signoff` on a clean clone of release 1.3
(59253a5), unless the last column names another run. R8, the whole
sign-off of release 1.3.1 (73f823a) on the same layouts, gave every figure
of R7 again but the D0 top's mutants. Setup is at the slow
corner (SS) and sign-off's hold at the fast corner (FF), which is the worse
one at every level. The flat figures are of both levels timed flat from
their routed netlists and parasitics (`make flat-timing`).

| target | specification | A0 | B0 | C0 (1 GHz) | D0 (three lanes) | run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) | slice: setup +42.3 ps, hold +6.2 ps<br>top: setup +98.0 ps, hold +8.4 ps<br>flat, functional: SS setup +63.5 ps, SS hold +20.4 ps, FF hold +6.7 ps<br>flat, shift: SS hold +20.4 ps, FF hold +6.7 ps | slice: setup +43.0 ps, hold +6.2 ps<br>top: setup +97.5 ps, hold +8.4 ps<br>flat, functional: +64.3, +20.4, +6.7 ps<br>flat, shift: +20.4, +6.7 ps | 1 GHz (1.000 ns)<br>slice: setup +34.7 ps, hold +6.2 ps<br>top: setup +18.4 ps, hold +13.5 ps<br>flat, functional: SS setup +9.8 ps, SS hold +22.9 ps, FF hold +9.6 ps<br>flat, shift: +22.9, +9.6 ps | slice: setup +104.3 ps, hold +7.7 ps<br>top: setup +111.5 ps, hold +9.3 ps<br>flat, functional: SS setup +92.3 ps, SS hold +23.6 ps, FF hold +2.8 ps<br>flat, shift: +23.6, +2.8 ps | R7 |
| lookups per slice | at least 2.4 G/s | 3.401 G/s (`bench_glookups_per_s`) | 3.401 G/s | 4.0 G/s (C0 goal 2.83 G/s) | 2.551 G/s (goal 2.4 G/s) | R7 |
| slice cells | about 26,000 (ceiling 52,000 x 1.5) | 27,223 synthesized, 4,803.9 um2 routed | unchanged (B0 uses spares) | 26,403 synthesized, 4,685.5 um2 routed | 23,728 synthesized, 4,384.9 um2 routed | R7 |
| top cells | about 14,000 (ceiling 28,000 x 1.5) | 13,499 synthesized | unchanged | 13,442 synthesized | 12,954 synthesized | R7 |
| outline | at most 12,183 um2 (slice) and 116,413 um2 (top), locked at RTL freeze | slice 106.92 x 113.94 um (12,182.46 um2), top 457.704 x 254.34 um (116,412.44 um2) | unchanged | A0's at both levels, with the top's ports, pins, pin order and outline held to A0's routed top (`frozen`) | D0's goals 10,400 um2 and 103,000 um2, slice 80.19 x 129.06 um (10,349 um2), top 335.934 x 297.00 um (99,772 um2) | R7 |
| clock insertion | every `clk` and `ring_clk` flop and macro pin within 595 ps of its port late-derated, `clk` 510 to 566 ps, derated skew within 100 ps | `clk` 523.8 to 547.0 ps over 56,216 pins, 584.4 ps late-derated, skew 23.2 ps physical and 83.7 ps derated<br>`ring_clk` 526.1 to 538.1 ps, 573.2 ps late-derated, 71.9 ps derated (`make clock-window`) | `clk` 584.7 ps and `ring_clk` 573.2 ps late-derated, skew 84.0 and 71.9 ps derated | `clk` 519.3 to 546.8 ps over 56,226 pins, 584.0 ps late-derated, skew 27.4 ps physical and 88.5 ps derated<br>`ring_clk` 525.5 to 542.6 ps, 578.1 ps late-derated, 78.6 ps derated | `clk` aimed at 510 to 555 ps, 517.6 to 537.2 ps over 52,256 pins, 575.6 ps late-derated, skew 19.6 ps physical and 74.3 ps derated<br>`ring_clk` 523.3 to 531.1 ps, 564.4 ps late-derated, 61.7 ps derated | R7 |
| SLVT share | at most 35% of cells | slice 1.2%, top 10.5%, block 2.0% (`make check-top`) | unchanged | slice 1.2%, top 10.8%, block 2.2% | slice 0.6%, top 11.7%, block 1.5% | R7 |
| spares | about 2% of cell area, every flop within 25 um | slice 2.31%, farthest flop 13.7 um<br>top 2.05% of the routed top's cells, 17.1 um, 7 groups by the merge's drop logic and 6 by `DROP_COUNT` | 60 spare cells used in the slice, 19 at the top | slice 2.32%, farthest flop 13.8 um<br>top 1.95%, 17.7 um, 7 groups by the drop logic and 6 by `DROP_COUNT` | slice 2.11%, farthest flop 15.1 um<br>top 2.22%, 20.9 um, 8 groups by the drop logic and 6 by `DROP_COUNT` | R7 |
| static IR drop | 2% per rail, 0.5% in the slice and 1.5% in the top | slice 0.195% `VDD`, 0.231% `VSS`<br>top 1.169% `VDD`, 1.260% `VSS`<br>summed 1.364% and 1.491% (`make ir-sum`) | slice as A0<br>top 1.173% `VDD`, 1.264% `VSS`<br>summed 1.367% and 1.495% | slice 0.340% `VDD`, 0.238% `VSS`<br>top 1.217% `VDD`, 1.311% `VSS`<br>summed 1.557% and 1.549% | slice 0.211% `VDD`, 0.373% `VSS`<br>top 1.259% `VDD`, 1.285% `VSS`<br>summed 1.470% and 1.658% | R7 |
| power | (no limit) | whole block 193.3 mW at the typical corner on the workload, each slice 23.25 mW (16.0 mW of it the macros) | slice 23.33 mW<br>whole block 193.9 mW | whole block 202.2 mW, each slice 24.19 mW (16.0 mW of it the macros) | whole block 150.1 mW, each slice 17.97 mW (12.0 mW of it the six macros) | R7 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20, the survivors proved equal at the lane's ports (`make mutant-proofs`) | the same | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20, the survivors proved (`make mutant-proofs-c0`) | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 20 of 20, the two survivors proved equal at the lane's ports (`make mutant-proofs-d0`) | R7, R8 (D0 top), B3, CB1, DB3, B6 |
| pointer to pick, each lane | at least 200 ps setup slack for the B0 change | 465.1 to 501.5 ps (`make paths-slice`) | 396.7 to 456.4 ps<br>the new pointer loop 210.0 to 285.8 ps (`make paths-slice-b0`) | 229.4 to 274.9 ps at 1.000 ns (`make STEPPING=c0 paths-slice`) | 460.0 to 485.3 ps (`make STEPPING=d0 paths-slice`) | R7 |
| metal-only change | only V1 and above change, with no cell added, removed, resized or moved | - | layer XOR below V1: 0 differences on 39 layers at both levels<br>`frozen` and the four cell goals met at both levels | - (full-layer stepping) | - (new layout) | R7 |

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
| `make signoff` | all four steppings built to GDS and signed off at both levels, with the own checks of each (102 minutes in R7) |
| `make STEPPING=c0 ...`, `make STEPPING=d0 ...` | the same targets for C0 or D0, into folders ending in `_c0` or `_d0` |
| `make place-slice`, `make place-top` | synthesis through placement of each level |
| `make route-slice`, `make final-slice`, `make final-top` | clock tree, routing and GDS, with the slices merged into the top |
| `make own-checks`, `make own-checks-b0` | the project's own checks, each with a `-fault` target that must fail |
| `make handoff`, `make check-handoff` | the hand-off views of every stepping and level in `build/handoff/`, and their check |
| `make sweep-probe`, `make bench-trace` | the probe of the sweep's table check and the testbench trace against release 1.2.2, each with a `-fault` target (B4, B5) |
| `make pictures` | the layout pictures in `runs/images/` |

Every target and the steps of CI are described in `doc/integration.rst`
under Build targets. B0 is still made by its metal-only ECO (`eco/b0/`),
now from the new A0 layout, so no ECO script or patch of the earlier
layouts is left unused. The testbench trace rules of release 1.2.2, which
compared with release 1.2.1, run at commit 2243c33.
On a clean clone of 271432c with an empty home folder, `.ci/run` exited 0
in 14 minutes, alone on the machine. The later commit changes only this
sentence.

## Open items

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
