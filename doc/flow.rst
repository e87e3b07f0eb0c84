Flow
====

The block is built flat from the RTL to GDS by make, with one Yosys or
OpenROAD script per stage in flow/. Because the design is flat, timing
across a hierarchy does not apply. Each stage reads the database of the
stage before it and writes its own into the flow folder (``FLOW_OUT``,
build/flow by default).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - script
     - result
   * - synthesis
     - ``synth``
     - flow/synth.tcl
     - synth.v
   * - floorplan
     - ``floorplan``
     - flow/floorplan.tcl
     - floorplan.odb
   * - power grid
     - ``pdn``
     - flow/pdn.tcl
     - pdn.odb
   * - placement, spare groups last
     - ``place``
     - flow/place.tcl, flow/spares.tcl
     - placed.odb
   * - clock tree
     - ``cts``
     - flow/cts.tcl
     - cts.odb
   * - global routing
     - ``groute``
     - flow/groute.tcl
     - global_routed.odb
   * - detailed routing
     - ``route``
     - flow/route.tcl
     - routed.odb
   * - clock ECO round
     -
     - flow/eco_clock.tcl, flow/extract.tcl, flow/eco_route.tcl
     - eco_clock.odb
   * - ECO stage
     - ``eco``
     - flow/eco.tcl, flow/extract.tcl, flow/eco_route.tcl,
       flow/eco_reroute.tcl
     - eco.odb
   * - last ECO round
     -
     - flow/eco_vt.tcl
     - eco_vt.odb
   * - finishing
     - ``finish``
     - flow/finish.tcl, flow/gds.py
     - final.gds

Clock ECO round
---------------

The tree stage judges clock nets and port-register arrivals on estimates.
The clock round (flow/eco_clock.tcl) extracts the routed layout in a process
of its own and mends two kinds of clock miss on the routed wires, before the
ECO stage's repair, so that the repair times the clock as it stays:

* a clock net whose slew at a load is over ``CLOCK_ECO_SLEW`` (57 ps at SS,
  against 60) has its driver moved to the middle of its loads, when that
  brings the farthest load at least ``CLOCK_ECO_GAIN`` (10 um) nearer.
  Where that middle lies on a memory, the loads split at the memory's
  middle line, across or along it. Each group's buffer stands at the
  group's middle or at one of its loads, off the memories, whichever gives
  the smallest sum of the squares of its distance from the feeding buffer
  and of its reach to the farthest load; the split with the smaller of the
  two groups' larger sums is taken. The driver moves to the spot of the
  group nearer to it, and a copy of it (``<driver>_split`` on net
  ``<net>_split``), fed from the same net, to the spot of the other,
* a register on a port path that arrives more than ``CLOCK_ECO_PORT_LATE``
  (50 ps) after the mean arrival of all registers loses the nearest buffer
  of its clock path that drives one clock buffer alone.

Every other cell is locked while the moved drivers and the copies are
legalized, and the changed nets are rerouted in a process of their own, as
in the ECO stage.

ECO stage
---------

The ECO stage extracts the clock round's layout in a process of its own and
repairs slew, setup and hold on those parasitics with the clock tree left as
routed. A load that is still over the slew limit on the extracted
parasitics is buffered halfway. Only new and resized cells are legalized,
and their nets are rerouted in a process of their own.

Before that router starts, nets whose routed wire ends on one of their own
pins are routed again. When the router still stops on a pin without an
access point, the nets of that pin's cell lose their wires and the router
runs again, up to four times. After that, flow/eco_reroute.tcl routes the
whole legalized layout again from its guides.

Last ECO round
--------------

The last round (flow/eco_vt.tcl) extracts the ECO stage's layout and mends the paths
that still miss by changing the flavour of cells alone:

* LVT to SLVT for setup,
* SLVT to LVT and then LVT to RVT (inverters and buffers) for hold.

``FINISH_FROM=routed`` takes the final layout from the routed database and
leaves out the clock round, the ECO stage and its last round. It is for
debugging only.

Revision B
----------

Revision B is built by ``make revision-b``, which ``make signoff`` runs
after revision A's own checks. The patch eco/revision_b.patch is applied to
a copy of the sources, and flow/eco_revision_b.tcl rewires spare cells of
revision A's final layout in metal, which leaves revision A's flow folder as
it is. Finishing then runs with ``FINISH_FROM=eco_revision_b``. The layout
check reads revision B's final layout with revision A's floorplan,
placement, spare plan and scan exclusions (``FLOORPLAN_CHECK_BASE``), and
counts the spares that the ECO wired in as in use
(``FLOORPLAN_CHECK_SPARES_IN_USE``). The four-state simulation runs on the
patched copy of the sources (``SOURCE_DIR``).
``make signoff`` runs ``make -k revision-b``, so that each of revision B's
checks runs even when another fails.

Speed grades
------------

The 1.0 GHz grade of revision A is built by ``make grade-1ghz`` into
build/grade_1ghz. It runs the same stage rules with ``SPEED_GRADE=1ghz``,
which selects the grade's period and port budgets in
constraints/speed_grade.sdc for both modes and includes flow/grade_1ghz.mk
after the product's settings, and with design_1ghz.json, which differs from
design.json in the core clock alone and is generated from it (``make
grade-design`` compares the two in ``make check``). ``make grade-early``,
also part of ``make check``, holds the grade's constraints in both modes to
its limits by ``signoff run --early`` on the product's placed database,
whose netlist is the grade's. The target then runs ``signoff run signoff/cp_parser_1ghz.toml``
and the project's scripts (scan shift, clock slew, layout check,
four-state) on the grade's layout. ``make grade-1ghz-release`` and ``make
grade-1ghz-views`` judge it for release and write its views and pin orders.

A release run
-------------

A release is judged from a clean clone with the locked limits beside it,
an empty HOME and the build folder empty, at a pinned thread count, and
make's exit status is captured in the run's log:

.. code-block:: sh

   make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record; echo "make signoff exit status $?"

The grade's run is ``make grade-1ghz`` with its own pinned count, alone or
beside the product's run where the two counts fit the machine.

Hand-off views
--------------

Hand-off views come from ``make views`` and pin orders from ``make
pin-order``. Both read the final layout of the flow folder as it stands, so
the finished folder of another revision is not rebuilt. The views are
written to the views folder (``VIEWS_DIR``) and read back by
flow/views_check.tcl.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - cp_parser.gds
   * - netlist
     - cp_parser.v
   * - abstract, every occupied layer blocked
     - cp_parser.lef
   * - parasitics, the one extraction copied under each corner's name
     - cp_parser_ss.spef, cp_parser_tt.spef, cp_parser_ff.spef
   * - constraints by mode
     - cp_parser_func.sdc, cp_parser_shift.sdc
   * - timing models
     - cp_parser_ss.lib, cp_parser_tt.lib, cp_parser_ff.lib

The pin orders are doc/pin_order_rb.csv and doc/pin_order_me.csv, first
generated from run 19's final layout.
