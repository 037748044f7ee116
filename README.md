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

The routed A0 top level of release 1.6 (L4), with slices 0 to 3 along the south edge, slices 4 to 7 mirrored along the north, the spine between them and the port strips on both die edges.

## Steppings and releases

Each run named below has its record, with its commit, in `runs/`.

| level | stepping | sign-off | runs |
| --- | --- | --- | --- |
| `lb_slice` | A0 | SIGNOFF PASS | L2, R12 |
| `freeland_lb` | A0 | SIGNOFF PASS | L4, R12 |
| `lb_slice_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | L2, R12 |
| `freeland_lb_b0` | B0 | SIGNOFF PASS, no cell added, removed, resized or moved | L4, R12 |
| `lb_slice_c0` | C0 | SIGNOFF PASS at 1 GHz | L2, R12 |
| `freeland_lb_c0` | C0 | SIGNOFF PASS at 1 GHz, ports, pins and outline held to A0's routed top | L4, R12 |
| `lb_slice_d0` | D0 | SIGNOFF PASS | L2, R12 |
| `freeland_lb_d0` | D0 | SIGNOFF PASS, its two surviving mutants proved equal at the lane's ports | L4, B7, R12 |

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
| 1.4 | eded161 | not signed off: SIGNOFF PASS at all eight levels over two runs (R9, R10), but C0's top missed the clock window in the own check | a field updated before the first pass after a reset is aged within `2T + 46` cycles too (B7); every level laid out again, with the A0 slice holding its outline (L2); one net of the A0 top rerouted by a scripted route repair |
| 1.5 | c31e21d | A0, B0, C0 and D0 signed off (R11) | the tops laid out again with the slices' clock branches spaced from other wires, so that C0 keeps the clock window; C0 repairs on the global routes after the clock aim (L3); the route repair of release 1.4 no longer needed |
| 1.6 | 45c0eac | A0, B0, C0 and D0 signed off (R12) | the slices' abstracts cover their supply grid beyond the outline, so that the top's router keeps its spacing from it, and the tops are laid out again; release 1.5's A0, B0 and C0 tops each held an M3 gap of 14 nm there (L4); sign-off also runs an own deck that measures M1 to M3 spacing at every edge over the whole die |

Since release 1.4 a field is aged between `T + 2` and `2T + 46` cycles after
its last update, `T` being `SWEEP_PERIOD`, from the first pass after a reset
on (B7). Releases 1.3 and 1.3.1 already kept that bound from the second pass
on (B5), but kept a field updated before the first pass up to `2T + 2,063`
cycles. The history of each release
and the state of each item are kept in the integration notes under Release
history.

## Targets and results

Each figure comes from R12, `make signoff` on a clean clone of 45c0eac
(release 1.6), unless the last column names an earlier run. Setup is at the
slow corner (SS) and sign-off's hold at the fast corner (FF), which is the
worse one at every level. The flat figures are of both levels timed flat
from their routed netlists and parasitics (`make flat-timing`).

| target | specification | A0 | B0 | C0 (1 GHz) | D0 (three lanes) | run |
| --- | --- | --- | --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) | slice: setup +45.5 ps, hold +6.3 ps<br>top: setup +39.5 ps, hold +6.1 ps<br>flat, functional: SS setup +33.2 ps, SS hold +27.0 ps, FF hold +5.2 ps<br>flat, shift: SS hold +27.0 ps, FF hold +5.2 ps | slice: setup +44.9 ps, hold +6.3 ps<br>top: setup +39.5 ps, hold +6.1 ps<br>flat, functional: +33.2, +27.0, +5.3 ps<br>flat, shift: +27.0, +5.3 ps | 1 GHz (1.000 ns)<br>slice: setup +26.4 ps, hold +4.3 ps<br>top: setup +13.4 ps, hold +4.6 ps<br>flat, functional: SS setup +13.4 ps, SS hold +26.1 ps, FF hold +8.8 ps<br>flat, shift: +26.1, +8.8 ps | slice: setup +141.7 ps, hold +6.8 ps<br>top: setup +133.0 ps, hold +7.8 ps<br>flat, functional: SS setup +123.1 ps, SS hold +19.9 ps, FF hold +7.2 ps<br>flat, shift: +19.9, +7.2 ps | R12 |
| lookups per slice | at least 2.4 G/s | 3.401 G/s (`bench_glookups_per_s`) | 3.401 G/s | 4.0 G/s (C0 goal 2.83 G/s) | 2.551 G/s (goal 2.4 G/s) | R12 |
| slice cells | about 26,000 (ceiling 52,000 x 1.5) | 26,505 synthesized, 4,694.8 um2 routed | unchanged (B0 uses spares) | 26,541 synthesized, 4,796.4 um2 routed | 23,875 synthesized, 4,366.8 um2 routed | R12 |
| top cells | about 14,000 (ceiling 28,000 x 1.5) | 13,294 synthesized | unchanged | 13,343 synthesized | 13,045 synthesized | R12 |
| outline | at most 12,183 um2 (slice) and 116,413 um2 (top), locked at RTL freeze | slice 106.92 x 113.94 um (12,182.46 um2), top 457.704 x 254.34 um (116,412.44 um2), held by the flow since L2 | unchanged | A0's at both levels, with the top's ports, pins, pin order and outline held to A0's routed top (`frozen`) | D0's goals 10,400 um2 and 103,000 um2, slice 80.19 x 129.06 um (10,349 um2), top 335.934 x 297.00 um (99,772 um2) | R12 |
| clock insertion | every `clk` and `ring_clk` flop and macro pin within 595 ps of its port late-derated, `clk` 510 to 566 ps, derated skew within 100 ps | `clk` 519.3 to 534.1 ps over 56,216 pins, 570.5 ps late-derated, skew 14.8 ps physical and 76.8 ps derated<br>`ring_clk` 527.6 to 534.8 ps, 570.3 ps late-derated, 66.4 ps derated (`make clock-window`) | `clk` 570.5 ps and `ring_clk` 570.4 ps late-derated, skew 76.5 and 66.4 ps derated | `clk` 513.6 to 542.6 ps over 56,226 pins, 580.3 ps late-derated, skew 29.0 ps physical and 84.5 ps derated<br>`ring_clk` 527.3 to 533.3 ps, 568.1 ps late-derated, 67.4 ps derated | `clk` aimed at 510 to 555 ps, 524.1 to 540.2 ps over 52,256 pins, 577.7 ps late-derated, skew 16.1 ps physical and 69.4 ps derated<br>`ring_clk` 526.7 to 530.7 ps, 566.2 ps late-derated, 58.7 ps derated | R12 |
| SLVT share | at most 35% of cells | slice 1.4%, top 4.9%, block 1.7% (`make check-top`) | unchanged | slice 0.8%, top 17.4%, block 2.4% | slice 1.1%, top 10.1%, block 1.8% | R12 |
| spares | about 2% of cell area, every flop within 25 um | slice 2.32%, farthest flop 13.7 um<br>top 2.08% of the routed top's cells, 17.2 um, 7 groups by the merge's drop logic and 7 by `DROP_COUNT` | 60 spare cells used in the slice, 19 at the top | slice 2.32%, farthest flop 13.5 um<br>top 1.92%, 17.4 um, 7 groups by the drop logic and 6 by `DROP_COUNT` | slice 2.11%, farthest flop 15.4 um<br>top 2.22%, 21.0 um, 8 groups by the drop logic and 6 by `DROP_COUNT` | R12 |
| static IR drop | 2% per rail, 0.5% in the slice and 1.5% in the top | slice 0.192% `VDD`, 0.230% `VSS`<br>top 1.153% `VDD`, 1.243% `VSS`<br>summed 1.345% and 1.473% (`make ir-sum`) | slice as A0<br>top 1.156% `VDD`, 1.246% `VSS`<br>summed 1.348% and 1.477% | slice 0.224% `VDD`, 0.272% `VSS`<br>top 1.238% `VDD`, 1.335% `VSS`<br>summed 1.462% and 1.606% | slice 0.216% `VDD`, 0.234% `VSS`<br>top 1.257% `VDD`, 1.282% `VSS`<br>summed 1.473% and 1.516% | R12 |
| power | (no limit) | whole block 190.8 mW at the typical corner on the workload, each slice 22.95 mW (16.0 mW of it the macros) | slice 23.02 mW<br>whole block 191.4 mW | whole block 205.6 mW, each slice 24.61 mW (16.0 mW of it the macros) | whole block 149.7 mW, each slice 17.92 mW (12.0 mW of it the six macros) | R12 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20, the survivors proved equal at the lane's ports (`make mutant-proofs`) | the same | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 19 of 20, the survivors proved (`make mutant-proofs-c0`) | slice 30 of 30 and 20 of 20<br>top 28 of 30 and 20 of 20, the two survivors proved equal at the lane's ports (`make mutant-proofs-d0`) | R12, B3, CB1, DB3 |
| pointer to pick, each lane | at least 200 ps setup slack for the B0 change | 396.0 to 412.4 ps (`make paths-slice`) | 299.9 to 326.6 ps<br>the new pointer loop 139.2 to 168.8 ps (`make paths-slice-b0`) | 261.7 to 329.4 ps at 1.000 ns (`make STEPPING=c0 paths-slice`) | 444.7 to 508.6 ps (`make STEPPING=d0 paths-slice`) | R10, on the slices that R12 rebuilt byte for byte |
| metal-only change | only V1 and above change, with no cell added, removed, resized or moved | - | layer XOR below V1: 0 differences on 39 layers at both levels<br>`frozen` and the four cell goals met at both levels | - (full-layer stepping) | - (new layout) | R12 |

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
| `make signoff` | all four steppings built to GDS and signed off at both levels, with the own checks of each (138 minutes alone in R11 and 3 hours 53 minutes in R12 beside other runs, from an empty `build/`) |
| `make STEPPING=c0 ...`, `make STEPPING=d0 ...` | the same targets for C0 or D0, into folders ending in `_c0` or `_d0` |
| `make place-slice`, `make place-top` | synthesis through placement of each level |
| `make route-slice`, `make final-slice`, `make final-top` | clock tree, routing and GDS, with the slices merged into the top |
| `make own-checks`, `make own-checks-b0` | the project's own checks, each with a `-fault` target that must fail |
| `make handoff`, `make check-handoff` | the hand-off views of every stepping and level in `build/handoff/`, and their check |
| `make sweep-probe`, `make bench-trace` | the probe of the sweep's table check and the testbench trace against release 1.2.2, each with a `-fault` target (B4, B5) |
| `make pictures` | the layout pictures in `runs/images/` |

Every target and the steps of CI are described in `doc/integration.rst`
under Build targets. B0 is still made by its metal-only ECO (`eco/b0/`)
from the current A0 layout. The route repair that rerouted one net of
release 1.4's A0 top (`eco/route_repair/`) is not needed by the current
layout and is outside the build and CI; it runs at commit eded161. The
testbench trace rules of release 1.2.2, which compared with release 1.2.1,
run at commit 2243c33. The hand-off views of all eight levels were packed
and checked on release 1.6's layouts, in the main clone at f050479 whose
eight GDS files have R12's sums (`make handoff check-handoff
check-handoff-fault`, 18 checks a folder, none failed, and the fault case
failed 7 of 18). On a clean clone of f050479 with an empty home folder,
`.ci/run` exited 0 in 26 minutes, beside R12. The later commits change only
records and documents.

Sign-off's `drc` runs the flow's KLayout deck on a sample of a die's
windows, and that deck's M1 to M3 spacing rules drop every marker that
touches an edge of 36 nm or less. Each sign-off configuration therefore
also names the project's own deck, `signoff/metal_gaps.drc`, under
`decks.own`: it measures the kit's 18 nm between any two M1, M2 or M3
edges over the whole die, and sign-off reports its markers as `drc` items
(none at any level in R12). `make check-metal-gaps-fault`, in CI and the own
checks, shows it marking planted 17 nm gaps. The larger spacings that the
kit sets at short edges, and every other rule, are still judged on the
drawn windows only.

## Open items

- No build of the C0 top reached a first global route free of overflow before
  the router's extra iterations, as the plan asked (CT1); the current layout
  overflows by 441 tracks on 351 edges there (L4).
- The D0 top's first global route overflows by 2 tracks on 2 edges after the
  router's first maze round, where DT1's build had none; the first extra
  iteration clears it (L4).

The weaknesses that stay as they are, for each stepping, are listed in the
integration notes under Open items and weaknesses. The mutant proofs (B3,
CB1, DB3) were not run again: the survivors are the same, and the proofs
read only the lane's files, which have not changed since DB3. The reference
model and testbench are locked as release 1.4 holds them, and every sign-off
run of R12 compared them with the lock. signoff/pending is empty.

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
| `eco/route_repair/` | the route repair of release 1.4's A0 top, outside the build and CI (runs at eded161) |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | inputs of the own checks, mutant proofs, status register check and testbench trace |
| `scripts/` | the project's own checks and the macro Liberty copy |
