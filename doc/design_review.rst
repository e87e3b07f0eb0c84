Design review
=============

The architecture plan was reviewed against the requirements before design
work began, for faults in normal operation, at limits, on errors and across
mode changes, and against its budgets. Each finding below names the failing
case, its severity, the fix now in the plan or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs (for
example ``test=workload``). Later changes to the architecture are reviewed
the same way and added here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Consecutive persistent or uconfig writes put both writes of every pair
       into one single-port bank, so the write rate halves. Two type-0
       packets can also place a pair in one context bank.
     - serious
     - Banks 4 and 5 hold both ranges, interleaved by address bit 0. A pair
       that falls in one bank is split over two cycles.
     - ``test=workload`` (``regwrite_rate`` in each range); ``test=shadows``
       (back-to-back packets whose pair shares a bank)
   * - DR-2
     - In a 64-register type-0 write, dwords 6 and 7 of a line leave three
       cycles after dwords 0 and 1, and a line read ahead waits four more,
       so queue-to-pin latency reaches 9 to 12 cycles against a bound of 8.
     - serious
     - The four-edge path takes the pair from the window, lines are read just
       in time in register-write bodies, an odd-start body sends its first
       write alone, and no stage may be added.
     - ``test=workload`` (``regbus_latency_cycles``, odd starts included)
   * - DR-3
     - With the graphics ring and a compute ring full of 2-dword packets,
       arbitration at every packet boundary costs two or three cycles a
       packet, and the header rate falls to about 0.3.
     - serious
     - A context keeps the grant for 256 cycles or until it waits, and the
       next context's first line is staged during the last packet.
     - ``test=switch`` (cycles per switch); ``test=workload``
   * - DR-4
     - An INDIRECT_BUFFER packet early in a ring line reloads the window
       from the indirect queue while the fetcher refills the ring lines that
       were in the window, so the parser resumes on later data. A context
       switch and a return from level 2 fail alike.
     - serious
     - A release pointer per queue frees a line only after the offset has
       left it, and the queue rewinds to it at a call, return or switch.
     - ``test=streams`` (calls and returns at several line positions);
       ``test=switch`` (switch in mid-line)
   * - DR-5
     - A fabric reset while the core samples a doorbell request clears the
       address and data that the core reads, so a wrong register can be
       written. A core reset during a read returns zero with OKAY.
     - serious
     - Only request and acknowledge are reset. The other crossing fields
       have no reset and load only when their own side starts a transfer.
       The interface manual lists the legal outcomes of a cut access.
     - ``test=reset_cross`` (a reset in each cycle of a crossing transfer)
   * - DR-6
     - An AXI error on the fifth beat of a 40-dword micro-engine packet
       arrives after four beats have left, and a 16,385-dword packet can
       never be held back, so the stream cannot halt before the bad data is
       used.
     - serious
     - Halt at the first dword of the failed beat, close an open packet with
       ``me_eop`` and ``me_abort``, stop register writes there, and record the
       stream, address and response.
     - ``test=errors`` (error responses in a micro-engine body and in a
       type-0 body)
   * - DR-7
     - Control registers behind a clock gate that only an AHB write opens
       keep their ring enables through a 16-cycle core reset, because a
       synchronous reset needs clock edges.
     - serious
     - The domain's reset is ORed into every functional clock gate's enable.
     - ``test=reset_min`` (every register read after a minimum-length reset);
       the four-state simulation
   * - DR-8
     - The shadow memories power up random and keep their old contents
       through a core reset, so a shadow read returns garbage and a parity
       error three times in four.
     - serious
     - The splitter clears all six banks after every release of ``rst_n``, in
       256 cycles, and the parser and shadow reads wait for it.
     - ``test=shadows`` (shadow reads right after reset); gate-level runs
       from random starts
   * - DR-9
     - Two facing pairs and an odd queue with its own channel make a row of
       210 to 212 um in a core of 204 to 210 um.
     - serious
     - Two facing pairs in the north row, and the fifth queue at the west end
       of the middle band with its pins facing the window.
     - the floorplan check in CI; the placement run record
   * - DR-10
     - The spine can reuse a credit about five cycles after returning it, and
       a pool of 16 leaves it only three cycles, while a model that returns
       credits at once cannot show a shortfall.
     - minor
     - The integration notes state a credit round trip of up to 8 cycles, and
       the workload's spine model uses it.
     - ``test=workload`` (``regwrite_rate`` at the stated round trip)
   * - DR-11
     - With 64-dword packets the payload rate is 4 x 63/64 = 3.94, below a
       bound of 4.0 that equals the queue's ceiling.
     - minor
     - ``payload_rate`` is measured inside one long packet's body.
     - ``test=workload``
   * - DR-12
     - A clock-pin slew limit of 60 ps judged at every corner fails at the
       slow corner when the tree is built for 60 ps at typical, because
       slow-corner slew is about 1.55 times typical.
     - minor
     - The tree is built for 60 ps at the slow corner, with BUFx12 leaves
       and a leaf driver for each macro or pair of macros.
     - the clock-slew measurement in ``make signoff``
   * - DR-13
     - The unit table counted 3,600 cells a compute ring, so the sizing rule
       chose three rings from the plan's own figures.
     - minor
     - Each ring is about 3,000 cells in all. The floorplan covers three
       rings.
     - the first synthesis record, which sets ``NUM_COMPUTE``
   * - DR-14
     - The revision B enable is set while a header with an all-ones count
       is already in the window, so some headers follow the old length.
     - minor
     - The bit is applied as a line enters the window, and software changes
       it only while the parser is idle.
     - the revision B bench case
   * - DR-15
     - A core reset after the second of five beats leaves the micro-engine
       holding an open packet.
     - minor
     - The micro-engine is reset with the core, as the integration notes
       state.
     - ``test=reset_core`` (a core reset in mid-packet)
   * - DR-16
     - The kit's 256x34 model ORs a write into the old word, so simulations
       read wrong data and bad parity.
     - minor
     - The project has its own models of both macros.
     - every bench run; the four-state run; the scan shift simulation
   * - DR-17
     - The plan stages the next context's first line during the last packet,
       so that a switch costs at most one cycle. The staging register holds
       one line, and the next line of the new stream is read only after the
       switch, in the next read slot. With every context busy and the
       graphics context in its second level, a switch at the end of a quantum
       costs 1 to 4 cycles without a header (mean 2.3 over 1,280 switches
       from 100 seeds), and a switch at a call or a predicate wait 1 to 6
       (mean 3.0). The header rate over all contexts is 0.989 to 0.994.
     - minor
     - None in the RTL, which is frozen. The specification (Streams and
       contexts) gives a switch at the end of a quantum as 1 to 4 cycles and
       a header rate of at least 0.984 while several contexts are busy, and
       keeps the bound of 1.0 for one context. With every context busy the
       payload and register-write rates stay at 4.0 and 2.0.
     - ``test=all_streams`` (fails above 4 cycles at a switch at the end of
       a quantum or below 0.984 headers per cycle)
   * - DR-18
     - The plan puts the trunk under a double-width, double-spacing rule. The
       kit's M2 to M7 take rectangles only, and a double-width trunk wire that
       meets a via enclosure or a stub of normal width on its own net makes an
       L or a T. Run 16 held 483 RECTONLY markers on M4 and M5 after eight
       iterations of detailed routing, which the router did not reduce.
     - minor
     - The specification keeps double spacing at normal width on the trunk
       in detailed routing, and global routing reserves the double width.
       The spacing keeps the trunk's coupling as planned, and the width's
       lower resistance is given up, which the tree's slew repair and the
       ECO stage's sizing cover. Since commit d562c1a the ECO stage leaves
       the tree as routed, because in run 18 the three clock drivers that
       it sized had their nets rerouted and the register tree arrived 180
       ps later; the tree's slew repair alone covers the width now.
     - runs 16 and 17 (0 router markers with the spacing rule); the
       clock-slew script on every final layout
   * - RB-1
     - The reference model has no ``FILL_EN``. It keeps only the enable bits
       of ``CP_CTRL`` and gives every type-3 header a length of count + 2.
       With the bit set, a ``CP_CTRL`` read returns 0x10F where the model
       expects 0x00F. A header 0xFFFF5A22 followed by a type-0 write of three
       registers at 0xC0C3 sends the writes, while the model expects a
       micro-engine packet of 16,385 dwords.
     - serious
     - The model stores bit 8 of ``CP_CTRL`` and reads it back. Its parser
       step takes a type-3 header with a count of 0x3FFF as a one-dword
       filler beside the type-2 case, ahead of its overrun, ``ILLEGAL``,
       ``NESTING`` and predicate checks, so that an all-ones header near the
       end of an indirect buffer is no overrun, as in the design. Done in the
       revision B patch, whose bench adds ``test=fill``.
     - revision B bench: 0x3FFF at every dword of a line with an engine
       opcode and each handled opcode, both predicate bits, bit set and then
       cleared while idle; back-to-back 0x3FFF headers across a line end; a
       type-0 write of 16,384 registers and type-2 headers with bits 29 to 16
       all ones, bit set; every context at once; ``CP_CTRL`` read back
   * - RB-2
     - The specification (The header loop) has revision B replace only the
       length of a type-3 header with a count of 0x3FFF by 1, and the
       interface manual (CP_CTRL) makes the header a filler. Read as a length
       change, 0xFFFF5A22 leaves as a one-dword micro-engine packet and a
       COND_EXEC header with that count is still ``ILLEGAL``. The design
       decodes the header as a filler and clears its class, skip, single-beat
       and predicate flags.
     - minor
     - The specification gains the sentence "When ``CP_CTRL.FILL_EN`` is 1, a
       type-3 header whose count is 0x3FFF is decoded as a one-dword filler
       whatever its opcode and bit 0, so nothing of it leaves on either
       port." Done (The header loop).
     - revision B bench: 0x3FFF with an engine opcode and with a range-write
       opcode, bit set, nothing of either leaves
   * - RB-3
     - With ``FILL_EN`` set, the interface manual gives two outcomes for some
       headers with a count of 0x3FFF. SET_PRED, COND_EXEC and IB are handled
       opcodes with another count, which is ``ILLEGAL``. A header with bit 0
       set is skipped whole when the flag is 0, "whatever its opcode and
       count". In an indirect buffer with fewer than 16,385 dwords left, the
       header starts a packet that runs past the end, which is ``OVERRUN``.
       The design takes each of them as a filler of one dword.
     - minor
     - The interface manual (Packets) gains the sentence "When
       ``CP_CTRL.FILL_EN`` is 1, a type-3 header whose count is 0x3FFF is a
       filler before its opcode, count and bit 0 are looked at, so it raises
       neither ``ILLEGAL`` nor ``OVERRUN`` and starts no predicate fetch or
       indirect buffer." Done.
     - revision B bench: SET_PRED, COND_EXEC and IB with count 0x3FFF, bit set
       and clear; a predicated 0x3FFF header with the flag 0 and 1; 0x3FFF as
       the last dword of an indirect buffer; a COND_EXEC skip over 0x3FFF
       headers, true and false, and one that ends just before such a header
   * - RB-4
     - The interface manual (CP_CTRL) takes the bit "as each ring line enters
       the parser". The design decodes a line of any stream each time it is
       read from its queue, and a line is read again from the release
       pointer after a call, a return, a context switch or a window reload.
       A graphics ring line holds an IB packet at dwords 0 to 3 and a NOP
       with count 0x3FFF at dword 4, and the bit is set while the buffer
       runs. The line was read with the bit clear, but it is read again on
       the return, the NOP is taken as a filler and the packets behind it
       leave. The manual does not say what a change at such a time does, and
       DR-14 asks for an idle parser where the manual asks for idle contexts.
     - minor
     - The interface manual (CP_CTRL) replaces its last sentence with "The
       bit applies to a line of any stream each time the line is read into
       the parser, so software must change it only while ``CP_STATUS.IDLE``
       reads 0xF, and a context that is busy at a change may take each type-3
       header with a count of 0x3FFF under either setting until it is next
       idle." The bench changes the bit only while every context is idle.
       Both done. The bench reads ``CP_STATUS.IDLE`` as 0xF before each
       change and fails otherwise.
     - revision B bench: the bit set and cleared while ``CP_STATUS.IDLE``
       reads 0xF, then a call, a return and a context switch over a 0x3FFF
       header in the same line; no run changes it while a context is busy
   * - RB-5
     - The revision B plan puts the change into the next-offset term of the
       one-cycle header loop, at about 40 gates. That term reads only the
       registered next position of the header at the offset, which carries
       no count bits, so it would need the header dword from the 8-to-1 data
       select, a 14-input AND and an override mux in series with the offset
       register. The change is already where the specification puts it, in
       the decode as a line enters the window. Synthesis of the revision A
       RTL keeps its six gates with the enable input tied low, and run 17's
       final netlist holds them with a tie-low cell each.
     - serious
     - The ECO adds the ``FILL_EN`` flop on the clock leaf and scan chain of
       the control registers and its read-back bit, and connects the flop to
       the six gate pins in place of their tie-low cells, about ten
       instances added or removed. The loop is not touched. The six gates lie
       in a patch of 26 by 27 um in the fence, up to about 110 um from the
       control registers, so the new net may need a buffer. Done on run 17's
       final layout: the register joins the leaf of ``enable_bits[0]`` and
       the chain between ``enable_bits[3]`` and ``enable_bits[1]``, with an
       inverter, two gates for its write and hold, a NOR and an OR for the
       read-back, and a buffer in the fence beside the six gates. That is 7
       cells added and the 6 tie-low cells removed, none moved or resized,
       and no router marker. The new paths keep at least 289 ps of setup
       slack at the slow corner and 41 ps of hold slack at the fast corner,
       and the loop's own path keeps its 28.5 ps.
     - equivalence of the revision B RTL with the ECO netlist; the slack check
       on the ECO layout; the ECO's cell list against run 17's final netlist;
       the scan shift simulation
   * - RR-1
     - The assertions in the core units are guarded by the unit's reset
       copy, which is a plain flop and takes its value only at its first
       ``clk`` edge. A copy that powers up at 1 lets its unit's assertions
       check the power-up state at that edge, although ``rst_n`` is already
       low. From the random start state of ``+verilator+rand+reset+2``,
       ``test=power_up`` stops on an assertion at 1 ns at 7 of seeds 1 to 12
       (the stream controller at seeds 5, 6, 7, 9 and 12, the header loop at
       seeds 2 and 10), and ``test=reset`` at 13 of seeds 30 to 53. Eight of
       those ``test=reset`` seeds pass on the RTL before the reset copies.
       The signed-off run ``test=reset`` at seed 8 passes only by its draw,
       and it stopped in the stream controller after a change to the
       testbench that moved the draw.
     - minor
     - The assertion guards take the synchronizer output as well as the copy
       (``core_rst_n && rst_n``, and ``core_rst_n && tracker_rst_n`` in the
       fetcher's trackers). With that change the twelve ``test=power_up``
       seeds and the twelve failing ``test=reset`` seeds that were tried all
       pass. No port or register differs, because the ports are gated by the
       synchronizer output and the next edge clears the unit.
     - ``test=power_up`` with ``+verilator+rand+reset+2`` at seeds 1 to 12,
       which fail before the guards changed and pass after; ``test=reset`` at the same setting

Second review
-------------

A second reading of the plan raised four cases. Each is entered here with
its standing.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - With no credits for 200 cycles, a one-register write waits in the
       splitter while the next draw packet of the same context leaves on the
       micro-engine port, so firmware starts the draw with the old value.
     - serious
     - The interface manual orders the two ports within a context: a
       micro-engine packet does not start before every older register write
       of its context has left, and the reverse.
     - ``test=shadow`` (credit hold blocking the next packet); the model's
       cross-port order check in every run
   * - SR-2
     - A context switch during a predicate fetch lets a second context's
       COND_EXEC overwrite the mask and skip length, and the skip lands on
       the wrong context's dwords.
     - serious
     - Operands, skip length and a pending bit are kept per context, the
       owner is not granted until its compare is done, and a second context
       waits at its own predicate packet.
     - ``test=predicate`` (a fetch held 400 cycles while two other contexts
       reach theirs)
   * - SR-3
     - Fillers or a predicate wait ahead of a register write in the same line
       hold the line in the window, so the write leaves 10 cycles or more
       after its queue read.
     - serious
     - The window is read again before a register-write body whose lines are
       too old, and an assertion in the header loop fails any run in which a
       write reaches the register-bus flop more than 8 cycles after its
       queue read. The ports cannot show the second read, so the figure
       ``regbus_latency_cycles`` counts only writes whose line was waited for.
     - the assertion in every run; ``test=workload`` for the figure
   * - SR-4
     - A micro-engine packet whose body runs past the end of its indirect
       buffer waits for data that never comes, and since switches happen only
       at packet boundaries every context hangs.
     - serious
     - A packet or a COND_EXEC skip that passes the end of its buffer is an
       ``OVERRUN`` error that halts only its context. The end is known before
       the packet starts, so nothing of it leaves.
     - ``test=errors`` (eight overrun kinds in both levels)

Spare cells and metal-only revision B
-------------------------------------

The spare-cell plan of revision A and the metal-only ECO of revision B were
reviewed against the requirements, the specification and the plan before
the run that builds them, by working concrete cases through them. Each
finding is entered here with its standing. SP-1 was inferred from a small
netlist and did not hold on the spared layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - A spare SDFHx1 whose clock pin is on its group's tie net has no
       clock. OpenSTA's ``check_setup`` lists such a pin as an unclocked
       register pin, and ``set_case_analysis`` on the pin does not change
       that (tried on a netlist of one TIELOx1 and two SDFHx1 of the kit).
       Revision A's final netlist then holds 27 unclocked flops and revision
       B's 26, so the sign-off check that needs ``check_setup`` clean is
       expected to fail on either revision.
     - serious
     - None needed. Sign-off's constrained, clocks, sdc and exceptions checks
       pass on run 23's final layout with 29 tied spare groups, so a tied
       clock pin is not counted as an unconstrained endpoint there. The
       flop stays tied.
     - signoff constrained and clocks on a spared copy of run 23's layout,
       and on both revisions of run 24
   * - SP-2
     - The fence pitch of 20 um assumes that every spare stands on its grid
       point, but the group check lets a group's cells lie 12 um from it, so
       a fence cell can be 32 um from the nearest NAND2, which adds 74.7 ps
       at 30 um against the 67.8 ps that the offset loop can give. At 30 um
       the NOR2x1 (69.0 ps), OR2x2 (68.1 ps) and OA21x2 (70.2 ps) also miss,
       not only the NAND2 and AOI22, and HB1xp67 misses at 20 um (69.9 ps),
       although the text says every gate meets 20 um. A NAND2 and an
       inverter of one fence group at 20 um add 57.4 + 11.3 = 68.7 ps, so the
       loop has room for one gate and not for two in series. The group check
       measures fence cells against 40 um, so a fence cell 35 um from every
       group passes.
     - minor
     - The fence groups stand at a pitch of at most 15 um and the other
       groups at most 35 um, and a group's cells lie within 5 um of its
       point, so no path is farther than 20 um or 40 um from a group. The
       specification corrects the gates that miss at 30 um and says that the
       loop has room for one gate. The group check measures fenced cells
       against the fence pitch.
     - ``make check-floorplan`` and ``make check-layout``, spare groups
   * - SP-3
     - The 40 um pitch is derived for a NAND2 and an inverter of one group,
       where the second cell adds only its own delay (94.7 + 11.3 = 106.0
       ps). A change that needs two cells of a kind that a group holds once,
       such as two NAND2 in series on an ``rb_`` output, takes the second
       from another group. A path at a tile corner of the 40 um grid is
       40 um from all four groups, so both NAND2 add their full detour,
       94.7 + 94.7 = 189.4 ps against 161.9 ps of slack, 27.5 ps short.
     - minor
     - The specification (Spare cells) says that the pitch covers a change
       whose gates in series come from one group, and that another cell of
       the group (the AOI22 with one pair tied low as a NAND2) takes the
       function of a second gate of a kind that the group holds once.
     - not covered
   * - SP-4
     - The ``[frozen]`` exception of revision B's configuration names
       ``spare*_flop``, which matches all 27 spare flops while the ECO wires
       one. A revision B that hung a second spare flop on a clock net passes
       the ``clock_tree`` check.
     - minor
     - None. Which group's flop is nearest follows from revision A's
       placement, which the configuration cannot know ahead of the run, so
       the exception stays a pattern. The ECO prints the spares that it
       takes, and the ECO count lists every rewired cell.
     - ECO count (rewired cells); the pattern is a known gap of the frozen
       check
   * - SP-5
     - The specification (Revision B layout) keeps the clock tree as built,
       but the ECO runs a plain ``detailed_route`` over the whole layout,
       whose repair passes rip up and redraw any net near a marker, the
       tree's nets included. The ``clock_tree`` check compares the tree's
       cells, places and sinks and not its wires, the layer check covers V7
       to M9 only, and ``eco_count`` counts rerouted nets without naming
       them. A trunk net redrawn by the ECO would change the insertion delay
       while every check passes. The ECO also destroys the whole wire of
       every anchor net that gains a pin, so the control registers' clock
       leaf, a scan enable branch and the reset branch of ``cp_regs`` are
       routed anew rather than extended.
     - minor
     - The ECO count names the clock nets among the nets whose wires differ
       from revision A's. It does not fail on them, since the router's
       repair passes may redraw a clock net without changing its cells.
     - ECO count of run 24, clock-slew script on revision B
   * - SP-6
     - The new register may stand a pitch plus 12 um (52 um) from the
       control registers' leaf, which was built for 15 registers within
       25 um, so the leaf's wire and slew grow. ``make revision-b`` runs no
       clock-slew script, and sign-off judges clock-pin slew at typical,
       where the slow corner reads about 1.55 times as much (DR-12). The
       ECO's timing script reports only the paths through the new nets and
       the offset loop, in the func mode, where ``scan_en`` is held at 0, so
       the two new scan links before and after the register have no hold
       figure until the full sign-off, and the other registers of the leaf
       and of the rerouted anchor nets have none in the ECO's report.
     - minor
     - ``make revision-b`` runs the clock-slew script on revision B's final
       layout at SS, TT and FF in both modes. The scan links' hold is judged
       by sign-off's slack check in the shift mode at FF.
     - ``make revision-b`` (clock slew); signoff slack, shift mode, of
       revision B
   * - SP-7
     - By the kit's LEF the 13 cells of a group are 5.18 um wide and cover
       1.40 um2, not 5.1 um and 1.39 um2. The plan's 37.8 um2 for 27 groups
       follows from 1.40 um2.
     - minor
     - The specification reads 5.18 um and 1.40 um2.
     - ``make check-floorplan``, spare groups (area of the groups)

Memory clock gates
------------------

The change that puts a clock gate in front of each of the twelve memories
was reviewed against the requirements and the specification before the run
that builds it, by working concrete cases through its RTL, its constraints
and the tree stage. Timing and slew figures in MG-5 to MG-7 come from the
kit's Liberty on a netlist of one launch flop, one gate and one macro, with
the functional mode's derates and uncertainty. MG-5, MG-7, MG-8 and MG-9
were found on the first form of the change, in which each gate took the
memory's own ``ce`` and drove the memory's clock pin, and the change was
reworked before any layout was built from it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MG-1
     - No fault. A queue read in cycle N opens the gate for the edge that
       ends N, and the header loop takes ``rd_out`` at the end of N+1, since
       ``capture_pending`` lasts one cycle. A bank's word is taken on
       ``read_clock`` one cycle after ``read_issue`` in the same way. With no
       access in N+1 the gate is closed and the output holds. A fill or a
       bank write in N+1 gives an edge at the end of N+1, which changes the
       output only after the macro's clock-to-output delay, as with the
       ungated clock. An Icarus run of the bank wrapper with the kit's gate
       model held the read word through two idle cycles.
     - none
     - None needed.
     - locked testbench, every run (16 of 16 bench items on the changed
       RTL), whose data checks fail on a lost write or a stale word
   * - MG-2
     - No fault. The enable of a fill beat rises in cycle N after the edge,
       the gate's latch passes it in the low phase, and the edge that ends N
       writes the line. In the wrapper run a write in the first cycle after
       three idle cycles was written, a read in the next cycle returned it,
       and ``we`` without ``ce`` gave no edge. A beat that arrives with a
       flush still enables the memory and writes a line that the cleared
       pointers never read. The case depends on the enable meeting the
       gate's setup (MG-5).
     - none
     - None needed.
     - locked testbench, every run
   * - MG-3
     - No fault in operation. ``clearing`` is set from the first edge with
       the splitter's reset copy low and forces each bank's ``enable`` and
       ``write``, so the bank gates stay open through the reset and the 256
       clearing cycles. A core reset that lowers an enable inside the gate's
       setup window can shorten or drop that cycle's edge, as it could break
       ``ce_in`` setup before, and the queue pointers are then cleared and
       the banks rewritten. ``hresetn`` reaches no memory enable. With the
       enable unknown at the start of a four-state run, the kit's gate model
       gives one unknown edge, which the memory model takes as a cycle
       without access (output unknown, contents kept), and the gate closes
       once the reset has cleared the enable. The specification (Clocks and
       resets) still ORs the domain's reset into every functional clock
       gate's enable, which the memory gates do not do.
     - minor
     - Done. Clocks and resets now ORs the reset into the enables of the
       registers' gates, and Power says that the memory gates take no reset
       because the memories hold no reset state and the clearing holds the
       banks' enables high.
     - four-state simulation (passed on the changed RTL, 600 cycles after
       reset); ``test=reset`` at seeds 7 and 8
   * - MG-4
     - No fault. In shift the test pin opens every memory gate, so the
       memories are clocked on every shift edge with whatever enables the
       chains hold, as they were before the change, and no memory is part
       of a chain. In capture a memory is clocked only where its functional
       enable is high, like the other gated registers. The shift
       constraints hold ``scan_en`` at 1, so the gates pass the scan clock
       and need no new constraint.
     - none
     - None needed.
     - scan shift script; signoff timing, shift mode
   * - MG-5
     - The clock-gating check takes the enable at the gate's CLK pin, which
       is the gate's own delay ahead of the memory's clock, and the kit gives
       no smaller setup. At SS into the macro's 25 fF and 3 fF of wire, CLK to
       GCLK is 150.9 ps for ICGx1 and 55.6 ps for ICGx5, and ENA setup is 52.2
       to 54.0 ps against 50 ps at ``ce_in``. The netlist reads 58.8 ps less
       slack at ENA than at ``ce_in`` of the same memory with ICGx5, and 60.9
       and 69.3 ps less with ICGx4 and ICGx3. The enable with run 26's worst
       57.9 ps at ``ce_in`` is left at about -1 ps if the memory's clock keeps
       its arrival. The balance step may put that clock anywhere from 12 ps
       before to 22 ps after the registers' mean, where the Clock tree table
       has the memories 15 ps after it, so the enable ends between -28 and
       +6 ps.
     - serious
     - Done. The gates take earlier conditions that cover every access and
       ``ce_in`` stays exact. A queue's gate opens for ``fill_valid`` or any
       unread line (``unread``, a register), and a bank's for ``clearing``,
       a write registered a cycle ahead (``write_due``) or a shadow read
       request for the bank. The specification (Power) gives the figures.
       On the tree stage of the first layout built with it, the gates'
       enables read 151 to 412 ps of setup slack at SS.
     - signoff timing, func SS, clock-gating checks (run 27)
   * - MG-6
     - No fault. ENA hold at FF is -11 to -17 ps in the kit's Liberty, and
       the gate's CLK pin is reached a gate delay before the memory's clock,
       so the netlist reads 80.9 ps of hold slack at ENA with ICGx5. The
       memory's own pins keep their 50 ps hold against a clock that now
       comes through the gate (28.1 ps at FF for ICGx5 against 23.0 ps for
       the BUFx12 it replaces), which asks about 5 ps more of the address,
       data and enable paths.
     - none
     - None needed. Hold repair covers the 5 ps.
     - signoff timing, func FF, hold (run 27)
   * - MG-7
     - The tree's slew repair sizes a gate up to ICGx5 and no further. At SS
       an ICGx5 drives the macro's 25 fF with 65.3 ps at GCLK, and 72.2 ps
       with 3 fF of wire (ICGx4 86.4 ps, ICGx1 325 ps), against the SDC's
       60 ps on every clock path and the 42 ps build target. The BUFx12 that
       it replaces reads 37.9 ps there. Repair stops with FLW 405 on all
       twelve nets, and the clock-slew script fails on the twelve GCLK pins
       at SS in both modes, although the macro's pin reads 54.1 ps in its own
       20 to 80% thresholds and TT reads 47.4 ps. ICGx6p67DC and ICGx8DC
       meet the slew (53.0 and 45.1 ps) but take 91 ps of ENA setup at SS.
     - serious
     - Done. Each memory gate stays ICGx1 and drives the memory's own
       BUFx12 leaf driver beside the clock pin, which reads 37.9 ps as
       before. The gate's clock pin then stands a buffer level further
       ahead, which the early enables of MG-5 allow.
     - clock-slew script in ``make signoff``, SS corner (run 27); FLW 403
       and 405 lines of the tree stage
   * - MG-8
     - The step that builds the level above the leaves moves only BUF
       drivers of sinks, so each memory gate stays on the net that fed the
       leaf buffers while the leaf buffers, and before the change the
       memory's own leaf driver, go one group buffer lower. The memory then
       arrives early by a group and a leaf buffer less the gate's delay, and
       the balance step adds BUFx4 delay buffers ahead of the gate until it
       lies within 12 ps before and 22 ps after the mean. The balance can
       close, because the memory's clock pin is now counted as the gate's
       sink. The specification's "the memory thus stays a leaf level deep"
       does not hold, and "every register and memory then sits one level
       deeper alike" (Clock tree) no longer covers the memories.
     - minor
     - Done by the fix of MG-7. The BUFx12 after the gate is a leaf
       driver, so the memory sits a gate and a leaf buffer below the net
       above the group level, where the registers sit a group and a leaf
       buffer below it, and the gate's branch is balanced like the other
       gated branches. The specification (Power) says so.
     - the tree stage's clock balance report (FLW 406) and skew report
       (run 27)
   * - MG-9
     - ``clock_enable`` and ``ce`` of every wrapper are tied to one net, so
       the assertion reduces to ``ce`` implies ``ce`` and cannot fail on this
       design. An access on an edge that the gate stops comes from the gate's
       setup (MG-5), which no RTL assertion sees. The run with queue 0's gate
       on ``fill_valid`` alone shows only that the assertion fires when the
       two nets differ.
     - minor
     - Done with MG-5. The gate enable and ``ce`` are separate nets, and
       ``make memory-gate-probe`` takes the fill out of a queue's gate
       enable and the registered write out of a bank's, upon which the
       testbench fails on the assertion (12 runs each). The gate's own
       timing is bounded by the clock-gating checks.
     - ``make memory-gate-probe``; locked testbench; signoff timing,
       clock-gating checks (run 27)
   * - MG-10
     - No fault found. The gate is a kit cell instanced in the wrapper, so
       synthesis keeps it and equivalence compares the same cell on both
       sides. Gate-level simulation uses the same latch model as the RTL
       bench, which passed every run on the changed RTL. Neither check was
       run on a netlist of the change.
     - none
     - None needed.
     - signoff equiv and gatesim (run 27)
   * - MG-11
     - No fault. Only the clock pin's 1.345 pJ per edge (2.287 mW a memory at
       850 MHz) depends on the gate. With the 160,750 idle cycles of the
       Power table the saving is 25.6 mW and the workload reads about 56.2
       mW, an estimate on the typical-only memory model. The sign-off power
       check reads the workload's activity on every pin, clock pins
       included, so the gated clocks count. With the queue gates open in
       every cycle the figure would be 69.0 mW, so a coarser queue enable
       (MG-5) still meets the limit. The gates themselves take well under
       0.1 mW in all.
     - none
     - None needed.
     - signoff power, workload activity (run 27)

1.0 GHz speed grade
-------------------

The plan for the 1.0 GHz grade of revision A (specification, Speed grades)
was reviewed before the grade's layout was built, by working concrete cases
through it, its constraints and release 1.3's final layout (run 30). Timing
figures come from that layout re-timed at 1.000 ns with its own extracted
parasitics, the grade's constraints and the 5% derates, at SS unless a row
names another corner.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The budget table of Header loop at 1.0 GHz adds up (868 ps and a
       margin of 132 ps), and each run 30 figure matches the re-timed path
       from ``offset_select[0]`` to ``offset_select[4]`` (7.2, 22.6, 66.2,
       307.5, 231.9 and 418.9 ps, -89.2 ps). The measures that the plan
       names do not reach it. Sizing the x1 select inverter (about 60 ps)
       leaves the select at 247.5 ps, and a quarter off the 277 ps repeater
       chain leaves the distribution at 349.6 ps, which gives about +40 ps.
       To meet the table, clock to output must lose 6.2 ps, the select 87.5
       ps, the add and compare 11.9 ps and the distribution 118.9 ps, which
       is 43% of that chain, and the chain holds an AND3x4 that a buffer
       tree cannot remove. The table also covers only one start. The same
       registers miss by more from ``header_loop.loaded`` (-142.6 ps),
       ``stream_ctrl.last_grant[1]`` (-138.1 ps) and
       ``header_loop.buffer_left[7]`` (-131.0 ps, with 19.0 ps of CRPR
       against 42.1 ps). The path from ``loaded`` reaches the take gate
       (``header_loop._74_``) through the stream controller's leave
       decision in 615 ps, bypassing the select and the add, so with the
       distribution at 300 ps it still misses by 23.7 ps. The margin is
       kept for global-route wires and revision B's decode, but run 30's
       figures are routed and extracted already, and revision B is not
       built at 1.0 GHz.
     - serious
     - Header loop at 1.0 GHz gives a budget for each start into
       ``offset``, ``offset_select``, ``data_offset`` and ``data_select``,
       with the measure that meets each stage. The distribution is budgeted
       from the take gate as a tree built for 1.0 ns with the AND3 counted.
       ``stream_ctrl`` takes a replicated copy of ``loaded`` placed beside
       it, and the margin is stated as room for the grade's own routing.
     - signoff timing, func SS, grade's run (setup at the
       ``header_loop.offset*`` and ``*_select`` registers); the placement
       and global-route reports of the grade's trial build
   * - SG-2
     - No fault. The worst ``rb_`` output (``reg_splitter.rb_data1[17]``)
       has +70.1 ps. Its flop is clocked 15.8 ps after the reference pin
       that stands for the mean arrival, and clock to output (68.8 ps), 160
       ps to the pin and 35 ps of uncertainty fit in the 350 ps inside. The
       worst credit input (``rb_credit[1]`` into
       ``reg_splitter.credit_returned[1]``) has +72.3 ps. Both count from
       the mean arrival, so the insertion delay does not enter, and both
       keep their margin only while the port registers stay near the mean
       (SG-6).
     - none
     - None needed.
     - signoff timing, func SS, grade's run (``rb_`` port items)
   * - SG-3
     - No fault at the port. The worst ``axi_`` input has +148.4 ps at its
       capture register, and no AXI input reaches a queue memory pin
       directly, since each beat is written from the capture registers. The
       fill pointer family does fail (151 endpoints, worst -101.3 ps from
       ``fetcher.capture_id[1]`` to ``queue[5].prefetch.fill_pointer[6]``),
       on x1 gates that drive 6 to 11 loads at 114 to 176 ps of slew (an
       INVx1 of 105.8 ps and a NOR2x1 of 91.2 ps). Sizing in the full
       repair that the plan sets can recover this.
     - none
     - None needed.
     - signoff timing, func SS, grade's run (``axi_`` port items and the
       ``fill_pointer`` endpoints)
   * - SG-4
     - 14 of the 39 clock-gating checks fail at 1.0 ns. A gate's clock pin
       is reached 120 to 150 ps before the registers' mean (258.3 ps at
       ``header_loop.slot[0].slot_gate``, 230.1 ps at tracker 1's gate,
       against 378.2 ps), and the ICG takes 51 to 57 ps of enable setup.
       The copy of ``loaded`` that the plan names can reach seven of them:
       tracker 2's gate and copies 5 and 6 (-137.1, -158.4 and -96.3 ps),
       tracker 3's gate (-44.9 ps), copy 7 (-8.9 ps), copy 9 (-35.1 ps) and
       the stage gate (-0.8 ps). The other seven start elsewhere. The three
       slot gates miss by 127.4 to 137.0 ps from
       ``header_loop.in_buffer`` through the window shift decision.
       Tracker 1's gate and copies 3 and 4 miss by 146.2, 79.4 and 30.2 ps
       from ``predicate.state[0]``, and the packer's output gate by 13.2 ps
       from ``stream_ctrl.last_grant[1]``. Every memory gate passes (least
       +14.1 ps, queue 5).
     - serious
     - Speed grades treats the gate enables as a family with its own
       budget, which allows for the earlier clock pin and the ICG setup.
       The slot gates are split for each group buffer of their tree, so
       that each clock pin sits about two buffer levels (60 ps) later, and
       the window shift decision is budgeted with the added enable load.
       Tracker 1's gates take a replicated, kept copy of
       ``predicate.state[0]`` placed in the fetcher.
     - signoff timing, func SS, clock-gating checks, grade's run
   * - SG-5
     - No fault. Of the 803 endpoints that fail setup, 186 have at most 30
       ps of hold at FF on run 30 and 33 have under 15 ps (least +10.1 ps,
       ``header_loop.slot[0].data[193]``). SLVT cells are 11 to 13% faster
       than LVT at FF in the kit's Liberty. With every LVT cell on those
       hold paths made SLVT, the launch flop included, the least becomes
       +5.1 ps (``header_loop.slot[2].info[120]``) and none goes below zero.
       38 endpoints then fall under the flow's 10 ps hold margin, which
       hold repair and the ECO stage's threshold round already handle, as
       they did for the product's 2,235 hold buffers. The plan's +8.9 ps
       holds for the re-timed layout only.
     - none
     - None needed. The grade's run record gives its own hold figure and
       hold buffer count.
     - signoff timing, func FF, hold, grade's run
   * - SG-6
     - With the tree kept, port-register skew fails at SS. Run 30 reads
       55.7 ps (``header_loop.stage_data[169]`` at 434 ps, mean 378.2 ps)
       against 50 ps, which is 5% of 1.0 ns, and 6 of 694 port registers
       are over. Five are the first flops of scan chains 1 to 5 on the
       header loop's gated branches (``slot[1].data[111]``,
       ``slot[0].data[30]``, ``slot[0].info[56]``, ``stage_data[169]``,
       ``stage_data[243]``), late by 52.4 to 55.7 ps. The sixth is the last
       flop of chain 4 (``fetcher.tracker[5].reset_stage``), early by 50.5
       ps. TT (41.7 ps) and FF (34.3 ps) pass. The tree stage delays only
       leaves more than 35 ps early on placement estimates, nothing bounds
       a late port register, and the early one moved 15 ps past the target
       after routing.
     - serious
     - The tree stage's port-skew step bounds both sides. A late port
       register takes its clock from an earlier driver of its own tree, or
       the leaf-by-leaf stitching takes each chain's first and last flop
       from an ungated leaf near the mean. The grade's settings set
       ``PORT_SKEW_TARGET`` to 30 ps or less, which leaves the 15 ps that
       routing added on run 30. Speed grades says that the tree is rebuilt
       with these bounds rather than kept.
     - signoff clocks, ``port_skew/func/SS/clk``, grade's run; FLW 408 of
       the grade's tree stage
   * - SG-7
     - No fault. The memories' fixed figure (42.0 mW) and their leakage
       (1.55 mW) do not depend on the clock. The memory clock pins (4.82
       mW), logic (3.97 mW), registers (3.47 mW), tree and gates (3.06 mW)
       and the other 0.32 mW are energy per cycle of the same workload, so
       their 15.64 mW scale by 1.176 to 18.40 mW. Cell leakage (0.08 mW of
       run 30's 1.63 mW) grows to about 0.27 mW at 35% SLVT, since SLVT
       leaks 10.1 times as much as LVT at TT in the kit's Liberty. This
       gives about 62.2 mW against 70 mW before the cells that repair adds.
       Only if the fixed memory figure were scaled with the clock would it
       reach 69.6 mW. The figure is an estimate on the typical-only memory
       model.
     - none
     - None needed.
     - signoff power, ``test=workload`` at 1.0 ns, grade's run
   * - SG-8
     - A registered copy of ``loaded`` is cycle-exact only as a replicated
       flop with the same next-state terms (reset, ``take_new`` and
       ``!leave``), and a flop that samples ``loaded`` lags it by a cycle.
       Synthesis merges flops with the same inputs unless they are kept, as
       the reset copies are. A bank select is exact if it loads with
       ``regs.address`` from the same decode of ``xaddr``. Either change
       alters the RTL that the 850 MHz product shares and that is frozen
       for revision B's ECO, so the product's netlist, layout and sign-off
       (run 30), release 1.3 and revision B's layout would all have to be
       rebuilt, whereas the frozen design's RTL must stay as it is. The
       patch itself still applies. With a bank select added to
       ``cp_regs.sv`` and a copy of ``loaded`` to ``cp_header_loop.sv``,
       ``patch -p1 --dry-run`` of ``eco/revision_b.patch`` succeeds with
       offsets of 2 lines. Equivalence holds if the copy is kept, so that
       registers match one to one.
     - serious
     - The grade's plan keeps one RTL for both grades, as the release
       asks: an RTL change that a grade's report calls for goes into the
       common RTL, stays cycle-exact against the model (locked testbench,
       gate-level runs, equivalence), and the 850 MHz product and revision
       B are rebuilt and signed off on it, revision B's ECO being made
       again on the rebuilt revision A. A copy of ``loaded`` is a
       replicated flop marked ``keep``, and a bank select loads with
       ``address``. No such change is made before a trial of the grade
       without it has been judged at placement.
     - locked testbench, gatesim and equivalence in the sign-off of each
       configuration; ``make revision-b-src`` (the patch applies)
   * - SG-9
     - No fault in resets or crossings at 1.0 ns. The 16-cycle minimum of
       ``rst_n`` (16 ns) still covers the fabric's three ``hclk`` cycles
       (7.5 ns), and the fabric reset reaches the core in three core cycles
       (3.0 ns). Clocks and resets states its times in ns at 850 MHz only
       (18.8 ns, 6.4 cycles, 3.5 ns), while the rule itself is in cycles.
       The crossing bounds of 1.0 ns are met with +776.6 ps (``hclk`` to
       ``clk``) and +773.9 ps (back), and the reset pins with +122.3 ps.
     - none
     - None needed.
     - ``test=reset`` (seeds 7 and 8) at 1.0 ns; signoff
       crossings and timing, grade's run
   * - SG-10
     - No fault. Sign-off passes the design file's period to every bench
       run (run 30's runs read 1.176 ns), so the grade's runs take 1.0 ns
       from its own design file. The shift mode's constraints have no
       grade, and the scan ports in the functional mode keep +398.8 ps
       (in) and +413.3 ps (out) at 300 ps. The die (32,563 um2) and the pin
       plan are unchanged, and an SLVT cell shares its LVT twin's outline.
     - none
     - None needed.
     - locked testbench at 1.0 ns; scan shift script on the grade; the
       floorplan check on the grade's placement
   * - SG-11
     - Spare cells sets the 35 um pitch outside the fence from 161.9 and
       163.1 ps of register-bus slack at 850 MHz, for a NAND2 and an
       inverter of one group 40 um away (106.0 ps). At 1.0 GHz run 30
       leaves +70.1 and +72.3 ps there, so that change, or a single NAND2
       from 30 um (74.7 ps), breaks the port in a metal fix on the grade.
     - minor
     - Speed grades states that the spare pitch is derived for 850 MHz,
       and that a metal change on the grade's register-bus paths is
       checked with ``make spare-reach`` against the grade's routed slack.
     - not covered
