Run 18 and its trials: run 17's misses by class
================================================

Run 17 ended with setup -223.8 ps at SS, hold -23.0 ps at FF, 10 clock pins
over 60 ps, a port register 64.9 ps from the mean arrival, 426 pins over the
slew limit and no ECO stage. This record takes those misses by class, with
the trials that judged each fix before run 18 and run 18 itself.

Run 18 is ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a clean
clone. It started at commit 0b97828 and its clock tree stopped on a region
check (below). The clone then took commit 3695d35, whose only change to a
stage before the tree is none, and make resumed at the clock tree from the
placed database of 0b97828. Detailed routing reached no marker in ten
iterations (18,362, 2,905, 2,338, 186, 67, 50, 21, 7, 7 and 0), against
seventeen in run 17. The ECO stage was in its detailed routing of 4,162
nets when this record was written, so run 18 has no final layout from it
yet. To read the routed layout in the meantime, a second clone of the same
commit took run 18's routed database and ran ``make build/flow/final.gds
FINISH_FROM=routed`` and the whole sign-off on it (``signoff run
signoff/cp_parser.toml -D flow_out=build/flow``, without ``--record``) at 4
threads. FINISH_FROM=routed is a shortcut for debugging, so these figures
are before the ECO stage's repair:

============  =======================  ============  ==================================
stage         setup WNS, TNS (SS)      hold (FF)     other
============  =======================  ============  ==================================
place         +9.3 ps, 0               -3.3 ps       17,648 um2, 57%
clock tree    -0.1 ps, -0.1 ps         +3.3 ps       3,766 hold buffers, mean arrival
                                                     564.5 ps (estimate)
global route  -221.7 ps, -46.8 ns      -47.9 ps      before repair; 29.9% usage, no
                                                     overflow
global route  -32.6 ps, -3.1 ns        +10.0 ps      after repair, 4,037 hold buffers
routed        -114.2 ps, -16.6 ns      -41.5 ps      extracted with the cuts' resistance
ECO repair    +0.3 ps                  +10.0 ps      on those parasitics, before its
                                                     routing; 84 slew buffers, 34 cells
                                                     resized, 28 hold buffers, 3 clock
                                                     drivers sized up
============  =======================  ============  ==================================

The sign-off of the routed layout ended:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        34 of 39 items passed
   OPEN  clocks       13 of 16 items passed
   FAIL  record       17 of 20 items passed
   SIGNOFF FAIL cp_parser (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

Equivalence, the RTL comparison, gate-level runs of the bench on both
netlists (24 of 24), crossings, LVS, routing, DRC, power (82.4 mW), IR drop,
bench, coverage and mutants passed on it. ``record`` failed because this run
was not made with ``--record`` and its figures differ from run 17's in
runs/signoff.csv (setup -114.2 ps against -223.8 ps, cell area 6,706.6 um2
against 6,354.3 um2, wire length 627,350 um against 657,750 um).

Setup: the reset distribution
-----------------------------

Run 17's worst path started at the second flop of the core reset
synchronizer, which drove every synchronous reset of the core through one
net of 2,706 loads:

.. code-block:: text

   Startpoint: core_reset.second_stage$_DFF_PN0_
   ...  ahb_slave.core_reset_n tree (2,706 loads)
        fetcher._7098_/Y (AO21x1_ASAP7_75t_L)  31.0 fF  409 ps slew
   Endpoint: fetcher.tracker[2].fill_count[8]$_SDFFE_PN0P_/D   slack -223.8 ps

Sizing would only hide one flop that reaches every corner of the die. Commit
7efce11 removes the reset from 3,117 bits that hold only data, addresses or
operands and are loaded under their own valid before use (the AXI capture
data, the window and staging data, the micro-engine and register-bus data
among them), and gives each core unit registered copies of the synchronized
reset (22 copies, placed among their loads). The specification's Clocks and
resets section gives the added cycle on both edges and the port gating, and
the reset lengths stay 16 ``clk`` and 4 ``hclk`` cycles. A review of the
change (design review RR-1) found assertions firing at the first edge from a
random start state, which commit 0b97828 fixes; the bench, coverage, mutants
and the four-state simulation pass on it.

==============================  ===================  ===================
figure                          run 17 (e362b9f)     run 18 (0b97828)
==============================  ===================  ===================
synchronizer output loads       2,699                30
largest reset-copy net          none                 294 (regs)
placement, setup (SS)           -3.6 ps              +9.3 ps
placement, hold (FF)            -6.5 ps              -3.3 ps
cell area placed                17,647 um2           17,648 um2
==============================  ===================  ===================

No worst path of run 18 starts at a reset flop. After global routing and
repair its worst path runs from ``header_loop.slot[0]``'s clock gate enable
(-32.6 ps, TNS -3.1 ns at SS). With placement estimates on the same
database, 9 endpoints miss, 8 of them from ``fetcher.capture_id[1]`` into
the queues' fill pointers (worst -24.8 ps) and one from
``regs.ring_size[18]`` into ``fetcher.tracker[5].next_lines[1]``; those two
groups are the next setup work.

Electrical
----------

Run 17's 426 slew misses at SS were on the routed database, which no repair
had seen: the ECO stage was left out, and every earlier repair worked
without margin on estimates. Commit 17a2d20 keeps 20% margins on slew and
capacitance at placement, the tree and global routing, and the ECO stage
repairs with its own 20% margins on extracted parasitics. Extraction in the
flow now gives the cuts the kit's via resistance, as the sign-off's
extraction does; the technology LEF gives them none.

Clock tree
----------

With the SDC limit of 60 ps on every clock path, scripts/clock_slew.tcl
read run 17's final layout at SS, TT and FF and failed:

.. code-block:: text

   limit func: 60.0 ps on the clock paths of clk
   mode func, corner slow: worst clock slew 200.4 ps at clkload95/A, 66 of 7201 pins over the limit
     clkload95/A                            200.4 ps over 60.0 ps
     clkload130/A                           178.9 ps over 60.0 ps
     clkbuf_clone_61/A                      126.9 ps over 60.0 ps
     clkbuf_1_1_0_fetcher.tracker[5].tracker_clock/A   126.0 ps over 60.0 ps

The 10 register pins that the sign-off counted at TT are over at every
corner (76.7 ps at SS, 74.7 ps at TT, 75.0 ps at FF): they sit on one leaf
of ``fetcher.tracker[5]``'s gated tree whose driver stood 30 um from its 13
registers, which themselves spread over 22 um. The slew there is set by
wire resistance, not by the corner. The tracker's registers spread over
236 um, as do those of four other trackers (190 to 270 um), so their gated
trees span the die. The dummy load at the top of the list stood 67 um from
its driver, and 14 of the tree builder's 147 dummy loads stood more than
20 um away.

The tree now clones a clock gate for each group of its registers when they
spread over more than 130 um, removes dummy loads more than 20 um from their
driver, moves leaf drivers to their registers, allows up to three trunk
repeaters, and clones buffers fed by a gate. Trials on run 17's placed
database (the RTL before the reset change):

==============================  =========  ==========  ==========  ==========
tree                            nets left  worst slew  setup, SS   hold bufs
                                over 42    (estimate)  after tree
==============================  =========  ==========  ==========  ==========
run 16                          49         148.2 ps    -15.4 ps    2,409
gates split by count (64)       3          stopped     -166.8 ps   stopped
gates split by spread, 2 rounds 25         93.7 ps     -42.9 ps    2,491
==============================  =========  ==========  ==========  ==========

Splitting the header loop's slot gates by count put their enables 167 ps
over the period, so gates are split by spread alone and the fenced ones stay
whole. The third trial read 13 of 7,265 tree pins over 60 ps at SS on
placement estimates, where run 17 read 66 on its final extraction.

Run 18 allowed three clone rounds. Its first start stopped when a clone
stood across the header-loop fence edge:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (1).
    clkbuf_clone_9
   [ERROR DPL-0033] detailed placement checks failed.

Commit 3695d35 settles clock cells against the fence before each
legalization of the tree's repair. The tree then left 19 nets over the
target, with a worst estimate of 171.4 ps at a clone's input, on a
balancing buffer whose six loads spread over 233 um, and the trunk at
129.2 ps with seven loads over 255 um. Clones placed at their groups'
centres spread their parent's net, so the third round made the parents
worse. Mean arrival grew to 564.5 ps, and the tree needed 3,766 hold
buffers and global routing 4,037 more. A trial of the tree builder's own
wire buffering (``-distance_between_buffers 60 -balance_levels
-dont_use_dummy_load``) read 460 ps at a slot tree's root and needed 6,374
hold buffers, and was dropped.

Three more trials on run 18's placed database left the flow's tree as it
is in run 18 and are not committed:

=================================  ==========  ==========  =========  ============
tree                               worst slew  setup, SS   hold bufs  mean arrival
                                   (estimate)  after tree             (estimate)
=================================  ==========  ==========  =========  ============
run 18                             171.4 ps    -0.1 ps     3,766      564.5 ps
no clones fed by the trunk,        166.7 ps    -2.4 ps     2,768      543.4 ps
two rounds
and a buffer halfway to each load  166.7 ps    -0.4 ps     3,415      564.8 ps
of an upper net at its largest
size
and no waiting in the later half   166.7 ps    -4.7 ps     3,647      581.9 ps
of 14 passes
=================================  ==========  ==========  =========  ============

In all three the worst pin is on ``clk_regs``, the tree builder's net from
the register root buffer (a BUFx12) to eight loads spread over 241 um, which
no repair move reached although the net is marked as a clock. Why the loop
passes over it is not yet found, and it is the first item of the next
round, together with the insertion delay, which grew from about 460 ps in
run 17 to 545 ps (the sign-off's mean arrival at SS in run 18).

The ECO stage now sizes up a clock driver whose pins read over 52 ps on the
extracted parasitics (15 drivers on run 17's routed layout).

Hold
----

Run 17's hold misses (-23.0 ps at FF, axi_rdata[4] to
fetcher.capture_data[4]) are on the routed database, which no hold repair
saw. On run 17's routed database the ECO stage's repair took hold from
-17.9 ps to +10.0 ps with 752 buffers. Run 18's larger tree skew raised the
hold buffers at the tree and global routing to 7,803, most of them ahead of
memory inputs, whose leaves arrive early.

The ECO stage
-------------

The ECO stage ran on run 17's routed database at 6 threads, beside other
work. Its repair on the extracted parasitics took setup from -223.8 ps to
-3.1 ps (95 cells resized, 20 pin swaps), repaired 357 slew and 4
capacitance misses (358 buffers, 85 cells resized) and hold as above, and
left 2,509 nets to reroute. The router then went through the whole die as
in a full routing: 15,926, 2,933, 2,206, 1,475, 1,320, 1,223 and 1,214
markers after seven iterations, at 10 to 50 minutes each. It was stopped
there, to leave the cores to run 18. The stage has still not reached its
end on any layout.

Not run or not met
------------------

* Run 18's ECO stage then rerouted its 4,162 nets to no marker in seven
  iterations (10,092, 720, 540, 38, 7, 7 and 0), and the run finished with
  its whole sign-off: SIGNOFF OPEN with 25 checks passed and slack, clocks
  and electrical open, setup -154.7 ps at SS (worst ``header_loop.loaded``
  into the slot data), hold -59.4 ps at FF (798 endpoints), 21 slew misses
  at SS, port skew 94.9 ps, register clock pins 37.8 ps at TT, power
  82.6 mW. Scan shift, four-state and the final floorplan check (SLVT 2.2%)
  passed, and the clock-slew script failed with 34 tree pins over at SS
  (worst 369.5 ps). The final layout is worse than its routed input on
  setup and slew, since the rerouted nets came out longer than the
  estimates that the ECO stage's repair used. The routed-layout figures
  below were read before the run finished.
* On run 18's routed layout, scripts/clock_slew.tcl fails at every corner
  in both modes: 34 of 7,353 tree pins over 60 ps at SS (26 at FF), worst
  274.3 ps at ``clkbuf_clone_70/A``. The register clock pins pass the
  sign-off's own bound (37.8 ps at TT, where run 17 read 74.7 ps), so the
  misses are on the inputs of the tree's own buffers.
* Port-register skew is 92.6 ps at SS against 58.8 ps, with 400 of 692 port
  registers over, where run 17 had 1. The worst are the header loop's reset
  copies, which count as port registers because ``test_mode`` passes the
  reset pin to them, and the header loop's gated trees, which arrive late.
  The tree's balancing works on clock gates against the ungated mean and
  does not bound the port registers' spread.
* Hold at FF misses at 1,260 endpoints on the routed layout (worst -41.5 ps,
  ``fetcher.capture_data[92]`` into a queue memory's write data), which the
  ECO stage's hold repair reached +10.0 ps on before its routing.
* One pin misses the slew limit at SS (328 ps at a scan input in the header
  loop), where run 17 had 426.
* The revision B ECO script has run only on run 17's layout. On the RTL
  with the reset copies, a synthesis shows eight tied-low pins in the header
  loop where the script's query expects the six of the all-ones decode, so
  it stops with FLW-0702 there; it needs an anchor that does not depend on
  the count.

On the same routed layout the scan shift simulation passed through all nine
chains, and the final floorplan check passed with no failure (SLVT 1,110 of
51,825 cells, 2.1%) once the second clone also held run 18's floorplan and
placed databases, which the check reads; its first two starts stopped on
the missing files.
