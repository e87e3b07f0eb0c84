Integration notes
=================

Bandung-CP (top module ``cp_parser``) is delivered as a flat hard block in
ASAP7 with GDS, LEF, Liberty, netlist, SPEF and SDC views. Its outline is
212.715 x 153.082 um. These notes give what the chip level must provide and
what it can rely on. Port functions are in the interface manual, and the
reset lengths are derived in the specification (Clocks and resets).

Clocks and resets
-----------------

================ ==================== ==========================================
signal           requirement          notes
================ ==================== ==========================================
``clk``          850 MHz (1.176 ns)   core clock, from the chip's core clock tree
``hclk``         400 MHz (2.5 ns)     fabric clock, asynchronous to ``clk``
``rst_n``        16 ``clk`` cycles    minimum low time (18.8 ns)
``hresetn``      4 ``hclk`` cycles    minimum low time (10 ns)
================ ==================== ==========================================

Both resets assert asynchronously and may do so at any time. Each is released
through a two-flop synchronizer in its own domain. The AXI interconnect, the
register-bus spine and the micro-engine must be reset together with
``rst_n``, because no transfer on those ports survives a core reset (an open
micro-engine packet is not closed). The fabric must start no AHB transfer
before the third ``hclk`` edge after ``hresetn`` rises.

In scan shift both clock pins carry the 100 MHz scan clock, ``test_mode`` and
``scan_en`` are 1, and both resets are held released.

Register bus
------------

The spine returns one credit on ``rb_credit`` for each write after applying
it. The credit round trip, from the cycle in which a write is valid on
``rb_valid`` to the first cycle in which a write that reuses its credit can be
valid, is at most 8 cycles for full rate. The block takes two of them, so the
spine must return each credit at most 6 cycles after the cycle in which its
write was valid. With the pool of 16 credits this sustains two writes per
cycle. A longer round trip lowers the write rate but never loses a write.

Every ``rb_`` output comes straight from a flop, and every ``rb_credit`` input
goes straight into one.

Port timing
-----------

The budgets below are those of the functional mode. Each outside delay counts
from the mean clock arrival at the block's registers, not from the clock pin,
so the block's clock insertion delay is part of neither budget. The two
budgets add up to the period only when the chip's clock tree brings the
neighbouring registers to that same arrival. In the SDC views every budget
refers to the clock pin of the register whose arrival is nearest that mean at
every corner. The register is picked again for each layout, so the SDC of a
revision belongs with that revision's netlist and SPEF only.

==================================== ====== ======== ======== =================
ports                                clock  outside  inside   notes
==================================== ====== ======== ======== =================
``axi_*``                            clk    530 ps   646 ps
``ahb_*``                            hclk   1,250 ps 1,250 ps
``rb_*``                             clk    765 ps   411 ps
``me_*``                             clk    470 ps   706 ps
``scan_in[7:0]``, ``scan_out[7:0]``  clk    353 ps   823 ps   30% of the period
``scan_in[8]``, ``scan_out[8]``      hclk   750 ps   1,750 ps 30% of the period
``scan_en``, ``test_mode``           clk    765 ps   411 ps   held at 0
``rst_n``                            clk    765 ps            from the clock
                                                              edge
``hresetn``                          hclk   765 ps            from the clock
                                                              edge
==================================== ====== ======== ======== =================

The reset pins assert asynchronously to either clock. Each is bounded by a
maximum delay of one core period (1,176 ps) from the pin, with the clock
latency left out and no hold check, and its input delay counts from the clock
edge rather than from the registers' mean arrival.

Inputs are characterized with a BUFx2_ASAP7_75t_R driver and every port with
a 4 fF load. In the shift mode every port has 30% of the 10 ns period
(3,000 ps) on each side. Times in the SDC views are in ps and capacitances in
fF, the units of the kit's Liberty files, and the files set no units of their
own.

Pins
----

Signal pins are 0.024 x 0.084 um, on M5 along the north and south edges and
on M4 along the east and west edges. Within each group they are spread evenly
in name and bit order.

=========================================== ======= ============================
pins                                        edge    position
=========================================== ======= ============================
``axi_*``                                   north   west three quarters of the
                                                    core, less 2 um
``hclk``, ``hresetn``, ``ahb_*``            north   east quarter of the core
``rb_*``                                    east    y = 48.3 to 89.9 um
``me_*``                                    south   x = 2.3 to 127.0 um
``scan_in``, ``scan_out``                   west    whole edge, in chain order
``clk``, ``rst_n``, ``test_mode``,          west    between chains 3 and 4
``scan_en``
=========================================== ======= ============================

The pin orders for the two neighbours that abut the block are kept as
tables, one row per pin with its edge, order, layer and centre in um:
``pin_order_rb.csv`` for the spine (east edge, counted from the south end)
and ``pin_order_me.csv`` for the micro-engine (south edge, counted from the
west end). They are generated from the final layout by ``make pin-order``,
which fails when a pin of either group is missing or lies on another edge.
The die, and with it every pin position, follows from the synthesized area,
so the tables are written again from each revision's layout.

Supply
------

``VDD`` and ``VSS`` are pins on two layers of straps, 1.6 um wide at a
21.6 um pitch for each net, with ``VDD`` and ``VSS`` alternating every
10.8 um.

====== =========== ======== ===================================================
layer  direction   straps   extent and first strap
====== =========== ======== ===================================================
M9     vertical    10 each  y = 2.151 to 150.939 um, ``VSS`` at x = 3.252 um,
                            ``VDD`` at x = 14.052 um
M8     horizontal  7 each   x = 2.052 to 210.708 um, ``VSS`` at y = 3.345 um,
                            ``VDD`` at y = 14.145 um
====== =========== ======== ===================================================

The chip grid connects to the M9 straps. The static IR drop is required to
stay within 3% of the supply on each rail. The last measured figures are
1.34% on VDD (9.41 mV) and 1.25% on VSS (8.76 mV) with the supply fed at the
M9 pins (run 36 of the run records, release 1.3.1, revision A; revision B
read 1.36% and 1.27%, and release 1.2 2.11% and 1.99% before the memories'
clocks were gated), so the block takes
1.34% of the supply between its M9 pins and its cells, and the chip grid's own drop to those pins comes on
top. A chip grid that reaches
only some of the M9 straps raises the block's share.

Views
-----

The views of a revision are written into ``views/`` of that revision's flow
folder by ``make views FLOW_OUT=<flow folder>``, which takes the final layout
as it stands and reads every view back before it finishes. The corner in a
file name is ``ss``, ``tt`` or ``ff``, and the mode is ``func`` or ``shift``.
The views of release 1.3.1 are those written from run 36's final layouts of
both revisions (run records, run 36), whose read-back checks passed; they
are built from the checkout and not kept in it. Revision B differs from
revision A in metal and vias below M8 only, so both have the same cells in
the same places, the same pins and the same LEF abstract.

============================ ==================================================
file                         contents
============================ ==================================================
``cp_parser.gds``            the final GDS as the flow wrote it, cells included
``cp_parser.lef``            abstract with the outline, the signal and supply
                             pins, and every layer from M1 to M9 blocked over
                             the whole outline
``cp_parser_<corner>.lib``   timing model in the functional mode, library
                             ``cp_parser_<corner>``, cell ``cp_parser``
``cp_parser.v``              final netlist, with fill, decap and tap instances
``cp_parser_<corner>.spef``  parasitics of the routed layout
``cp_parser_<mode>.sdc``     constraints of the mode with the budgets resolved
``cp_parser_model.sdc``      the functional SDC without its driving cell, from
                             which the timing models are made
============================ ==================================================

The kit has a single extraction rules file, so the three SPEF files hold the
same extraction and differ only in name. The corner enters through the
Liberty views of the cells.

The mode SDCs are written by ``write_sdc`` after the committed mode SDC has
been read on the final layout with its parasitics at the slow and fast
corners. Every budget is then a plain number against a named register clock
pin, and the files need no other script.

Each timing model is written by ``write_timing_model`` in a session of its
own that reads only its corner's Liberty files, because a session holding
several corners gave the fast model the slow delays. The models are made
with propagated clocks, so the clock tree is inside the clock-to-output arcs,
and without a driving cell on the inputs, so that the chip level applies its
own. The tool sets the SDC's port delays, loads and derates aside while it
characterizes, so the models carry no on-chip-variation derate. The area in
the models is the sum of the cell areas, not the outline.

The netlist holds the physical cells (fill, decap and well taps), which have
no Liberty view. A timer that links against Liberty alone finds them
missing, and OpenSTA makes each of them a black box with a warning.

Estimates
---------

The memories (fakeram7_64x256 and fakeram7_256x34) have a typical view only,
which every corner reads. The following figures rest on it and are therefore
estimates:

* the memory timing in every corner's Liberty model, that is every arc whose
  path starts or ends at a memory pin. The block's sign-off covers the
  memories with a 10% derate, which the models do not carry.
* the memory power, 48.4 mW of the 59.2 mW total of revision A in run 36,
  release 1.3.1 (revision B: 59.1 mW), and with it the static IR drop. Of the
  48.4 mW, 42.0 mW is the fixed figure per memory that the limits add, and
  4.7 mW is the clock pins in the cycles in which each memory's clock gate
  is open.

Revisions
---------

Revisions A and B have the same ports and differ in bit 8 of ``CP_CTRL``
(``FILL_EN``):

========= =====================================================================
revision  ``CP_CTRL.FILL_EN``
========= =====================================================================
A         reserved, reads 0 and ignores writes
B         read-write, reset 0. When it is 1, a type-3 header whose count is
          0x3FFF is a one-dword filler.
========= =====================================================================

The bit is taken as each ring line enters the parser, so the driver sets or
clears it only while every context is idle (interface manual, CP_CTRL). With
the bit clear, and always in revision A, the same header opens a packet of
16,385 dwords (count + 2). A command stream that uses the filler form must
therefore be given only to a revision-B block with ``FILL_EN`` set. The
driver can tell the revisions apart by writing 1 to the bit while the parser
is idle and reading it back.

In revision B the change sits in the length computed as a line enters the
parser's window, inside the header loop's fence, so the loop keeps its single
cycle. From release 1.2 revision B is a metal-only change on revision A's
spare cells: it touches M1 to M7 and V1 to V6 and leaves the base layers,
M8, M9, V7 and V8 as revision A has them (specification, Revision B layout). Revision B's views come from its own flow folder, with the same target
and file names, and its pin orders are written again from its layout.
