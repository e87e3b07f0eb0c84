# Bandung-CP

Bandung-CP is the command-stream parser of a desktop GPU's command processor.
It fetches command packets over a 256-bit AXI4 read port into one prefetch
queue per stream, parses them at one header per cycle, sends register writes
two per cycle over a credited register bus, keeps parity-protected shadows of
those registers, and forwards every other packet to the micro-engine over a
256-bit valid/ready port. Software programs it over a 32-bit AHB-Lite slave.
It is implemented flat in ASAP7 at 850 MHz.

![final layout of revision A in run 30, release 1.3, spare groups ringed](runs/r13_final.png)

## Status

Release 1.3 is commit a6e1486 (run 30, runs/r13_power.rst). It gates each
memory's clock in its idle cycles (specification, Power) and recovers the
power that the locked limits now bound at 70 mW. One clean ``make signoff
FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` of that commit, with the locked
limits and testbench beside it and nothing copied in, exited 0 (its log
ends without make's error line; the status itself was not captured): SIGNOFF PASS
for ``cp_parser`` (28 checks passed) at 59.2 mW and for ``cp_parser_eco``,
the metal-only revision B (28 checks passed, 59.1 mW), and every project
script in the recipe passed: scan shift and clock slew on both revisions,
the layout check and four-state on revision A (four-state also passed on
revision B's sources; the layout check was not run on revision B's layout,
which ``make check-layout`` cannot read). ``make release`` on that build,
from the same clone (its two targets ``release-a`` and ``release-b``, run
one after the other), gave SIGNOFF PASS for both (29 checks passed each).
signoff/pending is empty. The commits after
a6e1486 add only the run's record and documents, and runs/signoff.csv holds
the figures that run 30 recorded. The tables below give run 30's figures.

Power on the testbench's workload at TT, beside release 1.2:

| figure | run 26 (release 1.2) | run 30 (release 1.3) |
|---|---|---|
| power, revision A | 81.9 mW | 59.2 mW (limit 70.0) |
| power, revision B | 82.2 mW | 59.1 mW (limit 70.0) |
| memories' clock pins | 27.45 mW | 4.82 mW |
| memories' fixed figure, data pins, leakage | 42.0, 0.21, 1.55 mW | 42.0, 0.21, 1.55 mW |
| combinational logic, registers | 3.92, 3.45 mW | 3.97, 3.47 mW |
| clock tree and gates, hold buffers | 3.12, 0.16 mW | 3.06, 0.12 mW |
| setup at SS, hold at FF | +3.8 ps, +2.4 ps | +7.4 ps, +8.9 ps |
| routed setup before the ECO stage, global route as written | -102.9 ps, -49.7 ps | +3.2 ps, +0.6 ps |
| clock slew at SS, port-register skew | 51.9 ps, 47.3 ps | 58.1 ps, 55.7 ps |
| hold buffers, cells, utilization | 2,421, 46,971, 58.3% | 2,235, 46,977, 58.4% |
| IR drop, VDD and VSS | 2.11%, 1.99% | 1.35%, 1.26% |

Release 1.3 changes after release 1.2:

* a clock gate in front of each of the twelve memories, open in the cycles
  in which it is accessed (the register banks) or may be (a queue with an
  unread line or a fill under way), and open in ``test_mode``; an assertion
  in each wrapper fails when a memory sees ``ce_in`` in a cycle whose edge
  its gate stops, and ``make memory-gate-probe`` shows it failing on a
  broken enable;
* the tree stage places each memory gate and a leaf driver at its memory's
  pin edge and balances them with the registers, copies a gate for a group
  of registers where its net would span more than 100 um (11 copies), and
  moves a register more than 20 um from its leaf driver to a nearer leaf of
  the same gate and depth (15 registers);
* global routing estimates with 1.10 times the layers' capacitance and
  repairs setup a second time after its incremental reroute, so the routed
  layout reads within a few picoseconds of the global route (run 26: 53.2
  ps below it);
* a spare group whose cells the legalizer spreads beyond its reach is put
  back at its planned rows in the rows' orientation, and the spare placement
  stops (FLW-0308) on any spare cell against its row's orientation.

Runs 27 to 29 came before the release. Run 27 (commit 1c252a7) signed off
both revisions but failed the layout check on one spare cell 5.1 um from
its group's point; run 28 (commit 7a3fbe5) ended SIGNOFF FAIL on six spare
cells left against their rows' orientation and on 62.3 ps of clock slew at
one register 50.4 um from its leaf driver; run 29 (commit ad60b77) built and
signed off revision A with both fixes. Left out of release 1.3, with their
reasons in the specification's Power section: register clock gating, hold
buffers traced to their cause, downsizing and a shallower tree; queue 0's
gate could save 1.2 mW more on an exact enable that its read request cannot
give in time.

Release 1.2 is commit abb1245 (run 26, runs/r12_spares.rst). It puts
groups of spare cells into revision A and builds revision B as a
metal-only change on them (specification, Spare cells and Revision B
layout). One clean ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
of that commit with nothing copied in exited 0: SIGNOFF PASS for
``cp_parser`` (28 checks passed) and for ``cp_parser_eco`` (28
checks passed, frozen with the base layers included), and every project
script passed on both revisions (scan shift, clock slew, layout check,
four-state). ``make release`` on that build, from the same clone, gave
SIGNOFF PASS for both (29 checks passed each). Its figures are in
runs/r12_spares.rst.

Revision B, since release 1.2, touches metal and vias only: M1 to M7 and
V1 to V6. It adds, moves, removes and resizes no cell, rewires 25 (7 of
them spares), routes 19 nets again, and holds M8, M9, V7 and V8, the base
layers, the clock tree but the new sink, the pins, the pin order and the
outline unchanged.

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

Revision A, run 30, commit a6e1486, release 1.3 (run 26's figures, release
1.2, are in runs/r12_spares.rst, and run 23's, release 1.1, in
runs/r11_designed_tree.rst):

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, placed | WNS no worse than -59 ps at 1176 ps | -7.3 ps (hold -3.7 ps at FF) | run 30, flow |
| core clock, slow corner, global route | no bound | -110.5 ps, TNS -3.34 ns before repair, +0.6 ps after its two repair passes; hold met with 29 hold buffers after the tree's 1,996 | run 30, flow |
| core clock, final | setup and hold met at SS, TT and FF | setup +7.4 ps at SS (+206.2 ps at TT, +246.2 ps at FF); hold +8.9 ps at FF, +15.7 ps at TT, +27.9 ps at SS; clock-gating checks of the 39 gates +17.6 ps setup at SS and +63.8 ps hold at FF | run 30, sign-off |
| header rate | at least 1.0 per cycle | 1.00 | bench, test=workload, run 30 |
| payload rate | at least 4.0 dwords per cycle | 4.01 | bench, test=workload, run 30 |
| register-write rate | at least 2.0 per cycle | 2.00 | bench, test=workload, run 30 |
| register-bus latency | at most 8 cycles | 8 | bench, test=workload, run 30 |
| context switch at a quantum's end | at most 4 cycles (amended from 1, design review DR-17) | 1 to 4 cycles, mean 2.3 over 1,280 switches; header rate 0.989 to 0.994 over all contexts | bench, test=all_streams, 100 seeds |
| spare cells | groups within 40 um of every cell and 20 um of every cell of the fence | 42 groups, 546 cells, 58.8 um2 (0.92% of the final cell area); every cell within 31.3 um and every fenced cell within 13.3 um of a group's point | run 30, make check-layout |
| SLVT share | at most 35% of cells | 2.3% (1,092 of 46,977 cells) | run 30, make check-layout |
| outline | 1.4:1 at 54% starting utilization, die at most 32,600 um2 | die 212.72 x 153.08 um (32,563 um2) fixed; 54.0% at the floorplan | run 30 |
| utilization | no bound | 58.4% final (6,390 um2 of cells, 46,977 cells) | run 30, sign-off |
| coverage | 90% of lines and branches | 99.5% and 98.5%, by the design's own bench | run 30 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 (95.0%), by the design's own bench | run 30 |
| clock tree | register clock pins within 60 ps; port registers within 58.8 ps of the mean | register pins 51.8 ps at TT; port-register skew 55.7 ps at SS (0 of 694 over); mean insertion 378.2 ps at SS; 12 memory gates, each memory's clock 62.8 to 68.3 ps after its gate | run 30 |
| clock-path slew | 60 ps at every pin of the tree at every corner (SDC) | 0 of 7,489 tree pins over at SS, TT and FF in both modes; worst 58.1 ps at SS, 51.8 ps at TT, 49.4 ps at FF, all at ``queue[0].prefetch.filled_at_release`` (make clock-slew) | run 30 |
| slew | 320 ps at every pin | passes at every corner and mode | run 30 |
| routing | clean | router 0 markers; the ECO stage's 494 changed nets 0 at its first attempt; signoff routing passes | run 30 |
| LVS | clean | passes (metal and vias traced to pins; the kit has no device deck) | run 30 |
| DRC | no class beyond a stock block's | passes | run 30 |
| static IR drop | within 3% per rail | 1.35% on VDD, 1.26% on VSS | run 30 |
| power | at most 70.0 mW on the workload at TT | 59.2 mW (run 26: 81.9 mW), an estimate on the memories' typical-only models | run 30 |
| scan shift | every chain | 9 chains pass | run 30, make scan-shift |
| four-state simulation | no control output unknown after reset | passes (600 cycles) | run 30, make four-state |

Revision B, run 30, commit a6e1486, release 1.3, its own configuration (signoff/cp_parser_eco.toml),
a metal-only change on revision A's spares (release 1.2's figures are in
runs/r12_spares.rst, release 1.1's all-layer revision B in
runs/r11_designed_tree.rst):

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; setup +7.4 ps at SS, hold +8.9 ps at FF | run 30 |
| cells | at most 400 added or moved | 0 added, 0 moved, 0 removed, 0 resized; 25 rewired (7 spares, 8 enable-pin cells, 8 tie cells, the read-back load and a chain neighbour) | run 30, ECO count and sign-off goals |
| nets | no bound | 19 routed again, 29 with changed wires; the two clock nets among them are the leaf that the new register joins and a tree net beside it whose connections stay unchanged (frozen clock tree) | run 30, ECO count |
| layers | metal only | M1 to M7 and V1 to V6 touched; M8, M9, V7 and V8 unchanged | run 30, flow log and sign-off frozen |
| frozen | base layers (cells, places, fill), clock tree, pins, pin order, outline | 0 changes each | run 30, sign-off |
| header loop | one cycle at 850 MHz | offset loop +86.8 ps at SS; new paths +429.9 ps setup or more and +36.1 ps hold or more | run 30, flow extraction |
| equivalence | the resynthesized revision B RTL | 451 of 451 outputs, 5,658 of 5,658 registers, 1,860 of 1,860 memory inputs proved equal | run 30, sign-off |
| header rate | at least 1.0 per cycle, with ``FILL_EN`` set and over all-ones headers | 1.00 and 1.00 | bench, run 30 |
| routing | no router marker | 0 markers at the first attempt, 21 minutes of detailed routing at 12 threads | run 30 |
| scan shift, clock slew | every chain; 60 ps on the tree | 9 chains pass; 0 of 7,490 tree pins over, worst 58.1 ps at SS | run 30, make scan-shift and clock-slew |
| power, IR drop | at most 70.0 mW; 3% per rail | 59.1 mW (run 26: 82.2 mW); 1.37% and 1.27% | run 30 |

Open items stand in signoff/pending, which is empty. The design is flat, so
flat timing across a hierarchy does not apply. Hand-off views come from
``make views`` and pin orders from ``make pin-order`` (doc/pin_order_rb.csv
and doc/pin_order_me.csv, first generated from run 19's final layout). Run
30 wrote the views of both revisions of release 1.3 and read each back, and
its pin orders of both revisions equal the committed files, as those of
runs 21 to 23 and 26 did.

Known weaknesses of release 1.3, none of them a failed check (details in
runs/r13_power.rst, Open after release 1.3): the clock slew at
``queue[0].prefetch.filled_at_release`` is 58.1 ps at SS against 60 and
the port-register skew 55.7 ps against 58.8; setup at SS is +7.4 ps; no
check reads a cell's orientation against its row except the flow's stop on
spare cells; the layout check does not run on revision B's layout; four
mutants survive the design's own bench (one in control) while the
testbench is locked.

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
