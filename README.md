# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![routed layout, run 18](runs/r07_routed.png)

## Status

Not signed off. The RTL was frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in runs/r01_first_synthesis.rst)
and has since changed for reasons from reports and tests: the core reset
reaches its flops through a registered copy in each unit and data registers
have no reset (commit 7efce11, from run 17's worst setup path, reviewed as
RR-1 in doc/design_review.rst), the round-robin order takes a form that
Icarus compiles, and the units' assertions wait for the synchronizer output
(commit 0b97828). The outline is fixed at the frozen die, 212.72 x 153.08 um.

Run 17 (commit ca2d281, runs/r06_first_signoff_frozen_rtl.rst) took the RTL
before those changes to GDS without the ECO stage. Run 18
(runs/r07_closure_by_class.rst) is ``make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit 0b97828, which took
commit 3695d35 at the clock tree after a stop there (no earlier stage's
script differs), ECO stage included: it placed at +9.3 ps, routed to no marker in ten
iterations, and its ECO stage rerouted 4,162 nets to no marker in seven.
Its whole sign-off ended SIGNOFF OPEN with 25 checks passed and slack,
clocks and electrical open on their pending rows (record written by
--record into runs/signoff.csv); scan shift, four-state and the final
floorplan check passed and the clock-slew script failed. Its figures are in
the table; the misses stand in signoff/pending. Revision B is built by make from
revision A's final layout as an ECO (eco/, flow/eco_revision_b.tcl,
signoff/cp_parser_eco.toml) and has run only on run 17's layout. Neither
revision is signed off, so release 1.0 is not made.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | +9.3 ps (hold -3.3 ps at FF) | run 18 |
| core clock, slow corner, global route | no bound | -221.7 ps, TNS -46.8 ns before repair; -32.6 ps, TNS -3.1 ns after it, hold met with 4,037 hold buffers | run 18 |
| core clock, slow corner, final | setup and hold met at SS and FF | setup -154.7 ps at SS (468 endpoints, TNS -24.5 ns), hold -59.4 ps at FF (798 endpoints) and -14.1 ps at TT, both modes | run 18 |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, commit 0b97828 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, commit 0b97828 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, commit 0b97828 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, commit 0b97828 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| SLVT share | at most 35% of cells | 2.2% (1,187 of 53,888 cells) | run 18, final floorplan check |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 53.8% at the floorplan | run 18 |
| utilization | no bound | 57% placed (17,648 um2 with macros) | run 18 |
| coverage | 90% of lines and branches | 99.5% and 98.5% | commit 7efce11 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%) | commit 7efce11 |
| clock-pin slew | 60 ps at every pin of the tree at the slow corner (SDC) | register pins 37.8 ps at TT (sign-off); 34 of 7,353 tree pins over at SS, worst 369.5 ps at a clone's input (make clock-slew); port-register skew 94.9 ps against 58.8 ps (211 of 692) | run 18 |
| routing | clean | router 0 markers in 10 iterations; signoff routing passes | run 18 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 18 |
| DRC | no class beyond a stock block's | passes (run 17: 0 judged markers on 71 of 352 windows, 28,768 in 16 rules that stock blocks break too, not judged) | run 18 |
| static IR drop | within 3% per rail | passes (run 17: 2.10%, 14.7 mV, fed at the M9 pins) | run 18 |
| scan shift | every chain | 9 chains pass | run 18, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | make four-state on commit 1b8fee3 |

Open items stand in signoff/pending. The design is flat, so flat timing
across a hierarchy does not apply. Run 17's whole sign-off ended SIGNOFF
FAIL on slack, clocks and electrical, with equivalence, gate-level runs,
crossings, LVS, routing, DRC on 71 of 352 windows, power (82.1 mW, 71.2 mW
of it in the memories, an estimate on the memories' typical-only models)
and IR drop passing. Hand-off views come from ``make views`` and pin orders
from ``make pin-order`` (doc/pin_order_rb.csv and doc/pin_order_me.csv,
generated from run 17's layout, whose pins the floorplan script places as
in every later run).

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global routing, detailed routing, an ECO stage and finishing. The ECO
stage extracts the routed layout in a process of its own, sizes up clock
drivers over 52 ps, repairs slew, setup and hold on those parasitics,
legalizes only new and resized cells and reroutes their nets;
``FINISH_FROM=routed`` leaves it out for debugging only.

## Using it

The test command, which CI runs through `.ci/run`, is

    make check

It runs `signoff run signoff/cp_parser.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan check. `make signoff` rebuilds every result from a clean
checkout to GDS and runs the whole sign-off.

Tools needed: the `signoff` command, Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and jq, and the ASAP7 platform of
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
