Runs 12 to 15: the frozen RTL to GDS, the ECO stage and a new clock tree
=========================================================================

Run 12 was ``make signoff FLOW_THREADS=8`` from a clean clone of commit
8a5b735. It placed the frozen RTL at +1.8 ps, as the landing checks of run 11
had, and was stopped after placement so that the fixes below could go into
a clean pass. Its placed database served the clock-tree work of run 15.

Run 13 tried the new ECO stage on run 09's routed database (the RTL before
the retiming), which was at hand. Repair on extracted parasitics took setup
from -698.8 ps to -161.5 ps by sizing, and hold from -89.4 ps to +10.0 ps
with 596 buffers. Its first detailed routing then stood at 948,812 markers
after 30% of the first iteration:

.. code-block:: text

   [INFO FLW-0501] routed: setup WNS -698.8 ps, TNS -59244.9 ps at the slow corner; hold WNS -89.4 ps ...
   [INFO FLW-0601] 14484 nets rerouted after repair
       Completing 30% with 948812 violations.

Extraction had run in the same session and had rewritten the routed wires.
With extraction in a process of its own the same step stood at 10,494
markers at 30%, the usual count for a first iteration. Cells that repair
left alone are now locked while the new and resized cells are legalized,
which cut the rerouted nets from 14,484 to 8,026. The run was stopped there
to leave memory to run 14 (the two routers needed 46 GB together), so the
ECO stage's detailed routing has not yet run to its end.

Run 14 is the first pass of the frozen RTL to GDS and the whole sign-off.
It was ``make signoff FLOW_THREADS=8`` from a clean clone of commit 14faec2,
with the power-grid stacks, scan port buffers, shift-mode resets and allowed
constant outputs of this round. The clone took commit 049d5bf while it was
routing, so that its ECO stage would extract in a process of its own; no
earlier stage's script changed with it.

============  ====================  ==========  ================================
stage         setup WNS, TNS (SS)   hold (FF)   other
============  ====================  ==========  ================================
place         -3.6 ps, -3.9 ps      -6.5 ps     17,647 um2, 57%
clock tree    -82.9 ps, -1,529 ps   -17.3 ps    3,113 hold buffers, 18,052 um2
global route  -507.0 ps, -45.9 ns   -64.4 ps    before repair, overflow removed
global route  -185.1 ps, -17.8 ns   -7.2 ps     after repair, 630 hold buffers
============  ====================  ==========  ================================

Its detailed routing converged slowly. Markers after each of the first
iterations were 30,485, 8,825, 7,809, 3,505, 2,863, 2,651, 2,432, 2,297,
2,156, 1,761, 1,575 and 1,407, where run 09 had 21,352, 5,523, 4,425,
1,230, 827, 578, 464, 379, 306, 272, 124 and 30 and reached none after 16.
Global-route usage was close to run 09's (32.7% against 30.7% over M2 to M7, no overflow). One difference is
the double-width, double-spacing rule on the 126 trunk nets, which run 09
did not have and which also covers the pin layers of the tree's buffers;
that cause is not yet confirmed.

The landing stopped run 14 in its thirteenth iteration of detailed routing,
so it left no routed database. Its ECO stage, the final layout, the whole
sign-off run, the scan shift simulation, the clock-slew script, the final
floorplan check and IR drop were not run, and no figures of the
frozen RTL past global routing exist yet. The landing checks of
commit 6f12f13 placed the same database again at -3.6 ps with 1.1% SLVT
cells, and its early sign-off and floorplan check passed.

Run 15 put the new clock-tree script (commit 0e1c011) on run 14's placed
database and stopped after global routing. The figures at the tree stage
come from the stage's own reports with placement parasitics, and those at
global routing from the saved database with global-routing parasitics after
the stage's repair, read in one session for both runs:

==========================  =====================  =====================
figure                      run 14 (old tree)      run 15 (new tree)
==========================  =====================  =====================
tree: setup WNS, TNS (SS)   -82.9 ps, -1,529 ps    -8.7 ps, -21 ps
tree: hold WNS (FF)         -17.3 ps               -1.2 ps
hold buffers at the tree    3,113                  2,409
worst slew in the tree      94.6 ps (a flop)       116.0 ps (a clone's input)
global route, before repair -507.0 ps, -45,905 ps  -259.2 ps, -11,111 ps
global route, after repair  -185.1 ps, -17,796 ps  -139.4 ps, -1,280 ps
==========================  =====================  =====================

The new script clones a buffer whose loads lie far apart at its own level,
sizes up buffers and clock gates instead of adding a split level, puts a
repeater on each trunk, delays or raises a gated branch toward the ungated
mean arrival, lets the clock cells inside the header-loop fence join it, and
keeps the tree FIRM after it is legalized. On run 12's placement the worst
register clock-pin slew at the slow corner fell from 94.0 ps to 51.5 ps
(none over 60 ps), the spread of clock arrivals at the registers from 121 ps
to 75 ps, and the hold buffers from 3,398 to 1,869. Inputs of some tree
cells stay over 60 ps, the worst 116 ps on a cloned buffer, which the
sign-off clock-pin measure does not read but a -clock_path limit would.

At global routing both trees lose most on nets whose routes are far longer
than their placement estimate. Run 15's worst path, from
``fetcher.tracker[4].next_lines[1]`` to ``fetcher.last_issue[3]``, passes an
AO21x1 that drives 31 fF at 405 ps of slew (172 ps of delay), and its
capture flop is clocked 102 ps ahead of its launch flop, on a branch two
buffers shallower. Run 14's worst ended on a clock gate's enable behind a
263 ps buffer-tree wire. Gate enables have less time than flops, because a
gate is clocked ahead of its registers by the depth of its branch. The next
tree work is the depth of the register branches, which the new script
balances per clock gate but not per leaf.

Run 15 is judged at global routing only. Its detailed routing was stopped
in its first iteration, to leave memory to run 14 (the two routers held 42
of the machine's 47 GB), and nothing past global routing is claimed.

.. image:: r05_global_routed.png

Run 14's database after global routing and its repair, with the cells as
placed and legalized (global routes are not drawn). The header-loop fence
sits in the middle band east of the fifth and sixth queues.
