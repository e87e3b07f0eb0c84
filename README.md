# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![final layout, run 23](runs/r11_final.png)

## Status

Release 1.1 is commit 9e916b7. Both revisions are signed off at 850 MHz
on a clock tree built to the SDC's 60 ps clock-path slew limit: run 23
(runs/r11_designed_tree.rst), one ``make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` in a clean clone of commit 9e916b7 with nothing
copied in, ended SIGNOFF PASS for revision A (``cp_parser``, 28 checks
passed) and for revision B (``cp_parser_eco``), and every project script
passed, the clock-slew script included: 0 of 7,281 tree pins over 60 ps at
SS, TT and FF in both modes, worst 51.9 ps. signoff/pending is empty.
``make release-a`` and ``make release-b``, the two halves of ``make
release`` (commit 5467c01), then gave SIGNOFF PASS on each configuration
(29 passed each, the record check comparing run 23's figures).

Release 1.0 is commit 71f8919 (run 22, runs/r10_release.rst), whose tree
read 100 tree pins over the limit, worst 137.0 ps.

Commits after 9e916b7 change the release target (5467c01, which splits
``make release`` into one target per configuration and rebuilds nothing),
documents, run records and run 23's recorded figures, a comment in
flow/cts.tcl, and one flow script: commit 0a07fc6 routes again, before the ECO router starts, the nets whose
routed wire ends on one of their own pins, which stopped the ECO routers of
runs 19 and 22 (DRT-1231). It was checked on run 22's rebuilt ECO input,
where the router then reached 0 markers at its first attempt, but has not
been through a full run. Run 23's ECO router reached 0 markers at its first
attempt without it.

The RTL was frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in
runs/r01_first_synthesis.rst) and has since changed for reasons from reports
and tests: the core reset reaches its flops through a registered copy in
each unit and data registers have no reset (commit 7efce11, from run 17's
worst setup path, reviewed as RR-1 in doc/design_review.rst), the
round-robin order takes a form that Icarus compiles, and the units'
assertions wait for the synchronizer output (commit 0b97828). The outline is
fixed at the frozen die, 212.72 x 153.08 um.

Revision B (``CP_CTRL.FILL_EN``, eco/) is built by ``make signoff`` from
revision A's final layout, with the clock tree, pins, pin order and outline
frozen. Hand-off views of both revisions come from ``make views``.

Revision A, run 23, commit 9e916b7 (run 22's figures, release 1.0, are in
runs/r10_release.rst):

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | +9.3 ps (hold -3.3 ps at FF) | run 23 |
| core clock, slow corner, global route | no bound | -94.0 ps, TNS -1.74 ns before repair; +1.1 ps after it (repair's estimate), hold met with 21 hold buffers after the tree's 2,207 | run 23 |
| core clock, final | setup and hold met at SS, TT and FF | setup +4.8 ps at SS (+224.6 ps at TT, +260.3 ps at FF), hold +6.8 ps at FF (+16.0 ps at TT, +28.1 ps at SS), both modes | run 23, sign-off |
| header rate | at least 1.0 per cycle | 1.00; revision B 1.00 with ``FILL_EN`` set and over all-ones headers | bench, test=workload, run 23 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 23 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 23 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 23 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| revision B cells | at most 400 added or moved | 7 added, 0 moved (8 tie cells removed) | run 23, ECO count and sign-off goals |
| revision B header loop | one cycle at 850 MHz | offset loop +77.8 ps at SS, worst path into it +9.0 ps | run 23, flow extraction |
| SLVT share | at most 35% of cells | 2.4% (1,120 of 46,230 cells) | run 23, final floorplan check |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 53.9% at the floorplan | run 23 |
| utilization | no bound | 57% placed (17,648 um2 with macros), 58% final (18,022 um2) | run 23 |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | run 23 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%), by the design's own bench | run 23 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 45.4 ps at TT; port-register skew 53.2 ps at SS (0 of 694 over); mean insertion 371.4 ps at SS | run 23 |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 0 of 7,281 tree pins over at SS, TT and FF in both modes; worst 51.9 ps at SS (``clk``'s input buffer), 45.4 ps at TT, 42.6 ps at FF (make clock-slew) | run 23 |
| slew | 320 ps at every pin | passes at every corner and mode | run 23 |
| routing | clean | router 0 markers (7 iterations; the ECO stage's 325 changed nets 0 at its first attempt); signoff routing passes | run 23 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 23 |
| DRC | no class beyond a stock block's | passes | run 23 |
| static IR drop | within 3% per rail | 2.11% on VDD, 1.99% on VSS | run 23 |
| power | no bound | 81.8 mW (revision B 82.2 mW), an estimate on the memories' typical-only models | run 23 |
| scan shift | every chain | 9 chains pass in each revision | run 23, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | run 23, make four-state |

Revision B, run 23, commit 9e916b7, its own configuration (signoff/cp_parser_eco.toml):

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed); ``--release`` SIGNOFF PASS (29 passed) | run 23 |
| core clock, final | setup and hold met at SS, TT and FF | setup +4.8 ps at SS, hold +6.8 ps at FF, on revision A's two paths | run 23, sign-off |
| header loop | one cycle at 850 MHz | offset loop ``offset[2]`` to ``offset_select[7]`` +77.8 ps at SS; worst path into it (from ``header_loop.loaded``) +9.0 ps; through the new enable register +634.7 ps setup and +52.1 ps hold into it, +561.1 ps setup and +120.4 ps hold from it | run 23, flow extraction |
| header rate | at least 1.0 per cycle, with ``FILL_EN`` set and over all-ones headers | 1.00 and 1.00 | bench, run 23 |
| added plus moved instances | at most 400 | 7 (7 added, 0 moved; 8 tie cells removed) | run 23, ECO count and sign-off goals |
| frozen | clock tree, pins, pin order and outline of revision A | 0 changes each | run 23, sign-off |
| equivalence | the resynthesized revision B RTL | 451 of 451 outputs, 5,640 of 5,640 registers proved equal | run 23, sign-off |
| routing | no router marker | 0 markers at the first attempt | run 23 |
| scan shift | every chain of revision B's netlist | 9 chains pass | run 23, make scan-shift |
| power, IR drop | no bound; 3% per rail | 82.2 mW; 2.11% and 1.99% | run 23 |

Open items would stand in signoff/pending, which is empty. The design is
flat, so flat timing across a hierarchy does not apply. Hand-off views come
from ``make views`` and pin orders from ``make pin-order`` (doc/pin_order_rb.csv and
doc/pin_order_me.csv, generated from run 19's final layout; runs 21, 22 and
23 write the same files, for both revisions).

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, global routing, detailed routing, an ECO stage, the ECO stage's last
round and finishing. The ECO stage extracts the routed layout in a process
of its own, repairs slew, setup and hold on those parasitics with the clock
tree left as routed, buffers halfway a load still over the slew limit on the
extracted parasitics, legalizes only new and resized cells and reroutes
their nets in a process of its own. Before that router starts, nets whose
routed wire ends on one of their own pins are routed again (commit 0a07fc6,
after release 1.1); when the router still stops on a pin without an access
point, the nets of that pin's cell lose their wires and it runs again, up to
four times, and after that flow/eco_reroute.tcl routes the whole legalized
layout again from its guides. The last round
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

`make release` then runs `signoff run --release` on each configuration on
the build that `make signoff` left, and `make clock-reach` tabulates the
reach of one clock buffer that the clock tree is designed to.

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
