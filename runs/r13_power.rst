Runs 27 to 30: memory clock gates and power recovery, release 1.3
=================================================================

Release 1.2 (run 26) signed off both revisions at 81.9 mW (revision A) and
82.2 mW (revision B) on the testbench's workload at TT, and the limits now
hold ``power_mw`` to at most 70.0 mW. Of run 26's 81.9 mW, 71.2 mW is the
memories, and 27.45 mW of that is their clock pins, which the fakeram
Liberty charges 1.345 pJ on every edge of ``clk`` whether the memory is
accessed or not. Release 1.3 gates each memory's clock in its idle cycles
and fixes the gap between global and detailed routing that run 26 left.

Breakdown of run 26
-------------------

``scripts/power_breakdown.py`` on run 26's sign-off output (its instance
table, activity and report) gives the power by group and by memory. The
groups are found by instance and cell name, so they differ from the check's
own clock, sequential and combinational figures (3.12, 3.45 and 4.08 mW):

============================ ======== ==========
group                        cells    mW
============================ ======== ==========
memories, Liberty power      12       29.21
combinational logic          37,513   3.92
registers                    5,639    3.45
clock tree and gates         814      3.12
hold buffers                 2,421    0.16
spare cells                  533      0.00
physical and tie cells       74,527   0.00
memories, fixed figure                42.00
============================ ======== ==========

The workload runs 14,342 cycles. Each memory's clock pin takes 2.287 mW in
run 26, whatever it does:

====================================== ========== ========== ========= ======= ========= =========
memory                                 clock pin  data pins  leakage   added   accessed  idle
====================================== ========== ========== ========= ======= ========= =========
``queue[0].prefetch.memory.macro``     2.287      0.087      0.129     5.0     2357      11985
``queue[1].prefetch.memory.macro``     2.287      0.029      0.129     5.0     918       13424
``queue[2].prefetch.memory.macro``     2.287      0.005      0.129     5.0     408       13935
``queue[3].prefetch.memory.macro``     2.287      0.012      0.129     5.0     1038      13305
``queue[4].prefetch.memory.macro``     2.287      0.024      0.129     5.0     556       13787
``queue[5].prefetch.memory.macro``     2.287      0.045      0.129     5.0     1173      13170
``reg_splitter.bank[0].memory.macro``  2.287      0.001      0.129     2.0     662       13681
``reg_splitter.bank[1].memory.macro``  2.287      0.001      0.129     2.0     661       13682
``reg_splitter.bank[2].memory.macro``  2.287      0.001      0.129     2.0     663       13679
``reg_splitter.bank[3].memory.macro``  2.287      0.001      0.129     2.0     652       13690
``reg_splitter.bank[4].memory.macro``  2.287      0.001      0.129     2.0     1140      13202
``reg_splitter.bank[5].memory.macro``  2.287      0.001      0.129     2.0     1139      13204
all twelve                             27.45      0.21       1.55      42.0
====================================== ========== ========== ========= ======= ========= =========

The specification's Power section derives each measure's expected saving
from these counts before it was built. Gating each memory on its exact
access would save 25.6 mW (56.2 mW in all). The early enables that the
clock-gating check needs keep that figure for the banks (12.9 mW) and give
between nothing and 12.7 mW for the queues, whose gates open whenever a
line is unread. The hold buffers take 0.16 mW, and gating more registers,
downsizing and a shallower tree can recover at most part of the 10.5 mW of
registers, tree and logic, so none of these was built in this release.

Design review
-------------

The gating plan was reviewed before any layout was built from it, by
working concrete cases through the RTL, the constraints and the tree stage
(doc/design_review.rst, MG-1 to MG-11). Four findings changed the design.
In its first form each gate took the memory's own ``ce`` and drove the
memory's clock pin. The kit's gates take 52 to 54 ps of enable setup at SS,
and the gate's clock pin is reached a gate delay before the memory's, so
the worst enables would have missed (MG-5). No gate of the kit drives the
memory's 25 fF within the slew limit with a usable setup, since the ICGx5
reads 65 to 72 ps and repair stops there (MG-7). Each gate is now an ICGx1
that drives the memory's own BUFx12 leaf driver, on an early enable: a
queue's fill or any unread line, and a bank's clearing, a write registered
a cycle ahead, or a shadow read request for the bank. With separate enable
nets the wrapper's assertion (``ce`` never high on a stopped edge) became a
real check (MG-9), and ``make memory-gate-probe`` shows it failing on two
bad enables:

.. code-block:: text

   PROBE PASS queue_without_fill: 12 runs fail on the cp_sram_64x256 assertion
   PROBE PASS bank_without_write: 12 runs fail on the cp_sram_256x34 assertion

The locked testbench passed on the changed RTL (16 of 16 items, header rate
1, payload rate 4.0105, register-bus latency 8 cycles), as did the
four-state simulation (600 cycles after reset).

Changes
-------

* RTL (commit c66c7a0): a ``cp_clock_gate`` in each memory wrapper, with
  ``scan_en`` as its test enable like the other gates; ``write_due`` in the
  splitter; every port kept.
* Tree stage (commit 809ccbc): each memory gate and its memory's leaf driver
  stand beside the memory's clock pin, and the gate joins the net above the
  group level that feeds the nearest register leaves. The gate is balanced
  with the other gated branches, its memory counted as its sink. Gates
  outside the header loop's fence are split above 100 um (130 um before).
* Global routing (commit 1c252a7): the estimate uses the kit's layer
  capacitance times 1.10 (``ROUTE_CAP_SCALE``), and setup is repaired again
  after the incremental reroute, on the routes that the stage writes.

Trials
------

A trial to the tree stage of the first form (gate driving the memory
directly) was stopped once MG-5 and MG-7 were known. The second form's
tree stage, with the split bound still at 130 um, read:

.. code-block:: text

   FLW-0403 clock slew pass 6: 9 drivers cloned, 0 sized up, 0 drivers moved, 0 trunk repeaters, 0 waiting, 6 left over
   FLW-0403 clock slew pass 7: 0 drivers cloned, 0 sized up, 0 drivers moved, 0 trunk repeaters, 0 waiting, 24 left over
   FLW-0502 cts: worst clock slew 112.1 ps at clkbuf_clone_98/A; 2022 hold buffers

The splitter's write registers (``write_place`` and ``write_word``, which
feed all six banks) had spread over 127 um on the new placement, and the
slew repair cloned the write tree's leaves in three rounds onto two group
buffers, which then carried 11 and 13 BUFx16f loads. With the bound at 100
um the write gate and five others are split, and the same placement read
54.7 ps at the tree stage, as run 27 then did. On run 27's tree, with
placement estimates, the enables of the twelve memory gates read 182.5 to
396.3 ps of setup slack at SS (the memories' ``ce_in`` 57.6 to 243.2 ps),
and each memory's clock arrives 64 to 68 ps after its gate's clock pin,
between 384.5 and 441.8 ps.

The gap between global and detailed routing was traced on run 26's
databases. Run 26's global-route stage reported +5.2 ps after its repair,
but that figure was read before hold repair, legalization and the
incremental reroute; the layout that the stage wrote reads -49.7 ps on its
own routes. On the worst path, the rerouted 20-load branch
``_23544__branch1_9961`` went from 6.6 to 7.5 kOhm and 27 to 40 ps of wire
delay, and a cell moved 8.6 um in legalization. The rest of the gap to the
routed -102.9 ps is capacitance: along the two worst paths the nets extract
7 to 9% more than the estimate, and nets above 10 fF (3,604 of them) 8%
more, with wires 8 to 17% shorter than their global routes and no
detours. The clocks were not the cause: the capture clock is 45.2 ps early
in the estimate and 44.5 ps routed. Run 26's record read the +5.2 ps as
the written layout's, which it was not.

Run 27: release 1.3
-------------------

Run 27 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 1c252a7, with the locked limits beside it (the lock
now holds the testbench too) and nothing copied in. It started at 22:18:

.. code-block:: text

   FLW-0305 42 spare groups (21 in the fence), 546 cells, 58.8 um2
   FLW-0409 11 clock gate copies for groups of registers
   FLW-0401 12 memory clock gates and 12 memory leaf drivers beside 437 register leaves
   FLW-0502 cts: worst clock slew 54.7 ps at regs.control_gate.gate/CLK; 1992 hold buffers
   FLW-0501 global_route: setup WNS -193.9 ps, TNS -8158.2 ps; hold WNS 0.6 ps
   FLW-0501 global_route_repaired: setup WNS -40.3 ps, TNS -168.7 ps; hold WNS 9.9 ps
   FLW-0501 global_routed: setup WNS 2.0 ps, TNS 0.0 ps; hold WNS 9.9 ps
   FLW-0501 routed: setup WNS -10.8 ps, TNS -10.8 ps; hold WNS -2.9 ps, TNS -5.5 ps
   FLW-0601 631 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS -7.4 ps, TNS -7.4 ps; hold WNS 9.9 ps
   FLW-0701 setup: 1 cells from LVT to SLVT
   FLW-0501 final: setup WNS 11.1 ps, TNS 0.0 ps; hold WNS 9.9 ps, TNS 0.0 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw 59.205 (at most 70)
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 57.8 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7489 pins over the limit
   CLOCK-SLEW PASS

The routed layout read -10.8 ps before the ECO stage, 12.8 ps below the
+2.0 ps that the global route read on the layout it wrote (run 26: -102.9
ps against a reported +5.2 ps and an actual -49.7 ps). The price is paid at
global routing, whose first estimate with the heavier capacitance reads
-193.9 ps (run 26: -89.3 ps), and the second repair pass after the
incremental reroute brings -40.3 ps to +2.0 ps. The ECO stage then had 631
nets to reroute (run 26: 298) and routed them to 0 markers at its first
attempt, and the last round changed one cell.

.. image:: r13_run27.png
   :alt: final layout of revision A in run 27, spare groups ringed in white

The picture is run 27's final layout of revision A (flow/picture.tcl,
halved), spare groups ringed in white. The memories, their places and the
fence are those of run 26; each memory's gate and leaf driver stand at the
left or right end of its pin edge.

Power
~~~~~

Power fell from 81.9 mW to 59.2 mW, 10.8 mW under the limit. The memories'
clock pins fell from 27.45 mW to 4.82 mW, and the other groups stayed
within 0.1 mW of run 26's:

============================ ============ ============
group                        run 26 (mW)  run 27 (mW)
============================ ============ ============
memories, fixed figure       42.00        42.00
memories, clock pins         27.45        4.82
memories, data pins          0.21         0.20
memories, leakage            1.55         1.55
combinational logic          3.92         3.98
registers                    3.45         3.47
clock tree and gates         3.12         3.06
hold buffers                 0.16         0.13
total (``power_mw``)         81.86        59.21
============================ ============ ============

By memory, with the cycles in which its clock ran (``clocked``, from the
clock pin's toggles in the workload's activity). The accessed and idle
counts are run 26's and the same in run 27, since the bench is the same:

====================================== ========== ========== ========= ========= ========== ==========
memory                                 accessed   clocked    clock pin clock pin expected   measured
                                                             run 26    run 27    saving     saving
====================================== ========== ========== ========= ========= ========== ==========
``queue[0].prefetch.memory.macro``     2,357      9,935      2.287     1.584     0 to 1.91  0.70
``queue[1].prefetch.memory.macro``     918        3,815      2.287     0.608     0 to 2.14  1.68
``queue[2].prefetch.memory.macro``     408        456        2.287     0.073     0 to 2.22  2.21
``queue[3].prefetch.memory.macro``     1,038      3,731      2.287     0.595     0 to 2.12  1.69
``queue[4].prefetch.memory.macro``     556        3,077      2.287     0.491     0 to 2.20  1.80
``queue[5].prefetch.memory.macro``     1,173      4,222      2.287     0.673     0 to 2.10  1.61
``reg_splitter.bank[0].memory.macro``  662        667        2.287     0.106     2.18       2.18
``reg_splitter.bank[1].memory.macro``  661        665        2.287     0.106     2.18       2.18
``reg_splitter.bank[2].memory.macro``  663        671        2.287     0.107     2.18       2.18
``reg_splitter.bank[3].memory.macro``  652        657        2.287     0.105     2.18       2.18
``reg_splitter.bank[4].memory.macro``  1,140      1,154      2.287     0.184     2.11       2.10
``reg_splitter.bank[5].memory.macro``  1,139      1,151      2.287     0.184     2.11       2.10
all twelve                             11,367     29,528     27.45     4.82      12.9 to    22.63
                                                                                 25.6
====================================== ========== ========== ========= ========= ========== ==========

The banks' gates are within 1.2% of their accesses, so their saving is the
one expected. Queue 0's gate, on the graphics ring's queue, stays open in
9,935 cycles for 2,357 accesses, because that queue holds an unread line
through most of the type-3 phases; the other queues keep between 1.1 and
5.5 times their accesses. Gating queue 0 on its exact access would save a
further 1.2 mW, which its read request cannot give in time (MG-5).

Timing and the clock-gating checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst paths of revision A per mode and corner, from the sign-off's slack
check. The worst setup path at SS is itself a clock-gating check, the
enable of one copy of tracker 2's gate:

====== ====== ======= ========== ===============================================================================
mode   corner check   slack      path
====== ====== ======= ========== ===============================================================================
func   SS     setup   +11.1 ps   ``header_loop.loaded`` to ``fetcher.tracker[2].tracker_gate.gate_split5/ENA``
func   SS     hold    +29.0 ps   ``header_loop.slot[0].info[36]`` to ``header_loop.slot[0].info[45]/SI``
func   TT     setup   +205.4 ps  ``rb_credit[1]`` to ``reg_splitter.credit_returned[1]``
func   TT     hold    +16.5 ps   as at SS
func   FF     setup   +245.6 ps  as at TT
func   FF     hold    +10.0 ps   ``header_loop.stage_data[65]`` to ``header_loop.slot[0].data[65]``
shift  SS     setup   +941.8 ps  ``ahb_slave.xaddr[3]`` to ``regs.address[3]``
shift  SS     hold    +29.0 ps   as in func
shift  TT     setup   +1,016.4   as at SS
shift  TT     hold    +16.5 ps   as in func
shift  FF     setup   +1,057.2   as at SS
shift  FF     hold    +10.0 ps   as in func
====== ====== ======= ========== ===============================================================================

The memory gates' own checks, read on the sign-off's final layout and
extraction with its SDC: the enables have 227.5 ps (queue 1) to 429.4 ps
(bank 5) of setup slack at SS and 63.7 ps (bank 0) to 121.2 ps (queue 1) of
hold slack at FF. Each memory's clock arrives 64 to 67 ps after its gate's
clock pin at SS, between 357.2 and 420.5 ps, against a mean of 381.1 ps for
the registers. The memories' own ``ce_in`` keep 103.5 ps or more of setup
at SS and 43.5 ps or more of hold at FF.

Against run 26
~~~~~~~~~~~~~~

From sign-off unless a stage is named:

==================================== ================= =================
figure                               run 26 (1.2)      run 27
==================================== ================= =================
power at TT, revision A              81.9 mW           59.2 mW
memories' clock pins                 27.45 mW          4.82 mW
logic (registers, tree, logic,       10.65 mW          10.64 mW
hold buffers)
cells                                46,971            47,021
spare cells, area                    533, 57.4 um2     546, 58.8 um2
cell area                            6,357 um2         6,391 um2
utilization                          58.3%             58.4%
setup at SS                          +3.8 ps           +11.1 ps
hold at FF                           +2.4 ps           +10.0 ps
hold buffers (tree, global route,    2,273, 111, 37    1,992, 36, 265
ECO), in sign-off                    2,421             2,293
global route setup, as written       -49.7 ps          +2.0 ps
(reported)                           (+5.2 ps)
routed setup before the ECO stage    -102.9 ps         -10.8 ps
nets rerouted in the ECO stage       298               631
wire length                          595,477 um        599,109 um
vias                                 580,940           581,529
clock slew, worst at SS, TT, FF      51.9, 41.8,       57.8, 51.5,
                                     40.7 ps           51.7 ps
port-register skew at SS             47.3 ps           55.1 ps
mean insertion at SS                 374.0 ps          381.1 ps
gate copies                          6                 11
SLVT cells                           1,014 (2.2%)      1,290 (2.7%)
IR drop, VDD and VSS                 2.11%, 1.99%      1.35%, 1.26%
==================================== ================= =================

The power work gave no margin away: setup rose from +3.8 to +11.1 ps at SS
and hold from +2.4 to +10.0 ps at FF. Two clock figures came closer to
their limits. The worst clock slew at SS rose from 51.9 to 57.8 ps against
60 ps, at a register of queue 0 under a leaf whose group net carries a
raised gate, and the port-register skew from 47.3 to 55.1 ps against 58.8
ps, at ``header_loop.slot[0].data[62]``. The tree with eleven gate copies
kept 14 gates off wide nets in its balance (run 26: 2), so more gated
branches arrive late by up to a level. The second repair pass at global
routing swapped more cells to SLVT (1,290 against 1,014).

The layout check's miss
~~~~~~~~~~~~~~~~~~~~~~~

``make check-layout`` failed on run 27's final layout, so ``make signoff``
did not exit 0:

.. code-block:: text

   FAIL spare groups: 42 groups, 546 cells, 58.8 um2 (0.92% of the cell area), every cell within 31.3 um
        of a group and every fenced cell within 13.3 um of a fence group spare39_flop lies 5.1 um from its point
   floorplan check: 1 failures

Every other item of the check passed (macros, fence, pins, layers, halos,
SLVT 1,290 of 47,021 cells, 5,637 scan flops in 9 chains). Group spare39
stands at (84.8, 85.1) um outside the fence, and with the logic locked the
legalizer found free sites for its flop only 5.1 um from the point, against
the 5 um that the specification's spare budget assumes. The group is placed
at placement, so the miss is already in the placed layout. The spare
placement now puts a group whose cells end beyond the reach back at its
planned rows, fixed, and lets the logic within three reaches of its point
move before legalizing again.

Revision B
~~~~~~~~~~

Revision B was built by the same ``make signoff`` as the metal-only change
on run 27's spares:

.. code-block:: text

   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0741 19 nets routed again, on layers (shapes): M1 (153) M2 (646) M3 (680) M4 (363)
            M5 (189) M6 (71) M7 (15) V1 (153) V2 (292) V3 (152) V4 (88) V5 (38) V6 (10)
   FLW-0742 bit 8 read-back, setup at the slow corner: slack 453.2 ps
   FLW-0742 bit 8 read-back, hold at the fast corner: slack 93.4 ps
   FLW-0743 header loop offset, setup at the slow corner: slack 91.2 ps
   ECO-COUNT PASS: cells added 0, removed 0, resized 0, moved 0
   SCAN-SHIFT PASS, CLOCK-SLEW PASS
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   make: *** [Makefile:30: signoff] Error 1

The header loop's offset loop reads +91.2 ps at SS on the flow's
extraction (run 26: +61.4 ps). Revision B's sign-off passed with 59.1 mW,
setup +11.0 ps at SS and hold +10.0 ps at FF, its frozen check with 0
changes on every entry (base layers, clock tree, pins, pin order, outline,
V7, M8, V8 and M9), and equivalence with the resynthesized revision B RTL
(451 of 451 outputs, 5,658 of 5,658 registers). ``make`` exited 1 on the
layout check of revision A alone. The ``--record`` figures of both
revisions are in runs/signoff.csv.

Views and pin orders
~~~~~~~~~~~~~~~~~~~~

``make views`` on run 27's final layout of revision A wrote the GDS, LEF,
netlist, SPEF, SDC per mode and Liberty at SS, TT and FF (one corner a
session), and all 19 read-back checks passed. ``make pin-order`` on it
wrote doc/pin_order_rb.csv (100 ``rb_`` pins on the east edge) and
doc/pin_order_me.csv (267 ``me_`` pins on the south edge), both equal to
the committed files. Views and pin orders of revision B were not rebuilt
from run 27, and ``make release`` was not run on its build.

Open after run 27
~~~~~~~~~~~~~~~~~

Release 1.3 is not made. Still to do: one clean ``make signoff`` of the
commit with the spare-placement fix, which moves the placement of one
group and the logic around it and so repeats none of run 27's figures
exactly, then ``make release``, the views and pin orders of both revisions
on its build. Left out of this release, with their reasons in the
specification's Power section: register clock gating (in run 26 the 384 ungated
``line_error`` flops of the queues take 0.41 mW, about 1.07 uW a flop where
gated flops take 0.3 uW), the hold buffers (0.13 mW; 1,992 of 2,293 come
from the tree stage and were not traced to their endpoints in this run),
downsizing and a shallower tree. Queue 0's gate could save 1.2 mW more on
an exact enable that its read request cannot give in time. The clock slew
(57.8 ps against 60) and the port-register skew (55.1 ps against 58.8) are
now the thinnest margins of the tree.

Run 28: the spare fix, and two misses
-------------------------------------

Run 28 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 7a3fbe5 (the spare-placement fix of commit de87911 and
run 27's record), with the locked limits beside it and nothing copied in.
It started at 03:30 and reached the final layout at 06:10:

.. code-block:: text

   FLW-0306 1 spare groups put back at their points: spare39
   FLW-0305 42 spare groups (21 in the fence), 546 cells, 58.8 um2
   FLW-0409 11 clock gate copies for groups of registers
   FLW-0502 cts: worst clock slew 54.7 ps at regs.control_gate.gate/CLK; 1992 hold buffers
   FLW-0501 global_route: setup WNS -148.6 ps, TNS -5211.4 ps; hold WNS 0.9 ps
   FLW-0501 global_route_repaired: setup WNS -52.8 ps, TNS -194.6 ps; hold WNS 10.1 ps
   FLW-0501 global_routed: setup WNS 2.0 ps, TNS 0.0 ps; hold WNS 10.1 ps
   FLW-0501 routed: setup WNS -29.5 ps, TNS -68.5 ps; hold WNS 0.9 ps
   FLW-0601 318 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 final: setup WNS 14.9 ps, TNS 0.0 ps; hold WNS 3.0 ps, TNS 0.0 ps
   SIGNOFF FAIL cp_parser (not signed off): 23 passed; failed: grid, routing, ir, lvs, clocks
   grid     fail connected/VSS: 9 pins and shapes are cut off: spare39_oa0/VSS, spare39_and/VSS, ...
   routing  fail shorts: 1 shorts: VDD to VSS on M1 at 84.672 85.320 um
   lvs      fail opens: 2 of 48204 nets open: VSS (spare39_or/VSS on M1 at 85.698 85.590 um ...), VDD (...)
   ir       error drop/VDD: VDD is not in one piece; see the check grid
   clocks   fail slew/func/TT: 62.289 ps (at most 60), fetcher.tracker[1].line_address[1]$_SDFFE_PN0P_/CLK; 1 of 5645 pins over
   goals    power_mw 59.198 (at most 70)
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 68.6 ps at fetcher.tracker[1].line_address[1]$_SDFFE_PN0P_/CLK, 1 of 7489 pins over the limit
   CLOCK-SLEW FAIL
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset

The other 23 checks passed, among them placement, slack, electrical,
power (59.2 mW), DRC, equivalence and the gate-level runs. Setup read
+14.9 ps at SS and hold +10.0 ps at FF, the port-register skew 54.6 ps
(limit 58.8), the cells 46,856 and the cell area 6,377 um2 (58.4%). The
routed layout read -29.5 ps before the ECO stage, 31.5 ps below the +2.0 ps
of the written global route (run 27: 12.8 ps), and the ECO stage rerouted
318 nets to 0 markers at its first attempt. Revision B's bench passed on its
patched RTL; its build was then stopped by hand at the ECO stage, since
revision A had failed. ``make views`` on the final layout passed its 19
read-back checks and ``make pin-order`` gave the committed files, but
neither counts for a release while sign-off fails. runs/signoff.csv keeps
run 27's figures.

.. image:: r13_run28.png
   :alt: final layout of revision A in run 28, spare groups ringed in white

The picture is run 28's final layout of revision A (flow/picture.tcl,
halved), spare groups ringed in white; spare39 is the group outside the
fence at (84.8, 85.1) um, just left of the fence's upper left corner.

Spare cells against their rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit de87911 puts a group that the legalizer spread beyond the reach back
at its planned rows, fixed, and legalizes the logic around it. It set the
cells' places but not their orientation: the first legalization had moved
six of spare39's thirteen cells to rows of the other orientation, and put
back they kept it (three MX cells on an R0 row at y = 85.32 um, three R0
cells on an MX row at y = 85.05 um), so their VDD and VSS pins lay on the
row's opposite rails. That shorts VDD to VSS on M1 and leaves both supplies
in more than one piece. The place of the group was right, so the layout
check passed, and neither the legalizer's own check (``check_placement``,
run on the placed layout afterwards) nor sign-off's placement check reads a
cell's orientation against its row; the early sign-off and the floorplan
check of the earlier trial could not see it.

Commit 1c0f58a gives each cell put back its row's orientation, and the
spare placement now stops with FLW-0308 when any spare cell lies against
its row's orientation. Read on run 28's placed layout that check fails
with the six cells named; on run 27's it passes with all 546. In the first
trial placement of the fix the check stopped the flow again on six of
spare39's cells: ``setOrient`` keeps a cell's origin, so a flip set after
``setLocation`` moved each flipped cell one row down, onto a row of the
other orientation. Commit ad60b77 sets the orientation first.

A register far from its leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-slew miss is at ``fetcher.tracker[1].line_address[1]``, which
the tree builder put on a leaf of tracker 1's fifth gate copy whose driver
stands 50.4 um away at (80.0, 87.2) um, while another leaf of the same copy
and depth is 4.3 um from it. The placement estimate kept that net under the
repair target of 42 ps, so the tree stage did not touch it; routed, it read
68.6 ps at SS, 62.3 ps at TT and 59.6 ps at FF. Run 27 had the same
register on the same leaf (its placement there is identical) and read under
57.8 ps, so the routed wire decides between a pass and a miss. On run 28's
tree stage, 5,159 of the 5,637 registers stand within 10 um of their leaf
driver, 45 beyond 20 um and 5 beyond 30 um.

Commit 2141b7c moves a register that lies more than 20 um from its leaf
driver to a leaf of the same gate (or clock port) and depth that is under
half as far, after the tree's slew repair and before its balance. Applied
to run 28's tree stage it moves 15 registers (the farthest from 50.4 um,
to 4.3 um), and none stays over 20 um with a nearer leaf. Three stay
beyond 30 um with no nearer leaf of their depth, among them
``queue[0].prefetch.filled_at_release`` (44.8 um), run 27's worst clock
slew pin at 57.8 ps.

Run 29: the two fixes, revision A
---------------------------------

Run 29 builds revision A of commit ad60b77 in a clean clone
(``make build/flow/final.gds FLOW_THREADS=12``) and runs sign-off of
``cp_parser`` on it, to see the two fixes through the flow before a full
``make signoff``. No lock stood beside this clone, so the lock check was
not applicable and the committed copy of the limits was judged. It started
at 06:42:

.. code-block:: text

   FLW-0306 1 spare groups put back at their points: spare39
   FLW-0305 42 spare groups (21 in the fence), 546 cells, 58.8 um2
   FLW-0501 place: setup WNS -7.3 ps, TNS -15.1 ps; hold WNS -3.7 ps
   FLW-0409 11 clock gate copies for groups of registers
   FLW-0413 15 registers moved to a nearer leaf of their tree, the farthest from 50.4 um
   FLW-0501 cts: setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 6.0 ps
   FLW-0502 cts: worst clock slew 54.7 ps at regs.control_gate.gate/CLK; 1996 hold buffers
   FLW-0501 global_route: setup WNS -110.5 ps, TNS -3342.6 ps; hold WNS 4.6 ps
   FLW-0501 global_route_repaired: setup WNS -11.1 ps, TNS -32.3 ps; hold WNS 10.1 ps
   FLW-0501 global_routed: setup WNS 0.6 ps, TNS 0.0 ps; hold WNS 10.1 ps
   FLW-0501 routed: setup WNS 3.2 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps
   FLW-0608 0 nets over the slew limit on extracted parasitics after slew repair; 0 halfway buffers
   FLW-0601 494 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 8.9 ps
   FLW-0701 setup: 1 cells from LVT to SLVT
   FLW-0501 final: setup WNS 7.4 ps, TNS 0.0 ps; hold WNS 8.9 ps, TNS 0.0 ps
   mode func, corner slow: worst clock slew 58.1 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7489 pins over the limit
   mode func, corner typical: worst clock slew 51.8 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7489 pins over the limit
   mode func, corner fast: worst clock slew 49.4 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7489 pins over the limit
   CLOCK-SLEW PASS

The placement is run 28's but for spare39, whose cells now lie on their
planned rows in the rows' orientation: read on the placed layout, all
48,713 row cells have their row's orientation (run 28: six do not). The
tree stage moved the same 15 registers as on run 28's tree; on the tree
stage's layout no register stays more than 20 um from its leaf driver
with a leaf of its tree and depth under half as far, and three stay beyond
30 um with none (``queue[0].prefetch.filled_at_release`` at 44.8 um,
``reg_splitter.read_select[3]`` at 35.7 um and
``fetcher.tracker[1].drop_count[5]`` at 30.0 um). Setup after the tree
reads +4.5 ps (run 28: +6.0 ps) with 1,996 hold buffers (1,992).

The routed layout read +3.2 ps before the ECO stage, 2.6 ps above the +0.6
ps of the written global route (run 27: 12.8 ps below, run 28: 31.5 ps
below).

``make clock-slew`` passed on the final layout in both modes: the worst
clock pin is again ``queue[0].prefetch.filled_at_release`` (58.1 ps at SS,
run 27: 57.8 ps), which hangs 44.8 um from a driver above the leaves with
no leaf of its depth nearer; ``fetcher.tracker[1].line_address[1]`` is no
longer among the pins near the limit. That pin's 1.9 ps is the thinnest
clock margin, and it is left as it is until a full run of these fixes has
passed.

Sign-off of ``cp_parser`` on run 29's final layout, started at 08:44:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cp_parser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   goals power_mw 59.191 (at most 70)
   setup/func/SS +7.4 ps, regs.address[10]$_DFFE_PP_/QN to reg_splitter.bank[4].memory.macro/ce_in
   hold/func/FF +8.9 ps, header_loop.stage_data[151]$_DFF_P_/QN to header_loop.slot[2].data[250]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 55.7 ps (at most 58.8), header_loop.stage_data[169]$_DFF_P_/CLK
   clocks slew/func/TT 51.8 ps (at most 60), queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK
   ir drop/VDD 1.35%, drop/VSS 1.26%

Both misses of run 28 are gone, and the record check passed against run
27's figures in runs/signoff.csv: 59.2 mW, 46,977 cells, 6,390 um2 of cells
(58.4%). Setup fell from
+11.1 ps (run 27) to +7.4 ps at SS, on a memory enable, and hold from
+10.0 to +8.9 ps at FF. ``make check-layout`` (0 failures) and ``make
scan-shift`` also passed on run 29's final layout. Revision B, the
four-state run, ``make release``, the views and the pin orders were not
run on run 29; release 1.3 still needs one clean ``make signoff`` of the commit,
which builds everything again from the start.

Run 30: release 1.3
-------------------

Run 30 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit a6e1486 (the code of commit ad60b77 and the records of
runs 28 and 29), with the locked limits and testbench beside it, an empty
home folder and nothing copied in. It started at 09:34 and wrote revision A's
final layout at 11:59:

.. code-block:: text

   FLW-0306 1 spare groups put back at their points: spare39
   FLW-0305 42 spare groups (21 in the fence), 546 cells, 58.8 um2
   FLW-0501 place: setup WNS -7.3 ps, TNS -15.1 ps; hold WNS -3.7 ps
   FLW-0409 11 clock gate copies for groups of registers
   FLW-0401 12 memory clock gates and 12 memory leaf drivers beside 437 register leaves
   FLW-0413 15 registers moved to a nearer leaf of their tree, the farthest from 50.4 um
   FLW-0501 cts: setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 6.0 ps
   FLW-0502 cts: worst clock slew 54.7 ps at regs.control_gate.gate/CLK; 1996 hold buffers
   FLW-0501 global_route: setup WNS -110.5 ps, TNS -3342.6 ps; hold WNS 4.6 ps
   FLW-0501 global_route_repaired: setup WNS -11.1 ps, TNS -32.3 ps; hold WNS 10.1 ps
   FLW-0501 global_routed: setup WNS 0.6 ps, TNS 0.0 ps; hold WNS 10.1 ps
   FLW-0501 routed: setup WNS 3.2 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps
   FLW-0608 0 nets over the slew limit on extracted parasitics after slew repair; 0 halfway buffers
   FLW-0601 494 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 8.9 ps
   FLW-0701 setup: 1 cells from LVT to SLVT
   FLW-0501 final: setup WNS 7.4 ps, TNS 0.0 ps; hold WNS 8.9 ps, TNS 0.0 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw 59.191 (at most 70)
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 58.1 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7489 pins over the limit
   CLOCK-SLEW PASS
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset

Every stage of revision A repeated run 29's figures, as the same flow at the
same thread count should. Sign-off of ``cp_parser`` passed 28 checks, the
lock check among them (with the locked testbench); its record check is not
applicable in a ``--record`` run, which writes runs/signoff.csv instead.
The layout check passed every item (42 spare groups, every cell within 31.3
um of a group and every fenced cell within 13.3 um, SLVT 1,092 of 46,977
cells, 5,637 scan flops in 9 chains), and scan shift passed all 9 chains.

.. image:: r13_final.png
   :alt: final layout of revision A in run 30, release 1.3, spare groups ringed in white

The picture is run 30's final layout of revision A (flow/picture.tcl,
halved), spare groups ringed in white.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` on run 30's sign-off output, beside run 26's:

============================ ============ ============
group                        run 26 (mW)  run 30 (mW)
============================ ============ ============
memories, fixed figure       42.00        42.00
memories, clock pins         27.45        4.82
memories, data pins          0.21         0.21
memories, leakage            1.55         1.55
combinational logic          3.92         3.97
registers                    3.45         3.47
clock tree and gates         3.12         3.06
hold buffers                 0.16         0.12
total (``power_mw``)         81.86        59.19
============================ ============ ============

Each memory's clock ran in the same number of cycles as in run 27 (from
9,935 for queue 0 to 456 for queue 2, and within 1.2% of the accesses for
the banks), with the same clock-pin power, so the by-memory table, the
expected and the measured savings of run 27 above stand for run 30 too:
22.63 mW off the memories' clock pins, against 12.9 to 25.6 mW expected.

Timing and the clock-gating checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst paths of revision A per mode and corner, from the sign-off's slack
check:

====== ====== ======= ========== ===============================================================================
mode   corner check   slack      path
====== ====== ======= ========== ===============================================================================
func   SS     setup   +7.4 ps    ``regs.address[10]`` to ``reg_splitter.bank[4].memory.macro/ce_in``
func   SS     hold    +27.9 ps   ``header_loop.remaining[1]`` to ``header_loop.remaining[2]/SI``
func   TT     setup   +206.2 ps  ``rb_credit[1]`` to ``reg_splitter.credit_returned[1]/D``
func   TT     hold    +15.7 ps   as at SS
func   FF     setup   +246.2 ps  as at TT
func   FF     hold    +8.9 ps    ``header_loop.stage_data[151]`` to ``header_loop.slot[2].data[250]/SI``
shift  SS     setup   +949.9 ps  ``regs.xerr`` to ``ahb_slave.hreadyout/D``
shift  SS     hold    +27.9 ps   as in func
shift  TT     setup   +1,022.1   as at SS
shift  TT     hold    +15.7 ps   as in func
shift  FF     setup   +1,059.7   as at SS
shift  FF     hold    +8.9 ps    as in func
====== ====== ======= ========== ===============================================================================

The worst setup path at SS ends on a memory's own enable, not on a gate.
The clock-gating checks of all 39 clock gates, read on the sign-off's final
layout and extraction with its functional SDC: the worst enable has +17.6
ps of setup at SS (``fetcher.tracker[2].tracker_gate.gate_split5``, the
copy that was worst in run 27 too) and +63.8 ps of hold at FF
(``reg_splitter.bank[0].memory.clock_gate.gate``). The twelve memory gates'
enables have 190.1 ps (queue 5) to 433.7 ps (bank 5) of setup at SS and
63.8 ps (bank 0) to 125.9 ps (queue 1) of hold at FF. Each memory's clock
arrives 62.8 to 68.3 ps after its gate's clock pin at SS, between 353.9 and
416.7 ps, against a mean of 378.2 ps for the registers. The memories' own
``ce_in`` keep 7.4 ps (bank 4) or more of setup at SS and 49.0 ps or more
of hold at FF.

Release 1.3 against run 26
~~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off unless a stage is named:

==================================== ================= =================
figure                               run 26 (1.2)      run 30 (1.3)
==================================== ================= =================
power at TT, revision A              81.9 mW           59.2 mW
power at TT, revision B              82.2 mW           59.1 mW
memories' clock pins                 27.45 mW          4.82 mW
logic (registers, tree, logic,       10.65 mW          10.62 mW
hold buffers)
cells                                46,971            46,977
spare cells, area                    533, 57.4 um2     546, 58.8 um2
cell area                            6,357 um2         6,390 um2
utilization                          58.3%             58.4%
setup at SS                          +3.8 ps           +7.4 ps
hold at FF                           +2.4 ps           +8.9 ps
hold buffers (tree, global route,    2,273, 111, 37    1,996, 29, 210
ECO), in sign-off                    2,421             2,235
global route setup, as written       -49.7 ps          +0.6 ps
(reported)                           (+5.2 ps)
routed setup before the ECO stage    -102.9 ps         +3.2 ps
nets rerouted in the ECO stage       298               494
wire length                          595,477 um        599,833 um
vias                                 580,940           590,550
clock slew, worst at SS, TT, FF      51.9, 41.8,       58.1, 51.8,
                                     40.7 ps           49.4 ps
port-register skew at SS             47.3 ps           55.7 ps
mean insertion at SS                 374.0 ps          378.2 ps
gate copies                          6                 11
SLVT cells                           1,014 (2.2%)      1,092 (2.3%)
IR drop, VDD and VSS                 2.11%, 1.99%      1.35%, 1.26%
revision B: cells added, moved,      0, 0, 0, 0;       0, 0, 0, 0; 7
removed, resized; spares used        7
revision B: header loop's offset     +61.4 ps          +86.8 ps
loop at SS (flow extraction)
==================================== ================= =================

The routed layout now reads 2.6 ps above the global route as written,
where run 26's read 53.2 ps below it (and 108.1 ps below the figure that
run 26 reported), so the gap that run 26 left is closed at its cause, the
global route's estimate. Setup rose from +3.8 to +7.4 ps at SS and hold
from +2.4 to +8.9 ps at FF. The clock slew (58.1 ps against 60, at
``queue[0].prefetch.filled_at_release``, 44.8 um from its driver with no
leaf of its depth nearer) and the port-register skew (55.7 ps against 58.8,
at ``header_loop.stage_data[169]``) are the thinnest margins of the
release.

Revision B of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` built revision B as the metal-only change on run
30's spares and ended at 13:37:

.. code-block:: text

   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0741 19 nets routed again, on layers (shapes): M1 (152) M2 (692) M3 (753) M4 (368)
            M5 (158) M6 (53) M7 (9) V1 (152) V2 (323) V3 (169) V4 (75) V5 (29) V6 (6)
   FLW-0742 FILL_EN fan-out, hold at the fast corner: slack 36.1 ps
   FLW-0742 bit 8 read-back, setup at the slow corner: slack 429.9 ps
   FLW-0743 header loop offset, setup at the slow corner: slack 86.8 ps
   cells added 0, removed 0, resized 0, moved 0
   nets rerouted 29, clock nets among them 2: clknet_leaf_13_regs.control_clock, clknet_level_70
   ECO-COUNT PASS
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 58.1 ps at queue[0].prefetch.filled_at_release$_SDFF_PP0_/CLK, 0 of 7490 pins over the limit
   CLOCK-SLEW PASS
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make`` ended without an error line; its exit status was not captured,
but any failing check makes it end with one, as in run 27, and every check
of the recipe printed its pass above.
Revision B's sign-off passed at 59.1 mW, with setup +7.4 ps at SS and hold
+8.9 ps at FF on revision A's worst paths, its frozen check with 0 changes
on every entry (base layers, clock tree, pins, pin order, outline, V7, M8,
V8 and M9), equivalence with the resynthesized revision B RTL (451 of 451
outputs, 5,658 of 5,658 registers, 1,860 of 1,860 memory inputs) and IR
drop 1.37% on VDD and 1.27% on VSS. The new paths keep +429.9 ps of setup
or more at SS and +36.1 ps of hold or more at FF, and the header loop's
offset loop +86.8 ps at SS on the flow's extraction. The ECO rewired 25
cells (7 spares, 8 enable-pin cells, 8 tie cells, the read-back load and a
chain neighbour); the router changed the wires of one clock
tree net beside the new sink's leaf (``clknet_level_70``), whose
connections the frozen clock-tree check found unchanged, as in run 27.
Detailed routing of the 19 nets took 21 minutes at 12 threads.

The layout check (``make check-layout``) and the four-state simulation
are not part of ``make signoff`` for revision B. The four-state simulation
was run once on revision B's patched sources, from a copy of them with the
project's scripts and tests, and passed (600 cycles). The layout check was
not run on revision B's layout: ``make check-layout
FLOW_OUT=build/revision_b/flow`` does not read the ECO's final layout but
starts the stage rules of revision A in that folder, since the folder holds
no synthesis or placement of its own; that attempt was stopped at the tree
stage, and its stray files in the folder were not read by any later step.
Revision B's cells and places equal revision A's (frozen base layers, 0
changes), so the layout check's placement items carry over; its spare and
scan-chain items on revision B were not run.

Release, views and pin orders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same clone and build:

.. code-block:: text

   make release-a:  SIGNOFF PASS cp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release-b:  SIGNOFF PASS cp_parser_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks passed (23 of 23 items) against the figures that run 30
wrote into runs/signoff.csv, which is committed from the clone.
``make views`` on each revision's final layout wrote the GDS, LEF, netlist,
SPEF, SDC per mode and Liberty at SS, TT and FF (one corner a session), and
all 19 read-back checks passed on each. ``make pin-order`` on each wrote
doc/pin_order_rb.csv (100 ``rb_`` pins on the east edge) and
doc/pin_order_me.csv (267 ``me_`` pins on the south edge), and the clone's
files stayed equal to the committed ones after both.

Open after release 1.3
~~~~~~~~~~~~~~~~~~~~~~

* The clock slew at ``queue[0].prefetch.filled_at_release`` (58.1 ps at SS
  against 60) and the port-register skew (55.7 ps against 58.8) are the
  thinnest margins; the register hangs 44.8 um from a driver above the
  leaves, with no leaf of its depth nearer.
* Setup at SS is +7.4 ps, on a memory enable (``regs.address[10]`` to
  ``reg_splitter.bank[4].memory.macro/ce_in``).
* Neither OpenROAD's ``check_placement`` nor sign-off's placement check
  reads a cell's orientation against its row; the flow's own stop
  (FLW-0308) covers the spare cells only.
* Queue gates open on any unread line; an exact enable would save 1.2 mW
  more on queue 0 and cannot be given in time by its read request.
* Register clock gating, tracing the hold buffers to their cause,
  downsizing and a shallower tree were not built (specification, Power).
* The layout check does not run on revision B's layout (above).
* Four mutants of the design's own bench survive, one of them in control;
  the testbench is locked for this release.
