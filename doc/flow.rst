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

ECO stage
---------

The ECO stage extracts the routed layout in a process of its own and repairs
slew, setup and hold on those parasitics with the clock tree left as routed.
A load that is still over the slew limit on the extracted parasitics is
buffered halfway. Only new and resized cells are legalized, and their nets
are rerouted in a process of its own.

Before that router starts, nets whose routed wire ends on one of their own
pins are routed again. When the router still stops on a pin without an
access point, the nets of that pin's cell lose their wires and the router
runs again, up to four times. After that, flow/eco_reroute.tcl routes the
whole legalized layout again from its guides.

Last ECO round
--------------

The last round (flow/eco_vt.tcl) extracts the ECO layout and mends the paths
that still miss by changing the flavour of cells alone:

* LVT to SLVT for setup,
* SLVT to LVT and then LVT to RVT (inverters and buffers) for hold.

``FINISH_FROM=routed`` takes the final layout from the routed database and
leaves out both the ECO stage and its last round. It is for debugging only.

Revision B
----------

Revision B is built by ``make revision-b``, which ``make signoff`` runs
after revision A's own checks. The patch eco/revision_b.patch is applied to
a copy of the sources, and flow/eco_revision_b.tcl rewires spare cells of
revision A's final layout in metal, which leaves revision A's flow folder as
it is. Finishing then runs with ``FINISH_FROM=eco_revision_b``.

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
