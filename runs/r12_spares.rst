Runs 24 to 26: spare cells and a metal-only revision B, release 1.2
====================================================================

Release 1.1 (run 23) had no spare cells, and its revision B added seven
cells and removed eight tie cells, an all-layer change. Run 24 builds
revision A with groups of spare cells and revision B as a metal-only change
on them. It also takes up three loose ends of release 1.1's record: the
flow's count of port registers, its reading of ``clk``'s input slew, and the
first full run of the ECO router's pre-routing of cut pin wires
(commit 0a07fc6).

Design
------

The specification's spare cell section derives the plan (commit 91a1dc4):

* A group holds an SDFHx1, two INVx2, a BUFx4f, a NAND2x1, NOR2x1, AND2x2
  and OR2x2, two OA21x2, an AOI22x1, an HB1xp67 and a TIELOx1 that ties
  every input, 5.18 um of row (1.40 um2). Revision B maps onto one group:
  the flop, an inverter, both OA21x2, the OR2x2 and AND2x2, and a fence
  group's BUFx4f.
* ``make spare-reach`` (flow/spare_reach.tcl) gives the delay that one spare
  adds at a distance from its path at SS. One gate in the header loop's
  offset loop (77.8 ps of slack in run 23, 10 ps kept) reaches 20 um, and a
  NAND2 and an inverter on a register-bus port (161.9 ps) reach 40 um.
  With 5 um kept for a group's own spread, the fence's groups stand at a
  pitch of at most 15 um and the others at most 35 um.
* flow/spares.tcl places the groups after legal placement, before the tree,
  on free sites with every other cell locked, with hard copies of the
  channel blockages while it legalizes. They are fixed and dont_touch. The
  flop's clock, scan enable, scan input and data are tied like every other
  input, so the tree builder and scan stitching leave it alone.
* flow/eco_revision_b.tcl keeps its anchor search and maps each function
  onto the nearest free spare of its cell. It cuts the eight enable pins
  from their tie cells, which stay in place, and routes again only the nets
  whose pins changed: global routing between ``-start_incremental`` and
  ``-end_incremental``, then the ECO router. It adds, moves, resizes and
  removes nothing, and fill stays.
* ``signoff/cp_parser_eco.toml`` keeps ``base_layers``, the clock tree (the
  spare flops excepted as new sinks), pins, pin order and outline, and holds
  M8, M9, V7 and V8 unchanged. The frozen check takes ``layers`` as the
  layers that must not change, so the layers that the change routes on are
  the others.

Design review
-------------

The spare plan and the metal-only ECO were reviewed against the
requirements, the specification and the plan before the run, by working
concrete cases through them. The seven findings are SP-1 to SP-7 in the
design review, each with its standing:

* SP-1 (serious, inferred from a two-flop netlist): a tied spare flop might
  count as an unclocked register in sign-off. Sign-off's constrained,
  clocks, sdc and exceptions checks passed on a copy of run 23's final
  layout with 29 tied groups, so the flop stays tied.
* SP-2: the first pitches (40 and 20 um) left out a group's own spread, and
  the specification named too few gates that miss at 30 um. The pitches
  became 35 and 15 um with 5 um for the spread, and the group check now
  measures fenced cells against the fence pitch.
* SP-3: a change that takes a second gate from another group adds that
  group's detour too. The specification says that one group serves a
  change, with the AOI22 as a NAND2. Not covered by a test.
* SP-4: the frozen table's exception ``spare*_flop`` matches every spare
  flop. It stays a pattern, since the flop that the ECO takes follows from
  revision A's placement. The ECO count names every rewired cell.
* SP-5: the ECO router may redraw nets near its markers, clock nets too,
  and the frozen clock-tree check compares cells, places and sinks only.
  The ECO count now names the clock nets whose wires changed.
* SP-6: revision B had no clock-slew run. ``make revision-b`` now runs the
  clock-slew script on revision B's layout.
* SP-7: a group is 5.18 um and 1.40 um2, not 5.1 um and 1.39 um2.

Trials
------

On run 23's placed layout, with the settings of commit 91a1dc4:

========================================== ======================================
step                                       result
========================================== ======================================
spare groups                               41 groups (21 in the fence), 533 cells,
                                           57.4 um2, 0.96% of the cell area;
                                           largest legalizer move 2.4 um
spare group check                          passes; every cell within 31.3 um of
                                           a group, every fenced cell within
                                           13.2 um of a fence group
check with one group removed               fails: ``spare05 has no tie cell``
clock tree (port registers, slew report,   694 port registers, FLW 502 43.0 ps,
spares of an earlier grid)                 setup +3.4 ps, hold +10.0 ps,
                                           2,271 hold buffers
global route of that tree                  -109.6 ps before repair, +0.9 ps
                                           after, 102 hold buffers
========================================== ======================================

On a copy of run 23's final layout with 29 spare groups placed into its
fill and their tie nets routed, sign-off's structure, equiv, crossings,
gatesim, constrained, clocks, sdc and exceptions checks passed with no
entry for the spares. Revision B built on that copy at six threads took
7 spares (one group's flop, inverter, two OA21x2, OR2x2 and AND2x2, and a
fence group's BUFx4f 4.6 um from the enable pins' centroid), added, moved
and removed 0 cells, and routed its 18 nets to 0 markers at the first
attempt (31 minutes), on M1 to M6 and V1 to V5. The offset loop read
+77.6 ps at SS, the new paths +440 ps setup or more and +43.1 ps hold or
more, and scan shift passed on all 9 chains. Sign-off's frozen check,
``base_layers`` included, its structure check and its routing check passed
on it.

Run 24, revision A
------------------

Run 24 was one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 91a1dc4, with the locked limits beside it and nothing
copied in. Revision A's sign-off ended SIGNOFF FAIL on the slack check
alone:

.. code-block:: text

   FLW-0305 41 spare groups (21 in the fence), 533 cells, 57.4 um2
   FLW-0408 694 port registers, mean arrival 425.0 ps, 1 early leaves delayed
   FLW-0502 cts: worst clock slew 43.0 ps at clk_input12619/A; 2273 hold buffers
   FLW-0501 routed: setup WNS -102.9 ps, TNS -829.2 ps at the slow corner; hold WNS 1.4 ps
   FLW-0610 5 nets with a wire cut on a pin of their own are routed again
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS -27.0 ps, TNS -84.4 ps; hold WNS -0.3 ps, TNS -0.3 ps
   FLW-0701 setup: 10 cells from LVT to SLVT
   FLW-0702 hold: 0 cells from SLVT to LVT
   FLW-0501 final: setup WNS 3.8 ps, TNS 0.0 ps; hold WNS -0.3 ps, TNS -0.3 ps
   FAIL  slack  37 of 39 items passed
     hold/func/FF  -0.000251 ns, reg_splitter.clear_entry[5]$_SDFFE_PN0P_/QN to
                   reg_splitter.bank[1].memory.macro/addr_in[5]; 1 of 13134 endpoints miss
   SIGNOFF FAIL cp_parser (not signed off): 27 passed; failed: slack

The missing path runs from a register through an INVx1, a NAND2x1 and an
OAI21x1, all LVT, into a memory address with 50 ps of library hold. The ECO
stage's hold repair met it on its own extraction, and the ECO routing then
took 0.25 ps away. The last round turns only SLVT cells into LVT for hold,
and this path has none. Commit 4a83d8f adds a step that puts an RVT
inverter or buffer in place of an LVT one on such a path while its setup
margin holds. Run on a copy of run 24's ECO layout, it changed one cell and
the final stage read +3.8 ps of setup and +2.4 ps of hold. That commit has
not been through a whole run here; run 25 is that run.

The project scripts passed on run 24's layout: scan shift on all 9 chains,
the clock-slew script with 0 of 7,283 tree pins over 60 ps at SS, TT and FF
in both modes (worst 51.9 ps at SS at ``clk``'s input buffer, 41.8 ps at TT
and 40.7 ps at FF), the layout check with the spare groups (41 groups, 533
cells, 57.4 um2, 0.90% of the final cell area, every cell within 31.3 um of
a group's point and every fenced cell within 13.2 um of a fence group's
point) and the four-state simulation. With ``FLOORPLAN_CHECK_FAULT=spare``
the check failed on run 24's placed layout (``spare05 has no tie cell``).

What the spares and the other changes cost, against run 23 (sign-off
figures unless a stage is named):

=================================== ================ ================
figure                              run 23           run 24
=================================== ================ ================
cells                               46,230           46,971
spare cells, area                   none             533, 57.4 um2
cell area                           6,282 um2        6,357 um2
utilization                         58.1%            58.3%
setup at SS                         +4.8 ps          +3.8 ps
hold at FF                          +6.8 ps          -0.25 ps
hold buffers (tree, global route,   2,207, 21, 22    2,273, 111, 37
ECO)
routed setup before the ECO stage   -13.3 ps         -102.9 ps
wire length                         591,903 um       595,477 um
vias                                569,603          580,940
clock slew, worst at SS, TT, FF     51.9, 45.4,      51.9, 41.8,
                                    42.6 ps          40.7 ps
port-register skew at SS            53.2 ps          47.3 ps
mean insertion at SS                371.4 ps         374.0 ps
SLVT cells                          1,120 (2.4%)     1,014 (2.2%)
power at TT                         81.8 mW          81.9 mW
IR drop, VDD and VSS                2.11%, 1.99%     2.11%, 1.99%
=================================== ================ ================

The port-register count moved the skew: run 23's earliest port register,
``queue[0].prefetch.release_register[3]`` (the last flop of chain 5), is
now among the 694 registers that the tree stage balances, and the worst
port register is a late one, ``fetcher.tracker[1].drop_count[5]``, 47.3 ps
after the mean. Stitching the chains by leaf before that step also raised
the tree stage's hold buffers from 2,207 to 2,273. The routed setup before
the ECO stage read -102.9 ps where run 23 read -13.3 ps; the stage's slew
repair (90 buffers on 76 nets) and setup repair took it to -27.0 ps
extracted and the last round to +3.8 ps. Which paths made the difference
was not looked into.

Worst paths of revision A in run 24, from the sign-off's slack check:

====== ====== ======= ====================================================================
mode   corner check   slack and path
====== ====== ======= ====================================================================
func   SS     setup   +3.8 ps, ``header_loop.loaded`` to ``header_loop.slot[0].slot_gate.gate/ENA``
func   SS     hold    +28.6 ps, ``header_loop.data_select[6]`` to ``header_loop.offset_select[4]/SI``
func   TT     setup   +224.7 ps, ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func   TT     hold    +16.6 ps, ``header_loop.data_select[6]`` to ``header_loop.offset_select[4]/SI``
func   FF     setup   +260.3 ps, ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func   FF     hold    -0.25 ps, ``reg_splitter.clear_entry[5]`` to ``reg_splitter.bank[1]`` ``addr_in[5]``
shift  SS     setup   +931.9 ps, ``ahb_slave.xwdata[15]`` to ``regs.write_data[15]``
shift  SS     hold    +28.6 ps, as in func
shift  TT     setup   +1,009.2 ps, as at SS
shift  TT     hold    +16.6 ps, as in func
shift  FF     setup   +1,052.5 ps, as at SS
shift  FF     hold    -0.25 ps, as in func
====== ====== ======= ====================================================================

The pre-routing of cut pin wires (commit 0a07fc6) had its first full run
here: it routed 5 nets again before the ECO router started, and the router
reached 0 markers at its first attempt. The tree stage's slew report read
43.0 ps at ``clk``'s input buffer, the figure that the clock-slew script
gives on placement estimates.

Run 24, revision B
------------------

Revision B was built by the same ``make signoff`` from revision A's final
layout of run 24, the hold miss included, since the ECO leaves revision A's
cells and their timing as they are.

.. code-block:: text

   FLW-0714 scan chain regs.base_low\[87\]$_SDFFE_PN0P_ -> new flop -> regs.base_low\[88\]$_SDFFE_PN0P_
   FLW-0731 FILL_EN register on spare30_flop, 15.6 um from its anchor
   FLW-0731 FILL_EN inverter on spare29_inv1, 15.0 um from its anchor
   FLW-0731 FILL_EN hold term on spare29_oa1, 16.7 um from its anchor
   FLW-0731 FILL_EN next state on spare30_oa0, 17.4 um from its anchor
   FLW-0731 FILL_EN read term on spare29_or, 13.1 um from its anchor
   FLW-0731 bit 8 read merge on spare30_and, 13.5 um from its anchor
   FLW-0731 enable buffer on spare17_buf, 8.0 um from its anchor
   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0741 19 nets routed again, on layers (shapes): M1 (154) M2 (735) M3 (776) M4 (294)
            M5 (69) M6 (21) M7 (10) V1 (154) V2 (352) V3 (156) V4 (39) V5 (7) V6 (7)
   FLW-0743 header loop offset, setup at the slow corner: slack 61.4 ps
   ECO count: cells added 0, removed 0, resized 0, moved 0; cells rewired 25;
              nets rerouted 28, clock nets among them 1: clknet_leaf_0_regs.control_clock

The change took two neighbouring groups near the control registers, since
each function takes the nearest free spare of its cell, and a fence group's
buffer for the enable. The rewired cells are the 7 spares, the 8 cells of
the enable pins, the 8 tie cells that they left, the read-back load
``regs._764_`` and the chain neighbour ``regs.base_low[88]``. The ECO count
finds 28 nets with new, changed or removed wires: the 19 routed again, the 8
tie nets removed, and one more that the router redrew. The only clock net
among them is the leaf that the new register joins. The router ran 18
minutes at 12 threads.

===================================== =============== =========================
figure                                run 23 (1.1)    run 24
===================================== =============== =========================
cells added                           7               0
cells moved                           0               0
cells removed                         8 (tie cells)   0
cells rewired                         not counted     25, 7 of them spares
nets routed again                     16              19 (28 wires changed)
layers touched                        all             M1 to M7, V1 to V6
header loop, offset loop at SS        +77.8 ps        +61.4 ps
FILL_EN next state, setup and hold    +634.7, +52.1   +586.8, +43.6 ps
FILL_EN fan-out, setup and hold       +561.1, +120.4  +558.1, +31.4 ps
bit 8 read-back, setup and hold       +501.7, +93.9   +483.0, +102.8 ps
===================================== =============== =========================

The offset loop's slack belongs to revision A's layout, which the change
leaves as it is; run 24's revision A read less there than run 23's.
Scan shift passed on all 9 chains of revision B, with the new register in
chain order between its neighbours, and the clock-slew script read 0 of
7,284 tree pins over 60 ps at SS, TT and FF in both modes (worst 51.9 ps).

Revision B's sign-off ended SIGNOFF FAIL on the same hold miss, which it
takes over from revision A's cells, and passed the other 27 checks:

.. code-block:: text

   frozen  base_layers 0 changes; clock_tree 0 changes; pins, pin_order, outline 0 changes
   frozen  layer/V7, layer/M8, layer/V8, layer/M9 0 changes
   equiv   451 of 451 outputs, 5640 of 5640 registers' next states proved equal
   goals   eco_cells_added_moved 0 (at most 400); bench_header_rate_fill 1; bench_header_rate_all_ones 1
   FAIL  slack  hold/func/FF -0.000253 ns, reg_splitter.clear_entry[5]$_SDFFE_PN0P_/QN to
                reg_splitter.bank[1].memory.macro/addr_in[5]
   SIGNOFF FAIL cp_parser_eco (not signed off): 27 passed; failed: slack

Equivalence matched the RTL's ``regs.fill_enable`` to ``spare30_flop`` by
itself. Power read 82.2 mW and the IR drop 2.11% and 1.99%. Views and pin
orders were not written from run 24's layouts, since neither revision
signed off.

Run 25, revision A
------------------

Run 25 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 4a83d8f, which adds the last round's RVT step, with
the locked limits beside it and nothing copied in. Every stage up to the
ECO stage repeated run 24's figures at the same thread count. The last
round then changed one cell, and revision A signed off:

.. code-block:: text

   FLW-0501 eco_routed: setup WNS -27.0 ps, TNS -84.4 ps; hold WNS -0.3 ps, TNS -0.3 ps
   FLW-0701 setup: 10 cells from LVT to SLVT
   FLW-0702 hold: 0 cells from SLVT to LVT
   FLW-0703 hold: 1 cells from LVT to RVT
   FLW-0501 final: setup WNS 3.8 ps, TNS 0.0 ps; hold WNS 2.4 ps, TNS 0.0 ps
   PASS  slack  39 of 39 items passed
     hold/func/FF  +0.002434 ns, reg_splitter.clear_entry[5]$_SDFFE_PN0P_/QN to
                   reg_splitter.bank[1].memory.macro/addr_in[5]
   SIGNOFF PASS cp_parser: 28 passed

Its other figures are run 24's: setup +3.8 ps at SS, port-register skew
47.3 ps, register clock-pin slew 41.8 ps at TT, 46,971 cells with 533
spares, 6,357 um2 of cells (58.3%), 81.9 mW and 2.11% and 1.99% of IR
drop. The worst paths per mode and corner are those of run 24's table,
but hold at FF, which is now +2.4 ps on the same path in both modes. The
hold margin at FF is thin.

``make views`` on run 25's final layout of revision A wrote the GDS, LEF,
netlist, SPEF, SDC by mode and Liberty at SS, TT and FF, and every
read-back check passed. The views are not committed.

Run 25's project scripts passed on revision A: scan shift on all 9 chains,
the clock-slew script with 0 of 7,283 tree pins over 60 ps in both modes
(worst 51.9 ps at SS), the layout check with its spare groups, and the
four-state simulation.

``make release-a`` on run 25's build, from the same clone, ended SIGNOFF
PASS for ``cp_parser`` with 29 checks passed, the record check comparing
run 25's figures.

Not done in this record: run 25's revision B was still being built when it
was written, so ``make release-b`` was not run, and the pin orders were not
written from its layout. Release 1.2 is therefore not made.

Run 26: release 1.2
-------------------

Run 26 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit abb1245, with the locked limits beside it and nothing
copied in. Its source, flow and configuration are those of commit 4a83d8f;
the commits between add run records and documents only. It ran from 17:09
to 19:58 (2 h 49 min), and ``make`` exited 0:

.. code-block:: text

   FLW-0305 41 spare groups (21 in the fence), 533 cells, 57.4 um2
   FLW-0502 cts: worst clock slew 43.0 ps at clk_input12619/A; 2273 hold buffers
   FLW-0501 global_route: setup WNS -89.3 ps, TNS -1815.7 ps; hold WNS 5.8 ps
   FLW-0501 routed: setup WNS -102.9 ps, TNS -829.2 ps; hold WNS 1.4 ps
   FLW-0601 298 nets rerouted after repair
   FLW-0610 5 nets with a wire cut on a pin of their own are routed again
   FLW-0501 eco_routed: setup WNS -27.0 ps, TNS -84.4 ps; hold WNS -0.3 ps, TNS -0.3 ps
   FLW-0701 setup: 10 cells from LVT to SLVT
   FLW-0703 hold: 1 cells from LVT to RVT
   FLW-0501 final: setup WNS 3.8 ps, TNS 0.0 ps; hold WNS 2.4 ps, TNS 0.0 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS, CLOCK-SLEW PASS (0 of 7283 pins over), floorplan check: 0 failures,
   FOUR-STATE PASS
   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0741 19 nets routed again, on layers (shapes): M1 (154) M2 (735) M3 (776) M4 (294)
            M5 (69) M6 (21) M7 (10) V1 (154) V2 (352) V3 (156) V4 (39) V5 (7) V6 (7)
   FLW-0743 header loop offset, setup at the slow corner: slack 61.4 ps
   ECO-COUNT PASS: cells added 0, removed 0, resized 0, moved 0; cells rewired 25;
                   nets rerouted 28, clock nets among them 1: clknet_leaf_0_regs.control_clock
   SCAN-SHIFT PASS, CLOCK-SLEW PASS (0 of 7284 pins over)
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure of revision A up to the last round repeats runs 24 and 25 at
the same thread count, and the last round repeats run 25. Revision B took
the same 7 spares as in run 24 (spare30_flop, spare29_inv1, spare29_oa1,
spare30_oa0, spare29_or, spare30_and and spare17_buf) and rewired the same
25 cells. Revision B's sign-off passed its frozen check on every entry
(``base_layers``, ``clock_tree`` with the one new sink that
``spare*_flop`` allows, ``pins``, ``pin_order``, ``outline``, and the
layers V7, M8, V8 and M9 with 0 changes each), equivalence (451 of 451
outputs, 5,640 of 5,640 registers) and the goals (0 cells added or moved,
header rate 1.00 with ``FILL_EN`` set and over all-ones headers). The
``--record`` figures of both revisions are in runs/signoff.csv.

.. image:: r12_final.png
   :alt: final layout of revision A in run 26, spare groups ringed in white

The picture is run 26's final layout of revision A (flow/picture.tcl,
halved), with each spare group ringed in white at its tie cell: 20 groups
on the 35 um grid and 21 in the header loop's fence in the middle. Revision
B's layout differs from it only in the wires of 19 nets below M8.

What the spares and the other changes cost, against run 23 (release 1.1),
from sign-off unless a stage is named:

==================================== ================= =================
figure                               run 23 (1.1)      run 26 (1.2)
==================================== ================= =================
cells                                46,230            46,971
spare cells, area                    none              533, 57.4 um2 (0.90%)
cell area                            6,282 um2         6,357 um2
utilization                          58.1%             58.3%
setup at SS                          +4.8 ps           +3.8 ps
hold at FF                           +6.8 ps           +2.4 ps
hold buffers (tree, global route,    2,207, 21, 22     2,273, 111, 37
ECO)
routed setup before the ECO stage    -13.3 ps          -102.9 ps
wire length                          591,903 um        595,477 um
vias                                 569,603           580,940
clock slew, worst at SS, TT, FF      51.9, 45.4,       51.9, 41.8,
                                     42.6 ps           40.7 ps
port-register skew at SS             53.2 ps           47.3 ps
mean insertion at SS                 371.4 ps          374.0 ps
SLVT cells                           1,120 (2.4%)      1,014 (2.2%)
power at TT, A and B                 81.8, 82.2 mW     81.9, 82.2 mW
IR drop, VDD and VSS                 2.11%, 1.99%      2.11%, 1.99%
revision B: cells added, moved       7, 0              0, 0
revision B: cells removed, rewired   8, not counted    0, 25 (7 spares)
revision B: nets routed again        16                19 (28 wires changed)
revision B: layers touched           all               M1 to M7, V1 to V6
header loop, offset loop at SS       +77.8 ps          +61.4 ps
==================================== ================= =================

Worst paths per mode and corner, from each revision's slack check. Both
revisions read the same paths; revision B's slacks differ from revision
A's by at most 0.4 ps:

====== ====== ======= ========= ========= ======================================================================
mode   corner check   A         B         path
====== ====== ======= ========= ========= ======================================================================
func   SS     setup   +3.8 ps   +3.9 ps   ``header_loop.loaded`` to ``header_loop.slot[0].slot_gate.gate/ENA``
func   SS     hold    +28.6 ps  +28.6 ps  ``header_loop.data_select[6]`` to ``header_loop.offset_select[4]/SI``
func   TT     setup   +224.7 ps +224.5 ps ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func   TT     hold    +16.6 ps  +16.6 ps  ``header_loop.data_select[6]`` to ``header_loop.offset_select[4]/SI``
func   FF     setup   +260.3 ps +259.9 ps ``rb_credit[0]`` to ``reg_splitter.credit_returned[0]``
func   FF     hold    +2.4 ps   +2.4 ps   ``reg_splitter.clear_entry[5]`` to ``reg_splitter.bank[1]`` ``addr_in[5]``
shift  SS     setup   +931.9 ps +931.9 ps ``ahb_slave.xwdata[15]`` to ``regs.write_data[15]``
shift  SS     hold    +28.6 ps  +28.6 ps  as in func
shift  TT     setup   +1,009.2  +1,009.2  as at SS
shift  TT     hold    +16.6 ps  +16.6 ps  as in func
shift  FF     setup   +1,052.5  +1,052.5  as at SS
shift  FF     hold    +2.4 ps   +2.4 ps   as in func
====== ====== ======= ========= ========= ======================================================================

The routed miss before the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 26's routed layout, read with its own extraction at SS, has 28
endpoints below zero in two families. ``predicate.state[0]`` to
``fetcher.last_issue[0..5]`` reads -54.8 to -102.9 ps (and
``fetcher.tracker[2]``'s gate enable -31.3 ps), and ``header_loop.loaded``
to the header loop's offset and data selects -5.3 to -41.6 ps. On both
worst paths the launch clock arrives at about 387 ps and the capture clock
at 338 to 343 ps, 44 to 49 ps of skew against the path, of which the
common-path pessimism removal gives back 19 and 33 ps. The data crosses
nets of 20 loads: on the first path a routed wire reads 137 ps of slew at
the next pin and 44 ps of wire delay, on the second a BUFx4f on 28.7 fF
gives 100 ps of slew and the next buffer 94 ps of delay. The global route had read
+5.2 ps on the same layout after its repair. How run 23's routed layout
differed on these paths was not studied, since its database is not kept.
The ECO stage repairs both families (-27.0 ps after it, +3.8 ps after the
last round).

Views and pin orders
~~~~~~~~~~~~~~~~~~~~

``make views`` on run 26's final layout of revision A, and with
``FLOW_OUT=build/revision_b/flow`` on revision B's, wrote the GDS, LEF,
netlist, SPEF per corner, SDC per mode and Liberty at SS, TT and FF (one
corner a session, from the SDC without its driving cell), and every
read-back check passed for both. The views are not committed.

``make pin-order`` on both revisions wrote doc/pin_order_rb.csv (100
``rb_`` pins on the east edge) and doc/pin_order_me.csv (267 ``me_`` pins
on the south edge); both files are equal to the committed ones, which run
19 first wrote, so the pin orders did not move.

``make release`` on run 26's build, from the same clone, ended SIGNOFF PASS
for ``cp_parser`` (29 passed) and ``cp_parser_eco`` (29 passed),
the record check comparing run 26's figures.

Noticed and not changed in this release: the setup margin at SS (+3.8 ps)
and the hold margin at FF (+2.4 ps) are thin; the hold buffers rose against
run 23 (2,273, 111 and 37), partly from stitching the chains by leaf before
the port-register step; the frozen exception ``spare*_flop`` matches every
spare flop (SP-4); and a change that takes a gate from a second group
(SP-3) has no test.
