# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![final layout of revision A in run 26, release 1.2, spare groups ringed](runs/r12_final.png)

## Status

Release 1.3 is not made yet. Run 27 (commit 1c252a7, runs/r13_power.rst)
is one clean ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` of the
memory clock gates, with the locked limits and testbench beside it. It
gave SIGNOFF PASS for ``cp_parser`` (28 checks passed) at 59.2 mW against
the new bound of 70 mW (run 26: 81.9 mW), with setup +11.1 ps at SS and hold
+10.0 ps at FF (run 26: +3.8 and +2.4 ps), and SIGNOFF PASS for
``cp_parser_eco``, the metal-only revision B (28 passed, 0 cells added or
moved, 59.1 mW); but the layout check failed on one spare cell,
``spare39_flop``, 5.1 um from its group's point against 5 um, so ``make
signoff`` did not exit 0.

Run 28 (commit 7a3fbe5, the same record) repeated the clean run with that
group put back at its planned rows. It ended SIGNOFF FAIL for ``cp_parser``
(23 passed) on two causes: six of spare39's cells kept the orientation of
the rows the legalizer had first moved them to, so their supply pins sat on
the opposite rails (grid, routing, LVS and IR failed), and one register 50.4
um from its leaf driver read 62.3 ps of clock slew at TT against 60 ps (68.6
ps at SS in ``make clock-slew``). Power was 59.2 mW, setup +14.9 ps at SS
and hold +10.0 ps at FF; scan shift, the layout check and four-state
passed. Revision B's build was stopped by hand. Commits 1c0f58a and ad60b77
give each spare cell put back its row's orientation and stop the spare
placement when any spare cell lies against its row; commit 2141b7c moves a register more than
20 um from its leaf driver to a leaf of the same gate and depth that is under
half as far. Run 29 built revision A of commit ad60b77 with both fixes in a
clean clone and ran its sign-off: SIGNOFF PASS for ``cp_parser`` (28
passed; the lock check was not applicable there) at 59.2 mW, setup +7.4 ps
at SS, hold +8.9 ps at FF, clock slew worst 58.1 ps at SS (``make
clock-slew`` passed) and port-register skew 55.7 ps; the layout check and
scan shift passed on it too. Revision B, ``make
release``, views and pin orders were not run on it. The next step is one
clean ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` of the
current commit and ``make release`` on its build.

Run 27 against run 26:

| figure | run 26 (release 1.2) | run 27 |
|---|---|---|
| power at TT, revision A | 81.9 mW | 59.2 mW (limit 70.0) |
| memories' clock pins | 27.45 mW | 4.82 mW |
| memories' fixed figure | 42.0 mW | 42.0 mW |
| registers, tree, logic, hold buffers | 10.65 mW | 10.64 mW |
| setup at SS, hold at FF | +3.8 ps, +2.4 ps | +11.1 ps, +10.0 ps |
| routed setup before the ECO stage, global route as written | -102.9 ps, -49.7 ps | -10.8 ps, +2.0 ps |
| clock slew at SS, port-register skew | 51.9 ps, 47.3 ps | 57.8 ps, 55.1 ps |
| hold buffers, cells, utilization | 2,421, 46,971, 58.3% | 2,293, 47,021, 58.4% |
| IR drop, VDD and VSS | 2.11%, 1.99% | 1.35%, 1.26% |

The tables below still give release 1.2's figures (run 26).


Release 1.2 is commit abb1245 (run 26, runs/r12_spares.rst). It puts
groups of spare cells into revision A and builds revision B as a
metal-only change on them (specification, Spare cells and Revision B
layout). One clean ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
of that commit with nothing copied in exited 0: SIGNOFF PASS for
``cp_parser`` (28 checks passed) and for ``cp_parser_eco`` (28
checks passed, frozen with the base layers included), and every project
script passed on both revisions (scan shift, clock slew, layout check,
four-state). ``make release`` on that build, from the same clone, gave
SIGNOFF PASS for both (29 checks passed each). signoff/pending is
empty. The commits after abb1245 add only the run's record and documents,
and runs/signoff.csv holds the figures that run 26 recorded. The tables
below give run 26's figures.

Revision B touches metal and vias only: M1 to M7 and V1 to V6. It adds,
moves, removes and resizes no cell, rewires 25 (7 of them spares), routes
19 nets again, and holds M8, M9, V7 and V8, the base layers, the clock tree
but the new sink, the pins, the pin order and the outline unchanged.

Release 1.1 is commit 9e916b7 (run 23, runs/r11_designed_tree.rst): SIGNOFF
PASS for both revisions, every project script passing, ``make release-a``
and ``make release-b`` SIGNOFF PASS. Its revision B is an all-layer change
(7 cells added, 8 tie cells removed). Release 1.0 is commit 71f8919 (run
22, runs/r10_release.rst), whose tree read 100 tree pins over the
clock-path limit, worst 137.0 ps.

Runs 24 (commit 91a1dc4) and 25 (commit 4a83d8f) came before the release.
Run 24 ended SIGNOFF FAIL for both revisions on one hold path alone (-0.25
ps at FF), which commit 4a83d8f mended with one LVT-to-RVT swap in the ECO
stage's last round; run 25 signed off revision A and stopped before
revision B was finished.

Release 1.2 changes after release 1.1:

* spare groups: 41 groups (21 in the header loop's fence) of 13 cells, 533
  cells and 57.4 um2, 0.90% of the final cell area, placed after legal placement
  on grids of 35 um and 15 um (flow/spares.tcl, ``make spare-reach``), and
  checked by ``make check-floorplan`` and ``make check-layout``;
* revision B maps ``FILL_EN`` onto the nearest free spares, cuts the enable
  pins from their tie cells, and routes again only the nets whose pins
  changed, with base layers, the clock tree, pins, pin order and outline
  frozen and M8, M9, V7 and V8 held; the all-layer script is gone from this
  branch and stays in release 1.1's commit;
* the tree stage counts the port registers as sign-off does, 694 with the
  scan ports (run 23's 679 left out ``queue[0].prefetch.release_register[3]``,
  which then set the port-register skew at 53.2 ps; run 24 reads 47.3 ps),
  and reads ``clk``'s input slew without the doubled port load (43.0 ps
  where run 23's flow read 72.1 ps);
* the pre-routing of cut pin wires before the ECO router (commit 0a07fc6)
  went through its first full run in run 24: 5 nets, and the router reached
  0 markers at its first attempt;
* the last ECO round's RVT step (commit 4a83d8f).

The RTL was frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in
runs/r01_first_synthesis.rst) and has since changed for reasons from reports
and tests: the core reset reaches its flops through a registered copy in
each unit and data registers have no reset (commit 7efce11, from run 17's
worst setup path, reviewed as RR-1 in doc/design_review.rst), the
round-robin order takes a form that Icarus compiles, and the units'
assertions wait for the synchronizer output (commit 0b97828). The outline is
fixed at the frozen die, 212.72 x 153.08 um.

Revision A, run 26, commit abb1245, release 1.2 (run 23's figures, release
1.1, are in runs/r11_designed_tree.rst):

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | +9.3 ps (hold -3.3 ps at FF) | run 26 |
| core clock, slow corner, global route | no bound | -89.3 ps, TNS -1.82 ns before repair; hold met with 111 hold buffers after the tree's 2,273 | run 26 |
| core clock, final | setup and hold met at SS, TT and FF | setup +3.8 ps at SS (+224.7 ps at TT, +260.3 ps at FF); hold +2.4 ps at FF, +16.6 ps at TT, +28.6 ps at SS (run 24: **-0.25 ps** at FF, 1 endpoint, before commit 4a83d8f) | run 26, sign-off |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, run 26 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 26 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 26 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 26 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| spare cells | groups within 40 um of every cell and 20 um of every cell of the fence | 41 groups, 533 cells, 57.4 um2 (0.90% of the final cell area); every cell within 31.3 um and every fenced cell within 13.2 um of a group's point | run 26, make check-layout |
| SLVT share | at most 35% of cells | 2.2% (1,014 of 46,971 cells) | run 26, final floorplan check |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 53.8% at the floorplan | run 26 |
| utilization | no bound | 58.3% final (6,357 um2 of cells, 46,971 cells) | run 26, sign-off |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | run 26 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%), by the design's own bench | run 26 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 41.8 ps at TT; port-register skew 47.3 ps at SS (0 of 694 over); mean insertion 374.0 ps at SS | run 26 |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 0 of 7,283 tree pins over at SS, TT and FF in both modes; worst 51.9 ps at SS (``clk``'s input buffer), 41.8 ps at TT, 40.7 ps at FF (make clock-slew) | run 26 |
| slew | 320 ps at every pin | passes at every corner and mode | run 26 |
| routing | clean | router 0 markers; the ECO stage's 298 changed nets 0 at its first attempt; signoff routing passes | run 26 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 26 |
| DRC | no class beyond a stock block's | passes | run 26 |
| static IR drop | within 3% per rail | 2.11% on VDD, 1.99% on VSS | run 26 |
| power | no bound | 81.9 mW, an estimate on the memories' typical-only models | run 26 |
| scan shift | every chain | 9 chains pass | run 26, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | run 26, make four-state |

Revision B, run 26, commit abb1245, release 1.2, its own configuration (signoff/cp_parser_eco.toml),
a metal-only change on revision A's spares (release 1.1's all-layer revision
B is in runs/r11_designed_tree.rst):

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; setup +3.9 ps at SS, hold +2.4 ps at FF (run 24: SIGNOFF FAIL on revision A's hold miss alone) | run 26 |
| cells | at most 400 added or moved | 0 added, 0 moved, 0 removed, 0 resized; 25 rewired (7 spares, 8 enable-pin cells, 8 tie cells, the read-back load and a chain neighbour) | run 26, ECO count and sign-off goals |
| nets | no bound | 19 routed again, 28 with changed wires (8 tie nets removed); the one clock net among them is the leaf that the new register joins | run 26, ECO count |
| layers | metal only | M1 to M7 and V1 to V6 touched; M8, M9, V7 and V8 unchanged | run 26, flow log and sign-off frozen |
| frozen | base layers (cells, places, fill), clock tree, pins, pin order, outline | 0 changes each | run 26, sign-off |
| header loop | one cycle at 850 MHz | offset loop +61.4 ps at SS; new paths +483.0 ps setup or more and +31.4 ps hold or more | run 26, flow extraction |
| equivalence | the resynthesized revision B RTL | 451 of 451 outputs, 5,640 of 5,640 registers proved equal | run 26, sign-off |
| header rate | at least 1.0 per cycle, with ``FILL_EN`` set and over all-ones headers | 1.00 and 1.00 | bench, run 26 |
| routing | no router marker | 0 markers at the first attempt, 15 minutes of detailed routing at 12 threads | run 26 |
| scan shift, clock slew | every chain; 60 ps on the tree | 9 chains pass; 0 of 7,284 tree pins over, worst 51.9 ps | run 26, make scan-shift and clock-slew |
| power, IR drop | no bound; 3% per rail | 82.2 mW; 2.11% and 1.99% | run 26 |

Open items stand in signoff/pending, which is empty. The design is flat, so
flat timing across a hierarchy does not apply. Hand-off views come from
``make views`` and pin orders from ``make pin-order`` (doc/pin_order_rb.csv
and doc/pin_order_me.csv, first generated from run 19's final layout). Run
26 wrote the views of both revisions of release 1.2 and read each back, and
its pin orders of both revisions equal the committed files, as those of
runs 21, 22 and 23 did.

The flow's stages are synthesis, floorplan, power grid, placement (spare
groups last), clock tree, global routing, detailed routing, an ECO stage,
the ECO stage's last round and finishing. The ECO stage extracts the routed
layout in a process of its own, repairs slew, setup and hold on those
parasitics with the clock tree left as routed, buffers halfway a load still
over the slew limit on the extracted parasitics, legalizes only new and
resized cells and reroutes their nets in a process of its own. Before that
router starts, nets whose routed wire ends on one of their own pins are
routed again; when the router still stops on a pin without an access point,
the nets of that pin's cell lose their wires and it runs again, up to four
times, and after that flow/eco_reroute.tcl routes the whole legalized layout
again from its guides. The last round (flow/eco_vt.tcl) extracts the ECO
layout and mends the paths that still miss by changing cells' flavour
alone: LVT to SLVT for setup, SLVT to LVT and then LVT to RVT (inverters
and buffers) for hold. ``FINISH_FROM=routed`` leaves both out for debugging
only.

## Using it

The test command, which CI runs through `.ci/run`, is

    make check

It runs `signoff run signoff/cp_parser.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database and
the floorplan check. `make signoff` rebuilds every result from a clean
checkout to GDS and runs the whole sign-off.

`make release` then runs `signoff run --release` on each configuration on
the build that `make signoff` left. `make memory-gate-probe` breaks a
queue's and a bank's memory-gate enable in copies of the sources and
expects the testbench to fail on the wrappers' assertion, and
`scripts/power_breakdown.py build/signoff/full` tabulates a sign-off run's
power by group and by memory. `make clock-reach` tabulates the reach
of one clock buffer that the clock tree is designed to, and `make
spare-reach` the delay that a spare adds at a distance from its path.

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
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| scripts/ | own checks |
