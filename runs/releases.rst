Releases
========

Release 1.4
-----------

Release 1.4 is a 1.0 GHz grade of revision A in the outline of the 850 MHz
grade, judged by signoff/cp_parser_1ghz.toml against the locked limits in
signoff/cp_parser_1ghz.limits.toml. It is in progress and not yet built or
signed off. Revision B at 1.0 GHz is not part of it.

Release 1.3.1
-------------

Release 1.3.1 is commit c9f293d (run 36, r15_defects.rst). It is release
1.3 with three defects mended: a disabled context is stopped inside a
packet and its new ring never feeds the cut packet, register writes leave
within 8 cycles of their line's earliest read slot, and the 1.0 GHz grade's
shift mode takes its crossing bound from the speed-grade table. Revision
B's register joins a shortest scan chain, and the clock round runs on the
routed layout with a split of the clock net that straddled queue 1's
memory.

One uninterrupted ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record``
of that commit in a clean clone, with the locked limits and testbench
beside it and nothing copied in, exited with status 0: SIGNOFF PASS for
``cp_parser`` (28 checks passed, setup +10.4 ps, hold +7.0 ps, 59.2 mW)
and for ``cp_parser_eco`` (28 checks passed, 0 cells added or moved), and
every project script passed on both revisions (revision B's four-state
simulation by ``make revision-b-four-state`` of 792222f in the same clone).
``make release`` on that build gave SIGNOFF PASS for both configurations
(29 checks passed each) with signoff/pending empty. ``make views`` wrote
and read back the hand-off views of each revision, and ``make pin-order``
on each gave the committed pin orders. The commits after c9f293d add revision B's four-state target,
the run's record and documents, and runs/signoff.csv holds the figures that
run 36 recorded.

Release 1.3
-----------

Release 1.3 is commit a6e1486 (run 30, r13_power.rst). It gates each
memory's clock in its idle cycles (specification, Power) and recovers the
power that the locked limits now bound at 70 mW.

One clean ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` of that
commit, with the locked limits and testbench beside it and nothing copied
in, gave SIGNOFF PASS for ``cp_parser`` (28 checks passed) at 59.2 mW and
for ``cp_parser_eco``, the metal-only revision B (28 checks passed, 59.1
mW). Its exit status was not captured, and its log ends without make's
error line. Every project script in the recipe passed: scan shift and clock
slew on both revisions, and the layout check and four-state on revision A.
Four-state also passed on revision B's sources. The layout check was not
run on revision B's layout, which ``make check-layout`` cannot read.

``make release`` on that build, from the same clone, ran its two targets
``release-a`` and ``release-b`` one after the other and gave SIGNOFF PASS for
both (29 checks passed each). signoff/pending was empty. Run 30 wrote the
hand-off views of both revisions and read each back, and its pin orders of
both revisions equal the committed files, as those of runs 21 to 23 and 26
did. The commits after a6e1486 add only the run's record and documents, and
runs/signoff.csv holds the figures that run 30 recorded.

Power on the testbench's workload at TT, beside release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.2)
     - run 30 (release 1.3)
   * - power, revision A
     - 81.9 mW
     - 59.2 mW (limit 70.0)
   * - power, revision B
     - 82.2 mW
     - 59.1 mW (limit 70.0)
   * - memories' clock pins
     - 27.45 mW
     - 4.82 mW
   * - memories' fixed figure, data pins, leakage
     - 42.0, 0.21, 1.55 mW
     - 42.0, 0.21, 1.55 mW
   * - combinational logic, registers
     - 3.92, 3.45 mW
     - 3.97, 3.47 mW
   * - clock tree and gates, hold buffers
     - 3.12, 0.16 mW
     - 3.06, 0.12 mW
   * - setup at SS, hold at FF
     - +3.8 ps, +2.4 ps
     - +7.4 ps, +8.9 ps
   * - routed setup before the ECO stage, global route as written
     - -102.9 ps, -49.7 ps
     - +3.2 ps, +0.6 ps
   * - clock slew at SS, port-register skew
     - 51.9 ps, 47.3 ps
     - 58.1 ps, 55.7 ps
   * - hold buffers, cells, utilization
     - 2,421, 46,971, 58.3%
     - 2,235, 46,977, 58.4%
   * - IR drop, VDD and VSS
     - 2.11%, 1.99%
     - 1.35%, 1.26%

Changes after release 1.2:

* A clock gate is placed in front of each of the twelve memories. It is open
  in the cycles in which its memory is accessed (the register banks) or may
  be (a queue with an unread line or a fill under way), and open in
  ``test_mode``. An assertion in each wrapper fails when a memory sees
  ``ce_in`` in a cycle whose edge its gate stops, and ``make
  memory-gate-probe`` shows it failing on a broken enable.
* The tree stage places each memory gate and a leaf driver at its memory's
  pin edge and balances them with the registers. It copies a gate for a
  group of registers where its net would span more than 100 um (11 copies),
  and moves a register more than 20 um from its leaf driver to a nearer leaf
  of the same gate and depth (15 registers).
* Global routing estimates with 1.10 times the layers' capacitance and
  repairs setup a second time after its incremental reroute, so the routed
  layout reads within a few picoseconds of the global route (run 26: 53.2 ps
  below it).
* A spare group whose cells the legalizer spreads beyond its reach is put
  back at its planned rows in the rows' orientation, and the spare placement
  stops (FLW-0308) on any spare cell against its row's orientation.

Runs 27 to 29 came before the release. Run 27 (commit 1c252a7) signed off
both revisions but failed the layout check on one spare cell 5.1 um from its
group's point. Run 28 (commit 7a3fbe5) ended SIGNOFF FAIL on six spare cells
left against their rows' orientation and on 62.3 ps of clock slew at one
register 50.4 um from its leaf driver. Run 29 (commit ad60b77) built and
signed off revision A with both fixes.

Register clock gating, hold buffers traced to their cause, downsizing and a
shallower tree were left out of release 1.3, with their reasons in the
specification (Power). Queue 0's gate could save 1.2 mW more on an exact
enable that its read request cannot give in time.

Release 1.2
-----------

Release 1.2 is commit abb1245 (run 26, r12_spares.rst). It puts groups of
spare cells into revision A and builds revision B as a metal-only change on
them (specification, Spare cells and Revision B layout). One clean ``make
signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` of that commit with nothing
copied in exited 0. It gave SIGNOFF PASS for ``cp_parser`` (28 checks
passed) and for ``cp_parser_eco`` (28 checks passed, frozen with the base
layers included), and every project script passed on both revisions (scan
shift, clock slew, layout check, four-state). ``make release`` on that
build, from the same clone, gave SIGNOFF PASS for both (29 checks passed
each). The figures of run 26 are in its record.

Revision B, since release 1.2, touches metal and vias only (M1 to M7 and V1
to V6). It adds, moves, removes and resizes no cell, rewires 25 (7 of them
spares) and routes 19 nets again. M8, M9, V7 and V8, the base layers, the
clock tree but the new sink, the pins, the pin order and the outline are
held unchanged.

Changes after release 1.1:

* Spare groups are added: 41 groups (21 in the header loop's fence) of 13
  cells, 533 cells and 57.4 um2, 0.90% of the final cell area. They are
  placed after legal placement on grids of 35 um and 15 um (flow/spares.tcl,
  ``make spare-reach``) and checked by ``make check-floorplan`` and ``make
  check-layout``.
* Revision B maps ``FILL_EN`` onto the nearest free spares, cuts the enable
  pins from their tie cells, and routes again only the nets whose pins
  changed. Base layers, the clock tree, pins, pin order and outline are
  frozen, and M8, M9, V7 and V8 are held. The all-layer script is gone from
  this branch and stays in release 1.1's commit.
* The tree stage counts the port registers as sign-off does, 694 with the
  scan ports. Run 23's count of 679 left out
  ``queue[0].prefetch.release_register[3]``, which then set the
  port-register skew at 53.2 ps (run 24 reads 47.3 ps). The stage also reads
  ``clk``'s input slew without the doubled port load (43.0 ps where run 23's
  flow read 72.1 ps).
* The pre-routing of cut pin wires before the ECO router (commit 0a07fc6)
  went through its first full run in run 24. It routed 5 nets again, and the
  router reached 0 markers at its first attempt.
* The last ECO round gained its RVT step (commit 4a83d8f).

Runs 24 (commit 91a1dc4) and 25 (commit 4a83d8f) came before the release.
Run 24 ended SIGNOFF FAIL for both revisions on one hold path alone (-0.25
ps at FF), which commit 4a83d8f mended with one LVT-to-RVT swap in the ECO
stage's last round. Run 25 signed off revision A and stopped before revision
B was finished.

Release 1.1
-----------

Release 1.1 is commit 9e916b7 (run 23, r11_designed_tree.rst). It gave
SIGNOFF PASS for both revisions, every project script passed, and ``make
release-a`` and ``make release-b`` gave SIGNOFF PASS. Its revision B is an
all-layer change (7 cells added, 8 tie cells removed), and its figures are in
its record.

Release 1.0
-----------

Release 1.0 is commit 71f8919 (run 22, r10_release.rst). Its clock tree read
100 tree pins over the clock-path limit, worst 137.0 ps.

RTL changes since the freeze
----------------------------

The RTL was frozen at commit e362b9f at three compute rings
(``NUM_COMPUTE`` = 3, set by the sizing rule in r01_first_synthesis.rst).
It has since changed for reasons from reports and tests:

* The core reset reaches its flops through a registered copy in each unit,
  and data registers have no reset (commit 7efce11, from run 17's worst
  setup path, design review RR-1).
* The round-robin order takes a form that Icarus compiles, and the units'
  assertions wait for the synchronizer output (commit 0b97828).

The outline is fixed at the frozen die, 212.72 x 153.08 um.
