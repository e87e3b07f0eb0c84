Run 22: release 1.0
===================

Run 22 is ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 71f8919, with the locked limits beside it and an empty home
folder, started at 20:42 UTC on 25 December 2026 and left alone to its end.
Nothing was copied in: every database was built by the run, and the ECO
stage and its last round (flow/eco_vt.tcl) ran as the flow's own stages.
Commit 71f8919 holds the same flow scripts as commit 1e73e79; the commits
between them change run records, documents, signoff/pending and the
Makefile's copy of revision B's recorded figures only.

Revision A
----------

Every stage up to detailed routing repeated runs 19 and 21 exactly, and the
ECO stage repeated the trial of commit 1e73e79 on a copy of run 21's routed
layout (run record of runs 20 and 21, the ECO stage's last round):

============  =========================  ==============  ====================================
stage         setup WNS, TNS (SS)        hold (FF)       other
============  =========================  ==============  ====================================
place         +9.3 ps, 0                 -3.3 ps
clock tree    -1.6 ps, -1.6 ps           +9.7 ps         2,099 hold buffers; worst tree pin
                                                         139.6 ps (placement estimate)
global route  -137.9 ps, -2.31 ns        -6.7 ps         before repair
routed        -68.4 ps, -0.35 ns         -4.2 ps         extracted; 0 markers
ECO repair                                               75 slew misses: 87 buffers in 69
                                                         nets, 7 resized; 1 halfway buffer;
                                                         42 cells resized for setup (39 of
                                                         them in flavour); 656 hold buffers
                                                         at 10 ps; 1,543 nets to reroute
ECO routing                                              attempt 1 stopped on
                                                         ``header_loop.slot[1].data[68]/SE``
                                                         (DRT-1231, 4 nets of that cell
                                                         cleared); attempt 2 reached 0
                                                         markers in 7 iterations (3,675,
                                                         387, 307, 34, 11, 11, 0) in 20
                                                         minutes
ECO routed    +3.2 ps, 0                 -0.4 ps         the last round's own extraction
last round                                               0 cells to SLVT, 1 cell to LVT
final         +3.2 ps, 0                 +2.6 ps         flow extraction; 46,984 cells,
                                                         1,155 of them SLVT (2.5%)
============  =========================  ==============  ====================================

The whole sign-off ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 662 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its least margins (build/signoff/full/report.json of run 22):

* setup +3.2 ps at SS, from ``stream_ctrl.halted_saved[3]`` to
  ``header_loop.slot[0].info[3]`` (the path that missed by 2.3 ps in run
  21); +223.6 ps at TT and +257.3 ps at FF;
* hold +2.6 ps at FF, from ``fetcher.capture_data[12]`` to the write data
  of queue 0's memory (the path that missed by 1.0 ps in run 21); +15.5 ps
  at TT, +29.6 ps at SS;
* recovery +236.2 ps at SS, output setup +171.4 ps, output hold +28.5 ps;
* port-register skew 55.2 ps at SS against 58.8 ps (0 of 695 over), 40.7
  ps at TT, 35.1 ps at FF; register clock pins 40.1 ps at TT against 60 ps;
* static IR drop 2.11% on VDD and 1.99% on VSS, power 82.0 mW at TT on the
  workload run (an estimate on the memories' typical-only models);
* coverage 99.5% of lines and 98.5% of branches, mutants 26 of 30 and 19 of
  20, all by the design's own bench, which is what binds at a release.

The project's own checks on run 22's final layout: scan shift passes
through all nine chains, the four-state simulation passes (600 cycles) and
the final floorplan check has 0 failures. scripts/clock_slew.tcl fails as in
runs 19 and 21, since the tree is the same:

.. code-block:: text

   mode func, corner slow: worst clock slew 137.0 ps at clkbuf_clone_82/A, 100 of 7285 pins over the limit
   mode func, corner typical: worst clock slew 132.3 ps at clkbuf_clone_82/A, 76 of 7285 pins over the limit
   mode func, corner fast: worst clock slew 135.4 ps at clkbuf_clone_82/A, 71 of 7285 pins over the limit
   CLOCK-SLEW FAIL

That is the one row of signoff/pending.

Revision B
----------

``make signoff`` then built revision B from run 22's final layout. The
patched bench passed (16 of 16, before the ECO), and the ECO found its
anchors (eight enable pins of the all-ones decode, the CP_CTRL address
decode, the core reset branch), added 7 cells and removed the 8 tie cells,
with none moved or resized. The new enable flop joins scan chain 6 between
``regs.base_low[87]`` and ``regs.base_low[88]``. Its router reached no
marker at the first attempt, in four iterations (148, 13, 13, 0) and 16
minutes.

The header loop stays one cycle at 850 MHz on the flow's extraction
(build/revision_b/flow/reports/eco_revision_b_timing.txt): the offset
registers' own loop, ``header_loop.offset_select[3]`` to ``[1]``, has +65.3
ps at SS and the worst path into them (from ``stream_ctrl.clear_done``)
+17.2 ps. The paths through the new enable register have +637.0 ps (setup
into it), +65.6 ps (hold into it), +552.6 ps (setup from it into the
window) and +118.1 ps (hold from it). The count script read 7 cells added
and 8 removed (7 against the limit of 400), and scan shift passed through
all nine chains of revision B's netlist. The finishing stage read setup
+3.3 ps at SS and hold +2.6 ps at FF.

Revision B's sign-off (signoff/cp_parser_eco.toml, with ``--record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  slack        39 of 39 items passed, 228 s
   PASS  frozen       5 of 5 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 722 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cp_parser_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +3.3 ps at SS and hold +2.6 ps at FF, on revision A's two paths;
port-register skew 55.2 ps at SS. The goals: header rate 1.00 with
``FILL_EN`` set and over all-ones headers, 7 cells added and moved against
400, the die at 32,563 um2, the clock at 1.176 ns. The frozen table reads
no change to the clock tree, the pins, the pin order or the outline, and
equivalence proves all 451 outputs and 5,640 registers equal to the
resynthesized revision B RTL. Power reads 82.4 mW, IR drop 2.11% and 1.99%.
Lock is not applicable inside the patched copy, which has no lock beside
it; revision A's run compares the same limits.

``make signoff`` exits with an error, since the clock-slew script failed;
every other step of it passed.

Release runs
------------

Both levels passed, so each configuration was run again with
``--release`` on run 22's build folder, in the clone of commit 71f8919,
each into its own folder:

.. code-block:: text

   signoff run signoff/cp_parser.toml -D flow_out=build/flow --release -j 4 \
     --out build/signoff/release
   (cd build/revision_b/src && signoff run signoff/cp_parser_eco.toml -j 8 \
     -D revision_a=<run 22>/build/flow -D revision_b=<run 22>/build/revision_b \
     --release --out <run 22>/build/revision_b/signoff/release)

Revision A's ended:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the record check compares the measured figures with
runs/signoff.csv (as written by run 22's ``--record``), and coverage and
mutants count the design's own bench alone; both passed. The project's own
row in signoff/pending (clock slew) is not one of sign-off's checks and did
not hold the release.

Revision B's ended:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cp_parser_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Hand-off views and pin orders
-----------------------------

``make views`` (FLOW_THREADS=3) wrote the views of revision A from
build/flow and, with ``FLOW_OUT=build/revision_b/flow``, those of revision
B, in run 22's clone: GDS, LEF abstract (798 pins, 13 obstructions),
Liberty models at SS, TT and FF (1,114 arc sets each, each corner in its own
session, from the SDC without ``set_driving_cell``), the final netlist
(121,596 instances with the physical cells), SPEF per corner and the SDC
per mode. Every read-back check passed for both revisions. The views are
not committed. ``make pin-order`` on each revision's final layout wrote
doc/pin_order_rb.csv (100 pins, east edge) and doc/pin_order_me.csv (267
pins, south edge) equal to the committed files.

Not run or not met
------------------

* The clock-slew script fails on 100 tree pins, worst 137.0 ps at SS; the
  row stays in signoff/pending with its four attempts. ``make signoff``
  exits with an error for it alone. The clock-tree levels of commit e05f776
  stay off (``CLOCK_LEVELS`` = 0); they took a trial to 14 pins and have had
  no full run.
* The least margins are thin: setup +3.2 ps at SS and hold +2.6 ps at FF,
  each on one path. The last round's 2 ps margin is what holds them; a
  change to any stage before it moves them.
* The ECO router stopped once more on a pin without an access point
  (DRT-1231) on a net that the ECO did not change; the retry went on. The
  cause was not looked into.
* The memories have typical views only, so the memory paths in every
  corner, the power and the IR drop are estimates (sign-off notes).

The picture runs/r10_final.png is run 22's final layout of revision A, as
flow/picture.tcl wrote it at the end of the flow, scaled to half its size.
