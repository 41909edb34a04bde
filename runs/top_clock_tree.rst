Clock tree of the top
=====================

The top was placed and its tree built in the ``lead`` variant, on views of the
routed tile. The tree builder puts the four tiles on a macro tree and allows
for their insertion delay from the Liberty views (2.0 ns at slow, 0.94 ns at
fast), so it put a chain of delay buffers ahead of the register tree. The SRAM
clock pins are taken off the clock net before the tree
(``flow/scripts/top_pre_cts.tcl``) and hung on the register tree after it
(``flow/scripts/top_post_cts.tcl``), and the SDC is read again before repair.

SRAM clocks
-----------

The first hook gave each SRAM clock pin a buffer on the net above the leaf
that clocks most of its capture flops. For one piece SRAM that leaf was fed by
a long-wire repeater 900 um away, and the SRAM was clocked 1.5 ns after its
capture flop::

   5.133 ^ wire27913/X (sg13g2_buf_16)
   5.837 ^ clkbuf_sram_13/X (sg13g2_buf_16)
   ...
   4.347 ^ u_piece_store/piece_capture[1][42]$_DFF_P_/CLK       (capture edge less 8.70 ns)
  -0.188   slack (VIOLATED)

The hook now takes the leaf nearest the SRAM's clock pin among those of its
capture flops, and hangs the buffer two buffer levels above it, beside the
buffers of that level, so the SRAM comes about one buffer delay ahead of its
capture flops. Long new nets get repeaters (``repair_clock_nets``).

Timed one corner a session on the tree's database with placement parasitics:

==================================  ==========  ==========
figure                              first hook  final hook
==================================  ==========  ==========
worst SRAM read path, slow          -0.188 ns   +0.660 ns
worst SRAM input hold, slow         not read    +0.058 ns
worst SRAM input hold, fast         not read    +0.052 ns
worst SRAM input setup, slow        not read    +0.572 ns
worst setup, all paths, slow        -0.19 ns    -0.03 ns
worst hold, all paths, slow / fast  -0.02 ns    -0.05 / -0.09 ns
hold buffers added by the repair    2,076       1,463
==================================  ==========  ==========

The tiles' clock pins arrive at 2.21 ns at slow, so with the tile's own
2.0 ns their flops meet the top's (about 4.3 to 5.2 ns) within the
top's own spread.

scan_en in the flow's mode
--------------------------

The flow closes both modes at once with ``scan_en`` free and timed at
8.70 ns. Repair after the first tree then chased 2,457 endpoints on the scan
enable pins of every flop (worst -0.962 ns), which only switch between shift
cycles of 20 ns. In the flow's own mode ``scan_en`` now has two core periods
(sign-off times it in ``shift`` alone), and 231 endpoints were left for repair,
95 after it. These are the ``u_reg_port`` flops on ``reg_clk``, where the
crossing's ``set_max_delay`` of one core period takes precedence over the
multicycle path. Sign-off gives them 20 ns in ``shift``.

Not checked
-----------

Arrival of the SRAM clocks after routing, and flat timing into the tiles.
