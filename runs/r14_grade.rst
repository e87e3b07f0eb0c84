Runs 31 to 33: the 1.0 GHz grade, first attempts
================================================

Release 1.4 adds a 1.0 GHz speed grade of revision A in the product's
outline and pin plan (specification, Speed grades). Its limits are locked
beside the product's, with the core clock at 1.000 ns and the port budgets
at the same shares of the period. The product itself is unchanged: every
setting below that the grade needs is off at 850 MHz, and the 850 MHz
constraints write out identical to release 1.3's.

Timing budget
-------------

Release 1.3's final layout (run 30), re-timed at 1.000 ns with its own
extracted parasitics at SS and the grade's constraints, fails setup on 803
endpoints, worst -168.6 ps and TNS -44.5 ns, and keeps every port group and
every hold check. The specification's Speed grades section sorts the
endpoints into thirteen families and gives the header loop's budget by
stage. The worst are ``regs.address`` to the banks' ``ce_in`` (-168.6 ps),
the predicate state to the trackers (-161.0 ps), the clock-gate enables
(14 of 39 gates, -158.4 ps) and ``header_loop.loaded`` to the data
registers (246 endpoints, -150.9 ps). Every family is made of single-drive
LVT gates with slews up to 235 ps, which the 850 MHz flow had no reason to
size, so the first attempt builds the same RTL with the flow set for the
shorter period.

The design review of the plan (doc/design_review.rst, SG-1 to SG-11) found
four serious faults before any layout was built. The offset loop's budget
needed more than the named measures (SG-1). The gate enables have about 200
ps less than a register path from the same flop, because each gate's clock
pin lies above its gated tree (SG-4). The five first flops of scan chains on
the header loop's gated trees arrive 52 to 56 ps after the mean against the
grade's 50 ps (SG-6). An RTL change would rebuild both products (SG-8).

Tree trials on run 30's placement
---------------------------------

The tree stage was run alone, up to its timing repair, on run 30's placed
database with the grade's constraints, and judged with placement
parasitics at SS. Port registers are counted as the stage counts them, the
mean over every register of ``clk``:

=========================================== ============== ============ ==============
tree                                        port registers over +50 ps  worst gate ENA
=========================================== ============== ============ ==============
product's tree                              +60.5/-59.1    5            -284.1 ps
gated trees without their root buffer       +66.1/-59.5    131          -275.6 ps
chain ends at the mean, target 25 ps        +46.2/-32.0    0            -280.4 ps
=========================================== ============== ============ ==============

A gate that drives its tree's second level itself is slower than the root
buffer it replaces, so the first change made the gated registers later and
was dropped. The late port registers were the chains' first flops, because
the chains visit the leaves from the latest to the earliest, so each chain
now starts and ends on the leaf nearest the mean (``SCAN_ENDS_AT_MEAN``),
and early port leaves are delayed from 25 ps (``PORT_SKEW_TARGET``). Moving
single late registers to an earlier driver of their tree was tried too and
made the worst late register 61.4 ps, because every leaf of those gated
trees arrives late by about the same.

Run 31: the same RTL, flow set for 1.0 ns
-----------------------------------------

Run 31 builds commit c79f648 with synthesis mapped for 850 ps and setup
repair on every failing endpoint (flow/grade_1ghz.mk), at 8 threads to
placement and 7 after. Its placement took flow/spares.tcl from commit
59fa580, and its second global route flow/groute.tcl from commit 45e667b
with ``GROUTE_REPAIR_MOVES`` set to sizeup, swap and vt_swap. Synthesis gave 39,031 cells against run 30's
38,901. Placement repaired -684.1 ps on 1,750 endpoints to -2.6 ps, with
1,049 of its 1,502 resized cells changed to SLVT, and read -39.1 ps after
legalization (TNS -0.99 ns, 17,733 um2 at 57%).

Placement stopped twice before that on the spare groups (DPL-0033). A
group that the legalizer spreads is put back at its planned rows, and
spare40's point lay in a 2 um strip of rows between two memories, where
its rows covered the end caps. A put-back row now slides along its row to
a clear span, or, where none is in reach, each cell takes the free spot
nearest the point (FLW-0309, commit 59fa580). The product's run 30 put
back spare39 clear of any tap, which neither change touches.

The tree stage's repair took the gate enables from -231.0 ps to -28.4 ps
(TNS -76 ps) with 1,790 hold buffers, but the AXI capture gate, raised a
level onto a net whose driver stood 109 um away, read 80.4 ps of clock
slew. Global routing then stopped in its first setup repair:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (131, 14) usage=65535 limit=3400

The incremental router's edge usage wrapped below zero while repair removed
buffers, so the grade repairs at global routing without removing them
(``GROUTE_REPAIR_MOVES``). Run again so, global routing read -145.0 ps
(TNS -32.3 ns) and -147.9 ps after its first repair, with the slot gates'
enables still the worst.

Run 32: gate enables timed from placement
-----------------------------------------

Run 32 places with commit 59fa580, which times each gate's enable against
a clock 150 ps early at placement (``GATE_CLOCK_EARLY``), and builds the tree
and global route with commit 45e667b, which also counts a net's driver in
the raise span (``CLOCK_RAISE_SPAN_DRIVER``). The ideal latency on the gate
pins reached their registers too, so placement read -154 ps of hold from
gated registers and repaired paths into them 150 ps short. Commit 660cb0a
sets the registers' own latency back to zero, which run 32 does not have.

The tree stage started from -117.0 ps on 341 endpoints, against run 31's
-231.0 ps on 659, and ended at -8.3 ps (TNS -19.5 ps) with 1,816 hold
buffers. The capture gate's clock pin read 61.5 ps, still above the 60 ps
that the tree is built to. Global routing read -182.8 ps, -65.7 ps after
its first repair, and -271.5 ps once legalization and the incremental
router had moved the repaired cells, then -168.9 ps (TNS -2.2 ns, 57
endpoints) after the second:

=========================================== ======= ======== ========
family at global route                      ends    worst    TNS
=========================================== ======= ======== ========
``header_loop.offset`` to queue 4's read    14      -168.9   -1.20
``header_loop.loaded`` to ``buffer_left``   38      -59.1    -0.91
clock-gate enables (tracker 0's copies)     3       -36.2    -0.08
``fetcher.selected`` to ``last_issue``      2       -2.5     -0.00
=========================================== ======= ======== ========

The worst path runs from the header loop in the die's centre to queue 4's
read register at its west edge, and loses 214.5 ps in one INVx8 behind a
44.6 fF wire. Sizing alone cannot mend that, so the grade's repair at
global routing may insert buffers again (commit a4d01b4).

.. image:: r14_run32_groute.png
   :width: 100%
   :alt: run 32 after global routing, spare groups ringed

Run 32 was not routed in detail, because it did not meet timing closely
enough at global route.

Run 33: the latency held to the gates, buffering at global route
----------------------------------------------------------------

Run 33 builds commit a4d01b4 from synthesis at 8 threads: run 32's settings
with the gate latency held to the gates' own pins (commit 660cb0a) and
buffer insertion back in the global route's repair. Placement read -23.3 ps
(TNS -0.13 ns) and -4.0 ps of hold, the best legal placement of the three.
The tree stage started from -131.2 ps on 595 endpoints and ended at -37.3
ps (TNS -61.4 ps) with 1,817 hold buffers, the worst again a slot gate's
enable. The capture gate's clock pin still read 61.5 ps: its raise passed
the span rule at 93 um with the driver counted, while the pin stood 91 um
from the driver, so the rule bounds the wrong distance. Global routing read
-166.1 ps before repair (TNS -41.6 ns on 925 endpoints). Each of its two
repair passes ended near -48 ps (-49.3 and -47.3 ps), and each time
legalization and the incremental router undid it, to -118.3 ps and then
-194.1 ps (TNS -15.3 ns on 593 endpoints) as written. Run 32 did the same
(-65.7 ps to -271.5 ps). The paths that the legalization breaks cross the
die from the header loop and the fetcher to the queues and trackers:

=========================================== ======= ======== ========
family at run 33's global route             ends    worst    TNS
=========================================== ======= ======== ========
header loop to queue 0's read state         81      -194.1   -3.67
``fetcher.selected_lines`` to tracker 2     16      -188.6   -2.05
clock-gate enables (slot gate 0 first)      7       -102.4   -0.39
predicate state to the fetcher              2       -79.0    -0.13
splitter write to bank 4's ``ce_in``        5       -72.5    -0.22
``header_loop.loaded`` to data registers    361     -67.6    -6.79
header loop to the packer's data            72      -38.0    -1.51
AXI capture to the queue fill pointers      45      -35.0    -0.53
queue release to the trackers               3       -26.4    -0.05
ring registers to the fetcher               1       -0.2     -0.00
=========================================== ======= ======== ========

Runs 31 to 33 against run 30
----------------------------

====================================== ========== ========== ========== ==========
figure                                 run 30     run 31     run 32     run 33
====================================== ========== ========== ========== ==========
clock period                           1.176 ns   1.000 ns   1.000 ns   1.000 ns
placement, before repair               -542.3 ps  -684.1 ps  -684.1 ps  -684.1 ps
placement, legal                       -7.3 ps    -39.1 ps   -34.2 ps   -23.3 ps
placement, TNS                         -0.02 ns   -0.99 ns   -3.91 ns   -0.13 ns
tree stage, before repair              n/a        -231.0 ps  -117.0 ps  -131.2 ps
tree stage                             +4.5 ps    -28.4 ps   -8.3 ps    -37.3 ps
hold buffers of the tree stage         1,996      1,790      1,816      1,817
tree stage's worst clock slew          54.7 ps    80.4 ps    61.5 ps    61.5 ps
global route, before repair            -110.5 ps  -145.0 ps  -182.8 ps  -166.1 ps
global route, after its repair passes  +0.6 ps    -147.9 ps  -168.9 ps  -194.1 ps
global route, TNS as written           0          -13.9 ns   -2.2 ns    -15.3 ns
====================================== ========== ========== ========== ==========

Synthesis gave 38,901 cells in run 30 and 39,031 in the grade's runs.
Run 31's global-route figure is after its first repair pass.

The tree and global-route figures are the flow's own estimates at SS
(placement parasitics, then the global route's), not sign-off's.

The product through placement
-----------------------------

``make check`` of commit e4be46b in a clean clone at 6 threads passed
(exit status 0, captured). The product's placement read -7.3 ps (TNS -15.1
ps) and -3.7 ps of hold, put spare39 back and placed 42 groups, as run 30
did, and ``signoff run --early`` and the floorplan check passed.

What failed or went unchecked
-----------------------------

* No attempt reached detailed routing, so the grade has no routed figure,
  no sign-off run and none of the project's scripts on its layout. Its best
  global route is run 32's, -168.9 ps (TNS -2.2 ns).
* Run 31's global route was stopped in its second repair pass, to free
  the cores for run 33, so its last figure is the first pass's.
* Port-register skew and clock slew of runs 31 and 32 were read by the
  flow's estimates only. The capture gate's clock pin stays above 60 ps in
  both.
* Run 32's placement carried the gate latency into the gated registers.
* No RTL change has been made for the grade. The offset loop's paths to the
  queues and from ``header_loop.loaded`` remain the families that the
  budget names for one (specification, Header loop at 1.0 GHz).

Next
----

* The raise rule bounds the distance from a net's driver to the raised
  gate's clock pin by the reach of one tree buffer at SS (``make
  clock-reach``), since the span of a box held the capture gate 91 um away.
* The slot gates' enables carry the late shift decision into a gate whose
  clock pin is 120 ps early, and they stay the worst path of the tree stage
  in all three runs. Splitting those gates by their leaves, or an RTL form
  whose gate opens on the registered valid flags and whose data registers
  hold by a multiplexer on the shift decision, is the next measure. The
  second changes the RTL of both grades and rebuilds the product and
  revision B.
* Legalization after each global-route repair breaks the long paths from
  the header loop and the fetcher to the queues and trackers (runs 32 and
  33). Repair on legal positions, or with the cells that it touched on
  those paths held in place, comes before any other setting at that stage.
* Once a global route is within a few tens of picoseconds, the grade is
  routed in detail, goes through the ECO stage and is signed off with
  ``make grade-1ghz``, beside one clean ``make signoff`` of the product
  from the same commit.
