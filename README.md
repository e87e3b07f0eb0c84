# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 and comes in two speed grades. The 850 MHz
grade is the released product. A 1.0 GHz grade of revision A in the same
outline is being built and is not yet signed off.

![final layout of revision A in run 30, release 1.3, spare groups ringed](runs/r13_final.png)

## Status

Release 1.3 is commit a6e1486 (run 30, record runs/r13_power.rst) and signs
off both revisions at 850 MHz. One clean `make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record` of that commit, with the locked limits and testbench
beside it and nothing copied in, gave SIGNOFF PASS for `cp_parser` (28
checks passed, 59.2 mW) and for `cp_parser_eco`, the metal-only revision B
(28 checks passed, 59.1 mW), but its exit status was not captured and its
log ends without make's error line. Release 1.4 is the 1.0 GHz grade
(configuration signoff/cp_parser_1ghz.toml, limits
signoff/cp_parser_1ghz.limits.toml, `make grade-1ghz`) and is in progress,
and revision B at 1.0 GHz is not part of it. The grade is not signed off:
its first three attempts (runs 31 to 33, runs/r14_grade.rst) reached global
routing at -147.9 ps, -168.9 ps and -194.1 ps and were not routed in
detail. The
commits after a6e1486 turn on no setting of the 850 MHz product, whose
constraints write out as before, but the product has not been rebuilt on
them beyond `make check`, whose placement of commit e4be46b repeated run
30's figures.

## Targets and results

Revision B has its own configuration (signoff/cp_parser_eco.toml) and is a
metal-only change on revision A's spare cells. An entry of n/a marks a target
that does not apply to that revision or was not measured for it. The figures
of earlier releases are in the records listed under Releases.

| target | required | 850 MHz, revision A (run 30) | 850 MHz, revision B (run 30) | 1.0 GHz grade | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | not built | run 30, sign-off |
| core clock, final | setup and hold met at SS, TT and FF | setup +7.4 ps at SS (+206.2 ps at TT, +246.2 ps at FF); hold +8.9 ps at FF, +15.7 ps at TT, +27.9 ps at SS; clock-gating checks of the 39 gates +17.6 ps setup at SS and +63.8 ps hold at FF | setup +7.4 ps at SS, hold +8.9 ps at FF | not built | run 30, sign-off |
| utilization | no bound | 58.4% final (6,390 um2 of cells, 46,977 cells) | as revision A | not built | run 30, sign-off |
| frozen (revision B) | base layers (cells, places, fill), clock tree, pins, pin order, outline | n/a | 0 changes each | not built | run 30, sign-off |
| equivalence (revision B) | the resynthesized revision B RTL | n/a | 451 of 451 outputs, 5,658 of 5,658 registers, 1,860 of 1,860 memory inputs proved equal | not built | run 30, sign-off |
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps (1.0 GHz: 5% of 1000 ps) | -7.3 ps (hold -3.7 ps at FF) | n/a | -34.2 ps (run 32) | run 30, run 32, flow |
| core clock, slow corner, global route | no bound | -110.5 ps, TNS -3.34 ns before repair, +0.6 ps after its two repair passes; hold met with 29 hold buffers after the tree's 1,996 | n/a | -182.8 ps before repair, -168.9 ps (TNS -2.2 ns) as written; hold +9.7 ps with the tree's 1,816 hold buffers (run 32) | run 30, run 32, flow |
| header loop (revision B) | one cycle at 850 MHz | n/a | offset loop +86.8 ps at SS; new paths +429.9 ps setup or more and +36.1 ps hold or more | not built | run 30, flow extraction |
| layers (revision B) | metal only | n/a | M1 to M7 and V1 to V6 touched; M8, M9, V7 and V8 unchanged | not built | run 30, flow log and sign-off frozen |
| cells (revision B) | at most 400 added or moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 25 rewired (7 spares, 8 enable-pin cells, 8 tie cells, the read-back load and a chain neighbour) | not built | run 30, ECO count and sign-off goals |
| nets (revision B) | no bound | n/a | 19 routed again, 29 with changed wires; the two clock nets among them are the leaf that the new register joins and a tree net beside it whose connections stay unchanged (frozen clock tree) | not built | run 30, ECO count |
| header rate | at least 1.0 per cycle (revision B also with `FILL_EN` set and over all-ones headers) | 1.00 | 1.00 and 1.00 | not built | bench, run 30 (revision A: test=workload) |
| payload rate | at least 4.0 dwords per cycle | 4.01 | n/a | not built | bench, test=workload, run 30 |
| register-write rate | at least 2.0 per cycle | 2.00 | n/a | not built | bench, test=workload, run 30 |
| register-bus latency | at most 8 cycles | 8 | n/a | not built | bench, test=workload, run 30 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | n/a | not built | bench, test=all_streams, 100 seeds |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | n/a | not built | run 30 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%), by the design's own bench | n/a | not built | run 30 |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 54.0% at the floorplan | as revision A | not built | run 30 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 51.8 ps at TT; port-register skew 55.7 ps at SS (0 of 694 over); mean insertion 378.2 ps at SS; 12 memory gates, each memory's clock 62.8 to 68.3 ps after its gate | n/a | not built | run 30 |
| slew | 320 ps at every pin | passes at every corner and mode | n/a | not built | run 30 |
| routing | clean, no router marker | router 0 markers; the ECO stage's 494 changed nets 0 at its first attempt; signoff routing passes | 0 markers at the first attempt, 21 minutes of detailed routing at 12 threads | not built | run 30 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | n/a | not built | run 30 |
| DRC | no class beyond a stock block's | passes | n/a | not built | run 30 |
| static IR drop | within 3% per rail | 1.35% on VDD, 1.26% on VSS | 1.37% and 1.27% | not built | run 30 |
| power | at most 70.0 mW on the workload at TT | 59.2 mW (run 26: 81.9 mW), an estimate on the memories' typical-only models | 59.1 mW (run 26: 82.2 mW) | not built | run 30 |
| spare cells | groups within 40 um of every cell and 20 um of every cell of the fence | 42 groups, 546 cells, 58.8 um2 (0.92% of the final cell area); every cell within 31.3 um and every fenced cell within 13.3 um of a group's point | n/a (layout check not run) | not built | run 30, make check-layout |
| SLVT share | at most 35% of cells | 2.3% (1,092 of 46,977 cells) | n/a (layout check not run) | not built | run 30, make check-layout |
| scan shift | every chain | 9 chains pass | 9 chains pass | not built | run 30, make scan-shift |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 0 of 7,489 tree pins over at SS, TT and FF in both modes; worst 58.1 ps at SS, 51.8 ps at TT, 49.4 ps at FF, all at `queue[0].prefetch.filled_at_release` | 0 of 7,490 tree pins over, worst 58.1 ps at SS | not built | run 30, make clock-slew |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | passes on its sources | not built | run 30, make four-state |

## Releases

| release | commit | run | change | record |
|---|---|---|---|---|
| 1.4 | in progress | | the 1.0 GHz grade of revision A | |
| 1.3 | a6e1486 | 30 | each memory's clock gated in its idle cycles, 59.2 mW against the 70 mW limit | runs/r13_power.rst |
| 1.2 | abb1245 | 26 | spare groups in revision A, revision B a metal-only change on them | runs/r12_spares.rst |
| 1.1 | 9e916b7 | 23 | both revisions and every project script pass, revision B an all-layer change | runs/r11_designed_tree.rst |
| 1.0 | 71f8919 | 22 | first release, its tree 100 pins over the clock-path limit (worst 137.0 ps) | runs/r10_release.rst |

The release history in runs/ gives the changes of each release and the runs
before it.

## Open items

signoff/pending is empty, and none of the weaknesses of release 1.3 below is
a failed check. Details are in runs/r13_power.rst (Open after release 1.3).

* The clock slew at `queue[0].prefetch.filled_at_release` is 58.1 ps at SS
  against 60, and the port-register skew 55.7 ps against 58.8.
* Setup at SS is +7.4 ps.
* No check reads a cell's orientation against its row except the flow's
  stop on spare cells (FLW-0308).
* The layout check reads revision B's layout since commit 62f5420 (`make
  revision-b-check-layout`, part of `make signoff`). It passed on run 30's
  revision B outside `make signoff`; no full run has used it yet.
* Four mutants survive the design's own bench (one in control) while the
  testbench is locked.
* Register clock gating, hold buffers traced to their cause, downsizing and
  a shallower tree were not built (specification, Power). Queue 0's gate
  could save 1.2 mW more on an exact enable that its read request cannot
  give in time.
* The 1.0 GHz grade is not signed off and has no routed layout. Its best
  global route (run 32, TNS -2.2 ns) misses by 168.9 ps on the path from
  the header loop to queue 4's read register, by 59.1 ps from
  `header_loop.loaded` and by 36.2 ps on three gate enables. In runs 32
  and 33 each global-route repair reached about -50 ps and the legalization
  after it undid that on the paths that cross the die to the queues and
  trackers. Its tree reads 61.5 ps of clock slew at the AXI capture gate.
  Details and the next measures are in runs/r14_grade.rst.
* The 850 MHz product and revision B have not been rebuilt on the commits
  after a6e1486.

## Using it

The test command, which CI runs through `.ci/run`, is

    make check

It runs `signoff run signoff/cp_parser.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database,
the floorplan check, a comparison of design_1ghz.json with the file that
design.json generates, and `signoff run --early` of the 1.0 GHz grade's
configuration on the product's placed database, which holds the grade's
constraints in both modes to its limits. `make signoff` rebuilds every result from a clean
checkout to GDS and runs the whole sign-off.

`make release` then runs `signoff run --release` on each configuration on
the build that `make signoff` left. `make memory-gate-probe` breaks a
queue's and a bank's memory-gate enable in copies of the sources and
expects the testbench to fail on the wrappers' assertion, and
`scripts/power_breakdown.py build/signoff/full` tabulates a sign-off run's
power by group and by memory. `make clock-reach` tabulates the reach
of one clock buffer that the clock tree is designed to, and `make
spare-reach` the delay that a spare adds at a distance from its path.

`make grade-1ghz` builds the 1.0 GHz grade into build/grade_1ghz and runs
its sign-off and the project's scripts on it; `make grade-1ghz-release` and
`make grade-1ghz-views` follow it as `make release` and `make views` do for
the product (doc/flow.rst, Speed grades).

Tools needed: the `signoff` command, Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and jq (ImageMagick
for the layout pictures), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sram/ holds the macro models |
| model/ | reference model |
| tb/ | self-checking top-level testbench |
| tests/ | own tests: crossing unit test, four-state and scan shift simulations |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review, description of the flow |
| runs/ | run table, records, release history |
| scripts/ | own checks |
