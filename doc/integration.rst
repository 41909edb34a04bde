Flageolet-RAST integration notes
================================

``rast_top`` is handed to chip integration as one hard block. It contains
``NUM_ENGINES`` hardened copies of ``rast_tile`` and fourteen SRAMs, and it
needs two clocks, two resets, a supply fed at its north and south edges, and
the scan pins. The chip reads ``NUM_ENGINES`` from the CONFIG register.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - ``rast_top`` with the tiles and SRAMs merged in
   * - LEF
     - abstract of ``rast_top`` with its pins, obstructions and supply pins, and
       the abstract of ``rast_tile``
   * - Liberty
     - timing views of ``rast_top``, and of ``rast_tile`` at the slow and the
       fast corner
   * - netlist
     - gate-level Verilog of ``rast_top`` (tiles as instances) and of
       ``rast_tile``
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for the modes ``func`` and ``shift``
   * - loop report
     - slack of the accumulate loop in each tile instance, at the top's
       routed clock arrival

Pins and port budgets
---------------------

Port delays count from the mean clock arrival at the block's port registers.
Minimum delays are 0 ns. In ``func``, inputs are driven by ``sg13g2_buf_2`` and
outputs see 10 fF, or 20 fF on the readout outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 32

   * - ports
     - edge
     - clock
     - input and output delay
     - notes
   * - smp_*
     - west
     - clk
     - 3.5 ns
     - sample pins at mid-height, beside the acquisition block
   * - rd_*
     - east
     - clk
     - 4.7 ns
     - readout pins at mid-height, the display controller is across the die
   * - reg_*
     - south
     - reg_clk
     - 10 ns
     - in the south band, east of the keep-out
   * - rst_n
     - south
     - clk
     - 3.5 ns
     -
   * - clk, reg_clk
     - south
     -
     -
     - ``clk`` at the middle of the south edge
   * - scan_in, scan_out
     - south
     - shift clocks
     - 10 ns in ``shift``
     -
   * - scan_en, test_mode
     - south
     -
     -
     - held at 0 in ``func`` and at 1 in ``shift``

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other, and the block
synchronizes every crossing itself. Their periods in each mode are in the
specification (section Clocking). The clock insertion delay inside the block is part of its Liberty view,
so the chip's tree only needs to reach the two clock pins.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``reg_rst_n`` to ``reg_clk``, both
active low. The chip deasserts each one synchronously to its clock. The two are
independent and may come in any order. Their minimum lengths are in the
specification (section Resets). After ``rst_n`` the block clears its image
before taking samples or read requests, which the chip sees as ``smp_ready``
and ``rd_ready`` staying 0.

After a scan test the block must be reset with ``rst_n`` before use, because
shifting leaves every flop in an arbitrary state. The SRAMs are not accessed
during shift, and the image is cleared by the reset in any case.

Keep-out
--------

The process monitor sits in the keep-out at the block's south-west corner
(specification, section Floorplan). It can be placed and wired there on Metal1
to Metal5 without meeting any part of the block. The block's TopMetal1 and
TopMetal2 straps pass over it without vias to the layers below, so the monitor's
own wiring stays below TopMetal1.

Power
-----

The block has one supply pair, VDD and VSS. The SRAMs' array supply is joined
to VDD inside the block. The supply pins are the north and south ends of every
TopMetal1 strap, and the chip's trunks join there. The block holds its static
drop from those pins within its share (specification, section Power grid), and
the chip's grid takes the drop up to the pins.
The block covers its whole area with its grid up to TopMetal2, so chip wires go
around it.

Scan
----

The chain ports ``scan_in`` and ``scan_out`` carry the tiles' chains in the
low bits, then the four ``clk`` chains of the top, then the ``reg_clk`` chain
in the top bit. Their widths and order are in *Flageolet-RAST ports and
registers*, and the chain lengths in the specification (section Scan). During
shift, ``scan_en`` and ``test_mode`` are 1. Every chain is clocked by one clock
only, so the tester shifts the ``clk`` chains on ``clk`` and the ``reg_clk``
chain on ``reg_clk``.
