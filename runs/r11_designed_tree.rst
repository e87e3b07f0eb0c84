Run 23: a clock tree designed to one buffer's reach, release 1.1
================================================================

Release 1.0 (run 22) failed one project check, scripts/clock_slew.tcl: 100
of 7,285 tree pins read over the SDC's 60 ps clock-path limit at SS (76 at
TT, 71 at FF), worst 137.0 ps at ``clkbuf_clone_82/A``. The pins were the
loads of seven nets. The tree builder gives each H-tree net of the level
above the leaves up to 30 leaf buffers over 60 um, and the slew repair
cloned those drivers for each group of their loads. Each clone is a new
load on the parent net, so the header loop's four gated roots ended with
16 BUFx16f over 105 to 112 um and two upper nets of the register tree with
15 and 8, while a third carried seven raised clock gates over 118 um:

.. code-block:: text

   clknet_0_header_loop.slot\[0\].slot_clock  BUFx16f  loads 16 span 105.2 worst 137.0
   clknet_2_3_0_clk                          BUFx12f  loads 14 span 117.7 worst 121.4 | ICGx1 7 BUFx4 2 BUFx16f 5
   clknet_3_7_0_clk                          BUFx16f  loads 15 span  82.3 worst 117.1

(run 22's final layout at SS with its extracted parasitics; span is the
half perimeter of the loads in um.)

Design
------

``make clock-reach`` (flow/clock_reach.tcl) gives the largest load count
that one clock buffer holds within the 42 ps placement target at SS, by span,
on the flow's own estimate of the clock wire. The table is in the clock
tree section of the specification. Past 90 um two or three loads are all
that any driver holds, which is why no repair at the top of run 22's tree
could bring those nets under the limit. The tree is now designed to that
table instead (commits c819bb6, 6352147 and 9e916b7):

* every net that drives leaf buffers gets a BUFx12 at the centre of each
  group of at most 8 leaves within 40 um, for every branch alike (48 nets,
  88 group buffers);
* the repair clones leaf buffers only, moves any other driver over the
  target to its loads once, with the group buffer that feeds it alone, and
  sizes it up;
* the builder's dummy loads that stand more than 20 um from their driver
  are removed before the repair and again after it, with its CKINVDC
  inverters counted as clock cells;
* a gate is raised onto the level above only when that net's loads then
  span at most 100 um, and the balancing runs up to ten rounds.

Trials
------

Each trial ran flow/cts.tcl on run 22's placed layout at three or four
threads and read scripts/clock_slew.tcl on placement estimates (SS, TT, FF,
both modes). The hold buffers are those of the stage's hold repair.

==== ============================================ ========= ============================ ========= ================
step change                                       pins over worst at SS (ps)             hold bufs setup, hold (ps)
==== ============================================ ========= ============================ ========= ================
run  run 22's tree (its own cts.odb)              104       139.6 (a clone's input)      2,099     -1.6, +9.7
1    group level, clones at the leaves only       0         54.0 (a raised gate's CLK)   2,375     +3.5, +8.7
2    raise span 100 um, drivers moved             0         51.2 (a far dummy load)      2,390     +2.4, +8.9
3    dummy loads removed again after the repair   0         43.0 (``clk``'s BUFx4 input) 2,387     +3.5, +8.9
4    ten balance rounds (commit c819bb6)          0         43.0                         2,216     0.0, +9.0
5    CKINVDC dummy loads (commit 6352147)         0         43.0                         2,237     +3.8, +10.0
6    group buffer moves with its driver (9e916b7) 0         43.0                         2,207     +3.8, +10.0
==== ============================================ ========= ============================ ========= ================

Step 1 left three nets between 48 and 54 ps: a gate raised onto an H-tree
net 121 um wide, and two nets of the level above the leaves whose drivers
stood at the H-tree's branch point, about 80 um across their loads. Step 2
left one, whose worst pin was a dummy load at its far end once its driver
had moved. After step 3 the worst pin was the input of ``clk``'s BUFx4
(43.0 ps, with the sign-off driving cell). In step 3 the
balancing had not converged in five rounds: the header loop's gates were
raised in round 5 to 20 ps before the mean of the ungated registers, with
no round left to delay them. Ten rounds converge in eight or nine, with the
header loop's gates at 8 to 12 ps after the mean. Step 4's depth count
showed 281 registers two group levels deep: a buffer that drives a CKINVDC
dummy load had been taken for a leaf, since the clock-cell pattern missed
CKINVDC. Step 5 left 83 of them, below an H-tree net on which the builder
left one register of queue 0.

The routed trial took step 3's tree through global routing and detailed
routing (12 threads) and the flow's extraction. scripts/clock_slew.tcl
read:

.. code-block:: text

   mode func, corner slow: worst clock slew 59.6 ps at clkbuf_4_5__f_clk/A, 0 of 7265 pins over the limit
   mode func, corner typical: worst clock slew 55.8 ps at clkbuf_4_5__f_clk/A, 0 of 7265 pins over the limit
   mode func, corner fast: worst clock slew 55.0 ps at clkbuf_4_5__f_clk/A, 0 of 7265 pins over the limit
   (the same in mode shift)
   CLOCK-SLEW PASS

The next worst pin read 51.9 ps (``clk``'s BUFx4 input, with the sign-off
driving cell). The one pin within 1 ps of the limit was the input of a
driver that the repair had moved 63 um away from the group buffer that fed
it alone; step 6 moves that buffer with it. Before repair, the routed
trial read setup -58.7 ps (TNS -0.16 ns) at SS and hold -1.4 ps at FF on
the flow's extraction, against -68.4 ps and -4.2 ps on run 22's routed
layout. Global routing read -127.5 ps before its repair (run 22: -137.9
ps).

Run 23
------

Run 23 is ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 9e916b7, with the locked limits beside it and an empty home
folder, started at 05:08 UTC on 26 December 2026 and left alone to its end.
Nothing was copied in. Two earlier starts of the same run, on commits
c819bb6 and 6352147, were stopped during synthesis and routing when the
trials above found the faults that steps 5 and 6 mend.

Synthesis, floorplan and placement repeated run 22, and the clock tree
stage repeated step 6 of the trials exactly:

============  =========================  ==============  ====================================
stage         setup WNS, TNS (SS)        hold (FF)       other
============  =========================  ==============  ====================================
place         +9.3 ps, 0                 -3.3 ps
clock tree    +3.8 ps, 0                 +10.0 ps        48 nets above the leaves, 88 group
                                                         buffers; 2,207 hold buffers; 0 tree
                                                         pins over 60 ps (placement estimate)
global route  -94.0 ps, -1.74 ns         +8.5 ps         before repair; after it +1.1 ps
                                                         (repair's estimate), 127 slew
                                                         buffers, 293 cells resized, 21 hold
                                                         buffers
routed        -13.3 ps, -0.06 ns         +5.7 ps         extracted; 0 markers in 7 iterations
ECO repair                                               80 slew buffers in 66 nets, 8
                                                         resized; 0 halfway buffers; 46 cells
                                                         resized for setup (43 in flavour);
                                                         22 hold buffers; 325 nets to reroute
ECO routing                                              0 markers at the first attempt in 6
                                                         iterations (2,634, 108, 51, 1, 1, 0)
ECO routed    +1.7 ps, 0                 +6.8 ps         the last round's own extraction
last round                                               1 cell to SLVT, 0 to LVT
final         +4.8 ps, 0                 +6.8 ps         flow extraction; 46,230 cells,
                                                         1,120 of them SLVT (2.4%)
============  =========================  ==============  ====================================

The routed layout read the same as the final one on the clock-slew script
(worst 51.9 ps at SS, 0 pins over). The whole sign-off ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        39 of 39 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 598 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its least margins (build/signoff/full/report.json of run 23):

* setup +4.8 ps at SS, from ``header_loop.loaded`` to
  ``header_loop.data_select[1]``; +224.6 ps at TT and +260.3 ps at FF;
* hold +6.8 ps at FF, from ``reg_splitter.write_word[26]`` to the write
  data of shadow bank 5's memory; +16.0 ps at TT, +28.1 ps at SS;
* recovery +251.8 ps at SS, output setup +166.3 ps, output hold +38.2 ps;
* port-register skew 53.2 ps at SS against 58.8 ps (0 of 694 over), at
  ``queue[0].prefetch.release_register[3]``, the register that the tree
  builder left on an H-tree net; 38.9 ps at TT, 30.8 ps at FF;
* register clock pins 45.4 ps at TT against 60 ps;
* static IR drop 2.11% on VDD and 1.99% on VSS, power 81.8 mW at TT on the
  workload run (an estimate on the memories' typical-only models).

The worst path of each mode and corner (sign-off's slack check):

===== ====== ============== ==========================================================================
mode  corner slack (ps)     path
===== ====== ============== ==========================================================================
func  SS     setup +4.8     ``header_loop.loaded`` to ``header_loop.data_select[1]``
func  TT     setup +224.6   ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func  FF     setup +260.3   ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func  SS     hold +28.1     ``header_loop.data_select[7]`` to ``header_loop.data_select[4]`` (SI)
func  TT     hold +16.0     ``header_loop.in_buffer`` to ``header_loop.stage_valid`` (SI)
func  FF     hold +6.8      ``reg_splitter.write_word[26]`` to shadow bank 5's ``wd_in[26]``
shift SS     setup +932.4   ``ahb_slave.xwdata[15]`` to ``regs.write_data[15]``
shift TT     setup +1009.5  ``ahb_slave.xwdata[15]`` to ``regs.write_data[15]``
shift FF     setup +1052.7  ``ahb_slave.xwdata[15]`` to ``regs.write_data[15]``
shift        hold           the same paths and figures as func at each corner
===== ====== ============== ==========================================================================

.. image:: r11_final.png

The project's own checks on run 23's final layout: scan shift passes
through all nine chains, the four-state simulation passes (600 cycles), the
final floorplan check has 0 failures, and the clock-slew script passes:

.. code-block:: text

   mode func, corner slow: worst clock slew 51.9 ps at clk_input12619/A, 0 of 7281 pins over the limit
   mode func, corner typical: worst clock slew 45.4 ps at fetcher.tracker[0].bursts_in_flight[4]$_SDFFE_PN0P_/CLK, 0 of 7281 pins over the limit
   mode func, corner fast: worst clock slew 42.6 ps at fetcher.tracker[0].bursts_in_flight[4]$_SDFFE_PN0P_/CLK, 0 of 7281 pins over the limit
   (the same in mode shift)
   CLOCK-SLEW PASS

signoff/pending is now empty.

Before and after
----------------

=============================================== ====================== ======================
figure                                          run 22 (release 1.0)   run 23 (release 1.1)
=============================================== ====================== ======================
tree pins over 60 ps, SS / TT / FF              100 / 76 / 71          0 / 0 / 0
worst tree pin, SS / TT / FF (ps)               137.0 / 132.3 / 135.4  51.9 / 45.4 / 42.6
tree cells of the clock tree stage              791                    789
mean insertion delay at SS, sign-off (ps)       362.7                  371.4
register clock skew at SS, sign-off (ps)        90.2                   96.5
port-register skew at SS (ps, limit 58.8)       55.2                   53.2
register clock pin slew at TT (ps)              40.1                   45.4
hold buffers: clock tree / global route / ECO   2,099 / 217 / 656      2,207 / 21 / 22
setup WNS: global route before repair (ps)      -137.9                 -94.0
setup WNS: routed, extracted (ps)               -68.4                  -13.3
final setup at SS / hold at FF (ps)             +3.2 / +2.6            +4.8 / +6.8
cells, final                                    46,984                 46,230
SLVT cells                                      1,155 (2.5%)           1,120 (2.4%)
clock power at TT (mW)                          3.29                   3.12
=============================================== ====================== ======================

The tree stage's own hold repair adds 108 more buffers than run 22's, since
the group level widens the registers' arrival between the 5th and 95th
percentiles from 52 to 55 ps. After it, global routing needed 21 hold
buffers where run 22 needed 217, and the ECO stage 22 where it needed 656,
2,250 in all against 2,972. Run 22's upper nets carried slews of 90 to 137
ps, whose routed delays moved whole branches away from their estimated
arrivals, and its hold at FF fell from +9.7 ps at the tree to -6.7 ps at
global routing and -4.2 ps routed. The designed tree's nets stay within the
reach table, so the routed arrivals follow the estimates: hold reads +10.0,
+8.5 and +5.7 ps at the same stages. Of the final hold buffers, those that
end at a memory input fell from 248 to 116 and those that end at a register
rose from 723 to 837.

The ECO router
--------------

Runs 19 and 22 stopped the ECO router at its first attempt with DRT-1231 on
``header_loop.slot[1].data[68]/SE``, a pin that the ECO did not touch. The
pin is an M2 bar from x = 103.729 to 104.747 um. The full detailed routing
had cut the scan enable net there, at x = 103.740 um, the edge of one of its
tiles (7 gcells of 0.57 um), and left the cut end unextended on the pin.
When the router runs again on that layout, its iteration 0 loads the
existing wires tile by tile, and the tile left of the cut finds the pin
through the cut end, keeps only the access points inside its own box, has
none, and stops. The pin-access step reported no pin without an access
point, and no cell near it moved. Run 22's routed layout reproduced the
stop at four threads, and so did the ECO's first input, rebuilt from the
second attempt's input with the four nets of that cell restored.

Commit 0a07fc6 adds a step to ``route_eco``: before the first attempt, every
net whose wire ends unextended on a gcell line inside one of its own pins is
routed again from its guides (FLW 610). On the rebuilt input it cleared 3
nets, and the router reached 0 markers at its first attempt (3,664, 389,
314, 28, 1, 0). The retry on DRT-1231 stays as a guard and still warns (FLW
606) when it acts. Run 23's routed layout holds two such nets, and its ECO
router, which ran without the step, met neither. The step came after run
23 started and has not been through a full run.

Revision B
----------

``make signoff`` then built revision B from run 23's final layout, with
its patch, script and limits as they were. The patched bench passed before
the ECO, and the ECO found its anchors as in run 22, added 7 cells and
removed the 8 tie cells, with none moved or resized. The new enable flop
joins scan chain 6 between ``regs.base_low[87]`` and ``regs.base_low[88]``.
Its router reached no marker at the first attempt (150, 22, 14, 0). The
count script read 7 cells added and 8 removed (7 against 400), scan shift
passed through all nine chains of revision B's netlist, and the finishing
stage read setup +4.8 ps at SS and hold +6.8 ps at FF.

The header loop stays one cycle at 850 MHz on the flow's extraction
(build/revision_b/flow/reports/eco_revision_b_timing.txt): the offset
registers' own loop, ``header_loop.offset[2]`` to ``offset_select[7]``, has
+77.8 ps at SS (run 22: +65.3 ps) and the worst path into them, from
``header_loop.loaded``, +9.0 ps (run 22: +17.2 ps). The paths through the
new enable register have +634.7 ps (setup into it), +52.1 ps (hold into
it), +561.1 ps (setup from it into the window) and +120.4 ps (hold from it).

Revision B's sign-off (signoff/cp_parser_eco.toml, with ``--record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        39 of 39 items passed, 224 s
   PASS  frozen       5 of 5 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 608 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +4.8 ps at SS and hold +6.8 ps at FF, on revision A's two paths;
port-register skew 53.3 ps at SS. The frozen table reads no change to the
clock tree, the pins, the pin order or the outline, and equivalence proves
all 451 outputs and 5,640 registers equal to the resynthesized revision B
RTL. Power reads 82.2 mW, IR drop 2.11% and 1.99%. ``make signoff`` exited
without error: every step of it passed.

Release, views and pin orders
-----------------------------

``make release-a`` and ``make release-b``, the two halves of ``make
release``, ran on run 23's build from the checkout, with run 23's recorded
figures in runs/signoff.csv, revision A's while revision B was being built:

.. code-block:: text

   make release-a FLOW_THREADS=4 FLOW_OUT=<run 23>/build/flow SIGNOFF_OUT=<run 23>/build/signoff
   make release-b FLOW_THREADS=10 FLOW_OUT=<run 23>/build/flow SIGNOFF_OUT=<run 23>/build/signoff \
     REVISION_B_DIR=<run 23>/build/revision_b

Revision A's ended:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's ended:

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cp_parser_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At a release the record check compares the measured figures with
runs/signoff.csv as run 23's ``--record`` wrote it, and coverage and mutants
count the design's own bench alone (99.5% of lines, 98.5% of branches, 26
of 30 and 19 of 20 mutants).

``make views`` wrote both revisions' views from run 23's final layouts,
and every read-back check passed (netlist, both SDC modes, the abstract
with 798 pins, and the SS, TT and FF models with 1,114 arc sets each).
``make pin-order`` on both revisions wrote the committed files unchanged.

Not checked, and left open
--------------------------

* Commit 0a07fc6 (the ECO router step) has been checked on run 22's
  rebuilt ECO input only, not in a full run.
* The port-register skew is set by one register of queue 0
  (``release_register[3]``) that the tree builder leaves on an H-tree net,
  one level above the others: 53.2 ps against 58.8 ps. The flow's rule for
  early port registers does not catch it, since the flow counts 679 port
  registers where sign-off counts 694; why the two counts differ was not
  looked into.
* Two gated branches (the fetcher's capture gate and one copy of tracker
  1's gate) are kept off nets wider than 100 um and arrive about 50 ps late
  at the clock tree stage. Timing closed with them as they are.
* The flow's own clock report (FLW 502) reads ``clk``'s input buffer at
  72.1 ps at every stage, on the flow's SDC, where the clock-slew script
  reads 43.0 ps placed and 51.9 ps routed on the sign-off SDC. The cause of
  the difference was not looked into.
