Bandung-CP interface
====================

Bandung-CP (top module ``cp_parser``) is the command-stream parser of the
command processor. This manual gives everything that is seen at its ports and
registers. The internal structure is in the specification.

The only parameter is ``NUM_COMPUTE``, the number of compute rings (1 to 3,
built with 3). Contexts are numbered 0 (graphics) and 1 to ``NUM_COMPUTE``
(compute ring 0 and onwards). Streams are numbered 0 (graphics ring), 1 (first
indirect level), 2 (second indirect level) and 3 onwards (compute rings).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ================================================
port           dir   width meaning
============== ===== ===== ================================================
``clk``        in    1     core clock, 850 MHz
``rst_n``      in    1     core reset, active low, asynchronous assertion
``hclk``       in    1     fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``    in    1     fabric reset, active low, asynchronous assertion
``test_mode``  in    1     0 in functional mode, 1 in scan shift
``scan_en``    in    1     scan enable, 0 in functional mode
``scan_in``    in    9     scan chain inputs (chains 0 to 7 core, 8 fabric)
``scan_out``   out   9     scan chain outputs, driven 0 in the RTL
============== ===== ===== ================================================

The chains are stitched after synthesis. ``test_mode`` and ``scan_en`` must be
0 in functional operation. During scan shift both are 1 and both resets are
held released (1), since a reset would clear the chains' contents.

AXI4 read master (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =============================================
port              dir   width meaning
================= ===== ===== =============================================
``axi_arvalid``   out   1     read address valid
``axi_arready``   in    1     read address ready
``axi_arid``      out   3     stream number, 7 for a predicate fetch
``axi_araddr``    out   40    byte address, 32-byte aligned
``axi_arlen``     out   8     beats minus one, 0 to 3
``axi_rvalid``    in    1     read data valid
``axi_rready``    out   1     read data ready
``axi_rid``       in    3     read ID
``axi_rdata``     in    256   read data, dword *i* in bits 32\ *i*\ +31 to 32\ *i*
``axi_rresp``     in    2     0 OKAY, 1 EXOKAY, 2 SLVERR, 3 DECERR
``axi_rlast``     in    1     last beat of a burst
================= ===== ===== =============================================

ARSIZE and ARBURST are not ports. Every burst has the full bus width (32
bytes a beat) and is INCR, which are the AXI4 defaults for a master without
those signals. A burst has one to four beats and never crosses a 128-byte
boundary. ``axi_arlen`` bits 7 to 2 are always 0. Responses with different IDs
may be interleaved at beat granularity and may return out of order. Beats of
one ID return in order. A response of 2 or 3 on any beat is an error
(see Errors). ``axi_rready`` is asserted only in odd cycles of the queue phase
(see the specification), so the port accepts at most one beat every two
cycles.

AHB-Lite slave (``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =============================================
port              dir   width meaning
================= ===== ===== =============================================
``ahb_hsel``      in    1     slave select
``ahb_haddr``     in    14    byte address
``ahb_htrans``    in    2     0 IDLE, 1 BUSY, 2 NONSEQ, 3 SEQ
``ahb_hwrite``    in    1     1 for a write
``ahb_hsize``     in    3     transfer size, only 2 (word) is legal
``ahb_hwdata``    in    32    write data, in the data phase
``ahb_hready``    in    1     HREADY of the bus, qualifies the address phase
``ahb_hrdata``    out   32    read data
``ahb_hreadyout`` out   1     0 inserts a wait state
``ahb_hresp``     out   1     0 OKAY, 1 ERROR
================= ===== ===== =============================================

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. BUSY and IDLE transfers get a zero-wait OKAY. A
transfer whose ``ahb_hsize`` is not 2 or whose ``ahb_haddr[1:0]`` is not 0 gets
an ERROR response and has no effect. An ERROR response takes two cycles, the
first with ``ahb_hreadyout`` 0 and both with ``ahb_hresp`` 1, as AHB-Lite
requires. Every legal transfer, whatever its address, crosses to ``clk`` and
takes wait states until the core has answered. ``ahb_hrdata`` is
valid only in the last cycle of a read's data phase. Out of reset
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

Register bus (``clk``)
~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =============================================
port              dir   width meaning
================= ===== ===== =============================================
``rb_valid``      out   2     lane valids
``rb_addr0``      out   16    lane 0 register address (dword address)
``rb_data0``      out   32    lane 0 write data
``rb_addr1``      out   16    lane 1 register address
``rb_data1``      out   32    lane 1 write data
``rb_credit``     in    2     each bit returns one credit
================= ===== ===== =============================================

The bus carries register writes only, with no ready. Each lane that is valid
in a cycle uses one credit from a shared pool of 16, which is full after
reset. A write is sent only when a credit is available for it. Each 1 bit of
``rb_credit`` returns one credit in that cycle, so two can return together.
The spine returns each credit after it has applied the write. A credit that
arrives on ``rb_credit`` in cycle *c* can be used by a write that is valid in
cycle *c* + 2 at the earliest. A credit returned when
the pool is already full is dropped, and sets the CREDIT error bit and adds
one to ``CP_CREDIT_DROPS``.

``rb_valid`` is 0, 1 or 3, never 2. When both lanes are valid, lane 0 carries
the older write. The spine applies writes in the order of the bus: by cycle,
and lane 0 before lane 1 within a cycle. Lanes carry writes to any addresses,
including two writes to the same address in one cycle, which the spine
applies in lane order. Address and data are don't-care on a lane that is not
valid.

Micro-engine port (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =============================================
port              dir   width meaning
================= ===== ===== =============================================
``me_valid``      out   1     beat valid
``me_ready``      in    1     beat accepted when both are 1
``me_data``       out   256   dword *i* in bits 32\ *i*\ +31 to 32\ *i*
``me_dwords``     out   4     valid dwords in the beat, 0 to 8, from dword 0
``me_sop``        out   1     first beat of a packet
``me_eop``        out   1     last beat of a packet
``me_abort``      out   1     the packet is cut short, with ``me_eop``
``me_ctx``        out   2     context of the packet
================= ===== ===== =============================================

A packet of *N* dwords (header and body) is sent as beats of 8 dwords, each
full but the last, which holds the rest (1 to 8). The first beat holds the
header in dword 0 and has ``me_sop``. A packet of up to 8 dwords is one beat
with ``me_sop`` and ``me_eop``. Packets of one context are sent whole and in
stream order, and beats of different packets never interleave. Once
``me_valid`` is 1, it and every other ``me_`` output hold until ``me_ready``
is 1. Dwords above ``me_dwords`` are 0.

A packet cut short by an AXI error ends with a beat that has ``me_eop`` and
``me_abort`` set. That beat holds the dwords of the packet before the first
dword of the failed AXI beat that were not already sent in full beats, so
``me_dwords`` is 0 to 7 there. A packet cut by a disable (see CP_CTRL) ends
with such a beat with no dwords. ``me_dwords`` is 0 only in such a beat.

Ordering between the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Within one context, the register bus and the micro-engine port keep stream
order with each other:

* The first beat of a micro-engine packet is not presented before every
  register write of an older packet of the same context has been sent on the
  register bus. A write that waits for a credit therefore holds the next
  micro-engine packet back.
* A register write is not sent before the last beat of every older
  micro-engine packet of the same context has been accepted.

In either case both may happen in the same cycle. Between contexts the order
on either port is free.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses on the AHB-Lite
port. A bit marked reserved reads 0 and ignores writes. An address that no row
below names reads 0 and ignores writes, with an OKAY response. A write to a
read-only register outside the shadow window is ignored, with an OKAY
response. Every register is reset by ``rst_n`` to the value given. Fields are
read-write (RW), read-only (RO) or write 1 to clear (W1C).

=================== ========= =========================================
name                address   function
=================== ========= =========================================
``CP_CTRL``         0x000     context enables
``CP_STATUS``       0x004     context state, shadow clear
``CP_ERROR``        0x008     sticky error bits
``CP_ERROR_INFO``   0x00C     first AXI error: stream and response
``CP_ERROR_ADDR``   0x010     first AXI error: address bits 31 to 0
``CP_ERROR_ADDRH``  0x014     first AXI error: address bits 39 to 32
``CP_CREDIT_DROPS`` 0x018     dropped credit returns
``CP_TEST``         0x01C     error injection
``RING_BASE``       0x100+32r ring *r* base address bits 31 to 5
``RING_BASEH``      0x104+32r ring *r* base address bits 39 to 32
``RING_SIZE``       0x108+32r ring *r* size, log2 of lines
``RING_WPTR``       0x10C+32r ring *r* write pointer, doorbell
``RING_RPTR``       0x110+32r ring *r* read pointer
shadow window       0x2000    context registers 0xA000 to 0xA3FF
shadow window       0x3000    persistent registers 0x2C00 to 0x2CFF
shadow window       0x3400    uconfig registers 0xC000 to 0xC0FF
=================== ========= =========================================

Ring *r* is 0 for the graphics ring and 1 to ``NUM_COMPUTE`` for the compute
rings. The ring registers of a compute ring that is not built read 0 and
ignore writes.

CP_CTRL
~~~~~~~

===== ============= ===== ===== =========================================
bits  field         type  reset meaning
===== ============= ===== ===== =========================================
0     ``GFX_EN``    RW    0     graphics context enabled
3:1   ``CMP_EN``    RW    0     compute context *c* enabled (bit 1+\ *c*)
7:4   reserved
8     ``FILL_EN``   RW    0     revision B only: all-ones count is a filler
31:9  reserved
===== ============= ===== ===== =========================================

``CMP_EN`` bits of compute rings that are not built are reserved. In revision
A, ``FILL_EN`` is reserved. In revision B, when ``FILL_EN`` is 1, a type-3
header whose count field is 0x3FFF is a one-dword filler (see Packets). The
bit applies to a line of any stream each time the line is read into the
parser, so software must change it only while ``CP_STATUS.IDLE`` reads 0xF,
and a context that is busy at a change may take each type-3 header with a
count of 0x3FFF under either setting until it is next idle.

A context that is disabled is not granted. Clearing an enable bit stops its
context within a few cycles, inside a packet if need be, and the other
contexts are granted again. The context then sends nothing more, apart from up
to two register writes that wait for a credit and one micro-engine beat that
waits behind the beat on the port. The cut packet's other register writes are
dropped, and a micro-engine packet of which beats have been sent is closed by
a beat with ``me_eop`` and ``me_abort`` and no dwords, as soon as ``me_ready``
allows. No burst is issued for the context and ``RING_RPTR`` reads 0 once the
write that clears the enable has completed. Once the context has stopped, and
while its enable bit is 0, the ring's fetch position is 0, the context's
indirect-buffer state is cleared, and its prefetch queues are empty. Software
programs ``RING_BASE``, ``RING_BASEH`` and ``RING_SIZE`` while the enable is
0, writes ``RING_WPTR`` to 0, sets the enable, and then rings the doorbell by
writing ``RING_WPTR``. It may start as soon as the write that clears the
enable has completed, and the new ring is then parsed from its first dword.

CP_STATUS (RO)
~~~~~~~~~~~~~~

====== ============== ===== =============================================
bits   field          reset meaning
====== ============== ===== =============================================
3:0    ``HALTED``     0     context *k* (bit *k*) is halted by an error
11:8   ``IDLE``       0xF   context *k* is idle
16     ``CLEAR_DONE`` 0     the shadow clear after reset has finished
====== ============== ===== =============================================

A context that is not built reads as idle. A context is idle when it is
disabled or halted, or when its ring read pointer
equals the write pointer with no indirect buffer active, no packet open and
nothing waiting to leave on either port. A halted context stays halted until
``rst_n``.

CP_ERROR (W1C)
~~~~~~~~~~~~~~

===== =============== ================================================
bit   field           set by
===== =============== ================================================
0     ``AXI``         an AXI read response of SLVERR or DECERR
1     ``ILLEGAL``     a type-1 header, or a handled type-3 packet with a
                      count that its opcode does not allow
2     ``NESTING``     an IB packet in the second indirect level
                      or in a compute ring
3     ``PARITY``      a shadow read with a parity error
4     ``CREDIT``      a credit return dropped because the pool was full
5     ``OVERRUN``     a packet or a COND_EXEC skip that runs past the end
                      of its indirect buffer
===== =============== ================================================

Each bit stays set until software writes 1 to it. An error raised while a
write that clears its bit is on its way to the core may be cleared by it.
One raised after the write's response stays set. ``CP_ERROR_INFO``,
``CP_ERROR_ADDR`` and ``CP_ERROR_ADDRH`` capture the first AXI error while
``CP_ERROR.AXI`` is 0, and keep it until they capture the next error after
the bit is cleared.

CP_ERROR_INFO (RO)
~~~~~~~~~~~~~~~~~~

===== ============ ======================================================
bits  field        meaning
===== ============ ======================================================
2:0   ``ID``       ARID of the failed read (stream number, 7 for predicate)
5:4   ``RESP``     the response (2 or 3)
9:8   ``CTX``      the context that the read was for
===== ============ ======================================================

``CP_ERROR_ADDR`` holds bits 31 to 0 of the byte address of the failed beat,
and ``CP_ERROR_ADDRH`` bits 39 to 32 in bits 7 to 0. All three read 0 after
reset.

CP_CREDIT_DROPS (RO)
~~~~~~~~~~~~~~~~~~~~

An 8-bit count in bits 7 to 0 of credit returns dropped since reset, which
stops at 255.

CP_TEST
~~~~~~~

===== ================ ===== ===== ======================================
bits  field            type  reset meaning
===== ================ ===== ===== ======================================
0     ``BAD_PARITY``   RW    0     shadow writes store parity bit 0 inverted
===== ================ ===== ===== ======================================

``BAD_PARITY`` lets software and the testbench test the parity check. It does
not affect the shadow clear after reset.

Ring registers
~~~~~~~~~~~~~~

======== ========= ====== ===== ==============================================
register bits      type   reset meaning
======== ========= ====== ===== ==============================================
BASE     31:5      RW     0     base byte address bits 31 to 5
BASEH    7:0       RW     0     base byte address bits 39 to 32
SIZE     4:0       RW     3     ring of 2\ :sup:`SIZE` lines, 3 to 16
WPTR     15:0      RW     0     write pointer in lines, doorbell on write
RPTR     15:0      RO     0     read pointer in lines
======== ========= ====== ===== ==============================================

A line is 8 dwords (32 bytes), and line *i* of a ring is at ``BASE`` + 32\ *i*.
A ``RING_SIZE`` write whose bits 4 to 0 lie outside 3 to 16 is clamped
into that range. The pointers
count modulo the ring size: a write of ``RING_WPTR`` keeps bits below
``SIZE`` and clears the others. The ring holds data from ``RPTR`` up to but not
including ``WPTR``, and is empty when they are equal, so it holds at most
2\ :sup:`SIZE` - 1 lines. ``RPTR`` is the line that holds the parser's
current offset in the ring: every line before it has been parsed and may be
overwritten. The driver writes whole lines, pads the last packet with type-2
fillers, and writes ``RING_WPTR`` only after the lines are in memory.

Shadow window (RO)
~~~~~~~~~~~~~~~~~~

A read at 0x2000 + 4\ *i* returns the shadow of context register 0xA000 +
*i*, at 0x3000 + 4\ *i* that of persistent register 0x2C00 + *i*, and at
0x3400 + 4\ *i* that of uconfig register 0xC000 + *i*. Every shadow is 0
after the clear that follows each release of ``rst_n``. A read waits until
that clear has finished. A read also waits while the splitter writes its
bank, so a read in the persistent or uconfig range can wait for a whole
register-write body to either range sent at full rate. A write to the window
gets an ERROR response and has no effect.

A read with a parity error returns the stored data with an ERROR response
and sets ``CP_ERROR.PARITY``.

A shadow holds the last write that was sent on the register bus to its
address. A read returns the shadow after every write that was sent on the
register bus before the read reached the core, and after none that was sent
after the read completed. Whether it sees a write sent in between is free.

Command stream
--------------

Packets
~~~~~~~

Every packet starts with a header dword. Bits 31 to 30 give the type.

===== ============ ===============================================================
type  name         format
===== ============ ===============================================================
0     type-0       bits 29:16 count, bits 15:0 first register address; count+1
                   data dwords follow, written to consecutive addresses
1     illegal      error ``ILLEGAL``, the context halts at this header
2     filler       one dword, ignored
3     type-3       bits 29:16 count, bits 15:8 opcode, bit 0 predicated; count+1
                   body dwords follow
===== ============ ===============================================================

Bits 29 to 16 of type-2 headers and bits 7 to 1 of type-3 headers are ignored.
A type-0 packet's addresses count modulo 2\ :sup:`16`.

Type-3 opcodes handled inside the block:

========== ======= ====== ========================================================
name       opcode  count  body
========== ======= ====== ========================================================
NOP        0x10    any    ignored
SET_PRED   0x20    5      address low, address high, mask low, mask high,
                          reference low, reference high
COND_EXEC  0x22    6      as SET_PRED, then the skip length in dwords, bits 31:0
IB         0x3F    2      address bits 31:5 in bits 31:5, address bits 39:32
                          in bits 7:0, size in dwords in bits 19:0
SET_CTX    0x69    any    register offset, then data
SET_SH     0x76    any    register offset, then data
SET_UCFG   0x79    any    register offset, then data
========== ======= ====== ========================================================

Every other type-3 packet leaves whole on the micro-engine port, header
included. A handled opcode with another count is an ``ILLEGAL`` error. Body
bits that this table and the text below do not name are ignored.

When ``CP_CTRL.FILL_EN`` is 1 (revision B), a type-3 header whose count is
0x3FFF is a filler before its opcode, count and bit 0 are looked at, so it
raises neither ``ILLEGAL`` nor ``OVERRUN`` and starts no predicate fetch or
indirect buffer.

The range writes SET_CTX, SET_SH and SET_UCFG write their data dwords to
consecutive registers from base + offset, where the base is 0xA000, 0x2C00 or
0xC000 and the offset is bits 15 to 0 of the first body dword, with addresses
modulo 2\ :sup:`16`. With a count of 0 they write nothing. Writes to addresses
outside the shadowed ranges are sent on the register bus without a shadow.

Predicates
~~~~~~~~~~

SET_PRED and COND_EXEC read a value at the byte address given by bits 31 to 3
of the first body dword and bits 7 to 0 of the second, which is 8-byte
aligned. Bit 31 of the second body dword selects a 64-bit compare. The value
is fetched by a one-beat read with ARID 7 of the 32-byte line that holds it.
The 32-bit compare is true when (value & mask) equals (reference & mask) over
the low dword of the value. The 64-bit compare uses both dwords, with the
high mask and reference.

SET_PRED sets the context's predicate flag to the result. The flag is 1 after
reset. A disable leaves the flag as it is. A type-3 packet with bit 0 of its
header set is skipped whole when its context's flag is 0, whatever its opcode
and count, and handled as usual when the flag is 1.

COND_EXEC leaves the flag alone. When its compare is false, the skip length
dwords that follow the packet are skipped. They need not be whole packets:
parsing resumes at the dword after them. When it is true, parsing goes on
after the packet.

While a context waits for its predicate value, other contexts may run. The
compare, the flag and the skip apply to the context whose packet asked, and
that context resumes only after its compare.
If the context is disabled while its value is on its way, the compare may
or may not change the flag and the skip, so software issues a new SET_PRED
after it enables the context again.

Indirect buffers
~~~~~~~~~~~~~~~~

An IB packet in the graphics ring calls the first indirect level, and one in
the first level calls the second. The buffer starts at the 32-byte aligned
address that the first two body dwords give and holds the number of dwords
that the third body dword gives. A size of 0 calls nothing, and parsing goes
on after the packet.
When the parser reaches the end of the buffer, it returns to the dword after
the IB packet in the caller. An IB packet in the second level or in a compute
ring is a ``NESTING`` error. A packet, or a COND_EXEC skip, that runs past the
end of its buffer is an ``OVERRUN`` error.

In a ring, a packet that is not complete before ``RING_WPTR`` waits for the
driver to write more. Until the packet starts, it waits at its header and
other contexts may run. Once it has started, the other contexts wait with it.
A type-0 packet, a NOP, a micro-engine packet of more than one beat and a
packet that is skipped start with the header alone. A range write also needs
its offset dword, and SET_PRED, COND_EXEC, IB and a one-beat micro-engine
packet need the whole packet.

Errors
~~~~~~

An error halts the context in which it is found: the context stops and sets
its ``HALTED`` bit. The other contexts run on.

* ``ILLEGAL``, ``NESTING``: the context halts at the offending header. Nothing
  of that packet leaves.
* ``OVERRUN``: the context halts at the packet. The end of the buffer is known
  before the packet starts, so nothing of a micro-engine packet leaves. The
  header of a register-write packet is consumed, and none of its writes
  leave.
* ``AXI``: the context halts at the first dword of the failed beat. A
  micro-engine packet that is open then is closed by a beat with ``me_eop``
  and ``me_abort``, which also has ``me_sop`` when it is the packet's first
  beat. Register writes whose data dword lies before that dword are sent, and
  none after. A context also halts when it skips over a failed dword (a NOP
  body, a predicated packet that is skipped, a COND_EXEC skip). A failed
  predicate fetch halts its context at the SET_PRED or COND_EXEC packet. A
  failed beat that the parser never reaches records the error and halts
  nothing, and so does a failed beat for a stream that was emptied because its
  context was disabled, which is not recorded at all. A failed predicate
  fetch whose context was disabled while the value was on its way is
  recorded and halts nothing.
* ``PARITY`` and ``CREDIT`` halt nothing.

A packet that is more than one of these errors sets only the first of
``ILLEGAL``, ``OVERRUN`` and ``NESTING``.

Resets
------

``rst_n`` and ``hresetn`` assert asynchronously and are released through
two-flop synchronizers in their own domains. The minimum lengths are 16
``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles for ``hresetn``; the
specification derives them.

While ``rst_n`` is low, ``axi_arvalid``, ``axi_rready``, ``rb_valid`` and
``me_valid`` are 0 and no register-bus credit is counted. They reach these
values at the first ``clk`` edge after ``rst_n`` falls, and the core leaves
reset at the fourth rising edge of ``clk`` after ``rst_n`` rises. The AXI
interconnect, the spine and the micro-engine are reset with the core, so no
transfer is open on these ports across a core reset. After ``rst_n`` rises,
every register holds its reset value and every context is disabled. The
shadow clear takes the 256 cycles from the core leaving reset, and
``CP_STATUS.CLEAR_DONE`` then reads 1.

While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and no
transfer is taken. Both reach these values at the first ``hclk`` edge after
``hresetn`` falls. The release passes the two-flop synchronizer, so the fabric
must start no transfer before the third rising edge of ``hclk`` after
``hresetn`` rises. A transfer started from that edge on is served normally.

Cut accesses:

* Every AHB transfer, whatever its address, gets an ERROR response while the
  core is held in reset or has not finished coming out of it.
* A transfer that is waiting for the core when ``rst_n`` falls completes with
  an ERROR response. A transfer that the core answered before ``rst_n`` fell
  may instead complete with that answer, up to the third rising edge of
  ``hclk`` after the fall. A write may or may not have taken effect, but the
  register is at its reset value after ``rst_n`` rises.
* A transfer that is in progress when ``hresetn`` falls is dropped. A write may
  or may not take effect in the core, and is never applied to any other
  register. A read has no effect, except that a shadow read with a parity
  error may still set ``CP_ERROR.PARITY``.
* Neither reset alone changes state in the other domain, apart from these
  outcomes.
