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

Release 1.3 is commit a6e1486 (run 30, record runs/r13_power.rst). The
commits after it mend three defects: a disabled context was not stopped
inside a packet, register writes could leave up to 15 cycles after their
line's earliest read slot, and the 1.0 GHz grade's shift mode kept the 850
MHz crossing bound. Each has a test that fails before the mend (record
runs/r15_defects.rst).

Run 35 lays the mended design out with the flow of commit bdc6c25 (the
clock ECO round on the routed layout ahead of the ECO stage's repair, with
a split of the clock net that straddled queue 1's memory; revision B's
register on a shortest scan chain). Revision A gives SIGNOFF PASS (28
checks), setup +10.4 ps at SS, hold +7.0 ps at FF, 59.2 mW, and passes the
clock slew script (worst tree pin 55.1 ps at SS, limit 60), scan shift, the
layout check and four-state. Revision B passes its clock slew script, scan
shift, its layout check (chains 692 to 693) and the metal-only counts (0
cells added or moved, 7 spares), but its sign-off fails slack on one hold
path, -19.95 ps at FF into the new flop's scan input (signoff/pending,
revision_b_hold). The commit after run 35 picks a scan link clocked within
5 ps of the register's leaf; it has not been run through revision B's
timing and sign-off, so the design is not fully signed off.
Run 35 is one clean clone: its stages through detailed routing ran on
dc17656 (databases equal in size and stage figures to run 34's), and
`make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record` on bdc6c25 in the same
clone from the clock round on. runs/signoff.csv holds run 35's figures of
both revisions. The target table below still gives run 34's figures; run
35's layout picture was not made.
The release 1.4 work on the 1.0 GHz grade (runs 31 to 33,
runs/r14_grade.rst) stopped at global routing on the RTL before these mends
and is not signed off; revision B at 1.0 GHz is not part of it.

## Targets and results

Revision B has its own configuration (signoff/cp_parser_eco.toml) and is a
metal-only change on revision A's spare cells. An entry of n/a marks a target
that does not apply to that revision or was not measured for it. The figures
of earlier releases are in the records listed under Releases. Run 34's
figures come from its sign-off of both revisions on the flow of commit
f8e0ae7 (Run 34 in runs/r15_defects.rst).

| target | required | 850 MHz, revision A (run 34) | 850 MHz, revision B (run 34) | 1.0 GHz grade | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | not built | run 34, sign-off |
| core clock, final | setup and hold met at SS, TT and FF | setup +7.6 ps at SS (+168.0 ps at TT, +209.4 ps at FF); hold +6.4 ps at FF, +16.2 ps at TT, +24.8 ps at SS | setup +7.6 ps at SS, hold +6.3 ps at FF | not built | run 34, sign-off |
| utilization | no bound | 58.6% final (6,460 um2 of cells, 47,620 cells) | as revision A | not built | run 34, sign-off |
| frozen (revision B) | base layers (cells, places, fill), clock tree, pins, pin order, outline | n/a | 0 changes each | not built | run 34, sign-off |
| equivalence (revision B) | the resynthesized revision B RTL | n/a | 451 of 451 outputs, 5,662 of 5,662 registers, 1,860 of 1,860 memory inputs proved equal | not built | run 34, sign-off |
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps (1.0 GHz: 5% of 1000 ps) | +7.6 ps (hold -4.0 ps at FF) | n/a | -34.2 ps (run 32, RTL before the mends) | run 34, run 32, flow |
| core clock, slow corner, global route | no bound | -152.4 ps, TNS -32.7 ns before repair, -18.7 ps on one endpoint after its two repair passes | n/a | -168.9 ps, TNS -2.2 ns (run 32) | run 34, run 32, flow |
| header loop (revision B) | one cycle at 850 MHz | n/a | offset loop +49.3 ps at SS; new paths +502.6 ps setup or more and +22.1 ps hold or more | not built | run 34, flow extraction |
| layers (revision B) | metal only | n/a | M1 to M7 and V1 to V6 touched; M8, M9, V7 and V8 unchanged | not built | run 34, flow log and sign-off frozen |
| cells (revision B) | at most 400 added or moved | n/a | 0 added, 0 moved, 0 removed, 0 resized; 7 spares used; 19 nets routed again | not built | run 34, ECO count and sign-off goals |
| header rate | at least 1.0 per cycle (revision B also with `FILL_EN` set and over all-ones headers) | 1.00 | 1.00, with `FILL_EN` set 1.00 and over all-ones headers 1.00 | not built | bench, run 34 (revision A: test=workload) |
| payload rate | at least 4.0 dwords per cycle | 4.01 | n/a | not built | bench, test=workload, run 34 |
| register-write rate | at least 2.0 per cycle | 2.00 | n/a | not built | bench, test=workload, run 34 |
| register-bus latency | at most 8 cycles | 8 on the workload; 8 on every write of a header line at AXI latencies of 6 to 150 cycles, 6 to 8 on the first packet after an enable | n/a | not built | bench (test=workload) and extra bench (test=regbus_latency), run 34 |
| disabled context | stops at once and nothing of its new ring feeds the cut packet (interface manual, CP_CTRL) | 16 of 16 cases pass | as revision A (its sources) | not built | extra bench, tests disable_partial and disable_long |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches (run 30; the RTL change leaves the switch path alone, not measured again) | n/a | not built | bench, test=all_streams, 100 seeds, run 30 |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | n/a | not built | run 34 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90.0%), 19 of 20 (95.0%), by the design's own bench | n/a | not built | run 34 |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 54.1% at the floorplan | as revision A | not built | run 34 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 31.9 ps at TT; port-register skew 54.8 ps at SS (0 of 694 over); mean insertion 356.9 ps at SS | n/a | not built | run 34 |
| slew | 320 ps at every pin | passes at every corner and mode | n/a | not built | run 34 |
| routing | clean, no router marker | router 0 markers; the ECO stage's 330 changed nets and the clock round's 6 nets 0 at their first attempt; signoff routing passes | 0 markers at the first attempt | not built | run 34 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | n/a | not built | run 34 |
| DRC | no class beyond a stock block's | passes | n/a | not built | run 34 |
| static IR drop | within 3% per rail | 1.34% on VDD, 1.25% on VSS | 1.36% and 1.27% | not built | run 34 |
| power | at most 70.0 mW on the workload at TT | 59.2 mW, an estimate on the memories' typical-only models | 59.1 mW | not built | run 34 |
| spare cells | groups within 40 um of every cell and 20 um of every cell of the fence | 41 groups, 533 cells, 57.4 um2 (0.89% of the final cell area); every cell within 34.7 um and every fenced cell within 13.3 um of a group's point | 41 groups, 7 spare cells in use | not built | run 34, make check-layout |
| SLVT share | at most 35% of cells | 4.0% (1,890 of 47,620 cells) | 4.0% (1,890 of 47,620 cells) | not built | run 34, make check-layout |
| scan shift | every chain | 9 chains pass | 9 chains pass (chain 5 of 694 flops) | not built | run 34, make scan-shift |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | misses at one pin: 65.0 ps at SS at `clkbuf_4_5_0_clk/A` in both modes (1 of 7,395 tree pins), 59.7 ps at TT and 57.9 ps at FF (signoff/pending, clock_slew) | misses at the same pin, 65.1 ps at SS (1 of 7,396 tree pins) | not built | run 34, make clock-slew |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | not run in run 34 | not built | run 34, make four-state |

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

signoff/pending holds one row: `revision_b_hold` (run 35's revision B, one
hold path into the new flop's scan input, -19.95 ps at FF).

* Run 34's clock slew miss (65.0 ps at `clkbuf_4_5_0_clk/A`) and revision
  B's chain spread are mended in run 35 (55.1 ps worst; chains 692 to 693).
* The fix for revision B's hold path (flow/eco_revision_b.tcl, link clocked
  within `REVISION_B_SCAN_SKEW` of the register's leaf) chose
  `regs.base_low[5]` to `regs.base_low[8]` on run 35's revision A in a
  trial of the ECO stage alone; its timing, finishing and sign-off were not
  run.
* Run 34's figures (table): setup at SS +7.6 ps, hold at FF +6.4 ps,
  port-register skew 54.8 ps against 58.8. Run 35's revision A: setup
  +10.4 ps, hold +7.0 ps (runs/signoff.csv).
* The grade (release 1.4) is not rebuilt on the mended RTL; its best global
  route is run 32's (-168.9 ps, TNS -2.2 ns), details and next measures in
  runs/r14_grade.rst.
* Run 34 is not one uninterrupted `make signoff`: the clone ran the stages
  up to the ECO stage once, and the clock round, the last ECO round,
  finishing, sign-off, the project's scripts and revision B again on the
  commits that added the clock round (Run 34 in runs/r15_defects.rst).
  `make release`, the hand-off views and the pin orders were not run on it.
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
