Run 19 and its trials: one clock tree, an ECO stage that leaves it alone
========================================================================

Run 18 ended SIGNOFF OPEN with setup -154.7 ps at SS, hold -59.4 ps at FF,
21 slew misses, port-register skew 94.9 ps and 34 tree pins over the SDC's
60 ps clock-path limit. This record reads its worst paths, gives the causes
that they show, the trials that judged each fix on run 18's placed database,
and run 19, which carries the fixes.

The clock tree was the cause
----------------------------

Run 18's worst setup path, from its sign-off at SS, launches from a register
of the tree builder's register tree and captures in a gated tree of the
header loop:

.. code-block:: text

   Startpoint: header_loop.loaded$_SDFF_PN0_
      7   58.97  0.0530  0.0362  0.1859 ^ clock_trunk_repeater_3412624/Y (BUFx16f)
      6   69.99  0.0625  0.1009  0.2868 ^ delaybuf_14_clk/Y (BUFx12f)
      4   29.83  0.0469  0.1801  0.4669 ^ clkbuf_clone_70/Y (BUFx12f)
      ...                                0.6568 ^ header_loop.loaded$_SDFF_PN0_/CLK
   Endpoint: header_loop.slot[0].data[65]$_DFF_P_
      ...                                1.5418 ^ header_loop.slot[0].slot_gate.gate/GCLK
                                         1.6371 ^ header_loop.slot[0].data[65]$_DFF_P_/CLK
                                        -0.1547   slack (VIOLATED)

The launch clock arrives at 656.8 ps and the capture clock at 461.1 ps
(1,637.1 less the period): the data path of 1,092 ps would meet the period
with the two clocks equal. The worst hold path at FF ends at a memory of the
register splitter, whose clock runs through the same two buffers (77.6 ps
and 146.9 ps at FF). Two things put them there:

* With insertion-delay handling on, the tree builder puts the clock gates
  on a tree of their own (its "macro" tree: 22 gate clock pins with an
  average sink wire of 259 um), forks the registers onto a second net
  (``clk_regs``), and then delays that net's root to match the gated
  branches. ``delaybuf_14_clk`` is one of those delay buffers, and the net
  that it drives spread over 241 um. The flow's own balancing then found
  every gate early and added 59 delay buffers ahead of them in three rounds.
  The mean arrival of the register clock pins was 564.5 ps.
* Run 18's ECO stage sized up three clock drivers whose pins read over
  52 ps, ``delaybuf_14_clk`` and ``clkbuf_clone_70`` among them. A resized
  cell's nets lose their wires and are routed again; on the new wires
  ``clkbuf_clone_70/A`` read 370 ps of slew in sign-off, and the register
  tree under it arrived 180 ps later than on the routed layout. That took
  setup from -114.2 ps (routed) to -154.7 ps and hold from -41.5 ps to
  -59.4 ps. The ECO stage's repair could not see it, since it had timed the
  resized drivers on the old wires.

Counting cells, run 18's ECO stage added 2,063 cells to its routed input,
1,979 of them hold buffers (BUFx2), although its log line reports 28 hold
buffer insertions; its reroute of 4,162 nets is what those cells touched.

Fixes and trials
----------------

Commit be6f0ad builds one tree (``clock_tree_synthesis -no_insertion_delay``
behind ``CTS_INSERTION_DELAY = 0``), with the gates' clock pins among the
registers' sinks. The gated branches then arrive later than the registers
around their gates, by the gate and its tree's levels, so the balance rounds
raise a late gate a level in every round (five rounds) instead of only the
first. Commit 8653aa9 sizes up, without clones, the drivers of nets that the
raised gates and delay buffers push over the slew target after balancing.
Commit d562c1a takes the clock-driver sizing out of the ECO stage.

The trials ran the flow's clock-tree stage on run 18's placed database at 4
threads, up to the port budgets, and read the tree on placement estimates
before any timing repair (scripts not committed; the stage is
flow/cts.tcl of the commit named):

=====================================  =========  ==========  ===========  ==========  =========  ======
tree                                   register   register    setup, SS    hold, FF    pins over  tree
                                       clock      clock       before       before      60 ps      buffers
                                       mean       spread      repair       repair      (SS)
=====================================  =========  ==========  ===========  ==========  =========  ======
run 18 (two trees)                     565.7 ps   156.2 ps    -174.6 ps    -67.6 ps    34         669
one tree                               416.4 ps   106.4 ps    -102.7 ps    -40.5 ps    103        597
one tree, 30 sinks a leaf              425.6 ps   106.5 ps    -164.7 ps    -31.8 ps    86         392
one tree, sizing after balancing       409.7 ps   99.4 ps     -95.6 ps     -40.0 ps    99         597
(run 19)
and sizing before cloning              399.3 ps   74.2 ps     -126.4 ps    -49.8 ps    88         599
=====================================  =========  ==========  ===========  ==========  =========  ======

Hold TNS before repair fell from -48.1 ns to -18.0 ns. Leaves of 30 sinks
(the plan's figure) lost 62 ps of setup against leaves of 15, so leaves stay
at 15. Sizing before cloning gave the tightest spread but 31 ps less setup
and more hold, and was not taken.

The one tree leaves more tree pins over 60 ps on placement estimates than
run 18's (99 against 34). Its slew repair clones a driver over the target
for each group of its loads, and each clone, placed at its group's centre,
is a new load on the parent net: in the trial the clones climbed the tree
(13, 25 and 48 clones in the third to fifth passes), until 101 nets were
over the 42 ps target with no move left. At the top, nets such as the
header loop's gated roots hold 16 BUFx16f loads over 110 um, which one
driver cannot bring under 60 ps. That is the open cause of the clock-slew
miss.

Run 19
------

Run 19 is ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone. The clone started at commit be6f0ad and took the later commits
with ``git pull`` before make reached the stage that each changed: 8653aa9
and 605458f before the clock tree, d562c1a before the ECO stage, and
6f5501a and 2aa1701 after the ECO stage's first start had stopped (below)
and before make was started again. Each stage therefore ran the scripts of
commit 2aa1701, and no stage ahead of the clock tree changed. Placement was
the same as run 18's, to the picosecond.

============  =========================  ==============  ====================================
stage         setup WNS, TNS (SS)        hold (FF)       other
============  =========================  ==============  ====================================
place         +9.3 ps, 0                 -3.3 ps         17,648 um2, 57%
clock tree    -1.6 ps, -1.6 ps           +9.7 ps         2,099 hold buffers (run 18: 3,766);
                                                         mean arrival 416.4 ps (estimate)
global route  -137.9 ps, -2.3 ns         -6.7 ps         before repair (run 18: -221.7 ps,
                                                         -46.8 ns, -47.9 ps); 28.6% usage, no
                                                         overflow
global route  +2.1 ps                    +10.1 ps        after repair (its estimate): 149 slew
                                                         buffers, 408 cells resized (374 to a
                                                         faster Vt), 217 hold buffers (run 18:
                                                         4,037)
routed        -68.4 ps, -0.35 ns         -4.2 ps         extracted; 0 markers after 8
                                                         iterations (17,564, 2,509, 2,153, 90,
                                                         6, 5, 5, 0)
ECO repair    +0.5 ps                    +10.0 ps        on those parasitics: 86 slew buffers,
                                                         42 cells resized, 656 hold buffers;
                                                         1,539 nets to reroute
final         +3.8 ps, 0                 +0.4 ps         sign-off, every corner and mode
============  =========================  ==============  ====================================

The ECO stage's first start stopped in its router on the changed nets:

.. code-block:: text

   [ERROR DRT-1231] Pin header_loop.slot\[1\].data\[68\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 93 DRT-1231

The pin's neighbours in the legalized layout were filler and decap cells
that the ECO stage had placed anew; no repair cell stood beside it. Commit
6f5501a writes the ECO layout before its router and, when the router stops
so, routes every signal net again from its guides in a process of its own
(flow/eco_reroute.tcl). In the second start the same stop came, and the full
reroute of 47,321 nets reached no marker in nine iterations (17,991, 2,797,
2,125, 113, 4, 2, 1, 1, 0).

The whole sign-off ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row cp_parser:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row cp_parser:clocks: remove the row
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cp_parser (not signed off): 25 passed; failed: slack, clocks; open: electrical

Slack and clocks pass at SS, TT and FF in both modes; they fail only on
their stale pending rows, which the commit with this record removes. The
worst paths:

========  ====  ======================================================  =========
mode      kind  path                                                    slack
========  ====  ======================================================  =========
func SS   max   stream_ctrl.halted_saved[3] to header_loop.slot[0].     +3.8 ps
                info[3]
func FF   min   fetcher.capture_data[12] to queue[0]'s memory           +0.4 ps
func TT   min                                                           +15.3 ps
func SS   min                                                           +28.7 ps
shift SS  max                                                           +951.4 ps
========  ====  ======================================================  =========

Port-register skew is 55.6 ps at SS against 58.8 ps (0 of 695 over; run 18:
94.9 ps), the register clock pins read 42.2 ps at TT, and the mean clock
arrival at SS is 362.6 ps (run 18: about 545 ps). Equivalence, the RTL
comparison, gate-level runs (24 of 24), crossings, LVS, routing, DRC, power
(82.0 mW), IR drop, bench, coverage and mutants pass.

Electrical: 5 pins are over the 320 ps slew limit at every corner in both
modes:

.. code-block:: text

   fabric_reset._2_/A1                     0.320000    0.377418   -0.057418 (VIOLATED)
   fabric_reset._1_/B                      0.320000    0.377415   -0.057415 (VIOLATED)
   fetcher.tracker[5].tracker_gate.gate_split5/SE    0.320000    0.362355   -0.042355 (VIOLATED)
   core_reset._1_/B                        0.320000    0.358123   -0.038123 (VIOLATED)
   core_reset._2_/A1                       0.320000    0.357904   -0.037904 (VIOLATED)

Four are the loads of one buffer on ``test_mode`` (BUFx12), at the core and
fabric reset synchronizers, which stand 156 um apart at the west and north
edges. The flow's SDC holds ``test_mode`` at 0, as the function mode does,
so no stage's slew repair saw its nets. The fifth is a scan-enable branch
(a BUFx16f with five loads over 110 um) that the full reroute laid anew
after the repair that had judged it.

The project's own checks on the final layout: scan shift passes through all
nine chains, the four-state simulation passes, the final floorplan check
passes with no failure (SLVT 1,155 of 46,982 cells, 2.5%), and
scripts/clock_slew.tcl fails:

.. code-block:: text

   mode func, corner slow: worst clock slew 134.2 ps at clkbuf_clone_82/A, 100 of 7285 pins over the limit
   mode func, corner typical: worst clock slew 129.3 ps at clkbuf_clone_82/A, 77 of 7285 pins over the limit
   mode func, corner fast: worst clock slew 132.2 ps at clkbuf_clone_82/A, 73 of 7285 pins over the limit
   CLOCK-SLEW FAIL

A sign-off of run 19's routed layout before the ECO stage (a second clone
with run 19's databases to routing, ``make build/flow/final.gds
FINISH_FROM=routed`` and ``signoff run`` at 3 threads, without
``--record``) read setup -68.4 ps at SS (14 endpoints, TNS -0.35 ns), hold
-4.2 ps at FF (45 endpoints), the same 5 slew misses (381 ps) and the clocks
passing.

Revision B on run 19
--------------------

``make signoff`` builds revision B after revision A's checks. In run 19 the
patched bench passed (16 of 16; header rate 1.00 with ``FILL_EN`` set, also
over all-ones headers), and revision B's ECO found its anchors on run 19's
final layout (eight enable pins of the all-ones decode, the read-back term
active low behind a hold buffer, the scan neighbours ``regs.base_low[87]``
and ``[88]``), added 7 cells and removed the 8 tie cells, with no cell moved
or resized. Its router then stopped as the ECO stage's had, on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin header_loop.slot\[1\].data\[68\]$_DFF_P_/SE does not have access point
   Error: eco_revision_b.tcl, 452 DRT-1231

That pin's net is not among the 16 nets that the ECO changed, so the stop
comes from the router's incremental pin access on a routed layout, not from
the change. Commit 5832435 runs an ECO's router in a process of its own
(``route_eco`` in flow/platform.tcl, flow/eco_route.tcl); when it stops on a
pin without an access point, the nets of that pin's cell lose their wires
and the router runs again, up to four times, and the ECO stage falls back to
the full reroute after that. ``make revision-b FLOW_THREADS=8`` in run 19's
clone, at that commit and on run 19's final layout, then stopped once on the
same pin, cleared the cell's 5 nets, and the second attempt went through
the pin access and its first iteration (193 markers). It reached no marker
in four iterations (193, 25, 14, 0). The layout then read setup +3.7 ps at SS and hold +0.4 ps at FF on the flow's extraction
(build/revision_b/flow/reports/eco_revision_b_timing.txt: the header loop
stays one cycle at 850 MHz, with the offset registers' loop at +72.3 ps and
the worst path into them at +28.7 ps at SS, and the path through the new
enable buffer at +543.2 ps), the
count script read 7 cells added, 8 removed, none resized or moved (7 against
the limit of 400), and scan shift passed through all nine chains of
revision B's netlist.

Revision B's sign-off (``make revision-b`` runs ``signoff run
signoff/cp_parser_eco.toml`` in the patched copy, here without
``--record``) ended:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cp_parser_eco: run once with --record, and commit it
   SIGNOFF FAIL cp_parser_eco (not signed off): 27 passed; failed: electrical, record

The electrical misses are revision A's five pins, which the ECO leaves as
they are; signoff/pending now holds a row for them under revision B's
configuration too. Power reads 82.4 mW.

The electrical misses: a trial
------------------------------

Commit 5832435 also lets the ECO stage's slew repair see ``test_mode`` free
(``unset_case_analysis`` around ``repair_design``), which holds four of the
five slew misses. A trial ran the ECO stage with that change on run 19's
routed layout (a clone with run 19's databases to routing, 10 threads). Its
repair found 75 slew misses on the extracted parasitics (run 19: 74) and
inserted 87 buffers in 69 nets (run 19: 86 in 68). Its router stopped on
the same pin (DRT-1231), and its full reroute of 47,320 nets was in its
third iteration (18,041, 2,860 and 2,203 markers) when it was stopped, to
give the cores to revision B. The trial has no final layout, so the fix is
not judged yet.

Not run or not met
------------------

* Run 19 is not one ``make signoff`` of one commit from a clean checkout:
  its clone took later commits before the stages that they changed, and
  revision B was judged by a second ``make revision-b`` in the same clone at
  commit 5832435 after the first stopped on DRT-1231.
* Electrical (5 pins) and the clock-slew script (100 tree pins) are open, on
  their pending rows. The ECO stage with ``test_mode`` free has no final
  figure.
* No full run has used commit 5832435's ECO routing (router in a process
  of its own, with retries); only revision B's ECO has.
* Revision B's figures are not in runs/signoff.csv, and its views were not
  written. Release 1.0 is not made.
