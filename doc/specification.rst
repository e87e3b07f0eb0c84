Bandung-CP specification
========================

Bandung-CP is the command-stream parser of the command processor. It fetches
command packets from memory over a 256-bit AXI4 read port, parses them at one
header per cycle, sends register writes two per cycle over a credited register
bus to the spine, keeps parity-protected shadows of those registers, and
forwards every other packet to the micro-engine over a 256-bit valid/ready
port. Software rings doorbells and programs it over a 32-bit AHB-Lite slave.
The block is implemented flat in ASAP7 at 850 MHz, with six 64x256 queue
memories and six 256x34 shadow memories at ``NUM_COMPUTE`` = 3, which
the sizing rule chose after the first synthesis.

The ports, registers and packet formats are in the interface manual. This
document gives the structure, the timing of the pipeline, the clocking and
resets, and the floorplan.

Units
-----

===================== ====== =====================================================
unit                  clock  function
===================== ====== =====================================================
``cp_ahb_slave``      hclk   AHB-Lite slave, request and response crossing
``cp_regs``           clk    registers, doorbells, shadow read requests
``cp_fetcher``        clk    stream trackers, AR issue, R capture, queue fill
``cp_prefetch_queue`` clk    one per stream, 64-line memory, fill and read slots
``cp_stream_ctrl``    clk    active stream, calls and returns, context arbitration
``cp_header_loop``    clk    16-dword window, next-header offset, payload extraction
``cp_predicate``      clk    value fetch, masked compare, skip length, flags
``cp_reg_splitter``   clk    range sort, two lanes, credit pool, shadows
``cp_me_packer``      clk    256-bit beats, skid buffer on ``me_ready``
===================== ====== =====================================================

The memories, clock gates, synchronizers and reset copies sit behind the
wrappers ``cp_sram_64x256``, ``cp_sram_256x34``, ``cp_clock_gate``,
``cp_sync``, ``cp_reset_sync`` and ``cp_reset_stage``.

Fetching and queues
-------------------

Each stream has a tracker in ``cp_fetcher`` and a queue of 64 lines. A tracker
holds the stream's next fetch address and the lines still to fetch: up to
``RING_WPTR`` for a ring, and up to the buffer's size for an indirect buffer.
Before it issues a burst, the tracker reserves the queue lines for it. Bursts
have one to four beats and never cross a 128-byte boundary, and each stream
keeps up to 16 bursts in flight. ARID is the stream number, and 7 for a
predicate fetch. Beats of one ID return in order, so each stream keeps a list
of its bursts in flight, and the beat's ID gives the queue line.

The queue memories are single-port. A phase bit that toggles in every cycle
after reset gives read slots to every queue in one phase and fill slots in the
other. ``axi_rready`` is asserted in the cycle before each fill slot, when the
capture register is free. A beat taken in cycle *t* is held in the capture
register and written to its queue in the fill slot *t* + 1. Its line can be
read in the read slot *t* + 2 at the earliest. A queue thus delivers one line
every two cycles, which is four dwords per cycle.

Each queue keeps a release pointer at the line that holds its stream's
current offset. A line is freed for the fetcher only after the parser's offset
has left it. At a call, a return or a context switch, the stream controller
saves the stream's dword offset, and the queue rewinds its read pointer to the
release pointer, so that the lines that were in the window are read again on
resumption.

Each line carries an error bit from the response of its beat.

The header loop
---------------

The parser's window holds two lines (16 dwords) of the active stream. When a
line enters the window, the length that each of its eight dwords would have
as a header (1 for a filler or an illegal header, count + 2 for type-0 and
type-3) is computed and registered beside the dword, together with its
decoded class. The loop is the offset register, a 16-to-1 choice of a
registered length, one add of at most 15 bits and a compare against the end
of the window. It closes in one cycle at the slow corner. The window shift
and the 512 data flops that it steers follow a replicated copy of the shift
decision, so the offset register drives few loads.

A header whose packet fits inside the window is consumed in one cycle, so
back-to-back short packets run at one header per cycle. A longer packet
enters a body state in which the window streams its dwords out at up to
four per cycle, the queue's rate, until its remaining count is done.

Register-write bodies (type-0 and range writes) leave as pairs taken from the
window straight into the splitter register. The path from the queue read to
the register-bus pin is four edges: queue read, window, splitter register and
register-bus flop. The last pair of a line leaves three cycles after the
first, so during register-write bodies each line is read just in time, one
line every four cycles. A body that starts at an odd dword sends its first
write alone, so that no pair straddles two lines. No stage may be added to
this path.

Before the first pair of a register-write body leaves, the parser checks how
long ago the window's lines were read from the queue. If a pair would leave
more than 8 cycles after its line was read, because fillers, a predicate
wait or a stall came first, the window is reloaded from the release pointer,
so that every register write reaches the pin at most 8 cycles after its
queue read. Lines that were read behind the header line while the header was
decoded are dropped and read again in time, and the first pair leaves in the
same cycle.

Micro-engine packets are packed into beats of eight dwords by
``cp_me_packer``, which has a skid buffer on ``me_ready``.

Ordering between the ports (interface manual, Ordering between the ports)
is kept by the parser: before it starts a micro-engine packet it waits until
the splitter holds no register write of the same context, and before it
starts a register-write body it waits until the packer holds no beat of the
same context.

Revision B adds ``CP_CTRL.FILL_EN``. When ``CP_CTRL.FILL_EN`` is 1, a type-3
header whose count is 0x3FFF is decoded as a one-dword filler whatever its
opcode and bit 0, so nothing of it leaves on either port. The decode is part
of the length and class computed as a line enters the window, so the loop
keeps its single cycle.

Streams and contexts
--------------------

The graphics context is stream 0 with its two indirect levels, and each
compute ring is a context of its own. ``cp_stream_ctrl`` grants the contexts
round-robin and changes the context only at a packet boundary. A context keeps
the grant for a quantum of 256 cycles, or until it has to wait for an empty
queue, an indirect-buffer fetch, a predicate fetch or backpressure. A context
that waits inside a packet that has started keeps the grant, and the other
contexts wait with it.

A disabled context leaves the parser at once, inside a packet if need be
(interface manual, CP_CTRL), and its trackers issue no further burst. Its
queues and trackers are emptied in the cycle after the parser has left it.
Until then the context stays stopped, even if its enable is set again, so
that a cut packet is never resumed and reprogrammed ring registers never
steer it.

While a context runs, the first line of the context to be granted next is read
into a staging register, in a read slot that the active stream leaves free.
The register holds one line. An idle parser reads the granted context's line
in the first read slot from the cycle of the load, straight into the window. At a switch the
staged line enters the window at once, and the next line of the new stream is read in the next read slot, one
or two cycles after the switch depending on the read phase. That line can be
used two cycles after its read. A switch at the end of a quantum therefore
costs 1 to 4 cycles in which no header is taken. The cycle of the switch is
always lost, and up to three more follow when the packets at the new
context's offset do not end within the staged line. The bound assumes that the
line has been staged, which needs a free read slot after the next context has
data.

A switch at a wait costs as much, counting the cycle of the packet that
waits. That packet must lie in the window before the context leaves, and a
context that resumes after a predicate wait first passes over its SET_PRED or
COND_EXEC packet, so either can add the wait for a further line.

Each switch at the end of a quantum costs at most 4 of its 256 cycles, which
is 1.6% of the header rate of one busy context. While several contexts are
busy with short packets, the header rate over all of them is therefore at
least 0.984. The header-rate bound of 1.0 (Rates and latency) is measured in
one context. A switch never splits a packet, so the payload and
register-write rates are not affected.

At a call the stream controller saves the caller's offset, which is the dword
after the IB packet, and switches the graphics context to the next level. At
the end of a buffer it returns. Each stream's state is its offset, its end
(for a buffer) and its queue.

Predicate unit
--------------

``cp_predicate`` serves one fetch at a time. The owning context's operands,
skip length and a pending bit are held per context, with the context number of
the fetch in flight. The owner is not granted until its compare is done, and
the skip is applied to its own saved offset. A second context that reaches a
SET_PRED or COND_EXEC while the unit is busy waits at that packet.

Register splitter and shadows
-----------------------------

The splitter sorts each write by address range:

=============== ================= ======== ==============================
range           addresses         banks    bank and entry
=============== ================= ======== ==============================
context         0xA000 to 0xA3FF  0 to 3   bank = a[1:0], entry = a[9:2]
persistent      0x2C00 to 0x2CFF  4, 5     bank = 4 + a[0], entry = {0, a[7:1]}
uconfig         0xC000 to 0xC0FF  4, 5     bank = 4 + a[0], entry = {1, a[7:1]}
=============== ================= ======== ==============================

Consecutive writes in every range alternate banks. Each bank is a 256x34
memory with 32 data bits and two parity bits (even parity, one per
half-word). A pair of writes that falls in one bank is split, and the second
write goes in the next cycle. Writes outside the ranges are sent without a
shadow.

After every release of ``rst_n`` the splitter clears all six banks in
parallel to zero with good parity, in the 256 cycles from the core leaving
reset. The parser and shadow reads wait until the clear is done. A shadow read
also waits while the splitter writes its bank.

The credit pool holds 16 credits. Writes are formed only within one packet,
from consecutive addresses, and consecutive addresses always fall in different
banks, so a pair never shares a bank. Two writes from different packets never
form a pair.

The credit round trip is the time from the cycle in which a write is valid on
``rb_valid`` to the first cycle in which a write that reuses its credit can be
valid. Two of its cycles are inside the block: the credit is registered at the
pin, and the next write is registered at its pin. A pool of 16 sustains two
writes per cycle for a round trip of up to 8 cycles, which leaves the spine 6
cycles from a write to its credit on ``rb_credit``.

Register crossing
-----------------

The only crossing between the clocks is the register access from
``cp_ahb_slave`` to ``cp_regs``. It is a four-phase handshake:

1. The slave loads the address, direction and write data, then raises the
   request.
2. ``cp_regs`` sees the request through a two-flop synchronizer, performs the
   access, loads the read data and error flag, then raises the
   acknowledge.
3. The slave sees the acknowledge through a two-flop synchronizer, completes
   the AHB transfer and lowers the request.
4. ``cp_regs`` lowers the acknowledge when it sees the request low, and the
   slave starts no new request until it sees the acknowledge low.

Only the request and acknowledge flops are reset. The address, data,
direction and response fields have no reset and are loaded only when their
own side starts a transfer, so that a reset on one side never changes a field
that the other side is sampling. The fields are held stable while the other
side samples them, and each path is bounded by a maximum delay of one core
period.

Each domain sees the other's reset through a synchronizer. While the core is
in reset, the slave answers every access with ERROR, whatever its address. It
completes a pending access with ERROR when the core enters reset, unless the
core's answer reaches it first.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1.176 ns) and ``hclk`` at 400 MHz (2.5 ns),
asynchronous to each other. Each reset asserts asynchronously and is released
through a two-flop reset synchronizer in its own domain. Every other flop that
has a reset uses a synchronous one, because ASAP7 has no scan flop with an
asynchronous reset. A synchronous reset needs clock edges, so the domain's
reset is ORed into the enable of every functional clock gate of registers.

The core synchronizer drives no core flop directly. Every unit that has
synchronous resets registers the synchronizer output in a ``cp_reset_stage``
flop of its own, which is placed among the flops that it resets. The fetcher
has a further copy for each stream tracker and the header loop one for each
window slot, so that no copy drives more than about 300 loads before
buffering. The copies share their input, and synthesis is kept from merging
them. The fabric reset drives only a few flops in ``cp_ahb_slave`` and has no
copies. In ``test_mode`` the copies register the reset pin like any other
input.

Every copy is one flop deep, so all core units enter and leave reset on the
same edge, and the signals between units need no gating. The copies add one
``clk`` cycle to both edges of the core reset. The core flops are cleared
from the second ``clk`` edge after ``rst_n`` falls, and the core runs from the
fourth rising edge of ``clk`` after ``rst_n`` rises.

The flops and gates at the ports also see the synchronizer output, so that
no port presents or takes a transfer while the unit behind it is held:

=============================== =============================================
port                            hold during a core reset
=============================== =============================================
``axi_arvalid``, ``axi_rready`` ANDed with the synchronizer output
``rb_valid``, ``rb_credit``     flops reset by the synchronizer output ANDed
                                with the splitter's copy
``me_`` outputs                 port register reset by the synchronizer
                                output ANDed with the packer's copy
register crossing               acknowledge and its state machine in
                                ``cp_regs`` reset by the synchronizer output
                                ANDed with the unit's copy
``ahb_`` (``hclk``)             the slave sees the synchronizer output through
                                a two-flop synchronizer and answers ERROR
                                while the core is in reset
=============================== =============================================

These ports therefore stop by the first ``clk`` edge after ``rst_n`` falls,
one edge before their units. At release the copies hold every flop behind a
port at its reset value for one more edge, so the synchronizer output alone
is enough there. The AHB-Lite slave raises a request no earlier than the
third ``hclk`` edge after the synchronizer output rises, which is more than
four ``clk`` cycles later, and ``cp_regs`` then takes the request through its
own synchronizer. The registers block has left reset by then.
The shadow read requests and the credit returns pass between units that
share the reset edge.

Registers that hold only data, addresses or operands have no reset. These
are the AXI capture data and read address, the AXI error record, the window
and staging data, the predicate operands, the saved skips and call
arguments, the data of the micro-engine port, the register-bus addresses and
data, the shadow write and read words, the error flags of the queue lines,
and the crossing fields. Each is loaded under its own valid or enable before
any control logic, port or parity check uses it. Valid bits, states,
counters, pointers, credits, flags, the header information in the window
and every register that software can read keep their reset.

The minimum reset lengths follow from the synchronizer depths:

* ``rst_n`` must clear the core and be seen by the fabric domain. The
  synchronizer output stays low until the second ``clk`` edge after ``rst_n``
  rises and the copies until the third, so the core flops see their reset on
  at least two edges after any pulse that clears the synchronizer. The fabric
  sees the synchronizer output through its two-flop synchronizer, which takes
  up to three ``hclk`` cycles (7.5 ns, 6.4 core cycles). The copies lengthen
  neither term, and the minimum stays 16 ``clk`` cycles (18.8 ns), which
  covers both with margin.
* ``hresetn`` must reach the fabric flops through its synchronizer (two
  ``hclk`` cycles) and the core through a two-flop synchronizer (three core
  cycles, 3.5 ns). The copies do not delay the core's sampling of the fabric
  reset, and the minimum stays 4 ``hclk`` cycles (10 ns).

Modes
-----

``func`` runs both clocks at their own rates with ``scan_en`` and
``test_mode`` at 0. ``shift`` holds both at 1 and both resets released, and
drives both clock pins with the 100 MHz scan clock. In ``test_mode`` the reset synchronizers are bypassed
from the reset pins, and the clock gates are enabled by ``scan_en`` through
their test pin.

Rates and latency
-----------------

The workload run of the testbench prints four figures. Each is measured at
the ports, with the micro-engine always ready and an AXI model without stalls
in its steady phases.

``header_rate``
   Back-to-back type-3 micro-engine packets of 2 to 4 dwords in one context.
   The number of ``me_sop`` beats accepted divided by the cycles they span,
   over a window that leaves out the first and last 32 packets.
   Bound: at least 1.0.

``payload_rate``
   One micro-engine packet of at least 1,024 dwords. The dwords accepted on
   the micro-engine port divided by the cycles they span, from the second
   beat of the packet to the beat before its last. Bound: at least 4.0.

``regwrite_rate``
   Long type-0 writes of 256 registers to consecutive addresses, one run in
   each shadowed range, with the spine returning each credit 6 cycles after
   its write, which is the 8-cycle credit round trip (Register splitter and
   shadows). The writes sent divided by the cycles they span, leaving out
   the first and last 16 cycles of each run, and the lowest over the three
   ranges. Bound: at least 2.0.

``regbus_latency_cycles``
   The largest number of cycles from the queue read of the line that holds a
   register write's data to the cycle in which the write is valid on the
   register bus, without backpressure. At the ports the queue read is taken as
   two cycles after the AXI handshake of the beat that holds the data dword,
   which is the earliest read slot, so the figure is never below the true
   latency. It is measured over register-write packets whose lines arrive
   while the parser waits for them and whose header is the first dword that
   the parser takes from its line, including bodies that start at an odd
   dword and packets that follow fillers in earlier lines. Where fillers or a
   predicate wait come first in the same line, the window is read again
   before the body, which the ports cannot see, so those writes are checked
   for order and content but not counted in the figure. Bound: at most 8.

Floorplan
---------

The core is sized for 54% utilization at an aspect ratio of 1.4:1, inside a
2 um margin. The data flow runs north to south. A 14 um strip along the north
edge holds the AXI capture and issue logic and, at its east end, the AHB
slave. Queues 0 to 3 form a row of two facing pairs (MY and R0) below it,
with their pin edges across a 12 um channel, and queues 4 and 5 form a facing
pair at the west end of the middle band. The header-loop unit is fenced at
the core centre, east of that pair, at a density of about 50%, which leaves
room for the revision-B change inside the fence. The six shadow memories form
three facing pairs against the south and east edges, with the splitter above
them beside the register-bus pins. Every macro keeps a 2 um halo, and each
channel between facing pins holds a soft placement blockage.

========================================== ======= ================================
pins                                       edge    notes
========================================== ======= ================================
``axi_*``                                  north   west and centre
``hclk``, ``hresetn``, ``ahb_*``           north   east of the AXI pins
``rb_*``                                   east
``me_*``                                   south
``clk``, ``rst_n``, ``test_mode``, scan    west
========================================== ======= ================================

Rails run on M1 and M2, straps on M5 and M6 at a 5.4 um pitch over the
macros too, and the block's supply pins are M8 and M9 straps at a 21.6 um
pitch. M7 carries signals only, apart from the via stacks from M5 to the M8
straps, whose arrays have four cut rows so that their M6 pads stay under the
640 nm height limit of M6. A row segment that no M5 strap of each supply
crosses is covered by a hard placement blockage. Signals route on M2 to M7.

Clock tree
----------

Each clock pin drives a BUFx4 beside it, which drives the trunk through a
BUFx12 and, for ``clk``, a repeater halfway to the root. With the sign-off
driving cell on the pin, the BUFx4's input reads 43 ps at the slow corner
on placement estimates. The tree is one tree, whose sinks are the registers
and the clock gates' clock pins together. The tree builder's other form
puts the gates on a tree of their own and delays the registers' tree to
match the gated branches; in run 18 that put a chain of its delay buffers at
the root of the registers' tree, which then arrived up to 196 ps after the
header loop's gated trees and gave the worst setup path. The builder makes
leaves of up to 15 registers within 25 um, each driven by a BUFx12, and an
H-tree of four levels above them. Leaves of 30 read 62 ps less setup slack
before repair (run 19 of the run records).

The SDC limits the slew on every clock path to 60 ps. The tree is built to
42 ps at the slow corner on placement estimates, which leaves room for the
routed wires. The reach of one buffer at that target follows from the kit's
clock buffers and the clock layers' wire (M5, 19 ohm and 0.17 fF per um).
``make clock-reach`` places a driver at the centre of a square whose half
perimeter is the span, with its loads at the corners and then at random
inside, and gives the largest load count within the target:

============ ============ ==== ==== ==== ==== ==== ==== ==== ====
driver       load         20   40   60   80   90   100  110  120
============ ============ ==== ==== ==== ==== ==== ==== ==== ====
BUFx12       BUFx12       18   12   8    3    3    2    2    1
BUFx12       BUFx16f      10   7    4    2    2    2    1    1
BUFx16f      BUFx12       24   18   12   7    5    3    2    2
BUFx16f      BUFx16f      13   10   7    4    3    2    2    1
BUFx16f      ICGx1        14   11   7    4    3    2    2    1
============ ============ ==== ==== ==== ==== ==== ==== ==== ====

Spans are half perimeters in um. Past 90 um the wire alone uses most of the
target, whatever the driver. The tree is designed to these figures rather
than repaired after it is built:

* Every net that drives leaf buffers gets a level of its own: a BUFx12 at
  the centre of each group of at most 8 leaf buffers within 40 um. A BUFx12
  holds 12 such loads there, so the group keeps room for a third of its
  leaves to be sized up or cloned. Every register and memory then sits one
  level deeper alike, and each H-tree net drives a few group buffers in
  place of up to 30 leaf buffers.
* No driver above the leaves is cloned. In run 22, clones of the level above
  the leaves loaded their parent nets with up to 16 BUFx16f over 112 um, and
  those nets read up to 137 ps routed.
* A leaf buffer over the target is moved to its registers, sized up, or
  cloned for each group of at most 10 registers within 40 um. Any other
  driver over the target is moved to the centre of its loads once, with the
  group buffer that feeds it alone, and then sized up to BUFx16f. BUFx24 is left out, since its slew at the same load is
  hardly better than that of BUFx16f, at a larger input.
* After the repair, a register more than 20 um from its leaf driver moves
  to a leaf of the same gate, or of the same clock port, at the same depth
  that is under half as far, so that it keeps its gate and its number of
  levels. The tree builder's assignment left one register 50.4 um from its
  leaf with another leaf of its gate 4.3 um away; the placement estimate
  kept that net under the target, and routed it read 68.6 ps at SS (run 28).
* The tree builder's dummy loads that stand more than 20 um from their
  driver are removed, before the repair and again after it has moved
  drivers.

The gated branches are balanced against the mean arrival of the ungated
registers. A gate whose registers arrive more than one buffer level (22 ps)
late takes its clock from the level above, and a gate whose registers
arrive more than 12 ps early gets a delay buffer before its clock pin, one
step a round for up to ten rounds. A gate is raised only onto a net whose
loads then span at most 100 um, where a BUFx16f still holds two or three
loads. In run 22, seven raised gates took one net to 14 loads over 118 um
and 121 ps routed. A gate kept off a wider net arrives late by up to one
level. Drivers whose nets the raised gates load beyond the target are then
sized up. Leaves of registers on port paths that arrive more than 35 ps
before the mean get a delay buffer, because the port budgets count from the
mean arrival. The port registers are those that sign-off counts for
port-register skew: every register behind a data input or ahead of an
output of ``clk``'s interfaces, the scan ports included. The first and last
flop of each chain are such registers, so the chains are stitched again leaf
by leaf before these registers are found (694 on run 23's tree, where the
AXI, register-bus and micro-engine ports alone gave 679 and left out
``queue[0].prefetch.release_register[3]``, the last flop of chain 5 and
the earliest port register at 53.2 ps before the mean).

The tree stage judges both on estimates, so the routed layout is checked
again on its extraction before the ECO stage's repair (flow/eco_clock.tcl).
A port register more than 50 ps after the mean loses the nearest buffer of
its clock path that drives one clock buffer alone, about 27 ps, and a clock
net over 57 ps at a load has its driver moved to the middle of its loads;
where that middle lies on a memory, the loads split into two groups, one
for the driver and one for a copy of it fed from the same net.

A clock gate whose registers spread over more than 100 um (half perimeter)
is cloned for each group of them before the tree is built, and each copy is
placed at its group's centre. The registers of five of the six trackers
spread over 190 to 270 um, since each follows the logic that it serves, and
their gated trees missed the slew limit by up to 66 ps in run 17. With the
memory gates, the splitter's write registers spread over 127 um, just under
the earlier bound of 130 um, and the slew repair of their tree cloned its
leaves in three rounds onto two group buffers of 11 and 13 loads, which read
112 ps on placement estimates. The header loop's four gates stay whole
inside the fence, because each copy adds load and wire to the enable, which
is on the loop's critical paths. Each gate's tree spans about 110 um, and
the group level keeps every net below it within the reach above.

On run 22's placed layout, which run 23 repeats, the tree has the
following levels, counted in cells from the clock pin to the register with
the clock gate included. Arrivals are placement estimates at SS, and the
gated branches are given against the mean of the ungated registers.

==================================== ======= =========== ===========================
branch                               cells   registers   arrival at SS
==================================== ======= =========== ===========================
``clk``, ungated                     10      2,146       mean 416 ps
``clk``, below a leaf of the H-tree  11      83
``clk``, header loop gates           11      1,536       8 to 12 ps after the mean
``clk``, other gates                 11, 12  1,768       -3 to +21 ps, two at +51
                                                         and +53 ps
``clk``, memories                    10, 11  12          mean 431 ps
``hclk``                             5       105
==================================== ======= =========== ===========================

The builder left one register of queue 0 on an H-tree net, whose driver is
then a leaf as well, so the 83 registers and two memories below that net
get two group levels, and that register one level fewer. The group level
costs 16 ps of mean insertion delay at ``clk``'s ungated registers against
run 22's tree (416 ps against 400 ps). The registers' arrival spreads over
110 ps (99 ps in run 22's tree), and over 55 ps between the 5th and 95th
percentiles (52 ps). The fetcher's capture gate and one copy of tracker 1's
gate are kept off nets wider than 100 um and arrive one level late.

Global routing reserves a double-width, double-spacing track for the trunk
nets on the clock layers M4 to M7, and detailed routing lays them at normal
width with double spacing, because the kit's rectangle-only rule on M2 to M7
left RECTONLY markers where a double-width trunk wire meets its own vias
(design review DR-18).

The flow's own slew report at the tree stage estimates the clock ports'
nets without the SDC's port load, which the placement estimate would
otherwise count twice, as pin and as wire capacitance. It then reads the
input buffer of ``clk`` as the clock-slew script does (43.0 ps on run 23's
tree, where the doubled load read 72.1 ps).

Power
-----

Power is judged on the testbench's workload run at the typical corner in
``func``, 14,342 cycles of ``clk``, with each memory charged a fixed figure
on top of its Liberty power (5 mW for a 64x256 queue memory, 2 mW for a
256x34 shadow bank). Run 26 (release 1.2) read 81.9 mW, grouped as follows
by ``scripts/power_breakdown.py``:

============================== ======== ========
group                          cells    mW
============================== ======== ========
memories, fixed figure         12       42.00
memories, Liberty power        12       29.21
combinational logic            37,513   3.92
registers                      5,639    3.45
clock tree and gates           814      3.12
hold buffers                   2,421    0.16
============================== ======== ========

Of the memories' Liberty power, 27.45 mW is the clock pin. The fakeram
models charge 1.345 pJ on each edge of ``clk`` whatever ``ce_in`` is, which
is 2.287 mW for each memory at 850 MHz, while the data, address and enable
pins take 0.21 mW and leakage 1.55 mW for all twelve. The memories are
accessed in few cycles of the workload:

=============================== ========== ==========
memory                          accessed   idle
=============================== ========== ==========
queue 0                         2,357      11,985
queue 1                         918        13,424
queue 2                         408        13,935
queue 3                         1,038      13,305
queue 4                         556        13,787
queue 5                         1,173      13,170
banks 0 to 3                    652 to 663 13,679 to 13,690
banks 4 and 5                   1,139      13,203
=============================== ========== ==========

Each memory's clock therefore passes through a clock gate in its wrapper,
so that the clock pin takes energy only in the cycles in which the gate is
open. With the memory's own ``ce`` as the gate's enable, the expected saving
is 2.287 mW times the idle share of each memory, 25.6 mW in all, for an
expected 56.2 mW against the limit of 70 mW.

That exact enable cannot meet the clock-gating check at SS. The kit's gates
take 52 to 54 ps of enable setup at SS, against the memory's 50 ps at
``ce_in``, and the gate's clock pin is reached a gate and a buffer delay,
about 60 ps, before the memory's clock. Run 26 reads 57.9 to 197.6 ps of
setup slack at ``ce_in``, so the worst enables would miss by up to about 10
ps before repair, and the queues' read requests come from the header loop's
deepest logic. The gates therefore take earlier conditions that cover every
access, and ``ce_in`` stays exact:

=============== ============================================= ===============
memory          gate enable                                   expected saving
=============== ============================================= ===============
queue           ``fill_valid`` or an unread line (``unread``) 0 to 2.1 mW each
bank            ``clearing``, a write registered a cycle      2.1 to 2.2 mW
                ahead (``write_due``), or a shadow read        each
                request for the bank
=============== ============================================= ===============

The bank enable is exact for writes and clearing, and opens for every shadow
read request, which are rare. A queue's gate stays open while any line is
unread, whether the header loop reads it or not, so the saving of each queue
lies between nothing (a queue that always holds unread lines) and that of
the exact enable. Even with every queue gate open in every cycle, the banks'
gates alone give 12.9 mW, for 69.0 mW.

A memory's output holds with its clock stopped. The queue and the banks take
``rd_out`` on the edge after the read, when the gate may already be closed,
and no edge reaches the memory until its next access. A fill or write in the
first cycle after an idle stretch is seen by the memory, since the gate opens
on the same edge that carries the access. Scan shift opens the gates through
``scan_en`` like the other gates, and capture follows the functional
enables. The memory gates take no reset, because a memory holds no reset
state, and the banks' clearing holds their enables high through the reset.

Each wrapper asserts that ``ce`` is never high on an edge that its gate
stops. ``make memory-gate-probe`` takes the fill out of a queue's gate enable
and the registered write out of a bank's, and the testbench fails on the
assertion in each case.

The kit has no gate that drives a memory's 25 fF clock pin within the slew
limit at SS with an enable setup that the enables above meet, so each gate
is an ICGx1 that drives the memory's own BUFx12 leaf driver. The pair stands
beside the memory's clock pin, outside the halo, and the gate joins the net
above the group level that feeds the nearest register leaves. The memory
then sits a gate and a leaf buffer below that net, where the registers sit a
group and a leaf buffer below it. The gates are balanced with the other
gated branches, their memory counted as their sink.

The logic's power is 10.7 mW, of which the hold buffers take 0.16 mW, so
reducing them is a timing measure and not a power one. Gating more
registers, downsizing with margin and a shallower tree can together recover
at most part of the 10.5 mW of registers, tree and logic, and each moves the
tree or the paths on which the setup and hold margins stand (+3.8 ps and +2.4
ps in run 26). They are left out while the memory gates alone meet the limit,
with 10.8 mW to spare in run 27 (59.2 mW).

Spare cells
-----------

Revision A carries groups of spare cells, so that a late change can be made
in metal alone. A group holds a scan flop, eleven gates and a tie-low cell
that ties every input of the group, including the flop's clock, scan enable,
scan input and data. Outputs are left open.

=========== ============================== ===== ============================================
function    cell                           count used for
=========== ============================== ===== ============================================
register    SDFHx1                         1     a new register with scan
inverter    INVx2                          2     the register's output (QN only), a complement
buffer      BUFx4f                         1     a net into the fence, a long branch
two-input   NAND2x1, NOR2x1, AND2x2, OR2x2 4     decode and read-back terms
complex     OA21x2                         2     a register's hold and next-state terms
complex     AOI22x1                        1     a two-way select
hold delay  HB1xp67                        1     a hold fix
tie         TIELOx1                        1     the group's inputs
=========== ============================== ===== ============================================

The contents follow from revision B's change mapped onto one group. The
``FILL_EN`` register takes the SDFHx1 and its output the INVx2. Its hold term
(``CP_CTRL`` write or core reset) and next-state term take the two OA21x2.
The read-back term and its merge into bit 8 take the OR2x2 and AND2x2, or
the NOR2x1 and OR2x2 where the read term is active high. The enable into the
header loop takes the BUFx4f of a group inside the fence. The complements of
the control write and of its data already exist in revision A. The other
cells serve the fixes that a late change usually needs: a NAND2 and a NOR2
for a decode, an AOI22 for a select, a second inverter and a hold delay
cell. A group occupies 5.18 um of row (1.40 um2), placed as two abutted rows
of about 2.6 um around its point.

A spare at a Manhattan distance from the path that it joins adds that
distance of wire twice. ``make spare-reach`` gives the delay that one spare
adds between a BUFx2 and a flop, with the spare at a distance from both, at
the slow corner on placement estimates:

=========== ====== ====== ====== ====== ====== ====== ======
spare       0 um   10 um  20 um  30 um  40 um  50 um  60 um
=========== ====== ====== ====== ====== ====== ====== ======
INVx2       11.3   24.2   39.9   56.0   69.5   83.7   99.8
BUFx4f      17.9   29.3   41.0   54.2   68.0   82.2   94.8
NAND2x1     17.7   39.5   57.4   74.7   94.7   115.7  137.4
NOR2x1      15.7   35.4   53.1   69.0   86.9   106.0  125.8
AND2x2      19.3   33.2   49.2   65.1   78.0   91.6   105.8
OR2x2       20.4   34.0   50.9   68.1   81.9   96.5   111.8
OA21x2      21.6   36.4   53.5   70.2   84.0   98.5   113.8
AOI22x1     20.1   41.6   57.7   74.4   93.5   113.6  134.4
HB1xp67     20.4   48.4   69.9   94.2   118.7  144.1  170.3
=========== ====== ====== ====== ====== ====== ====== ======

Delays are in ps. With groups at the centres of equal tiles no larger than
a pitch, no point lies farther than that pitch from a group's point, and a
group's cells stand within 5 um of it, so a spare's distance from a path is
at most the pitch plus 5 um. The header loop's offset loop has 77.8 ps of
setup slack at SS (run 23). With 10 ps kept for the routed wires, one gate
in that loop may add 67.8 ps. Every logic gate meets that at 20 um (57.7 ps
at most), while the NAND2, NOR2, OR2, OA21 and AOI22 miss it at 30 um, and
a second gate in series does not fit (a NAND2 and an inverter add 68.7 ps
at 20 um). The hold delay cell serves hold fixes only. The groups in the
fence therefore stand at a pitch of at most 15 um. The register-bus ports
have 161.9 ps (``rb_`` outputs) and 163.1 ps (credit inputs) of setup slack
at SS (run 23). A two-level change there, a NAND2 and an inverter of one
group 40 um away, adds at most 106.0 ps and leaves 56 ps, and 35 ps would
be left at 50 um. The groups elsewhere therefore stand at a pitch of at most
35 um. The pitch covers a change whose gates in series come from one group.
Where a change needs a second gate of a kind that the group holds once,
another cell of the same group takes its function (the AOI22 with one pair
tied low as a NAND2), because a gate from a neighbouring group adds its own
detour: two NAND2 from two groups 40 um away would add 189.4 ps.

The grid points are the centres of equal tiles of the core at no more than
35 um and of the fence at no more than 15 um. A core point on the fence, on
a macro with its halo or in a channel, or within 1.5 um of one, is moved
3 um outside it, to the nearest point that is free, and dropped if another
point lies within half a pitch. Where placed cells are then still farther
than 35 um from every point, as beside the macros, a group is added at the
nearest free point to the farthest such cell, or at the cell itself where
close macros leave no free point, until none is left. Cells in the channels
between facing memories are left out of that rule, because the channels
take no spares. The groups are
placed after legal placement and before the tree, on free sites near their
points with every other cell locked, and the channels are held by hard
copies of their blockages for that step. A group whose cells the legalizer leaves
more than 5 um from its point goes back to its planned rows, fixed, with each
cell in its row's orientation, and the logic within 15 um of the point is
legalized again around it. The spare placement stops if any spare cell lies
against its row's orientation, since neither the legalizer's check nor the
placement check of sign-off reads it and such a cell shorts the supplies. They are then fixed and marked
dont_touch, so that no later step sizes, moves or removes them, and the
groups in the fence join the header loop's group. On run 23's placed layout
this gives 41 groups, 21 of them in the fence, of 533 cells and 57.4 um2,
which is 1.0% of the cell area, with every placed cell outside the channels
within 31.3 um of a group's point and every cell of the fence within 13.2 um
of a fence group's point.

The spare flop is tied off rather than made a sink of the tree. A new
register must join an existing clock leaf and scan chain, and for
``FILL_EN`` that is a leaf of the control registers' gated clock, which no
spare placed in advance could be given. A tied flop is no sink, so the tree
builder leaves it alone and no leaf carries pins that serve nothing. Scan
stitching skips flops with a tied clock, so the chains keep their length.
The ECO connects the flop's clock to the leaf of the register that it joins,
one more clock pin on that leaf, and puts the flop between two directly
linked flops of one of the shortest chains.

``make check-floorplan`` and ``make check-layout`` check that every group of
the placement's plan is whole, fixed, tied, within 5 um of its point, on its
side of the fence and out of the channels, that every placed cell outside
the channels lies within 35 um of a whole group's point, and that every cell
of the fence lies within 15 um of a whole fence group's point.
``FLOORPLAN_CHECK_FAULT=spare`` removes one group to show the check
failing.

Revision B layout
-----------------

Revision B is a metal-only change on revision A's final layout. The ECO
script finds its anchors by query, as before: the eight tied-low enable
pins of the all-ones decode, the ``CP_CTRL`` write and address decode, the
read-back term of bit 8, the core reset, and the link between two directly
linked flops of one of the shortest core scan chains that lies nearest the
``CP_CTRL`` enable register, so that the chains stay within one flop of each
other. Each function then takes the nearest free spare
of its cell, where a spare is free while all its inputs are on its group's
tie net. The register, its inverter and the two OA21x2 are taken nearest the
``CP_CTRL`` enable register, the read-back pair nearest the read term's
load, and the enable buffer from the fence's groups nearest the enable pins.
The eight enable pins leave their tie cells, which stay in place with their
outputs open. No cell is added, moved, resized or removed, and the fill
stays as it is. The ECO names the spares that it takes, and the frozen
table excepts the spare flops from the clock tree's sinks by pattern,
because which group's flop is nearest follows from revision A's placement.

The nets whose pins changed lose their wires and are routed again, first
globally and incrementally and then by the detailed router. Signals route
on M2 to M7 with their vias down to M1, so the change may touch M1 to M7 and
V1 to V6, while M8, M9, V7 and V8 stay as revision A left them. The
detailed router may redraw any net near one of its markers, so the ECO
count names the clock nets whose wires differ from revision A's. Timing
that the change breaks is fixed with spares and rerouting only. The
clock-slew script runs on revision B's layout too, for the leaf that the new
register joins.

Speed grades
------------

The block is built in two speed grades from one RTL. The product runs
``clk`` at 850 MHz (1.176 ns) in revisions A and B. The 1.0 GHz grade
(1.000 ns) is revision A in the same outline, pin sides and pin order, so
that it drops into the same chip floorplan for a faster part. Revision B is
not built at 1.0 GHz. ``hclk`` stays at 400 MHz in both grades and scan
shifts at 100 MHz.

The port budgets keep their shares of the period:

============================ ============ ============
port group                   850 MHz      1.0 GHz
============================ ============ ============
``rb_`` in and out, outside  765 ps       650 ps
``axi_`` in and out          530 ps       450 ps
``me_`` in and out           470 ps       400 ps
``ahb_`` (``hclk``)          1,250 ps     1,250 ps
test pins and resets         765 ps       650 ps
crossings, reset pins        1.176 ns     1.000 ns
============================ ============ ============

Both grades share one set of constraints. ``SPEED_GRADE`` selects the
period and the budgets for the functional and the shift mode alike, so the
crossings are bounded at the grade's period in both modes. The grade's flow
settings differ from the product's only where its own settings file says so.
The uncertainties (35 ps setup, 8 ps hold), the derates and every other
limit are the same. Port registers must stay within 5% of the period of the mean
arrival, 50 ps at 1.0 GHz.

Gap at 1.0 GHz
~~~~~~~~~~~~~~

Release 1.3's final layout (run 30), re-timed at 1.000 ns with the grade's
constraints and its own extracted parasitics at SS without any change to
it, fails setup on 803 endpoints, worst -168.6 ps and TNS -44.5 ns. Hold is
as at 850 MHz (+8.9 ps at FF), because every hold check is on one edge.
Every port group passes: the worst ``rb_`` input is +72.3 ps, ``rb_``
output +70.1 ps, ``axi_`` input +148.4 ps and output +141.8 ps, ``me_``
input +169.2 ps and output +348.8 ps.

The failing endpoints fall into these families, each counted at its worst
path:

========================================= ======= ======== ========
family                                    ends    worst    TNS
========================================= ======= ======== ========
``regs.address`` to the banks' ``ce_in``  6       -168.6   -0.63
predicate state to the trackers           30      -161.0   -2.48
clock-gate enables (14 of 39 gates)       14      -158.4   -1.15
``header_loop.loaded`` to data registers  246     -150.9   -17.10
offset loop, window and data selects      125     -135.4   -8.06
queue release to the trackers             8       -135.4   -0.72
ring registers to the trackers            83      -128.6   -3.34
``regs.address`` to the read state        6       -125.8   -0.47
packer busy to the queues                 4       -120.1   -0.36
AXI capture to the queue fill pointers    151     -101.3   -5.63
header loop to the packer's data          96      -92.3    -3.08
splitter clear to the held pairs          30      -81.3    -1.17
stream grant to queue and stream state    4       -86.5    -0.31
========================================= ======= ======== ========

Slack is in ps and TNS in ns. The memory read paths (218 ps of access with
the 10% derate on the typical-only model) are shadowed at their endpoints
by worse paths. Their own worst is -43.1 ps, from queue 4's read data to
the window slot 0 info register.

Every family shows the same cause. The 850 MHz flow stopped repairing at
+7.4 ps, so these paths keep single-drive LVT gates with slews up to 235 ps
behind fanouts of 5 to 17, long repeater chains on the control nets, and
2.3% SLVT cells. The worst path (``regs.address[10]`` to bank 4's
``ce_in``) is nine gates of which six are x1 with slews above 110 ps. The
grade is therefore first built from the same RTL, with these changes in the
flow:

* synthesis maps for 850 ps instead of 1,000 ps, the same ratio to the
  period as the product's;
* setup repair at placement, after the tree and at global routing takes
  every failing endpoint rather than the worst tenth, with SLVT allowed
  where a path needs it (at most 35% of cells);
* the tree stage bounds the port registers on both sides of the mean, at
  a tighter target than the product's, because five first flops of scan
  chains on the header loop's gated branches arrive 52 to 56 ps late on
  run 30 against the grade's 50 ps (design review SG-6);
* the fence, macros and spare groups stay as in the product unless a
  trial's paths show why one should move.

The clock-gating checks are a family of their own. A gate's clock pin is
reached 120 to 150 ps before the registers' mean, because its gated tree
lies below it, and the ICG needs 51 to 57 ps of enable setup, so an enable
has about 200 ps less than a register path from the same flop. Seven of
the fourteen failing gates take their enable from ``header_loop.loaded``,
three slot gates from ``header_loop.in_buffer``, three of tracker 1's
gates from ``predicate.state[0]`` and the packer's output gate from
``stream_ctrl.last_grant`` (design review SG-4).

An RTL change follows only where a family still fails after placement of
that build. Candidates, each cycle-exact, are a registered copy of
``header_loop.loaded`` for the fetcher and the tracker gates, and a
registered bank select beside ``regs.address`` for the banks' ``ce_in``.

Header loop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

The offset loop of run 30 at 1.000 ns misses by 89.2 ps (from
``offset_select[0]`` to ``offset_select[4]``). The same registers miss by
more from other starts: ``header_loop.loaded`` (-142.6 ps), which reaches
the take gate through the stream controller's leave decision in 615 ps,
``stream_ctrl.last_grant[1]`` (-138.1 ps) and ``buffer_left[7]`` (-131.0
ps). The loop's own stages and the budget that closes it:

============================================ ========== ===========
stage                                        run 30     budget
============================================ ========== ===========
clock uncertainty                            35.0       35.0
launch against capture clock, after CRPR     7.2        10.0
flop setup                                   22.6       23.0
clock to output                              66.2       60.0
select of the registered length              307.5      220.0
add and compare                              231.9      220.0
distribution to the select registers         418.9      300.0
margin                                       -89.3      132.0
============================================ ========== ===========

Times are in ps at SS with the 5% derates applied. The select includes
the x1 inverter that drives the one-hot select to 17 loads (100.6 ps at
220.9 ps of slew), which sized alone is worth about 60 ps. The distribution
is a chain of five repeaters to 34 loads (277 ps) before the final
AND-OR, which the budget expects a buffer tree built for the shorter
period to cut by a quarter. The
margin of 132 ps is room for the grade's own routing, since run 30's
figures are extracted from a routed layout already. Sizing the select
inverter and a quarter off the repeater chain give about +40 ps, so the
budget needs 43% off the chain, which holds an AND3x4 that no buffer tree
removes (design review SG-1). The path from ``loaded`` bypasses the select
and the add and still misses by 23.7 ps with the distribution at budget.
If the grade's placement leaves these starts failing, the stream
controller's leave decision takes a replicated copy of ``loaded`` placed
beside it.

At 1.0 GHz the reset rules of Clocks and resets hold in cycles: 16
``clk`` cycles of ``rst_n`` are 16 ns, which still cover the fabric's three
``hclk`` cycles (7.5 ns). The spare pitch (Spare cells) is derived from the
register bus's slack at 850 MHz (about 162 ps). The grade leaves about 70
ps there, so a metal change on the grade's register-bus paths must be
checked against its routed slack with ``make spare-reach`` (design review
SG-11).

RTL freeze
----------

The RTL is frozen at commit e362b9f. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Placed at 54.1%
utilization with a core of 1.403:1 (run 11 of the run records), the frozen
RTL gives a die of 212.72 x 153.08 um (32,563 um2).
