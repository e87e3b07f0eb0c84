# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![routed layout, run 17](runs/r06_routed.png)

## Status

Not signed off. The RTL is frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in runs/r01_first_synthesis.rst).
Run 17 is the first pass of the frozen RTL to GDS with the whole sign-off
run, in modes func and shift at every corner: ``make signoff FLOW_THREADS=12
FINISH_FROM=routed SIGNOFF_FLAGS=--record`` in a clean clone of commit
ca2d281, into whose build folder run 16's databases up to global routing
were copied (the scripts of those stages are the same at both commits).
FINISH_FROM=routed took the final views from the routed database: the ECO
stage has not yet run to its end on any layout. Detailed routing reached no
marker in seventeen iterations, once the trunk kept double spacing but not
double width in detailed routing (run 16 held 483 RECTONLY markers with the
double width). Its record is runs/r06_first_signoff_frozen_rtl.rst; the
misses stand in signoff/pending. Bench, coverage and mutant figures come
from run 17's sign-off run.

The whole sign-off run of run 17 ended SIGNOFF FAIL with 19 checks passed;
slack, clocks and electrical were open on their pending rows, and equiv,
rtl, gatesim, power, ir, drc and record failed only because their pending
rows from run 09 had nothing left under them (those rows are now removed, and
runs/signoff.csv holds the figures that its --record run wrote). Equivalence
of RTL, synthesized and final netlists, gate-level runs of the bench on both
netlists, crossings, LVS (metal and vias traced to the cells' pins, since
the kit has no device deck), routing, DRC on 71 of the die's 352 windows,
power (82.1 mW, 71.2 mW of it in the memories) and static IR drop (2.10%)
passed. No later run has confirmed the verdict with the pending rows of this
landing.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | -3.6 ps | run 16 (the placement that run 17 took) |
| core clock, slow corner, global route | no bound | -259.7 ps, TNS -11,140 ps, before repair | run 16 |
| core clock, slow corner, final | setup and hold met at SS and FF | setup -223.8 ps at SS (525 endpoints, TNS -28.4 ns), hold -23.0 ps at FF and -11.8 ps at TT; shift mode: setup met, the same hold misses | run 17 |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, run 17 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 17 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 17 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 17 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| SLVT share | at most 35% of cells | 2.6% (1,211 of 46,656 cells) | run 17, final floorplan check |
| outline | 1.4:1 at 54% starting utilization | core 1.403:1 at 54.1%, die 212.72 x 153.08 um (32,563 um2) | run 11 |
| utilization | no bound | 58% final (18,094 um2 of cells) | run 17 |
| coverage | 90% of lines and branches | 99.5% and 98.5% | run 17 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%) | run 17 |
| clock-pin slew | 60 ps at the slow corner | 74.7 ps at TT (10 of 5,615 pins over 60 ps); port-register skew 64.9 ps at SS against 58.8 ps | run 17 |
| routing | clean | router 0 markers; signoff routing passes | run 17 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 17 |
| DRC | no class beyond a stock block's | 0 judged markers on 71 of 352 windows (28,768 markers in 16 rules that stock blocks break too, not judged) | run 17 |
| static IR drop | within 3% per rail | 2.10% (14.7 mV), fed at the M9 pins | run 17 |
| scan shift | every chain | 9 chains pass on the final netlist | run 17, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | make four-state on commit 1b8fee3 |

Open items stand in signoff/pending. The design is flat, so flat timing
across a hierarchy does not apply. The project's own checks ran on run 17's
final layout: the scan shift simulation passes through all nine chains, the
final floorplan check has no failure, the four-state simulation fails
because Icarus 13 rejects variable indices into a two-dimensional packed
array on the left of an assignment (rtl/cp_stream_ctrl.sv, the round-robin
order), and the clock-slew script fails by design because the SDC sets no
``set_max_transition -clock_path`` limit yet: the worst tree pin reads
200.4 ps at the slow corner, on a dummy load of the tree builder.

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global routing, detailed routing, an ECO stage and finishing. The ECO
stage extracts the routed layout in a process of its own, repairs slew,
setup and hold on those parasitics, legalizes only new and resized cells and
reroutes their nets; ``FINISH_FROM=routed`` leaves it out.

## Using it

The test command, which CI runs through `.ci/run`, is

    make check

It runs `signoff run signoff/cp_parser.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan check. `make signoff` rebuilds every result from a clean
checkout to GDS and runs the whole sign-off.

Tools needed: the `signoff` command, Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and jq, and the ASAP7 platform of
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
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| scripts/ | own checks |
