Runs 20 and 21: one clean run of one commit, and the ECO stage's last misses
=============================================================================

Run 19 closed slack and clocks, but was not one run of one commit, and left
electrical open on 5 pins and the clock-slew script on 100 tree pins. This
record gives run 20, which was stopped, the ECO-stage trial that showed why,
run 21, which is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
in a clean clone of commit 982bfff with nothing copied in, and a trial of a
clock tree with levels added where clones could not bring the slew down.

Run 20 and the ECO stage of commit 567fecf
------------------------------------------

Run 20 was ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 567fecf, whose ECO stage lets its slew repair see
``test_mode`` free (commit 5832435). Its placement, clock tree and global
routing read the same figures as run 19's to the tenth of a picosecond
(placed +9.3 ps, tree -1.6 ps, global route -137.9 ps and -2.31 ns before
repair), as they should at a fixed thread count with no script of those
stages changed.

At the same time, a second clone ran the ECO stage of that commit on run
19's routed layout at the same 12 threads, then the finishing stage and
``signoff run --only electrical`` and ``--only slack,clocks``:

* The slew repair found 75 misses on the extracted parasitics (run 19: 74)
  and inserted 87 buffers in 69 nets; the extra one is the ``test_mode``
  buffer's net, and its four loads at the reset synchronizers passed.
* The router stopped once on the untouched pin
  ``header_loop.slot[1].data[68]/SE`` (DRT-1231), at 90% of its first
  iteration. The retry of commit 5832435 took the 4 nets of that cell off
  and routed to no marker in five iterations (3,713, 389, 334, 57, 0), in 18
  minutes.
* Sign-off then read one pin over the slew limit and one hold miss:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst fetcher.tracker[5].tracker_gate.gate_split5/SE 0.3582 ns (at most 0.32)
   FAIL  slack        37 of 39 items passed
           fail hold/func/FF: -0.000363 ns (at least 0), fetcher.capture_data[12]$_DFF_P_/QN to
                queue[0].prefetch.memory.macro/wd_in[12]; 1 of 13134 endpoints miss

Run 20 would have repeated that layout, so it was stopped in its detailed
routing and its cores went to run 21.

The slew miss. The pin is the test enable of a copy of a tracker's clock
gate, which the clock-tree stage places at the centre of its registers at
the west edge. The copy takes its input nets from the gate that it copies,
and so its test enable hangs on a scan-enable branch whose repeater stands
at the header loop, 144 um away, beside that branch's other four loads. On
the routed layout's extracted parasitics the branch carries 39 fF of wire,
and the copy's pin reads 358 ps at SS before and after the ECO stage's slew
repair. ``report_check_types`` lists the pin on those parasitics, but
``repair_design`` judges the net by its own estimate of the wire, and left
it alone in run 19 and in this trial alike. Commit 982bfff adds a step after
slew repair: each load that still reads over the limit on the extracted
parasitics gets a buffer halfway between its driver and it. On the trial's
routed layout the step found that one net and placed one buffer.

The hold miss. The path runs from ``fetcher.capture_data[12]`` through a
slew-repair buffer that the ECO stage added (``load_slew15267``, BUFx2 in
SLVT) and an inverter into the write data of queue 0's memory, whose model
asks 50 ps of hold. The ECO stage's hold repair closed its last endpoint at
+10.0 ps, its margin, on its own view; after legalization and routing,
sign-off read -0.4 ps. Run 19's ECO stage had the same margin and left +0.4
ps. Commit 982bfff repairs hold in the ECO stage to a margin of 20 ps
(``ECO_HOLD_MARGIN``), on those two runs' figures.

Run 21
------

Run 21 is ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 982bfff, with the locked limits beside it and an empty home
folder, started at 15:54 UTC and left alone to its end. Every stage up to
detailed routing repeated run 19's figures exactly:

============  =========================  ==============  ====================================
stage         setup WNS, TNS (SS)        hold (FF)       other
============  =========================  ==============  ====================================
place         +9.3 ps, 0                 -3.3 ps
clock tree    -1.6 ps, -1.6 ps           +9.7 ps         2,099 hold buffers; worst tree pin
                                                         139.6 ps (placement estimate)
global route  -137.9 ps, -2.31 ns        -6.7 ps         before repair; after it 149 slew
                                                         buffers and 217 hold buffers
routed        -68.4 ps, -0.35 ns         -4.2 ps         extracted; 0 markers after 8
                                                         iterations (17,564, 2,509, 2,153,
                                                         90, 6, 5, 5, 0)
ECO repair                                               75 slew misses: 87 buffers in 69
                                                         nets, 7 resized; 1 halfway buffer;
                                                         42 cells resized for setup; 5,201
                                                         hold buffers at 20 ps; 10,304 nets
                                                         to reroute
ECO routing                                              attempt 1 stopped on
                                                         ``header_loop.slot[1].data[68]/SE``,
                                                         attempt 2 on
                                                         ``fetcher.axi_error_address[11]/SE``
                                                         (DRT-1231, 3 nets cleared each);
                                                         attempt 3 reached 0 markers in 7
                                                         iterations (10,245, 1,548, 1,279,
                                                         90, 5, 5, 0) in 26 minutes
final         -2.3 ps, -2.3 ps           -1.0 ps         flow extraction; 51,529 cells,
                                                         6,682 um2 of cells (run 19: 6,351)
============  =========================  ==============  ====================================

The whole sign-off ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 39 items passed
           fail setup/func/SS: -0.002269 ns (at least 0), stream_ctrl.halted_saved[3]$_SDFF_PN0_/QN to
                header_loop.slot[0].info[3]$_SDFF_PN0_/D; 1 of 13140 endpoints miss
           fail hold/func/FF: -0.001024 ns (at least 0), fetcher.capture_data[12]$_DFF_P_/QN to
                queue[0].prefetch.memory.macro/wd_in[12]; 1 of 13134 endpoints miss
           fail hold/shift/FF: -0.001024 ns (at least 0), (the same path)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cp_parser (not signed off): 27 passed; failed: slack; not applicable: frozen,
                antenna, rebuilt, levels, faults, record

Electrical passes at every corner and mode for the first time: the
``test_mode`` net and the scan-enable branch read under 320 ps. Clocks pass:
port-register skew 55.5 ps at SS against 58.8 ps (0 of 695 over), register
clock pins 40.1 ps at TT against 60 ps. IR drop is 2.11% on VDD and 1.99% on
VSS, power 82.2 mW. Equivalence, LVS, DRC, routing, gate-level runs (24 of
24), crossings, bench, coverage and mutants pass.

Slack misses on two paths by 2.3 ps and 1.0 ps:

* Setup: the same path as run 19's worst (+3.8 ps there), from
  ``stream_ctrl.halted_saved[3]`` through the window step into
  ``header_loop.slot[0].info[3]``. Its largest stage is an LVT BUFx3
  (``rebuffer12607``, 133 ps with 28.8 fF and 102 ps of slew). The 5,201
  hold buffers and the reroute of 10,304 nets cost it 6 ps against run 19.
* Hold: the same path as in the ECO-stage trial above. The margin of 20 ps
  did not reach it: the ECO stage's hold repair gave it no buffer, so its
  own view of the path was more than 20 ps above sign-off's. The 4,545
  extra hold buffers went to other paths.

The project's own checks on run 21's final layout: scan shift passes through
all nine chains, the four-state simulation passes (600 cycles), the final
floorplan check has 0 failures, and scripts/clock_slew.tcl fails as in run
19, since the tree is the same:

.. code-block:: text

   mode func, corner slow: worst clock slew 137.2 ps at clkbuf_clone_82/A, 100 of 7285 pins over the limit
   mode func, corner typical: worst clock slew 132.5 ps at clkbuf_clone_82/A, 76 of 7285 pins over the limit
   mode func, corner fast: worst clock slew 135.6 ps at clkbuf_clone_82/A, 71 of 7285 pins over the limit
   CLOCK-SLEW FAIL

Revision B on run 21
--------------------

``make signoff`` then built revision B from run 21's final layout. The
patched bench passed (16 of 16, before the ECO), and the ECO found its
anchors (eight enable pins of the all-ones decode, the CP_CTRL address
decode, the core reset branch), added 7 cells and removed the 8 tie cells,
with none moved or resized. Its router reached no marker at the first
attempt, in four iterations (121, 14, 13, 0) and 18 minutes; the stop on a
pin without an access point did not come. On the flow's extraction the
header loop stays one cycle at 850 MHz: the offset registers' own loop
(``header_loop.offset_select[6]`` to ``[3]``) has +62.1 ps at SS and the
worst path into them +13.3 ps, and the paths through the new enable
register have +630.7 ps (setup into it), +64.2 ps (hold into it) and
+542.0 ps (setup from it) (build/revision_b/flow/reports/
eco_revision_b_timing.txt). The count script read 7 cells added and 8
removed (7 against the limit of 400), and scan shift passed through all
nine chains of revision B's netlist.

Revision B's sign-off (signoff/cp_parser_eco.toml, with ``--record``)
ended:

.. code-block:: text

   FAIL  slack        36 of 39 items passed
           fail setup/func/SS: -0.002223 ns (at least 0), stream_ctrl.halted_saved[3]$_SDFF_PN0_/QN to
                header_loop.slot[0].info[3]$_SDFF_PN0_/D; 1 of 13142 endpoints miss
           fail hold/func/FF: -0.001024 ns (at least 0), fetcher.capture_data[12]$_DFF_P_/QN to
                queue[0].prefetch.memory.macro/wd_in[12]; 1 of 13136 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cp_parser_eco (not signed off): 27 passed; failed: slack; not applicable: lock,
                antenna, rebuilt, levels, faults, record

Its slack misses are revision A's two paths, which the ECO leaves as they
are. The goals pass: header rate 1.00 with ``FILL_EN`` set and over
all-ones headers, 7 cells added and moved against 400, the die at 32,563
um2. The frozen table reads no change to the clock tree, the pins, the pin
order or the outline. Power reads 82.6 mW. Lock is not applicable inside
the patched copy, which has no lock beside it; revision A's run compares
the same limits.

The figures were written into the patched copy's runs/signoff.csv, and the
Makefile's copy back into the checkout failed, since the recipe had changed
into the copy's folder first; the commit with this record takes the file
from the copy (its revision A rows equal run 21's) and runs the sign-off in
a subshell, so that the copy back finds its path.

The ECO stage's last round: a trial on run 21
---------------------------------------------

Commit c5ebd6d adds a stage after the ECO stage, flow/eco_vt.tcl: it
extracts the ECO stage's routed layout in a process of its own, reads those
parasitics, and changes the flavour of cells on the paths that still miss,
LVT to SLVT for setup and SLVT to LVT for hold, each kept only where the
cell's output keeps 2 ps of the other check. An LVT and an SLVT cell of one
function share their outline and pins, so no cell moves and no wire
changes; the finishing stage then writes the views. It reads the paths from
the timer's report, since asking a path for its points crashed OpenROAD
(``get_property $path points``, signal 6 in ``PathExpanded``).

The trial ran it on run 21's ``eco.odb`` (a copy, 3 threads), then the
finishing stage and ``signoff run --only slack,clocks,electrical``:

.. code-block:: text

   [INFO FLW-0501] eco_routed: setup WNS -2.3 ps, TNS -2.3 ps at the slow corner; hold WNS -1.0 ps, TNS -1.0 ps at the fast corner
   [INFO FLW-0701] setup: 6 cells from LVT to SLVT
   [INFO FLW-0702] hold: 1 cells from SLVT to LVT
   [INFO FLW-0501] final: setup WNS 6.9 ps, TNS 0.0 ps at the slow corner; hold WNS 1.7 ps, TNS 0.0 ps at the fast corner
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

The hold swap is the ECO stage's slew buffer ``load_slew15267`` (BUFx2,
SLVT to LVT); the hold path then reads +1.7 ps at FF, under the round's 2 ps
margin, with no SLVT cell left on it. In the stage's own session the timer
reported -503.1 ps of setup after the swaps, where a new session on the
written layout and the same parasitics read +6.9 ps; the stage therefore
reports nothing after its swaps, and the finishing stage reads the layout
afresh.

Commit 1e73e79 takes the ECO stage's hold margin back to 10 ps, on run 21's
figures above.

A trial of commit 1e73e79 ran the ECO stage, its last round and the
finishing stage on a copy of run 21's routed layout at 12 threads, with
``signoff run --only slack,clocks,electrical`` after them. Its ECO stage
inserted 87 slew buffers in 69 nets, one halfway buffer and 656 hold
buffers, and rerouted 1,543 nets; its router stopped once on
``header_loop.slot[1].data[68]/SE`` (DRT-1231) and reached no marker at
the second attempt. Since run 21's stages up to detailed routing repeat at
12 threads, this is the layout that a clean run of commit 1e73e79 reaches:

.. code-block:: text

   [INFO FLW-0501] eco_routed: setup WNS 3.2 ps, TNS 0.0 ps at the slow corner; hold WNS -0.4 ps, TNS -0.4 ps at the fast corner
   [INFO FLW-0701] setup: 0 cells from LVT to SLVT
   [INFO FLW-0702] hold: 1 cells from SLVT to LVT
   [INFO FLW-0501] final: setup WNS 3.2 ps, TNS 0.0 ps at the slow corner; hold WNS 2.6 ps, TNS 0.0 ps at the fast corner
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

No other check of the sign-off, none of the project's own checks and no
revision B ran on that layout.

A clock tree with levels: trials
--------------------------------

The clock-slew misses are the loads of seven nets (run 19's final layout,
SS): the roots of the header loop's four gated trees, each a BUFx16f with
15 or 16 BUFx16f loads over 105 to 112 um (90.0 to 134.2 ps), and three
nets of the register tree, ``clknet_2_3_0_clk`` (a BUFx12f with 14 loads,
seven of them raised clock gates, over 118 um, 121.5 ps),
``clknet_3_7_0_clk`` (15 BUFx16f loads over 82 um, 117.1 ps, fed at 102 ps)
and ``clknet_3_2_0_clk`` (8 loads, 73.1 ps). The tree stage's placement
estimate names the same nets (with 86.7 to 139.6 ps), so a change can be
judged at the tree. None of them is over the target during the slew
repair's passes: the sizing after balancing takes their loads from BUFx12
(1.16 fF) to BUFx16f (2.26 fF), and raised gates land on the upper nets.

Commit e05f776 gives such a net, whose loads are clock buffers and whose
driver has no clone or size left, a level of its own: one buffer at the
centre of each group of at most four of its loads, once, after which the
gates are balanced again and the sizing runs once more. It stands behind
``CLOCK_LEVELS``, which is 0, so the flow's tree is run 21's (a trial of
the stage with it off repeated run 21's figures: -1.6 ps, +9.7 ps, 2,099
hold buffers, worst tree pin 139.6 ps, mean arrival 416.4 ps). The trials
ran the stage on run 21's placed layout (the same file as run 19's) at 3
threads, and read the tree up to the port budgets on placement estimates
before timing repair, against the same reading of run 19's tree:

=====================================  =========  ==========  ===========  ==========  =========  ======
tree                                   register   register    setup, SS    hold, FF    pins over  tree
                                       clock      clock       before       before      60 ps      buffers
                                       mean       spread      repair       repair      (SS)
=====================================  =========  ==========  ===========  ==========  =========  ======
run 19 and 21                          409.7 ps   99.4 ps     -95.6 ps     -40.0 ps    99         597
levels after balancing, once           407.8 ps   84.6 ps     -99.4 ps     -41.1 ps    14         624
(commit e05f776)
levels in up to three rounds           410.8 ps   109.4 ps    -99.4 ps     -47.5 ps    14         633
=====================================  =========  ==========  ===========  ==========  =========  ======

The second row's seven levels (25 buffers) went on the four gated roots
and on ``clknet_3_7_0_clk``, ``clknet_3_5_0_clk`` and ``clknet_3_2_0_clk``;
``clknet_2_3_0_clk`` stays over (128.2 ps, now driven by a BUFx16f): it got
no level, since its driver was still being sized up when the sizing passes
that may add levels ran out. The third row also gave that net a level, which
delayed the registers below it by a level against the rest of the register
tree and left the pins over 60 ps as many.

With levels once, the whole tree stage, global routing and detailed routing
ran on (3 threads): the tree stage ended at -4.2 ps and +10.0 ps with 2,242
hold buffers (run 21: -1.6 ps, +9.7 ps, 2,099); global routing read -104.9
ps and -2.55 ns before repair (run 21: -137.9 ps, -2.31 ns), +1.6 ps after
it with 71 hold buffers (run 21: +2.1 ps, 217); detailed routing reached 0
markers. On that routed layout's extraction, scripts/clock_slew.tcl read 14
of 7,339 tree pins over 60 ps at SS (run 21: 100 of 7,285), worst 110.7 ps
at ``clkbuf_clone_46/A``: 13 of them are the loads of ``clknet_2_3_0_clk``
(six tracker clock gates among them, 76.5 to 99.0 ps), and the 14th is the
root buffer's input ``clkbuf_0_clk/A`` at 61.3 ps. That trial has no ECO
stage and no sign-off.

Not run or not met
------------------

* Run 21, the one clean run of one commit, ended SIGNOFF FAIL on slack
  (setup -2.3 ps, hold -1.0 ps), and so did revision B on its layout. Its
  slack misses are not in signoff/pending: the ECO stage's last round closed
  them on a copy of run 21's layout, but no full run of one commit has used
  that round yet.
* Commits c5ebd6d (the last round), 1e73e79 (hold margin back to 10 ps) and
  e05f776 (clock-tree levels, off) came after run 21. The trials above ran
  parts of the flow on copies of run 21's databases, at 3 or 12 threads as
  stated, and read parts of the sign-off with ``--only``.
* The clock-slew script fails on 100 tree pins (signoff/pending); the
  levels that would take it to 14 pins are off until a full run judges them.
* The ECO router still stops on pins without an access point (DRT-1231) on
  nets that the ECO did not change: twice in run 21, once in each trial.
  The retry clears the cell's nets and goes on; the cause was not looked
  into.
* The cause of the slew miss lies in the clock-tree stage, where a copy of
  a clock gate keeps the test enable of the gate that it copies, on a
  scan-enable branch 144 um away. The ECO stage's halfway buffer mends it;
  the tree stage was left as it is, so that run 21 repeated run 19 up to
  detailed routing.
* Release 1.0 is not made and ``signoff run --release`` was not run. The
  hand-off views of both revisions were written from run 21's final layouts
  (``make views``) and are not committed.
