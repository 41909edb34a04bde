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

Second tree
-----------

Diagnosis (run ``top-lead-signoff`` and the tree's log of ``lead``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder split the clock into a macro tree and a register tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 65 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4573 sinks.
   [INFO CTS-0036]  inserted 155 delay buffers

The 65 macro sinks were the four tiles and the 61 clock gates. The register
tree was delayed by the tiles' insertion delay (nine delay buffers at its
root), while the gated flops hung on the macro tree through their gates. At
sign-off the gated flops were clocked 1.3 ns ahead of the others: the worst
hold path ran from a gated readout flop (clock 4.118 ns) into a register-tree
flop (5.425 ns), -0.703 ns, and the second-worst setup path the other way,
from ``u_piece_store/active_delay_2`` (5.527 ns) into a gated walker flop
(4.169 ns after the edge), -2.774 ns.

The same run's placement estimate and sign-off's extraction of the routed top
disagreed by 3 ns on the worst path (-0.095 against -3.059 ns, timed in one
session on the routed database). Sign-off's slow SPEF states a capacitance unit
of 1.12 pF and its fast one 0.88 pF, and on the worst paths the extracted loads
of long nets were 1.1 to 2.3 times the estimate (``u_piece_store/place25256``:
0.129 against 0.246 pF).

Changes, judged after the tree (``clkx``, on the placement of ``lead``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Tiles off the clock net before the tree, and hung after it on the net
   whose arrival plus the tile's minimum clock tree path (1.572 ns at slow)
   meets the median clock arrival of the top's flops. The clock gates stay on
   a macro tree of their own (61 sinks, 73 delay buffers); hold repair after
   the tree still needed 1,265 buffers, since the tree put branch points in
   the tile column and legalised them into the 30 um channels between tiles:
   tree nets ran up to 1.3 mm from their drivers, with slews up to 0.93 ns on
   placement estimates.
2. The clock net split into ``clk_west`` and ``clk_east`` at the tile column,
   each driven by a buffer at the centre of its sinks (2,093 and 2,541 sinks);
   the tree builder then builds one tree in each region. Hold repair after
   the tree: 305 buffers. Clock arrival at the flops, slow, placement
   estimates: every unit's median between 4.52 and 4.65 ns, all flops between
   4.41 and 4.88 ns; the tiles' pins at 2.94 to 3.10 ns.
3. Gated subtree roots moved beside their gates, and clock nets buffered at
   400 um (``repair_clock_nets -max_wire_length 400``, 84 buffers): the worst
   clock-net slew on placement estimates fell from 1.10 to 0.29 ns, all other
   clock nets at or under 0.20 ns. Setup after the tree's repair +0.018 ns,
   360 hold buffers.

Global route of ``clk2`` (these changes, clocks on every layer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No overflow, and the repair after global routing was run again (7 hold
buffers). Setup on global-route parasitics stayed at -2.01 ns. The worst path
started at a west register-tree flop clocked 1.2 ns after the gated walker
flop that captured it: on global-route parasitics the clock trunks between
the port, the region roots and the tile column showed wire delays of 0.84 and
0.88 ns a segment, as the global router put them partly on Metal2 and Metal3.
The repair had also strung about fifty ``rebuffer`` cells in series on one
walker path while it was stuck there. Clock nets are now routed on Metal4 and
Metal5, and estimated with those layers' resistance and capacitance
(``flow/scripts/top_route.tcl``, ``flow/scripts/top_rc.tcl``).
