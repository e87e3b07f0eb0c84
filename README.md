# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![final layout, run 21](runs/r09_final.png)

## Status

Not signed off. The RTL was frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in
runs/r01_first_synthesis.rst) and has since changed for reasons from reports
and tests: the core reset reaches its flops through a registered copy in
each unit and data registers have no reset (commit 7efce11, from run 17's
worst setup path, reviewed as RR-1 in doc/design_review.rst), the
round-robin order takes a form that Icarus compiles, and the units'
assertions wait for the synchronizer output (commit 0b97828). The outline is
fixed at the frozen die, 212.72 x 153.08 um.

Run 21 (runs/r09_one_commit.rst) is the first ``make signoff
FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of one commit,
982bfff, with nothing copied in and the ECO stage included. Its stages up to
detailed routing repeat run 19's figures exactly. Its ECO stage repaired
slew with ``test_mode`` free, buffered halfway the one scan-enable branch
that was still over the slew limit on the extracted parasitics, repaired
hold to 20 ps (5,201 hold buffers), and routed its 10,304 changed nets to no
marker at the third attempt, after two stops on pins without an access
point (DRT-1231). The whole sign-off ended SIGNOFF FAIL with 27 checks
passed and slack alone failing: setup -2.3 ps at SS on one endpoint and hold
-1.0 ps at FF on one endpoint (into a memory's write data). Electrical now
passes at every corner and mode, and so do clocks (port-register skew 55.5
ps against 58.8 ps), equivalence, LVS, DRC, routing, IR drop, power, bench,
coverage and mutants; its --record figures are in runs/signoff.csv. Scan
shift, four-state and the final floorplan check pass; the clock-slew script
fails with 100 tree pins over 60 ps, which is the one row of
signoff/pending. Revision B, built by the same
``make signoff`` from run 21's final layout, added 7 cells and removed the
8 tie cells, routed to no marker at the first attempt, kept the header loop
in one cycle (+62.1 ps on the offset loop at SS), and passed the patched
bench, the count and scan shift; its sign-off ended SIGNOFF FAIL with 27
checks passed and slack alone failing, on revision A's two paths
(equivalence, frozen and goals pass).

Since run 21, and not yet in a full run:

* Commit c5ebd6d adds the ECO stage's last round (flow/eco_vt.tcl): on the
  routed ECO layout's own extraction, cells on paths that still miss change
  flavour only, so no cell moves and no wire changes. On a copy of run 21's
  ECO layout it changed 6 cells to SLVT and 1 to LVT, and ``signoff run
  --only slack,clocks,electrical`` then read setup +6.9 ps at SS and hold
  +1.7 ps at FF, with slack, clocks and electrical passing.
* Commit 1e73e79 takes the ECO stage's hold margin back to 10 ps, since 20
  ps missed the one path and cost 6 ps of setup. A trial of the ECO stage, its last round
  and finishing at this commit, on a copy of run 21's routed layout at 12
  threads (the layout that a clean run of this commit reaches), read setup
  +3.2 ps at SS and hold -0.4 ps at FF after the ECO stage, and +3.2 ps and
  +2.6 ps after the last round (one cell to LVT); ``signoff run --only
  slack,clocks,electrical`` then passed slack, clocks and electrical.
* Commit e05f776 adds a clock-tree level for nets that no clone or size
  brings under the slew target, behind ``CLOCK_LEVELS``, which stays 0 until
  a full run judges it. With it on, a trial through detailed routing left 14
  tree pins over 60 ps at SS (run 21: 100).

Neither revision is signed off, so release 1.0 is not made and ``signoff run
--release`` was not run. The next step is one clean ``make signoff`` of the
current commit.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | +9.3 ps (hold -3.3 ps at FF) | run 21 |
| core clock, slow corner, global route | no bound | -137.9 ps, TNS -2.3 ns before repair; +2.1 ps after it (repair's estimate), hold met with 217 hold buffers after the tree's 2,099 | run 21 |
| core clock, final | setup and hold met at SS, TT and FF | setup -2.3 ps at SS on 1 endpoint (+223.4 ps at TT), hold -1.0 ps at FF on 1 endpoint, both modes (+17.8 ps at TT, +28.2 ps at SS); open. On run 21's ECO layout the last round (commit c5ebd6d) reads +6.9 ps and +1.7 ps in sign-off | run 21 |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, run 21 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 21 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 21 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 21 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| SLVT share | at most 35% of cells | 2.2% (1,156 of 51,529 cells) | run 21, final floorplan check |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 53.9% at the floorplan | run 21 |
| utilization | no bound | 57% placed (17,648 um2 with macros), 59% final (18,422 um2) | run 21 |
| coverage | 90% of lines and branches | 99.5% and 98.5% | run 21 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%) | run 21 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 40.1 ps at TT; port-register skew 55.5 ps at SS (0 of 695 over); mean insertion 363.0 ps at SS | run 21 |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 100 of 7,285 tree pins over at SS, worst 137.2 ps at a clone's input (make clock-slew); open, pending. A trial with clock-tree levels (commit e05f776, off) read 14 pins over, worst 110.7 ps, routed | run 21 |
| slew | 320 ps at every pin | passes at every corner and mode | run 21 |
| routing | clean | router 0 markers (8 iterations; the ECO stage's changed nets 7 more at its third attempt); signoff routing passes | run 21 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 21 |
| DRC | no class beyond a stock block's | passes | run 21 |
| static IR drop | within 3% per rail | 2.11% on VDD, 1.99% on VSS | run 21 |
| power | no bound | 82.2 mW, an estimate on the memories' typical-only models | run 21 |
| scan shift | every chain | 9 chains pass | run 21, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | run 21, make four-state |

Open items stand in signoff/pending. The design is flat, so flat timing
across a hierarchy does not apply. Hand-off views come from ``make views``
and pin orders from ``make pin-order`` (doc/pin_order_rb.csv and
doc/pin_order_me.csv, generated from run 19's final layout; run 21's writes the same files).

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global routing, detailed routing, an ECO stage, the ECO stage's last
round and finishing. The ECO stage extracts the routed layout in a process
of its own, repairs slew, setup and hold on those parasitics with the clock
tree left as routed, buffers halfway a load still over the slew limit on the
extracted parasitics, legalizes only new and resized cells and reroutes
their nets in a process of its own; when that router stops on a pin without
an access point, the nets of that pin's cell lose their wires and it runs
again, up to four times, and after that flow/eco_reroute.tcl routes the
whole legalized layout again from its guides. The last round
(flow/eco_vt.tcl) extracts the ECO layout and mends the paths that still
miss by changing cells' flavour alone. ``FINISH_FROM=routed`` leaves both
out for debugging only.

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
