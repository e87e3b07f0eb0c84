# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![placed layout after global routing, run 14](runs/r05_global_routed.png)

## Status

Not signed off. The RTL is frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in runs/r01_first_synthesis.rst).
The retimed RTL meets the placed timing bound (runs 11, 12 and 14). The only pass
that has reached GDS and a whole sign-off run is run 09, on the RTL before
the retiming; it failed, and its misses stand in signoff/pending with the
fixes that followed. Run 14, the first ``make signoff`` of the frozen RTL
from a clean checkout (commit 14faec2, whose ECO stage came from 049d5bf),
reached detailed routing and was still converging in it when this landing
was made (1,407 markers after twelve iterations), so it gave no final layout
and no sign-off run. Its record is runs/r05_frozen_rtl_pass.rst.
Bench, coverage and mutant figures come from the landing checks on commit
6f12f13, whose RTL is that of e362b9f.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | -3.6 ps | run 14 and the landing checks of commit 6f12f13 (same placement) |
| core clock, slow corner, global route | no bound | -139.4 ps, TNS -1,280 ps, after repair | run 15, tree of commit 0e1c011 |
| core clock, slow corner, final | setup and hold met at SS and FF | setup -699 ps, hold -89 ps | run 09, RTL before the retiming |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload |
| context switch at a quantum's end | at most 1 cycle | 3 to 5 cycles | signoff/pending |
| SLVT share | at most 35% of cells | 1.1% (459 of 42,697) at placement | landing checks of commit 6f12f13 |
| outline | 1.4:1 at 54% starting utilization | core 1.403:1 at 54.1%, die 212.72 x 153.08 um (32,563 um2) | run 11 |
| coverage | 90% of lines and branches | 99.5% and 98.5% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff mutants |
| clock-pin slew | 60 ps at the slow corner | 51.5 ps at SS before routing (the tree of commit 0e1c011 on run 12's placement); 324.5 ps at TT final (run 09) | run 15's record, run 09 |
| routing, LVS | clean | router 0, LVS clean | run 09 |
| DRC | no class beyond a stock block's | 140 M6.W.2 markers in run 09; none on the power grid alone with the stacks of commit 1eeaade (71 windows) | run 09; signoff drc on that grid |
| static IR drop | within 3% per rail | not run | |

Open items stand in signoff/pending. The design is flat, so flat timing
across a hierarchy does not apply. The scan shift simulation, the clock-slew
script and the final floorplan check have make targets (``make signoff`` runs
them) but have not yet run on a final layout. The SDC sets no
``set_max_transition -clock_path`` limit yet, because the tree is not yet
routed within 60 ps, so the clock-slew script fails by design until it is.

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, routing, an ECO stage and finishing. The ECO stage extracts the routed
layout in a process of its own, repairs slew, setup and hold on those
parasitics, legalizes only new and resized cells and reroutes their nets.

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
