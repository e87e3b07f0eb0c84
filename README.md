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

![final layout of revision A in run 36 (the same picture as run 35), spare groups ringed](runs/r15_run35_final.png)

## Status

Release 1.3.1 is commit c9f293d (run 36, record runs/r15_defects.rst).
It is release 1.3 (commit a6e1486, run 30, record runs/r13_power.rst) with
three defects mended: a disabled context was not stopped
inside a packet, register writes could leave up to 15 cycles after their
line's earliest read slot, and the 1.0 GHz grade's shift mode kept the 850
MHz crossing bound. Each has a test that fails before the mend (record
runs/r15_defects.rst).

Run 36 is one uninterrupted `make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record` of commit c9f293d in a clean clone (exit status 0),
and both revisions of the mended design sign off on it. Revision A gives
SIGNOFF PASS (28 checks), setup +10.4 ps at SS, hold +7.0 ps at FF, 59.2
mW, and passes the clock slew script (worst tree pin 55.1 ps at SS, limit
60), scan shift, the layout check and four-state. Revision B, a metal-only
change on it (0 cells added or moved, 7 spares), gives SIGNOFF PASS (28
checks), setup +10.4 ps, hold +7.0 ps, and passes scan shift, its clock
slew script, its layout check (chains 692 to 693) and four-state (run by
`make revision-b-four-state` of commit 792222f in the same clone, after
`make signoff`). `make release` then gives SIGNOFF PASS for both
configurations (29 checks each), `make views` writes and reads back the
hand-off views of each revision, and `make pin-order` on each gives the
committed pin orders.
signoff/pending is empty. Every sign-off figure of run 36 equals run 35's,
the run that first gave them (runs/r15_defects.rst, Run 35 and Run 36), and
runs/signoff.csv holds them.
The release 1.4 work on the 1.0 GHz grade (runs 31 to 33,
runs/r14_grade.rst) stopped at global routing on the RTL before these mends
and is not signed off; revision B at 1.0 GHz is not part of it.

## Targets and results

Revision B has its own configuration (signoff/cp_parser_eco.toml) and is a
metal-only change on revision A's spare cells. An entry of n/a marks a target
that does not apply to that revision or was not measured for it. The figures
of earlier releases are in the records listed under Releases. The figures
below come from run 36's sign-off of both revisions and its scripts, and
equal run 35's (Run 35 and Run 36 in runs/r15_defects.rst).

| target | required | 850 MHz, revision A (run 36) | 850 MHz, revision B (run 36) | 1.0 GHz grade | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | not built | run 36, sign-off |
| core clock, final | setup and hold met at SS, TT and FF | setup +10.4 ps at SS (+174.3 ps at TT, +214.1 ps at FF); hold +7.0 ps at FF, +16.2 ps at TT, +24.8 ps at SS | setup +10.4 ps at SS, hold +7.0 ps at FF | not built | run 36, sign-off |
| utilization | no bound | 58.6% final (6,453 um2 of cells, 47,517 cells) | as revision A | not built | run 36, sign-off |
| frozen (revision B) | base layers (cells, places, fill), clock tree, pins, pin order, outline | n/a | 0 changes each | not built | run 36, sign-off |
| equivalence (revision B) | the resynthesized revision B RTL | n/a | 451 of 451 outputs, 5,662 of 5,662 registers, 1,860 of 1,860 memory inputs proved equal | not built | run 36, sign-off |
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps (1.0 GHz: 5% of 1000 ps) | +7.6 ps (hold -4.0 ps at FF) | n/a | -34.2 ps (run 32, RTL before the mends) | run 36, run 32, flow |
| core clock, slow corner, global route | no bound | -152.4 ps, TNS -32.7 ns before repair, -18.7 ps on one endpoint after its two repair passes | n/a | -168.9 ps, TNS -2.2 ns (run 32) | run 36, run 32, flow |
| header loop (revision B) | one cycle at 850 MHz | n/a | offset loop +50.1 ps at SS; new paths +505.0 ps setup or more and +22.1 ps hold or more | not built | run 36, flow extraction |
| layers (revision B) | metal only | n/a | M1 to M7 and V1 to V6 touched; M8, M9, V7 and V8 unchanged | not built | run 36, flow log and sign-off frozen |
| cells (revision B) | at most 400 added or moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 7 spares used; 19 nets routed again | not built | run 36, ECO count and sign-off goals |
| header rate | at least 1.0 per cycle (revision B also with `FILL_EN` set and over all-ones headers) | 1.00 | 1.00, with `FILL_EN` set 1.00 and over all-ones headers 1.00 | not built | bench, run 36 (revision A: test=workload) |
| payload rate | at least 4.0 dwords per cycle | 4.01 | n/a | not built | bench, test=workload, run 36 |
| register-write rate | at least 2.0 per cycle | 2.00 | n/a | not built | bench, test=workload, run 36 |
| register-bus latency | at most 8 cycles | 8 on the workload; 8 on every write of a header line at AXI latencies of 6 to 150 cycles, 6 to 8 on the first packet after an enable | n/a | not built | bench (test=workload) and extra bench (test=regbus_latency), run 36 |
| disabled context | stops at once and nothing of its new ring feeds the cut packet (interface manual, CP_CTRL) | 16 of 16 cases pass | as revision A (its sources) | not built | extra bench, tests disable_partial and disable_long, run 36 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches (run 30; the RTL change leaves the switch path alone, not measured again) | n/a | not built | bench, test=all_streams, 100 seeds, run 30 |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | n/a | not built | run 36 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90.0%), 19 of 20 (95.0%), by the design's own bench | n/a | not built | run 36 |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 54.1% at the floorplan | as revision A | not built | run 36 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 31.8 ps at TT; port-register skew 54.1 ps at SS (0 of 694 over); mean insertion 356.6 ps at SS | n/a | not built | run 36 |
| slew | 320 ps at every pin | passes at every corner and mode (worst 285.9 ps) | n/a | not built | run 36 |
| routing | clean, no router marker | router 0 markers; the clock round's 6 nets and the ECO stage's 119 repaired nets 0 at their first attempt; signoff routing passes | 0 markers at the first attempt | not built | run 36 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | n/a | not built | run 36 |
| DRC | no class beyond a stock block's | passes | n/a | not built | run 36 |
| static IR drop | within 3% per rail | 1.34% on VDD, 1.25% on VSS | 1.36% and 1.27% | not built | run 36 |
| power | at most 70.0 mW on the workload at TT | 59.2 mW, an estimate on the memories' typical-only models | 59.1 mW | not built | run 36 |
| spare cells | groups within 40 um of every cell and 20 um of every cell of the fence | 41 groups, 533 cells, 57.4 um2 (0.89% of the final cell area); every cell within 34.7 um and every fenced cell within 13.3 um of a group's point | 41 groups, 7 spare cells in use | not built | run 36, make check-layout |
| SLVT share | at most 35% of cells | 4.0% (1,889 of 47,517 cells) | 4.0% (1,889 of 47,517 cells) | not built | run 36, make check-layout |
| scan shift | every chain | 9 chains pass (core chains 692 to 693 flops) | 9 chains pass (core chains 692 to 693 flops) | not built | run 36, make scan-shift and check-layout |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | passes: worst 55.1 ps at SS at `clkbuf_2_1_0_clk_split/A` (49.5 ps at TT, 47.7 ps at FF), 0 of 7,397 tree pins over | passes | not built | run 36, make clock-slew |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | passes (600 cycles) on the patched sources, `make revision-b-four-state` of 792222f after run 36 | not built | run 36, make four-state and make revision-b-four-state |

## Releases

| release | commit | run | change | record |
|---|---|---|---|---|
| 1.4 | in progress | | the 1.0 GHz grade of revision A | |
| 1.3.1 | c9f293d | 36 | release 1.3 with three defects mended (a disabled context stopped inside a packet, register writes within 8 cycles, the grade's shift bound); both revisions sign off and pass `make release` | runs/r15_defects.rst |
| 1.3 | a6e1486 | 30 | each memory's clock gated in its idle cycles, 59.2 mW against the 70 mW limit | runs/r13_power.rst |
| 1.2 | abb1245 | 26 | spare groups in revision A, revision B a metal-only change on them | runs/r12_spares.rst |
| 1.1 | 9e916b7 | 23 | both revisions and every project script pass, revision B an all-layer change | runs/r11_designed_tree.rst |
| 1.0 | 71f8919 | 22 | first release, its tree 100 pins over the clock-path limit (worst 137.0 ps) | runs/r10_release.rst |

The release history in runs/ gives the changes of each release and the runs
before it.

## Open items

signoff/pending is empty.

* The grade (release 1.4) is not rebuilt on the mended RTL; its best global
  route is run 32's (-168.9 ps, TNS -2.2 ns), details and next measures in
  runs/r14_grade.rst.
* Revision B's four-state simulation is part of `make revision-b` from
  commit 680390f on; run 36's `make signoff` (c9f293d) did not hold it, and
  it ran afterwards in the same clone.
* No check reads a cell's orientation against its row except the flow's
  stop on spare cells (FLW-0308).
* Three mutants survive the design's own bench and one in control, while
  the testbench is locked.
* Register clock gating, hold buffers traced to their cause, downsizing and
  a shallower tree were not built (specification, Power).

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
| tests/ | own tests: crossing unit test, four-state and scan shift simulations, the extra bench of disables and register-bus latency |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review, description of the flow |
| runs/ | run table, records, release history |
| scripts/ | own checks |
