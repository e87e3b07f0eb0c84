# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![final layout, run 19](runs/r08_final.png)

## Status

Not signed off: one check of the sign-off and one of the project's own are
open, on the rows of signoff/pending. The RTL was frozen at commit e362b9f
at three compute rings (``NUM_COMPUTE`` = 3, set by the sizing rule in
runs/r01_first_synthesis.rst) and has since changed for reasons from reports
and tests: the core reset reaches its flops through a registered copy in
each unit and data registers have no reset (commit 7efce11, from run 17's
worst setup path, reviewed as RR-1 in doc/design_review.rst), the
round-robin order takes a form that Icarus compiles, and the units'
assertions wait for the synchronizer output (commit 0b97828). The outline is
fixed at the frozen die, 212.72 x 153.08 um.

Run 19 (runs/r08_one_tree.rst) is ``make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` in a clean clone. The clone started at commit
be6f0ad and took later commits before the stage that each changed, so that
every stage ran the scripts of commit 2aa1701 (the clock tree 8653aa9, the
ECO stage 6f5501a, revision B's ECO 2aa1701; no earlier stage's script
differs). It builds the clock tree as one tree with the clock gates among its
sinks, and its ECO stage leaves the tree as routed. It placed at +9.3 ps,
routed to no marker in eight iterations, and its ECO stage took the routed
layout from -68.4 ps to +3.8 ps of setup; that stage's router stopped on a
pin without an access point (DRT-1231), and the stage routed the whole
layout again from its guides to no marker. The whole sign-off ended SIGNOFF
FAIL with 25 checks passed: slack and clocks now pass at every corner and
mode, and fail only because their pending rows were still in place, which
commit c77a598 removes; electrical stays open with 5 pins over the slew
limit.
Its --record figures are in runs/signoff.csv. Scan shift, four-state and the
final floorplan check pass, and the clock-slew script fails with 100 tree
pins over 60 ps. Since run 19, commit 5832435 runs the ECO stage's router
in a process of its own with a retry on such a stop, and lets its slew
repair see test_mode free. Run 20, a clean run of commit 567fecf, was
stopped in its detailed routing: its stages up to global routing repeated
run 19's figures exactly, and the ECO stage of that commit, run alone on run
19's routed layout at the same 12 threads, left one pin over the slew limit
(a scan enable branch, 358 ps at SS) and one hold miss of 0.4 ps at FF (into
a memory's write data) in sign-off. The ECO stage now buffers halfway a net
whose load is still over the limit on its extracted parasitics after slew
repair, and repairs hold to a margin of 20 ps; run 21 judges that. The
electrical rows are out of signoff/pending for it, and its record says
whether they come back.

Revision B is built by make from revision A's final layout as an ECO
(eco/, flow/eco_revision_b.tcl, signoff/cp_parser_eco.toml). Within run 19
its ECO stopped in the router on a pin without an access point (DRT-1231),
the same untouched pin that stopped the ECO stage; with commit 5832435,
``make revision-b FLOW_THREADS=8`` in run 19's clone added 7 cells and
removed the 8 tie cells on run 19's final layout, moved and resized none,
routed to no marker at its second attempt, and passed the patched bench
(header rate 1.00 with ``FILL_EN`` set), the count (7 against 400) and scan
shift. Its sign-off (signoff/cp_parser_eco.toml, without --record) ended
SIGNOFF FAIL with 27 checks passed, equivalence with the resynthesized
revision B RTL, slack, clocks, the frozen table and its goals among them;
electrical failed on the same 5 pins as revision A (a pending row for
revision B now stands beside revision A's), and record failed because
runs/signoff.csv holds no revision B figures until a run with --record
writes them. Neither revision is signed off, so release 1.0 is not made;
the hand-off views of revision A come from run 19's final layout
(``make views``).

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | +9.3 ps (hold -3.3 ps at FF) | run 19 |
| core clock, slow corner, global route | no bound | -137.9 ps, TNS -2.3 ns before repair; +2.1 ps after it (repair's estimate), hold met with 217 hold buffers after the tree's 2,099 | run 19 |
| core clock, final | setup and hold met at SS, TT and FF | setup +3.8 ps at SS (+223.6 ps at TT), hold +0.4 ps at FF, +15.3 ps at TT, +28.7 ps at SS, both modes | run 19 |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, run 19 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 19 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 19 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 19 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| SLVT share | at most 35% of cells | 2.5% (1,155 of 46,982 cells) | run 19, final floorplan check |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 53.9% at the floorplan | run 19 |
| utilization | no bound | 57% placed (17,648 um2 with macros), 58% final (18,091 um2) | run 19 |
| coverage | 90% of lines and branches | 99.5% and 98.5% | run 19 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%) | commit 7efce11 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 42.2 ps at TT; port-register skew 55.6 ps at SS (0 of 695 over); mean insertion 362.6 ps at SS (run 18: about 545) | run 19 |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 100 of 7,285 tree pins over at SS, worst 134.2 ps at a clone's input (make clock-slew); open | run 19 |
| slew | 320 ps at every pin | 5 pins over at every corner, worst 377 ps on a test_mode net; open | run 19 |
| routing | clean | router 0 markers (8 iterations, then 9 in the ECO stage's full reroute); signoff routing passes | run 19 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 19 |
| DRC | no class beyond a stock block's | passes | run 19 |
| static IR drop | within 3% per rail | passes | run 19 |
| power | no bound | 82.0 mW, an estimate on the memories' typical-only models | run 19 |
| scan shift | every chain | 9 chains pass | run 19, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | run 19, make four-state |

Open items stand in signoff/pending. The design is flat, so flat timing
across a hierarchy does not apply. Hand-off views come from ``make views``
and pin orders from ``make pin-order`` (doc/pin_order_rb.csv and
doc/pin_order_me.csv, generated from run 19's final layout).

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global routing, detailed routing, an ECO stage and finishing. The ECO
stage extracts the routed layout in a process of its own, repairs slew,
setup and hold on those parasitics with the clock tree left as routed,
legalizes only new and resized cells and reroutes their nets. When that
router stops on a pin without an access point, flow/eco_reroute.tcl routes
the whole legalized layout again from its guides. ``FINISH_FROM=routed``
leaves the ECO stage out for debugging only.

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
