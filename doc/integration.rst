Flageolet-RAST integration notes
================================

``rast_top`` is handed to chip integration as one hard block of
4,196.16 x 2,196.18 um. It contains ``NUM_ENGINES`` = 4 hardened copies of
``rast_tile`` and fourteen SRAMs, and it needs two clocks, two resets, a supply
fed at the ends of its TopMetal1 straps on the north and south edges, and the
scan pins. The chip reads ``NUM_ENGINES`` from the CONFIG register.

Where the figures come from
---------------------------

The figures below were measured on the ``lead`` databases, which do not pass
sign-off yet (see Open items). Each one names its run:

* ``top-lead-signoff2``, the sign-off run of the top after one repair round
  (commit 078d675),
* ``tile-lead-eco``, the sign-off run of the tile (commit b62369f, SIGNOFF
  PASS),
* ``handoff-lead``, ``make handoff FLOW_VARIANT=lead`` on those two runs, with
  the loop report ``loop-lead``.

Later tops, ``top-cl6`` (sign-off run ``top-cl6-signoff``, commit 97de896)
and the clean run ``clean-c0fb34c`` (commit c0fb34c), have their own
floorplan of the piece SRAMs; the open items of the latest are listed below.
The views and figures of the sections between were not taken again from
them, since the hand-off is to come from a run that signs off.

The outline, the keep-out, the grid's layers and pitches, the budgets and the
reset lengths are fixed. Every measured figure (slacks, drops, insertion
delays, pin positions, densities, chain lengths) will be taken again from the
final clean run, and this page updated with that run's names.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
databases and the two sign-off runs, and reads each one back
(``make handoff-check``). ``MANIFEST.txt`` lists every file with its size, its
sha256 and the commit it was built from. Nothing is copied until both sign-off
runs are shown to have read the databases, the GDS, the tile's views and the
top's SDC exactly as they are.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``rast_top/rast_top.gds``
     - the top with the tiles and SRAMs merged in
   * - ``rast_top/rast_top.lef``
     - abstract with pins, supply pins and obstructions, the keep-out left
       open on Metal1 to Metal5
   * - ``rast_top/rast_top.v``, ``rast_top.pg.v``
     - gate netlist (tiles as instances), and the same with VDD and VSS
   * - ``rast_top/rast_top_{slow,fast}.spef``
     - sign-off's extraction at each corner
   * - ``rast_top/rast_top_{func,shift}_{slow,fast}.sdc``
     - the constraints of each mode as sign-off timed them, one file a corner
   * - ``rast_top/rast_top_{func,shift}_{slow,fast}.lib``
     - timing view of each mode and corner
   * - ``rast_top/rast_top_clocks.tsv``
     - mean clock arrival at the registers, each mode, corner and clock
   * - ``rast_tile/rast_tile.{gds,lef,v,pg.v}``
     - the tile's layout, abstract and netlists
   * - ``rast_tile/rast_tile_{slow,typ,fast}.lib``, ``rast_tile_{slow,fast}.spef``
     - the tile's timing views (those the top was built and signed off with)
       and its extraction
   * - ``loop_report.txt``
     - the accumulate loop of each tile instance at the top's clock arrival

Outline and pins
----------------

The outline is 4,196.16 x 2,196.18 um with its origin at the south-west
corner. The GDS's bounding box equals the LEF's SIZE (``handoff-lead``). Every
signal pin is a 0.2 x 0.72 um rectangle at the edge, on Metal3 on the west and
east edges and on Metal2 on the south edge. The north edge has no signal pin.
Positions are the pin centres along the edge, from the south-west corner
(``handoff-lead``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 24 26

   * - interface
     - edge
     - layer
     - position (um)
     - ports
   * - sample input
     - west
     - Metal3
     - y 798.4 to 831.2
     - ``smp_*`` (40)
   * - readout
     - east
     - Metal3
     - y 821.1 to 1,389.8
     - ``rd_*`` (79)
   * - core clock
     - south
     - Metal2
     - x 2,078.9
     - ``clk``
   * - core reset and test
     - south
     - Metal2
     - x 249.1 to 731.0
     - ``rst_n``, ``scan_en``, ``test_mode``
   * - register port
     - south
     - Metal2
     - x 241.4 to 3,120.5
     - ``reg_*`` (75), ``reg_clk`` at x 2,825.8
   * - scan
     - south
     - Metal2
     - x 240.5 to 3,312.5
     - ``scan_in``, ``scan_out`` (13 each)

The south pins are placed by the flow anywhere between 40 um east of the
keep-out and 40 um short of the east edge, so their order is not grouped by
interface and may move in the final run. ``reg_wdata`` spreads over most of that
band (x 241.4 to 2,937.1).

Keep-out
--------

The process monitor's keep-out is the 200 x 200 um square at the south-west
corner (specification, section Floorplan). The block has no cell, pin or
Metal1 to Metal5 shape there (``scripts/check_keepout.py`` on the GDS of
``handoff-lead``), and its LEF obstructs Metal1 to Metal5 only outside it, so the monitor can be placed there and wired on Metal1 to Metal5.
Its wiring leaves the corner to the west or south. The block's TopMetal1 and
TopMetal2 straps pass over the square without vias to the layers below, and the
LEF obstructs both TopMetal layers over the whole outline. The monitor's own
wiring must therefore stay below TopMetal1.

Note that the monitor overlaps the block's outline, so the chip's placer must
accept this one overlap.

Power
-----

The block has one supply pair, VDD and VSS. The SRAMs' array supply
(VDDARRAY!) is joined to VDD inside the block. The chip's trunks join the
block at the north and south ends of its TopMetal1 straps. The TopMetal2 straps
also end in pins on the east and west edges, but the block's drop was analysed
with the supply at the TopMetal1 ends only.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 18 44

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - level
   * - TopMetal2
     - horizontal
     - 4.0
     - 75.6
     - top, 29 straps per net, ends on the east and west edges
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - top, 55 straps per net, VSS centred from x 40.16 um and VDD from
       x 50.16 um, ends on the north and south edges
   * - Metal5
     - horizontal
     - 2.2
     - 20.16
     - top, over each SRAM, crossing its Metal4 supplies
   * - Metal5
     - horizontal
     - 2.2
     - 30.24
     - tile, its supply pins
   * - Metal4
     - vertical
     - 1.84
     - 60.48
     - tile
   * - Metal1
     - horizontal
     - 0.44
     - row rails
     - top and tile

The specification allows 3% static drop per rail and shares it equally between
the levels, since their drops add. The drop was computed at the power of the
top's workload (181.6 mW, each tile counted with the 18.21 mW of its own run,
``top-lead-signoff2``) with the supply ideal at every TopMetal1 strap end. The
chip's own drop up to those ends lies outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 28

   * - level
     - share
     - measured
     - run
   * - top, from the strap ends
     - 1.5%
     - VDD 0.58% (6.96 mV), VSS 0.53%
     - ``top-lead-signoff2``
   * - tile, from its Metal5 pins
     - 1.5%
     - 0.08% (1.0 mV)
     - ``tile-lead-eco``
   * - sum
     - 3%
     - 0.66%
     -

Clocks
------

``clk`` (8.70 ns in ``func``) enters at the middle of the south edge, and
``reg_clk`` (20 ns) beside the register port. In ``shift`` both run at 20 ns.
The block's trees reach every register, the SRAM clock pins and the tiles' clock
pins. The insertion delay below is the mean arrival at the top's registers,
from the clock pin, to which the port budgets are referred
(``rast_top_clocks.tsv``, equal to the figures of ``top-lead-signoff2``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - slow
     - typical
     - fast
     - run
   * - ``clk``
     - 4.073 ns
     - 2.668 ns
     - 1.894 ns
     - ``top-lead-signoff2``
   * - ``reg_clk``
     - 1.124 ns
     - 0.720 ns
     - 0.489 ns
     - ``top-lead-signoff2``

The Liberty views carry the spread over the top's registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, for a
rising ``clk`` 3.543 and 4.550 ns at slow and 1.649 and 2.197 ns at fast
(``handoff-lead``). The chip's tree should reach the block's ``clk`` pin earlier
than the chip's own registers that talk to the block, by the mean insertion
delay, so that both sides are clocked together.

Inside, the tiles hang on the top's tree where their own insertion delay meets
the top's registers. The loop report (``loop-lead``) gives the tiles' clock pins
at 2.19 to 2.81 ns (slow) and 1.04 to 1.34 ns (fast), and their accumulator
flops at 3.84 to 4.97 ns and 1.81 to 2.28 ns. The accumulate loop has +1.244 ns
of setup slack at slow and +0.362 ns of hold slack at fast in each of the four
instances, on all 1,024 loop endpoints of each.

``reg_clk`` is asynchronous to ``clk``, and the block synchronizes every
crossing itself. The register port's request and acknowledge are levels, each
crossing through a two-flop synchronizer (``rast_sync``). The address, write
data and read data are held stable while the request is up and are read only
behind its synchronizer. Each reset is synchronized into the other domain. The
block's constraints bound each direction by one core period (8.70 ns) from
launch to capture, whatever the tree latencies, and check no hold between the
clocks. The chip must treat ``clk`` and ``reg_clk`` as asynchronous at the
block's pins.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``reg_rst_n`` to ``reg_clk``, both
active low. The chip deasserts each one synchronously to its clock. The two are
independent and may come in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles (139.2 ns)
     - three ``reg_clk`` periods for the reg_clk side to see it, and four
       register stages to the furthest flop, with 4 cycles of margin
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (80 ns)
     - the core drops its acknowledge within 34.8 ns, and 80 ns is more than
       three ``clk`` periods

After ``rst_n`` the block clears its image in 512 cycles before it takes
samples or read requests, which the chip sees as ``smp_ready`` and
``rd_ready`` staying 0. After a scan test the block must be reset with
``rst_n`` before use, because shifting leaves every flop in an arbitrary state.

Scan
----

The block has 13 chains on ``scan_in[12:0]`` and ``scan_out[12:0]``. Bits 0 to
7 are the tiles' chains (tile e, chain c at bit 2e + c), bits 8 to 11 the
top's ``clk`` chains and bit 12 its ``reg_clk`` chain. The chain lengths
below were traced and shifted on the final netlist of ``top-lead-eco``
(``runs/scan_shift.rst``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - clock
     - flops per chain
   * - 0 to 7
     - ``clk``
     - 1,667 each
   * - 8 to 11
     - ``clk``
     - 1,599, 1,599, 1,599, 1,596
   * - 12
     - ``reg_clk``
     - 71

During shift, ``scan_en`` and ``test_mode`` are 1. ``test_mode`` holds every
SRAM's ``MEN`` low, so shifting never writes a memory, and ``scan_en`` is also
the test enable of every clock gate, so every gated clock runs. Each chain is
clocked by one clock only, so the tester shifts bits 0 to 11 on ``clk`` and bit
12 on ``reg_clk``. In ``func`` both pins are held at 0.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers (see
Clocks). Minimum delays are 0 ns. Every input is driven by ``sg13g2_buf_2``
and every output sees 10 fF, or 20 fF on ``rd_ready``, ``rd_rsp_valid`` and
``rd_rsp_data``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - clock
     - ``func``
     - ``shift``
     - notes
   * - ``smp_*``
     - ``clk``
     - 3.5 ns
     - 10 ns
     - acquisition block adjacent
   * - ``rd_*``
     - ``clk``
     - 4.7 ns
     - 10 ns
     - display controller across the die
   * - ``rst_n``
     - ``clk``
     - 3.5 ns
     - 10 ns
     -
   * - ``reg_*``, ``reg_rst_n``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``, bit 12 ``reg_clk``
     - 3.5 ns
     - 10 ns
     -
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1
     - static during a test

The read-back of ``handoff-lead`` timed every port on the block's own Liberty
view in a wrapper, with these budgets and the mean arrivals above, and
propagated clocks. Worst slack per interface (ns, setup and hold):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - ``smp_*``
     - +2.986, +0.832
     - +4.156, +0.295
     - +7.786, +0.832
     - +8.956, +0.295
   * - ``rd_*``
     - +2.046, +0.571
     - +3.064, +0.144
     - +8.046, +0.534
     - +9.064, +0.129
   * - ``rst_n``
     - +2.550, +2.071
     - +4.063, +0.712
     - +7.350, +2.071
     - +8.863, +0.712
   * - ``reg_*``
     - +7.951, +0.230
     - +9.001, +0.074
     - +7.951, +0.230
     - +9.001, +0.074
   * - ``scan_*``
     - +2.258, +0.265
     - +3.941, +0.083
     - +7.058, +0.265
     - +8.741, +0.083

Every port with a budget was timed (212 in each mode), except the eight upper
``reg_wdata`` bits (24 to 31), which no register reads.

Reading the views
-----------------

* The netlists hold flat instance and net names that contain slashes, written
  as escaped identifiers (``\u_former/_1543_``). OpenSTA reads ``rast_top.v``
  with the SPEF as they are. A tool that reads the layout itself must read the
  SPEF with its own divider (``*DIVIDER |``), for example
  ``sta::set_path_divider |`` before ``read_spef`` in OpenROAD.
* Each mode has its own Liberty view. In the ``func`` view ``scan_en`` and
  ``test_mode`` are constant and have no arcs, so test timing at the chip uses
  the ``shift`` view.
* The Liberty views list VDD and VSS as plain inputs without capacitance, as
  OpenROAD writes them.
* With ideal clocks, OpenSTA takes the ``clock_tree_path`` arcs off the clock
  pin's arrival, as if the block's registers were clocked at the ideal edge.
  With propagated clocks the arcs count from the pin. The read-back uses
  propagated clocks.
* The SDC files name registers inside the block as ``-reference_pin`` of the
  port delays, so they only apply to the block's own netlist. The register
  chosen differs between the slow and the fast file, which are otherwise equal.

Metal fill and density
----------------------

The block carries no fill (no fill datatype in its GDS, ``handoff-lead``), and
its density was not checked here, since the kit's density rules apply to the
whole chip. The chip fills the block together with the rest of the die. The
layout leaves these global densities over its outline (``handoff-lead``),
against the kit's global limits of 35% to 60% for Metal1 to Metal5 and 25% to
70% for TopMetal1 and TopMetal2, with 25% to 75% on Metal1 to Metal5 in every
800 x 800 um window:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - layer
     - ``rast_top``
     - ``rast_tile``
   * - Activ
     - 37.2%
     - 39.6%
   * - GatPoly
     - 25.3%
     - 21.0%
   * - Metal1
     - 38.3%
     - 38.5%
   * - Metal2
     - 13.9%
     - 9.6%
   * - Metal3
     - 18.6%
     - 18.0%
   * - Metal4
     - 14.9%
     - 9.5%
   * - Metal5
     - 10.8%
     - 13.9%
   * - TopMetal1
     - 10.5%
     -
   * - TopMetal2
     - 10.6%
     -

Fill must keep to the block's spacing rules and must not enter the keep-out on
Metal1 to Metal5 unless the chip's owner of the process monitor allows it.

Open items
----------

The latest top, from the clean ``make signoff`` at commit aff15d7 (run
``clean-aff15d7``), fails sign-off on one antenna net; its DRC run was
stopped by the machine (out of memory) and passed when run again alone on the
same layout. Its setup and hold pass at every
corner in both modes (setup +0.238 ns and hold +0.045 ns at their worst), the
clock checks pass (port skew 0.482 ns at slow against 0.6 ns in ``shift`` and
0.5 ns in ``func``), slew, capacitance and fanout pass, and LVS, routing and
IR drop pass (VDD 0.47%, VSS 0.35%). These items are open:

* one net over an antenna limit, ``u_replay/net23751`` on Metal2 at the gate
  of ``u_replay/g_walker[3].u_walker/_701_`` (ratio 314 against 200), left by
  the repair stage's antenna loop; the loop now repeats until no net is over,
  which has not yet been through a clean run,
* the strict antenna deck finds 22 markers on that run's GDS, 12 at the same
  gate and 10 at two gate areas inside the piece SRAM
  ``u_piece_store/g_buffer[1].g_piece[0]`` near its top edge, whose cause has
  not been found,

The figures in the sections above come from the earlier runs named there;
they are to be taken again from a run that signs off.

These figures rest on estimates or stand in for a measurement:

* the drop and the power use the activity of the top's bench workload, and the
  supply ideal at the TopMetal1 strap ends,
* the tile's Liberty views were written from the tile flow's own extraction at
  every corner, not from sign-off's corner extractions,
* the port timing above is that of the Liberty views in a wrapper, and the
  block's budgets are met against the mean clock arrival, not against a chip
  tree.
