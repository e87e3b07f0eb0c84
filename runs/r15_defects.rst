Run 34: a disable that stops its context, register writes within 8 cycles, and the grade's shift bound
======================================================================================================

Release 1.3 (run 30) signed off both revisions at 850 MHz. Three defects
were then found in the RTL and the constraints, and all three are mended in
one change (commits 5be937d and 19c7be6), laid out once in run 34 with
revision B's metal change on it.

Causes and mends
----------------

A disabled context was not stopped. Stream control flushed a disabled
context only when the parser did not hold it, and the header loop left a
disabled context only at a header, so a context inside a packet that could
never end (published in part before ``RING_WPTR``) kept the grant for good
and the other contexts waited. Its trackers meanwhile counted their lines
against the live ring registers, so a ring that software programmed again
was read past the old write pointer and fed the old packet. Now the header
loop leaves a disabled context in any state and closes an open micro-engine
packet with an empty beat (``me_eop``, ``me_abort``, no dwords). Stream
control holds a context that is disabled while the parser holds it stopped
until the parser has left it, and empties it in the cycle after, even when
its enable is set again meanwhile. Its trackers issue nothing from the
disable on, and ``RING_RPTR`` reads 0 (19c7be6: with the micro-engine
stalled, the closing beat waits, and a driver that had already set the
enable again read the old ring's pointer). The interface manual (CP_CTRL)
states what a disable does to the packet that it cuts, and that the ring
sequence may start as soon as the disabling write has completed. The
reference model lets a disabled context stop inside a packet, takes the
closing beat, and counts a packet left open on the port as a miss.

Register writes left up to 15 cycles after their line's earliest read slot.
In the first cycle of a register-write body, the lines read behind the header
line were dropped (``discard``) and no pair was sent, and in the next cycle
the header line counted as too old and the window was reloaded. The first
pair now leaves in the cycle that drops the early lines, so that no reload
follows. The first packet after an enable lost a read slot because an idle
parser loaded the context first and read only in the next slot; an idle
parser now reads the granted context's line in the slot of the load, straight
into the window.

The grade's shift mode kept the 850 MHz crossing bound of 1,176 ps, written
into constraints/shift.sdc. The speed-grade table now sits in
constraints/speed_grade.sdc, which both modes read, and every configuration
passes ``SPEED_GRADE`` to its shift mode too. The 850 MHz constraints set
the same values as before.

Tests
-----

The extra bench ``cp_stop_latency_tb`` (tests/, beside the locked bench in
all three configurations) has three runs. ``disable_partial`` cuts a type-0
or micro-engine packet of 100 to 300 dwords published in part in compute
ring 0 while compute ring 2 is busy, and ``disable_long`` cuts a fully
published packet of 1,200 to 3,000 dwords after 20 to 120 beats or writes,
in every context, with a smaller ring programmed 1 to 60 cycles later and
the micro-engine stalled in some cases. Both check that the other context
resumes, that no burst is issued and no line past the old write pointer is
read after the disabling write, that the cut packet is closed by one empty
abort beat when beats have left, and that the new ring's output is exact.
``regbus_latency`` sends 16 packets at dword 0 of a new line at AXI
latencies of 6, 20, 40 and 150 cycles and bounds every write of the header
line at 8 cycles after its line's earliest read slot.

On the RTL before 5be937d every case fails, for example:

.. code-block:: text

   partial 2, rb_valid/me_valid: context 3 sent nothing in the 200 cycles after the enable of another context was cleared
   partial 0, axi_ar: stream 3 starts a read of 2 lines at b9b5ac03c0, 111 cycles after the write that cleared the enable of context 1 completed
   partial 1: write 50ba <= 938c7f1f of the packet that the disable cut is sent 139 cycles after the write that cleared the enable completed
   long 2: the micro-engine packet that the disable of context 2 cut was never closed
   latency 6: write 2928 <= dad2dbba of packet 3 is valid 10 cycles after the earliest read slot of its line ..., bound 8

On 5be937d three disable cases failed on ``RING_RPTR`` (``ring 2 reads 75
with 0 lines written since its enable was set, in a ring of 128 lines``),
which 19c7be6 mends. On 19c7be6 the three runs pass, and so did 31 more
seeds of each (93 runs); the worst register-write latency is 8 cycles at
every AXI latency, and 6 to 8 for the first packet after an enable. Writes
of later lines of the same packets, which arrive while the parser is still
busy and are outside the figure's definition, read up to 10 from their
line's earliest slot. The locked bench passes with the workload's figures
unchanged (header rate 1.00, payload 4.01, register writes 2.00, latency 8),
coverage stays at 99.5% of lines and 98.5% of branches, and the mutants are
26 or more of 30 and 19 of 20 in control with the same four survivors.

For the constraints, ``make grade-early`` (part of ``make check``) runs
``signoff run --early`` of the grade's configuration on the product's placed
database. On run 34's placement it passes; with the constraints of 4c9a8ff
it fails on ``limits/shift: set_max_delay: 1.176 (at most 1)``.

Run 34
------

Run 34 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 78d2aa5, with the locked limits and testbench beside
it, an empty home folder and nothing copied in, taken on in the same clone
from the ECO stage on with the commits that added the clock ECO round
(bfdce00, then 7436f2a). Stages before the clock round are those of
78d2aa5; the later commits changed only the clock round, the last round's
input and documents.

.. code-block:: text

   FLW-0306 1 spare groups put back at their points: spare38
   FLW-0305 41 spare groups (21 in the fence), 533 cells, 57.4 um2
   FLW-0501 place: setup WNS 7.6 ps, TNS 0.0 ps; hold WNS -4.0 ps, TNS -18.7 ps
   FLW-0501 cts: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 10.0 ps
   FLW-0502 cts: worst clock slew 54.0 ps at fetcher.tracker[4].tracker_gate.gate_split8/CLK; 2540 hold buffers
   FLW-0405 clock net clknet_2_1_0_clk over the slew target with no repair left
   FLW-0501 global_route: setup WNS -152.4 ps, TNS -32702.1 ps; hold WNS 3.0 ps
   FLW-0501 global_route_repaired: setup WNS -103.6 ps, TNS -3642.3 ps; hold WNS 10.1 ps
   FLW-0501 global_routed: setup WNS -18.7 ps, TNS -18.7 ps; hold WNS 9.4 ps
   FLW-0501 routed: setup WNS -7.7 ps, TNS -13.9 ps; hold WNS 5.6 ps
   FLW-0601 330 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS -7.9 ps, TNS -7.9 ps; hold WNS 4.2 ps
   FLW-0501 final: setup WNS 3.8 ps, TNS 0.0 ps; hold WNS 4.2 ps

Global routing read -152.4 ps and 32.7 ns of TNS before its repair, against
run 30's -110.5 ps and 3.3 ns, and its two repair passes reached -18.7 ps
on one endpoint (run 30: +0.6 ps). Detailed routing and the ECO stage
closed that, as in run 30.

First sign-off: the clocks check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of 78d2aa5 passed 27 checks and failed ``clocks``:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.066489 ns (at most 0.0588), fetcher.capture_data[6]$_DFF_P_/CLK at 0.4237, mean 0.3572; 140 of 694 port registers over
   mode func, corner slow: worst clock slew 74.2 ps at clkbuf_level_1/A, 2 of 7423 pins over the limit
     clkbuf_4_5_0_clk/A  66.3 ps over 60.0 ps

The slew misses were on one trunk net, ``clknet_2_1_0_clk``, whose BUFx16f
stood at one corner of its four loads, 77.5 um from the farthest. The tree
stage had read it over its 42 ps target on estimates and had no repair left
for it (FLW-0405). The late port registers were the 263 AXI capture
registers: under each of the two capture gates, every leaf hung below a
buffer that drove one level buffer alone, about 27 ps that the balancing
had put there, and they arrived 66.5 ps after the mean. The tree stage
delays early port registers only.

The clock ECO round (flow/eco_clock.tcl, between the ECO stage and its last
round, doc/flow.rst) mends both on the ECO stage's routed layout and its
extraction: a clock driver over 57 ps at a load moves to the middle of its
loads, and a port register more than 50 ps after the mean loses the nearest
buffer of its clock path that drives one clock buffer alone. On bfdce00 it
moved ``clkbuf_2_1_0_clk`` and bypassed 14 buffers, and sign-off passed, with
the port-register skew at 54.8 ps, setup +7.6 ps and hold +6.4 ps:

.. code-block:: text

   FLW-0802 clock net clknet_2_1_0_clk reads 74.2 ps; clkbuf_2_1_0_clk moves to the middle of its loads, its farthest load from 77.5 to 50.0 um
   FLW-0805 268 port registers over 50.0 ps after the mean arrival of 382.3 ps, 14 clock buffers bypassed
   FLW-0803 1 clock drivers moved, 6 nets routed again
   FLW-0501 eco_routed: setup WNS -22.0 ps, TNS -22.0 ps; hold WNS 6.4 ps
   FLW-0701 setup: 3 cells from LVT to SLVT
   FLW-0501 final: setup WNS 7.6 ps, TNS 0.0 ps; hold WNS 6.4 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   mode func, corner slow: worst clock slew 65.0 ps at clkbuf_4_5_0_clk/A, 1 of 7395 pins over the limit

The clock slew script still read 65.0 ps at SS at the load in the corner of
the moved driver, 50 um away. 7436f2a brings a clock buffer among a moved
driver's loads that stays over 40 um from it nearer along the line between
them.

Moving the loads instead failed. The driver stands in the channel between
queue 1's and queue 2's memories, and the middle of its loads lies on queue
1's memory, so legalization kept the driver in the channel while the loads
came toward the middle. On 7436f2a ``clkbuf_4_5_0_clk/A`` ended 67 um from
the driver at 94.3 ps, and the capture registers again 65.6 ps after the
mean (clocks failed). f8e0ae7 reverts that commit, so the clock round is
bfdce00's again, and the clone ran the clock round, the last ECO round and
finishing again on it (``make build/flow/final.gds``). Sign-off and the
project's scripts of revision A (the commands of ``make signoff``) and ``make
revision-b`` then ran side by side at 12 and 6 threads.

.. code-block:: text

   FLW-0802 clock net clknet_2_1_0_clk reads 74.2 ps; clkbuf_2_1_0_clk moves to the middle of its loads, its farthest load from 77.5 to 50.0 um
   FLW-0805 268 port registers over 50.0 ps after the mean arrival of 382.3 ps, 14 clock buffers bypassed
   FLW-0803 1 clock drivers moved, 6 nets routed again
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 eco_routed: setup WNS -22.0 ps, TNS -22.0 ps; hold WNS 6.4 ps
   FLW-0701 setup: 3 cells from LVT to SLVT
   FLW-0501 final: setup WNS 7.6 ps, TNS 0.0 ps; hold WNS 6.4 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw 59.156 (at most 70)
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 65.0 ps at clkbuf_4_5_0_clk/A, 1 of 7395 pins over the limit
   CLOCK-SLEW FAIL
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset
   revision A sign-off and scripts exit status 1

Revision A signs off (28 checks, the lock and the extra bench's coverage and
mutant runs among them), and its sign-off and clock checks repeat bfdce00's
figures. The clock slew script misses at one pin, 65.0 ps at SS (59.7 ps at
TT, 57.9 ps at FF), which stands in signoff/pending as ``clock_slew`` with
its cause and next measure. The exit status 1 of the revision A commands is
that script's.

.. image:: r15_final.png
   :alt: final layout of revision A in run 34, spare groups ringed in white

The picture is run 34's final layout of revision A (flow/picture.tcl,
halved), spare groups ringed in white.

Against run 30
~~~~~~~~~~~~~~

From sign-off unless a stage is named:

================================= ====================== ======================
figure                            run 30 (release 1.3)   run 34
================================= ====================== ======================
setup at SS, TT, FF               +7.4, +206.2, +246.2   +7.6, +168.0, +209.4
hold at FF, TT, SS                +8.9, +15.7, +27.9     +6.4, +16.2, +24.8
worst setup path at SS            ``regs.address[10]``   ``fetcher.tracker[2]``
                                  to bank 4's ``ce_in``  reset copy to its gate
port-register skew at SS          55.7 ps                54.8 ps (first sign-off
                                                         of 78d2aa5: 66.5 ps)
mean insertion at SS              378.2 ps               356.9 ps
clock slew, worst tree pin (SS)   58.1 ps                65.0 ps (limit 60)
cells, cell area                  46,977, 6,390 um2      47,620, 6,460 um2
utilization                       58.4%                  58.6%
SLVT share                        2.3%                   4.0%
tree stage hold buffers           1,996                  2,540
spare groups                      42, 546 cells          41, 533 cells
placement WNS                     -7.3 ps                +7.6 ps
global route before repair        -110.5 ps, -3.3 ns     -152.4 ps, -32.7 ns
global route as written           +0.6 ps                -18.7 ps
power at TT                       59.2 mW                59.2 mW
IR drop VDD, VSS                  1.35%, 1.26%           1.34%, 1.25%
================================= ====================== ======================

The setup margin is as in run 30 and hold at FF is 2.5 ps less. The clock
slew at one trunk pin is 6.9 ps worse, and it is the one miss.

Revision B
~~~~~~~~~~

``make revision-b`` on run 34's final layout (6 threads) built revision B's
metal change on the same spare cells as in run 30 and stopped at its clock
slew script, the way make stops at a failing prerequisite, so its layout
check and sign-off ran afterwards in the same clone (``make -k
revision-b-check-layout revision-b-signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record``):

.. code-block:: text

   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0741 19 nets routed again, on layers (shapes): M1 (152) M2 (629) M3 (735) M4 (404) M5 (116) M6 (27) M7 (12) V1 (152) V2 (284) V3 (198) V4 (66) V5 (10) V6 (8)
   FLW-0743 header loop offset, setup at the slow corner: slack 49.3 ps
   cells added 0, removed 0, resized 0, moved 0
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 65.1 ps at clkbuf_4_5_0_clk/A, 1 of 7396 pins over the limit
   CLOCK-SLEW FAIL
   FAIL scan chains: lengths 692 693 692 693 692 694 692 693 101, 5642 of 5642 scan flops stitched
   floorplan check: 1 failures
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=59.11 setup_slack_ns=0.007568 hold_slack_ns=0.006328 ... eco_cells_added_moved=0

Revision B signs off: frozen 0 changes in base layers, clock tree, pins,
pin order, outline and M8, M9, V7, V8; equivalence of 451 of 451 outputs,
5,662 of 5,662 registers and 1,860 of 1,860 memory inputs; IR drop 1.36%
on VDD and 1.27% on VSS; 59.1 mW.

The new paths of the change have +502.6 ps of setup or more at SS and +22.1
ps of hold or more at FF, and the header loop's offset loop +49.3 ps at SS
(run 30: +86.8 ps). The clock slew miss is revision A's pin. The layout
check fails on the chains' balance: the new register joins chain 5 between
``regs.ring_wptr[7]`` and ``regs.enable_bits[1]``, which takes that chain
from 693 to 694 flops while four chains hold 692, a spread of 2 where the
check allows 1. The change chooses the chain by the nearest neighbours of
the new register, not by length; both misses stand in signoff/pending.

Failed or not run
~~~~~~~~~~~~~~~~~

* The clock slew script misses at one pin on both revisions (65.0 and 65.1
  ps at SS), and revision B's layout check fails on the chains' balance.
* Run 34 is not one uninterrupted ``make signoff``: the clone ran every
  stage through the ECO stage on 78d2aa5 and the clock round, the last ECO
  round, finishing, sign-off, the scripts and revision B again on the clock
  round's commits, and revision B's layout check and sign-off after its
  clock slew script had stopped ``make revision-b``.
* ``make release``, the hand-off views and the pin orders were not run on
  run 34. The 1.0 GHz grade was not rebuilt on the mended RTL.
* The context-switch cost was not measured again (run 30: 1 to 4 cycles);
  the change leaves the switch path alone except for the idle parser's read
  in the slot of the load.

Run 35
------

Run 35 is a clean clone with the locked limits and testbench beside it and
an empty home folder. Its stages through detailed routing ran on dc17656;
``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` then ran in the same
clone on bdc6c25 from the clock round on (make rebuilt only what the new
commit changed). routed.odb and every stage figure up to it equal run 34's.
The clock round now runs on the routed layout ahead of the ECO stage's
repair (doc/flow.rst, Clock ECO round).

.. code-block:: text

   FLW-0502 routed: worst clock slew 74.2 ps at clkbuf_level_1/A; 2555 hold buffers
   FLW-0806 clock net clknet_2_1_0_clk reads 74.2 ps and its loads' middle lies on a memory; clkbuf_2_1_0_clk moves to (93.8, 87.3) and a copy of it for 2 of its 4 loads to (50.7, 87.6)
   FLW-0805 268 port registers over 50.0 ps after the mean arrival of 382.3 ps, 14 clock buffers bypassed
   FLW-0501 eco_clock: setup WNS -12.1 ps, TNS -18.0 ps; hold WNS 6.8 ps
   FLW-0501 eco_routed: setup WNS -11.7 ps, TNS -11.7 ps; hold WNS 7.0 ps
   FLW-0501 final: setup WNS 10.4 ps, TNS 0.0 ps; hold WNS 7.0 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6453 ... power_mw=59.154 period_ns=1.176 setup_slack_ns=0.010443 hold_slack_ns=0.007002
   SCAN-SHIFT PASS
   mode func, corner slow: worst clock slew 55.1 ps at clkbuf_2_1_0_clk_split/A, 0 of 7397 pins over the limit
   CLOCK-SLEW PASS
   PASS scan chains: lengths 692 693 692 693 692 693 692 693 101, 5641 of 5641 scan flops stitched
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset

Revision B (``make -k revision-b``):

.. code-block:: text

   FLW-0723 core scan chain lengths 692 693 692 693 692 693 692 693; the new flop joins one of 692 flops, ...
   FLW-0714 scan chain fetcher.tracker[4].block_low[1] -> new flop -> fetcher.tracker[4].block_low[2]
   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0501 final: setup WNS 10.4 ps, TNS 0.0 ps; hold WNS -20.0 ps
   SCAN-SHIFT PASS
   CLOCK-SLEW PASS
   floorplan check: 0 failures
   fail hold/func/FF: -0.019953 ns (at least 0), fetcher.tracker[4].block_low[1]$_DFF_P_/QN to spare30_flop/SI; 1 of 13173 endpoints miss
   fail hold/shift/FF: -0.019953 ns (at least 0), fetcher.tracker[4].block_low[1]$_DFF_P_/QN to spare30_flop/SI; 1 of 13150 endpoints miss
   SIGNOFF FAIL cp_parser_eco (not signed off): 27 passed; failed: slack
   make signoff exit status 2

Revision A signs off and passes every project script; the clock slew miss
of run 34 is gone (55.1 ps worst, at the split copy's input). Revision B's
chains are within one flop, but the link that it joined lies on a tracker
leaf clocked earlier at the fast corner than the control registers' leaf,
and the path into the new flop's scan input misses hold by 19.95 ps.

Revision B again (``make -k revision-b FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` in the same clone on ccb2410, whose ECO takes only
a link whose flops are clocked at the fast corner within
``REVISION_B_SCAN_SKEW``, 5 ps, of the new register's leaf on revision A's
extraction; revision A's build was not touched):

.. code-block:: text

   FLW-0723 core scan chain lengths 692 693 692 693 692 693 692 693; the new flop joins one of 692 flops, whose link ends lie 22.9 um in all from regs.enable_bits\[0\]$_SDFFE_PN0P_; clock arrivals at the fast corner 208.6 and 208.7 ps against the leaf's 208.7 ps
   FLW-0714 scan chain regs.base_low\[5\]$_SDFFE_PN0P_ -> new flop -> regs.base_low\[8\]$_SDFFE_PN0P_
   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0742 FILL_EN next state, hold at the fast corner: slack 22.1 ps
   FLW-0743 header loop offset, setup at the slow corner: slack 50.1 ps
   FLW-0501 final: setup WNS 10.4 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
   SCAN-SHIFT PASS
   CLOCK-SLEW PASS
   PASS scan chains: lengths 692 693 692 693 692 693 693 693 101, 5642 of 5642 scan flops stitched
   frozen: base_layers, clock_tree, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
   equiv: 451 of 451 outputs, 5662 of 5662 registers, 1860 of 1860 macro inputs proved equal
   figures: ... power_mw=59.108 period_ns=1.176 setup_slack_ns=0.010358 hold_slack_ns=0.006967
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   exit 0

Both revisions of run 35 sign off. The four-state simulation of revision
B's patched sources (build/revision_b/src) then ran with the script of the
commit after ccb2410, which takes the sources' folder (``SOURCE_DIR``) and
adds ``make revision-b-four-state`` to ``make revision-b``:

.. code-block:: text

   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset

.. image:: r15_run35_final.png
   :alt: final layout of revision A in run 35, spare groups ringed in white

The picture is run 35's final layout of revision A (flow/picture.tcl,
halved), spare groups ringed in white. ``make release``, the views and the
pin orders were not run on run 35.

Run 36
------

Run 36 is one uninterrupted ``make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record`` of commit c9f293d in a clean clone, with the locked
limits and testbench beside it, an empty home folder and nothing copied in
(15:36 to 18:05, exit status 0). c9f293d differs from ccb2410 in the
interface manual alone.

.. code-block:: text

   FLW-0501 place: setup WNS 7.6 ps, TNS 0.0 ps; hold WNS -4.0 ps, TNS -18.7 ps
   FLW-0501 cts: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 10.0 ps
   FLW-0501 global_route: setup WNS -152.4 ps, TNS -32702.1 ps; hold WNS 3.0 ps
   FLW-0501 global_routed: setup WNS -18.7 ps, TNS -18.7 ps; hold WNS 9.4 ps
   FLW-0501 routed: setup WNS -7.7 ps, TNS -13.9 ps; hold WNS 5.6 ps
   FLW-0806 clock net clknet_2_1_0_clk reads 74.2 ps and its loads' middle lies on a memory; clkbuf_2_1_0_clk moves to (93.8, 87.3) and a copy of it for 2 of its 4 loads to (50.7, 87.6)
   FLW-0805 268 port registers over 50.0 ps after the mean arrival of 382.3 ps, 14 clock buffers bypassed
   FLW-0501 eco_clock: setup WNS -12.1 ps, TNS -18.0 ps; hold WNS 6.8 ps
   FLW-0601 119 nets rerouted after repair
   FLW-0602 0 router markers after the ECO's routing
   FLW-0501 final: setup WNS 10.4 ps, TNS 0.0 ps; hold WNS 7.0 ps
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   CLOCK-SLEW PASS   (worst 55.1 ps at SS at clkbuf_2_1_0_clk_split/A, 0 of 7397 pins over)
   PASS scan chains: lengths 692 693 692 693 692 693 692 693 101, 5641 of 5641 scan flops stitched
   floorplan check: 0 failures
   FOUR-STATE PASS: no unknown control output in 600 clk cycles after reset
   revision B:
   FLW-0714 scan chain regs.base_low\[5\]$_SDFFE_PN0P_ -> new flop -> regs.base_low\[8\]$_SDFFE_PN0P_
   FLW-0721 revision B: 0 cells added, 0 removed, 0 resized, 0 moved, 7 spares used
   FLW-0720 0 router markers after routing the revision B nets (1 routing attempts)
   FLW-0743 header loop offset, setup at the slow corner: slack 50.1 ps
   FLW-0501 final: setup WNS 10.4 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
   ECO-COUNT PASS
   SCAN-SHIFT PASS
   CLOCK-SLEW PASS
   PASS scan chains: lengths 692 693 692 693 692 693 693 693 101, 5642 of 5642 scan flops stitched
   floorplan check: 0 failures
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   make signoff exit status 0

Every figure of both sign-off reports equals run 35's (the report
``figures`` differ only in the bench's wall-clock time), and the recorded
runs/signoff.csv is the same file. The final layout picture is the same,
pixel for pixel, as run 35's (r15_run35_final.png). The four-state
simulation of revision B is not part of c9f293d's ``make revision-b``; it
ran after ``make signoff`` in the same clone with commit 792222f, which adds
it (``make revision-b-four-state``).

Release, views and pin orders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same clone and build, on c9f293d:

.. code-block:: text

   make release-a:  SIGNOFF PASS cp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release-b:  SIGNOFF PASS cp_parser_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make release exit status 0

signoff/pending was empty. ``make views`` on revision A's final layout
wrote the GDS, LEF, netlist, SPEF, SDC per mode and Liberty at SS, TT and
FF (one corner a session), and its read-back checks passed. ``make
pin-order`` wrote doc/pin_order_rb.csv (100 ``rb_`` pins on the east edge)
and doc/pin_order_me.csv (267 ``me_`` pins on the south edge), and the
clone's files stayed equal to the committed ones. The same two targets with
``FLOW_OUT=build/revision_b/flow`` (792222f, whose view rules are
c9f293d's) did the same on revision B's final layout: 19 read-back checks
passed, and the pin orders equal the committed files. On run 35's build, ``make
release`` (both revisions), and the views and pin orders of revision A,
passed in the same way.

The three mends were laid out by a new run of revision A (runs 34 to 36),
so no ECO or metal patch on run 30's database was written, and none is
kept. Revision B's patch, eco/revision_b.patch, applies to the mended
sources unchanged.
