Trial placement of tile and top
===============================

The tile was taken through synthesis, floorplan and placement at 8.70 ns from
its first committed RTL, and the top after it, with the tile as a macro whose
LEF and Liberty views were written from the placed tile (one corner a session,
``make tile-views TILE_VIEW_SOURCE=3_place``). Timing is at the slow corner in
functional mode, with scan flops, clock gates, 5% derates and 0.30 ns setup
uncertainty, on placement parasitics and ideal clocks
(``make tile-timing``, ``make top-timing``).

Size
----

========================  ============  ============
figure                    tile          top
========================  ============  ============
cells after synthesis     13,743        38,515
of them ABC buffers       643           not counted
flops                     3,334         6,477
clock gates               77            not counted
instances after placing   18,288        50,434 and 4 tiles
outline (um)              1246 x 476    3827 x 2121
========================  ============  ============

A tie cell for the unused ``RESET_B`` of every flop is a third of the tile's
added instances (3,334). The top holds twice the 17,500 cells planned for it,
mostly in the binner (9,136) and the merge (11,025).

Timing
------

==============================  ==========  ==========
slow corner, func               tile        top
==============================  ==========  ==========
worst setup slack, all paths    +0.884 ns   -0.063 ns
total negative slack            0.000 ns    -0.128 ns
worst register to register      +1.745 ns   -0.063 ns
worst hold slack (ideal clock)  +0.287 ns   -0.405 ns
==============================  ==========  ==========

The tile's worst paths are ``res_row`` outputs against their 6.5 ns outside
budget, and inside it the accumulate loop, from ``add_select`` through a bank's
16-bit saturating add to a pixel word (6.24 ns of 7.96 ns available)::

   Startpoint: add_select[36]$_SDFF_PP0_
   Endpoint: g_bank[2].u_bank/g_word[15].value[0]$_DFF_P_
                                        1.745   slack (MET)

At the first placement the tile missed by 44 ps on ``rst_n``, which reaches
about 3,300 flops with no register of its own, while it had the 2.2 ns share of
a registered port. The reset now has half the period on each side of the
boundary, as the scan ports do.

The top's worst path runs from the binner's ``serial_count`` through the stall
pulse into the 32-bit increment of ``u_regs/bin_stall_count``, 31 cells deep::

   Startpoint: u_binner/serial_count[1]$_SDFFE_PN0P_
   Endpoint: u_regs/bin_stall_count[30]$_SDFFE_PP0P_
                                       -0.063   slack (VIOLATED)

Registering the event pulses ahead of the counters would remove it. The hold
misses are SRAM data inputs, whose hold time at the slow corner is 0.85 ns;
the tree and hold repair after it must buffer them.

Scan
----

The tile's two chains hold 1,667 flops each. The top's 6,458 scan flops on
``clk`` fill its three clk chains with 2,129 each, over the limit of 2,000, and
the reg_clk chain holds 71. The top was placed with the stitcher's limit raised
to 2,200 on the command line for this trial only, and the floorplan check fails
it as it should::

   FLOORPLAN FAULT (top): scan chain 8 holds 2129 flops, at most 2000

A fourth clk chain (``scan_in`` and ``scan_out`` one bit wider) or fewer flops
is needed.

Clock tree of the tile
----------------------

One tile run went on through the tree to try the hook that reads the SDC again
after it. ``4_cts.sdc`` then holds 370 port delays with a ``-reference_pin`` at
the registers' mean arrival, and repair inserted 328 hold buffers. Timed one
corner a session, the tile has +0.459 ns of setup slack at the slow corner and
-0.016 ns of hold at the fast one, on ``res_row`` outputs against their zero
minimum delay. The flow repaired hold with both corners in one session and did
not see that miss, so it is left for the repair after global routing.

Not done
--------

The top's tree, routing and sign-off were not run. The top's views of the tile come
from the placed tile, so its clock latency and output delays will move once the
tile is routed.
