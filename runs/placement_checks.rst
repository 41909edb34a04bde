Placement and floorplan checks on bad inputs
============================================

Two checks stand between the flow and a wasted run. The global placement hook
(``flow/scripts/check_global_place.tcl``) stops the flow on a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or a supply pin on
no net. ``scripts/check_floorplan.tcl`` holds a placed level and its flow
settings to the floorplan and scan targets. We fed each a bad input once, on the
placed tile (``3_place.odb`` and ``3_3_place_gp.odb`` of the base variant) and on
a trial top, to see that it fails with a message that names the cause.

Floorplan check
---------------

A copy of the tile's ``config.mk`` with ``MAX_ROUTING_LAYER = Metal5`` and
``RAST_SCAN_SIDE = east`` failed on the settings alone::

   FLOORPLAN FAULT (tile): MAX_ROUTING_LAYER is 'Metal5', the floorplan needs 'Metal4'
   FLOORPLAN FAULT (tile): RAST_SCAN_SIDE is 'east', the floorplan needs 'west'
   FLOORPLAN CHECK FAILED: tile, 2 faults

A copy of the placed tile with ``res_valid`` moved to the west edge by
``place_pin`` failed on the layout::

   FLOORPLAN FAULT (tile): pin res_valid is on the west edge, the floorplan puts it east
   FLOORPLAN CHECK FAILED: tile, 1 faults

The unchanged tile passed::

   tile: 60.3% of the free core area holds cells
   tile: scan chain 0 holds 1667 flops
   tile: scan chain 1 holds 1667 flops
   FLOORPLAN CHECK PASSED: tile (settings, pin sides, utilization, macro orientation, scan chains)

The first version of the chain trace followed the last load it found on a net,
so it left a chain at the first functional buffer on a flop's output and
reported both chains broken after 153 and 6 flops. It now searches every branch
through buffers and fails only where a chain branches, repeats a flop or never
reaches its ``scan_out`` pin.

Global placement check
----------------------

The hook was run by hand on the tile's ``3_3_place_gp.odb`` with the committed
SDC and with two damaged copies, and on a trial top's with one macro turned
and unhooked.

==========================================================  =========================================================
input                                                        result
==========================================================  =========================================================
committed ``rast_tile.sdc``                                  clean
``set_false_path -from [get_ports res_releese]`` added       ``constraint matches nothing: get_ports res_releese``
output delays on ``res_row``, ``res_valid`` etc. removed     ``check_setup`` reports 131 unconstrained endpoints
head SRAM unfixed, turned to R180, ``VDDARRAY!`` unhooked    not fixed, R180, overlaps a piece SRAM, supply on no net
==========================================================  =========================================================

The first version read the SDC again in the placement session. That missed the
removed output delays, because the flow's own copy of the SDC had already set
them, so the constraints are now judged in a fresh OpenROAD session on a
snapshot of the database.

Not checked
-----------

- On the placed top the keep-out, tile channels, pin sides and macro
  orientation passed, and the scan chains failed (see the trial placement
  record). Routing in the keep-out can be judged only once the top is routed.
- A chain that ends on a synchronizer's first stage is avoided by name in
  ``scan_stitch.tcl`` and is not checked here.
