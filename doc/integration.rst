Flageolet-RAST integration notes
================================

``rast_top`` is handed to chip integration as one hard block of
4,196.16 x 2,196.18 um. It contains ``NUM_ENGINES`` = 4 hardened copies of
``rast_tile`` and fourteen SRAMs, and it needs two clocks, two resets, a supply
fed at the ends of its TopMetal1 straps on the north and south edges, and the
scan pins. The chip reads ``NUM_ENGINES`` from the CONFIG register.

Where the figures come from
---------------------------

Every figure below comes from the clean build ``clean-a98213b``: one
``make signoff`` from a fresh clone of commit a98213b, which gave SIGNOFF PASS
for both levels. Each figure names its run:

* ``clean-a98213b``, the sign-off runs ``rast_top-base`` and ``rast_tile-base``
  of that build and its own checks of the final layouts,
* ``handoff-a98213b``, ``make handoff`` on that build's databases and sign-off
  runs, with its read-back and the loop report ``loop-a98213b``.

The outline, the keep-out, the grid's layers and pitches, the budgets and the
reset lengths are fixed by the specification and the floorplan.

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
corner. The GDS's bounding box equals the LEF's SIZE (``handoff-a98213b``). Every
signal pin is a 0.2 x 0.72 um rectangle at the edge, on Metal3 on the west and
east edges and on Metal2 on the south edge. The north edge has no signal pin.
Positions are the pin centres along the edge, from the south-west corner
(``handoff-a98213b``):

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
     - y 698.5 to 1,370.5
     - ``rd_*`` (79)
   * - core clock
     - south
     - Metal2
     - x 2,078.9
     - ``clk``
   * - core reset and test
     - south
     - Metal2
     - x 249.1 to 515.0
     - ``rst_n``, ``scan_en``, ``test_mode``
   * - register port
     - south
     - Metal2
     - x 241.4 to 3,055.2
     - ``reg_*`` (74), ``reg_clk`` at x 2,928.5
   * - scan
     - south
     - Metal2
     - x 240.5 to 3,504.5
     - ``scan_in``, ``scan_out`` (13 each)

The south pins are placed by the flow anywhere between 40 um east of the
keep-out and 40 um short of the east edge, so their order is not grouped by
interface. ``reg_wdata`` spreads over most of that band (x 241.4 to 3,055.2).

Keep-out
--------

The process monitor's keep-out is the 200 x 200 um square at the south-west
corner (specification, section Floorplan). The block has no cell, pin or
Metal1 to Metal5 shape there (``scripts/check_keepout.py`` on the GDS of
``clean-a98213b``), and its LEF obstructs Metal1 to Metal5 only outside it, so the monitor can be placed there and wired on Metal1 to Metal5.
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
top's workload (162.0 mW, each tile counted with the 15.0 mW of its own run,
``clean-a98213b``) with the supply ideal at every TopMetal1 strap end. The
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
     - VDD 0.47% (5.58 mV), VSS 0.35% (4.23 mV)
     - ``clean-a98213b``
   * - tile, from its Metal5 pins
     - 1.5%
     - VDD 0.08% (0.91 mV), VSS 0.05% (0.58 mV)
     - ``clean-a98213b``
   * - sum
     - 3%
     - VDD 0.55%, VSS 0.40%
     -

Clocks
------

``clk`` (8.70 ns in ``func``) enters at the middle of the south edge, and
``reg_clk`` (20 ns) beside the register port. In ``shift`` both run at 20 ns.
The block's trees reach every register, the SRAM clock pins and the tiles' clock
pins. The insertion delay below is the mean arrival at the top's registers,
from the clock pin, to which the port budgets are referred. The slow and fast
figures are those of ``rast_top_clocks.tsv`` (``handoff-a98213b``), which equal
the means of sign-off's port-skew check; the typical figures come from that
check alone (``clean-a98213b``). Both modes have the same tree and the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - slow
     - typical
     - fast
     - run
   * - ``clk``
     - 3.775 ns
     - 2.465 ns
     - 1.740 ns
     - ``clean-a98213b``
   * - ``reg_clk``
     - 0.952 ns
     - 0.615 ns
     - 0.418 ns
     - ``clean-a98213b``

The latest register on a port path (``u_readout/rd_rsp_data[38]``, behind its
clock gate) is clocked 0.482 ns after the mean at slow, 0.307 ns at typical
and 0.199 ns at fast. The chip's tree should reach the block's ``clk`` pin
earlier than the chip's own registers that talk to the block, by the mean
insertion delay, so that both sides are clocked together.

The Liberty views carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin as OpenROAD's ``write_timing_model`` wrote them. For a
rising ``clk`` they read 3.300 and 2.649 ns at slow and 1.547 and 1.251 ns at
fast (``handoff-a98213b``), the maximum below the minimum and both below the
mean arrival above; for ``reg_clk``, 0.763 and 0.776 ns at slow and 0.348 and
0.354 ns at fast. Take the insertion delay from ``rast_top_clocks.tsv`` or
the table above, not from these arcs. How the tool came to them is traced in
``runs/views_arcs_antenna.rst``: it divides the on-chip variation derate out
and, for the latest sink, a tile's clock pin, writes the network latency
alone. Release 1.1 replaces them with the measured earliest and latest
arrivals (*Flageolet-RAST release notes*, section Release 1.1, in preparation).

Inside, the tiles hang on the top's tree where their own insertion delay meets
the top's registers. The loop report (``loop-a98213b``) gives the tiles' clock
pins at 2.15 to 2.92 ns (slow) and 1.01 to 1.37 ns (fast), and their
accumulator flops at 3.49 to 4.75 ns and 1.59 to 2.14 ns. The accumulate loop
has +1.196 ns of setup slack at slow and +0.352 ns of hold slack at fast in
each of the four instances, on all 1,024 loop endpoints of each.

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
     - three ``reg_clk`` periods for the reg_clk side to see it, and two
       register stages to the furthest flop (the pin flop and one flop for each
       tile), with 6 cycles of margin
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
below were traced and shifted on the final netlists of ``clean-a98213b``
(``make scan-shift``, ``runs/scan_shift.rst``):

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
     - 1,698 each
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
   * - ``scan_en``
     - ``clk`` and ``reg_clk``
     - held at 0
     - 10 ns
     - switches between shift cycles
   * - ``test_mode``
     -
     - held at 0
     - held at 1
     - static during a test

The read-back of ``handoff-a98213b`` timed every port on the block's own Liberty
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
     - +3.154, +0.868
     - +4.269, +0.272
     - +7.954, +0.868
     - +9.069, +0.272
   * - ``rd_*``
     - +1.847, +0.706
     - +3.044, +0.249
     - +7.890, +0.669
     - +9.062, +0.234
   * - ``rst_n``
     - +3.459, +1.281
     - +4.359, +0.453
     - +8.259, +1.281
     - +9.159, +0.453
   * - ``reg_*``
     - +7.917, +0.245
     - +8.990, +0.076
     - +7.917, +0.245
     - +8.990, +0.076
   * - ``scan_*``
     - +2.818, +0.411
     - +4.048, +0.145
     - +3.031, +0.411
     - +7.022, +0.145

Every port with a budget was timed (212 in ``func``, and 213 in ``shift``, where
``scan_en`` has its budget; its worst setup there is +3.031 ns at slow), except
the eight upper ``reg_wdata`` bits (24 to 31), which no register reads.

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

The block carries no fill (no fill datatype in its GDS, ``handoff-a98213b``), and
its density was not checked here, since the kit's density rules apply to the
whole chip. The chip fills the block together with the rest of the die. The
layout leaves these global densities over its outline (``handoff-a98213b``),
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
     - 37.0%
     - 38.9%
   * - GatPoly
     - 25.3%
     - 21.5%
   * - Metal1
     - 38.2%
     - 38.4%
   * - Metal2
     - 13.9%
     - 9.3%
   * - Metal3
     - 18.5%
     - 17.4%
   * - Metal4
     - 14.8%
     - 9.4%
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

Both levels pass sign-off in ``clean-a98213b``. One of the project's own
checks fails on that layout:

* the strict antenna deck (``make antenna-check``), which credits no driver
  diffusion, finds 10 markers at one gate inside the piece SRAM
  ``u_piece_store/g_buffer[1].g_piece[0]``: the input of its tied-off pin
  ``A_BIST_DIN[53]``, whose tie cell stands 138 um from the pin, at a
  cumulative ratio of 203.9 against 200. The kit's rules and sign-off's
  antenna check pass it, since they credit the tie cell's diffusion. The chip's
  own antenna check may flag it if it uses the stricter reading.

  The later clean run ``clean-ba585ad`` (commit ba585ad, tie cells beside
  their macro pins and a diode beside every gate over 95% of the plain
  cumulative limit) signed off both levels, and the strict deck found no
  marker on its GDS; no release has been cut from it, and the other figures
  of these notes stay those of ``clean-a98213b``.

These figures rest on estimates or stand in for a measurement:

* the drop and the power use the activity of the top's bench workload, and the
  supply ideal at the TopMetal1 strap ends,
* the tile's Liberty views were written from the tile flow's own extraction at
  every corner, not from sign-off's corner extractions,
* sign-off's antenna check of the top does not see the tiles' inputs, whose
  abstract carries no antenna values; the diodes that the flow puts beside
  them stand in, and the strict deck covers them on the GDS (release 1.1 puts
  the antenna values into both abstracts),
* the port timing above is that of the Liberty views in a wrapper, and the
  block's budgets are met against the mean clock arrival, not against a chip
  tree.
