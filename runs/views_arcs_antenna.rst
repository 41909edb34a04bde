Clock-tree arcs and antenna values of the views
===============================================

Release 1.0 shipped Liberty views whose ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs did not give the clock's arrival at the
registers, and abstracts with no antenna values. This record gives how the
old figures came about, what the views stage and the hand-off now write, and
what the change did to the top's clock tree and antenna repair.

How the old arcs came about
---------------------------

OpenROAD's source is not installed on this machine (only its binaries), so
``write_timing_model`` was read by experiment: the same database and
constraints were timed in one session, and its arcs compared with the
arrivals that OpenSTA reported.

The tile. The views stage of 74423ca read the flow's ``6_final.spef`` at
every corner and the tile's SDC without its port driver. On the tile of
``clean-c625ee6`` (the tile's flow inputs are the same at 74423ca: a worktree
of 74423ca took that tile's results with its content stamps unchanged) that
stage wrote 1.229 / 1.209 ns (minimum, rise / fall) and 1.679 / 1.686 ns
(maximum) at slow, the figures of release 1.0. Three things made them:

* the sinks are the tile's 3,334 registers, and no port driver is counted;
* the flow's SPEF is an extraction at the typical corner: the tool's typical
  figures on sign-off's typical extraction are the same to the picosecond
  (0.803 / 0.794 and 1.089 / 1.102 ns), while at slow it gives 1.265 / 1.241
  and 1.723 / 1.726 ns on sign-off's slow extraction, whose capacitance is
  higher;
* the on-chip variation derate of the SDC (0.95 early, 1.05 late) is divided
  back out: the timed arrivals on sign-off's slow extraction are 1.201 and
  1.809 ns, which are 0.95 x 1.265 and 1.05 x 1.723.

Sign-off's mean register arrival of 1.949 ns at slow counts the SDC's port
driver (a ``sg13g2_buf_2`` on ``clk``), which the views leave out.

The top. On the top's clock-tree database of the 74423ca flow built on that
tile (``make top-cts`` in a worktree of 74423ca with the tile's results
copied in, 3 threads, placement estimates, slow, ``func``),
``write_timing_model`` wrote 3.390 / 3.445 ns (minimum) and 2.659 / 2.743 ns
(maximum) on ``clk``. OpenSTA's ``report_clock_latency
-include_internal_latency`` on the same session gave a minimum of 3.22 ns
(network latency at ``u_former/piece_intensity[7]``) and a maximum of 4.60 ns,
made of 2.79 ns of network latency to ``g_tile[3].u_tile/clk`` and the tile
view's 1.81 ns inside it. The tool writes the minimum as 3.22 / 0.95 = 3.39 ns
and, for the maximum, takes the same latest sink but writes its network latency
alone, 2.79 / 1.05 = 2.66 ns: the maximum falls under the minimum because the
latest sink is a tile's clock pin, hung early on the tree so that the tile's
own tree brings its registers level.

On the routed top of ``clean-c625ee6`` (sign-off's export and slow extraction,
``func``, the hand-off's SDC without port drivers) the tool wrote 2.171 /
2.275 ns (minimum) and 2.962 / 3.074 ns (maximum) on ``clk``, where the timed
arrivals at the sinks were 3.254 / 3.340 and 4.919 / 5.040 ns. The minimum
there is that of a tile's clock pin, not of a register: 0.95 x 2.171 =
2.06 ns, and the four tiles' pins read 2.16 to 2.28 ns in flat timing, which
counts the port driver as well. The maximum was not traced further.

What the views carry now
------------------------

Each clock pin's four arcs are the earliest and latest arrival of the rising
and of the falling edge at the level's sequential sinks: the registers, the
SRAM clock pins and, at the top, each tile's registers, counted as the
arrival at the tile's clock pin plus the tile view's own arc. They are
measured from the clock pin with the source latency at zero, on sign-off's
extraction of the corner, with the SDC's derate (early on the minimum, late on
the maximum) and no port driver. OpenSTA classes the SRAMs and the tiles among
its registers; ``scripts/clock_tree_arcs.tcl`` sorts them out by their
masters. Since the tool cannot be told to write these figures, the views
stage (tile, ``flow/scripts/write_views.tcl``) and the hand-off (top,
``scripts/handoff/write_top_views.tcl``) write the measured values into the
tool's view and put a comment before the clock pin that gives the tool's own
figures beside them. Each view is read back at once with a tolerance of
0.5 ps, and the hand-off check measures them again (``check_clock_arcs.tcl``,
10 ps).

The views stage now also reads the tile with sign-off's own extraction at each
corner (``signoff run signoff/rast_tile.toml --only parasitics``) and sign-off's
export of the layout. A first form of the stage read that SPEF with the flow's
``6_final.odb``, whose names of the tree's cells differ; 1,000 and more names
went unfound, OpenROAD's message form (``[WARNING STA-1648]``) slipped past the
stage's check, and the arcs came out 0.18 ns early at slow. The stage now reads
the SPEF with sign-off's export, and its check matches that form too; on the
old pairing it stops ("... names of slow_1p08V_125C.spef are not in
6_final.odb"), which was seen once (commit c625ee6).

Tile views of ``clean-c625ee6`` (``clk``, rise / fall, ns):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - minimum, measured
     - maximum, measured
     - tool's min / max (rise)
     - release 1.0 min / max (rise)
   * - slow
     - 1.201 / 1.179
     - 1.809 / 1.812
     - 1.265 / 1.723
     - 1.229 / 1.679
   * - typical
     - 0.763 / 0.755
     - 1.143 / 1.157
     - 0.803 / 1.089
     - 0.803 / 1.089
   * - fast
     - 0.514 / 0.509
     - 0.771 / 0.776
     - 0.542 / 0.735
     - 0.558 / 0.755

The earliest register is ``u_result/g_row[4].g_pixel[0].value[4]`` and the
latest ``g_bank[3].u_bank/g_word[10].value[10]`` at every corner.

The top's view of ``func`` at slow, written by the hand-off's Liberty step on
``clean-c625ee6``'s routed top (by hand, since that run's sign-off did not
end): ``clk`` 3.254 / 3.340 ns (minimum, at ``u_merge/lit[251]``) and 4.919 /
5.040 ns (maximum, through ``g_tile[3].u_tile/clk`` and the tile's own
1.809 ns) over 6,792 registers, 16 SRAM clock pins and 4 tile clock pins,
against a mean register arrival of 3.930 ns; ``reg_clk`` 0.723 / 0.712 and
0.814 / 0.879 ns over 71 registers. ``check_clock_arcs.tcl`` read that view
back within 0.1 ps and failed on a copy with the minimum fall arc of ``clk``
20 ps early. The top's abstract from the same database carries values on 224
signal pins: 103 with gate area (19.8289 um2 in all) and 122 with diffusion
area (103.1454 um2); the read-back against sign-off's export passed, and failed
on a copy whose first gate area (``clk``, 0.7254 um2) was 0.5 um2 larger. The
other three top views and the damaged-view test as a whole
(``tests/cases/handoff_damaged_views.py``) have not run yet, since they need
a whole hand-off.

Antenna values of the abstracts
-------------------------------

``scripts/antenna_lef.py`` writes, before each signal pin's first port, the
sum of the gate areas of the cell pins on the pin's net (``ANTENNAMODEL
OXIDE1``, ``ANTENNAGATEAREA``) and the sum of their diffusion areas
(``ANTENNADIFFAREA``: the driver of an output, and any diode), on the layer of
the pin, in the form of the kit's cell LEF. It writes no partial metal area.
The tile's abstract of ``clean-c625ee6``: 186 signal pins, 53 with gate area
(7.4867 um2 in all), 134 with diffusion area (100.2702 um2 in all). The
hand-off check reads both abstracts back against the sign-off runs' layouts
(0.0005 um2). On the tile's views of ``clean-c625ee6`` against its sign-off
run, the parts ``arcs_tile`` and ``antenna_tile`` of
``scripts/handoff/check_views.sh`` passed, and failed on a copy with the slow
view's maximum rise arc 20 ps late and the first gate area 0.5 um2 larger.

With those values in the tile's abstract, ``check_antennas`` and the flow's
``repair_antennas`` count the tiles' pins like any cell's, and the top's flow
no longer puts stand-in diodes at them (``flow/scripts/top_route.tcl``). The
74423ca flow put one beside each of the 212 tile input pins and each of the
532 gates that a tile output drives, 744 in all (counted with its rule on the
clock-tree database above).

The top's clock tree, before and after
--------------------------------------

``flow/scripts/top_post_cts.tcl`` hangs each tile's clock pin on a tree net
where the pin's arrival plus the tile view's ``min_clock_tree_path`` (rise,
slow) meets the median clock arrival of the top's flops, on placement
estimates. Before is the 74423ca flow to the clock tree on the tile of
``clean-c625ee6`` with the views that 74423ca writes (the worktree run
above); after is ``clean-c625ee6``'s own clock-tree stage. Its log lines::

   before: Tile clocks: median flop clock arrival 3.716 ns over 6792 flops, tile minimum insertion delay 1.229 ns, pin target 2.487 ns
   after:  Tile clocks: median flop clock arrival 3.885 ns over 6792 flops, tile minimum insertion delay 1.201 ns, pin target 2.683 ns

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - tile
     - before: tree net, pin arrival
     - after: tree net, pin arrival
   * - ``g_tile[0]``
     - ``delaynet_114_clk``, 2.278 ns
     - ``delaynet_124_clk``, 2.430 ns
   * - ``g_tile[1]``
     - ``delaynet_106_clk``, 2.309 ns
     - ``delaynet_113_clk``, 2.375 ns
   * - ``g_tile[2]``
     - ``delaynet_106_clk``, 2.181 ns
     - ``delaynet_112_clk``, 2.266 ns
   * - ``g_tile[3]``
     - ``delaynet_105_clk``, 2.581 ns
     - ``delaynet_91_clk``, 2.840 ns

The tiles' placement on the tree changes: each tile's buffer hangs on another
tree net, and the pins arrive 0.07 to 0.26 ns later. Of the target's rise of
0.196 ns, 0.028 ns comes from the tile's smaller minimum arc and 0.169 ns from
the later median of the top's flops: the top's flow was rebuilt from
synthesis on with the new views, and its tree came out different. The net
names are the tree builder's own and do not carry over between the two trees.

Stand-in diodes: which stay
---------------------------

``clean-c625ee6`` was built with no stand-in diode (commit 3e5259c). The
flow's antenna repair after global routing, now counting the tiles' pins,
found 439 violations and put 446 diodes (and 226 jumpers); the repair stage's
three rounds and the antenna margin step added the rest. The final top holds
702 ``sg13g2_antennanp``: 671 from the flow's repair and the repair stage, 31
from the margin step (30 gates over 95% of the plain cumulative limit in its
first scan, 1 in its second; ``clean-ba585ad`` had 24). Six of them stand on
nets of tile pins: four on nets into tile inputs and two on nets that a tile
output drives. Sign-off's antenna check of the top passed (1 of 1 items).

The strict deck (``make antenna-check``, which credits no driver, only a diode
on the gate's own net) found 101 gates over its limit, 505 markers (one for
each of Metal3 to TopMetal2): no gate behind a tile input, and every one a
gate that a tile output drives, the ``D`` inputs of ``u_capture``'s
``row_in`` flops of each tile instance and a few buffers on the same
``res_row`` nets, all just east of the tile column (x 2,613 to 2,758 um). The worst read a
cumulative ratio of 775.1 (750.8 on Metal3) against 200. Those nets run on
inside the tile, through its own Metal3 wiring, to drivers deep in the tile;
the abstract gives the driver's diffusion but not that wiring (no partial
metal area), so ``check_antennas``, which credits the driver, passes them.

The stand-ins therefore stay beside every gate that a tile output drives (532
on the 74423ca flow's clock-tree database) and go at the tiles' inputs (212),
where the repair now counts the gates and the strict deck found nothing
(``flow/scripts/top_route.tcl``). That layout has not been built yet.

What the change did to timing
-----------------------------

``clean-c625ee6`` (new views, no stand-in diode) against ``clean-ba585ad``
(old views, 744 stand-ins), both from a clean checkout with ``NUM_CORES=12``:

====================================  ================  ================
figure                                ``clean-ba585ad``  ``clean-c625ee6``
====================================  ================  ================
repair stage, setup before / round 3  +0.493 / +0.210    +0.640 / +0.685
repair stage, hold after round 3      +0.047             +0.049
top setup, slow ``func``              +0.206 (sign-off)  +0.685 (flat)
top hold, fast ``func``               +0.047 (sign-off)  +0.046 (flat)
top setup, slow ``shift``             +0.384 (sign-off)  -1.230 (flat)
margin step, gates given a diode      24                 31
====================================  ================  ================

The repair stage's figures are on its own extraction; flat timing reads
sign-off's extraction and gave the same top figures as sign-off in
``clean-ba585ad``. The two layouts differ from placement on, since the top's
flow was rebuilt from synthesis with the new tile views, so these figures do
not separate the views' share from the diodes'. The ``shift`` miss comes from
the flow's bound on ``scan_en`` (``runs/top_closure.rst``, section "Clean run
at c625ee6"), not from either change.

Partial metal and cut areas of the hand-off abstracts
-----------------------------------------------------

The abstracts that the hand-off ships (``make handoff``) also carry, for each
signal pin, ``ANTENNAPARTIALMETALAREA`` on every routing layer and
``ANTENNAPARTIALCUTAREA`` on every via layer where the pin's net has shapes
inside the level (``scripts/handoff/antenna_partial.py``, run on the tile's
abstract and on the top's after ``scripts/antenna_lef.py``). The tile's views
in ``build/rast_tile/views``, which the top's flow and sign-off read, stay
without them. The measure is the merged area of the pin's own shape, the net's
wire segments with their end extensions, the via boxes and the router's
minimum-area patches, from the level's final database; metal inside standard
cells is not counted. The script stops if a port's net reaches a macro pin,
so no tile metal is counted into the top's values (no top port reaches a tile
or SRAM pin without a top cell between them).

On the hand-off of ``run-bb53fc5`` (commit 44b0cd6), in um2:

===========  ===========================  ===========================
layer        ``rast_tile.lef``, 186 pins  ``rast_top.lef``, 224 pins
===========  ===========================  ===========================
Metal1       11.5710 (186 pins)           13.3371 (216 pins)
Metal2       385.1200 (186)               2079.3674 (224)
Metal3       6099.6198 (186)              4255.3327 (181)
Metal4       98.2940 (24)                 1342.3339 (45)
Metal5       none                         649.3340 (33)
Via1         6.8590                       7.9059
Via2         14.0790                      12.1296
Via3         2.2382                       3.3573
Via4         none                         2.5631
===========  ===========================  ===========================

The tile's ``pc_piece[34]`` carries 29.0790 um2 of Metal3, 160.9 times its
gate area (the strict deck read 169.67 for the tile's wiring behind this pin
in ``run-2262e96``, section "Last ECO" of ``runs/top_closure.rst``). A
connectivity extraction in KLayout from sign-off's DEF gave the same value on
every pin and layer of both levels to 0.0001 um2; that comparison was run once
and is not part of the flow. The hand-off check (parts ``antenna_tile`` and
``antenna_top``) measures the areas again on the sign-off runs' layouts within
0.0005 um2 and passed; the damaged-view test has three more cases (the first
partial metal area of each abstract 10% larger, the first partial cut area of
the tile removed), each of which fails while the intact copy passes.

OpenROAD's ``check_antennas`` does not use these keywords: a chip-level net of
500 um of Metal3 into the tile's ``pc_piece[34]`` read a ratio of 553.40 with
the abstract with and without them, although ``write_lef`` gives the values
back. The kit's KLayout antenna deck reads the GDS, not the LEF. A chip's
checker that reads partial areas sees the block's metal; one built on
OpenROAD does not.
