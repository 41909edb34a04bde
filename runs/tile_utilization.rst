Tile utilization after placement
================================

The tile's 58% utilization holds for the placed tile: after detailed
placement, with scan flops, ties and placement buffers in, and before the clock
tree. CI's floorplan check judges it there, on the tile's latest placement. The
same check on the final layout (``make final-floorplan``) judged the final
database instead and failed on the ``lead`` tile::

   FLOORPLAN FAULT (tile): tile utilization is 70.5%, the floorplan asks for 58% within 5 points

It now judges the placed database of the same run (``3_place.odb`` beside
``6_final.odb``, given as ``RAST_CHECK_PLACED_DB``) and prints the final figure
for information. A placed database from another folder, or none, fails the
check.

Check
-----

``scripts/check_floorplan.tcl`` on the ``lead`` tile, as ``make
final-floorplan`` runs it::

   tile: 70.5% of the free core area holds cells on 6_final (not judged)
   tile: 60.3% of the free core area holds cells on 3_place
   tile: scan chain 0 holds 1667 flops
   tile: scan chain 1 holds 1667 flops
   FLOORPLAN CHECK PASSED: tile (settings, pin sides, utilization, macro orientation, scan chains)

``make check-floorplan`` (CI's form, ``base`` variant, on its ``3_place.odb``)
also gives 60.3% and passes, before and after the change.

``tests/cases/tile_overfull_placement.tcl`` writes a copy of a placed tile with
unconnected ``sg13g2_buf_16`` cells added until 66% of the core holds cells.
With the ``lead`` final layout linked beside that copy, the check fails on
utilization alone::

   mkdir -p build/cons/overfull
   ln -sf $PWD/build/flow/results/ihp-sg13g2/rast_tile/lead/6_final.odb build/cons/overfull/
   RAST_CASE_IN=build/flow/results/ihp-sg13g2/rast_tile/lead/3_place.odb \
   RAST_CASE_OUT=build/cons/overfull/3_place.odb \
   openroad -no_init -exit tests/cases/tile_overfull_placement.tcl
   RAST_CHECK_LEVEL=tile RAST_CHECK_CONFIG=flow/rast_tile/config.mk \
   RAST_CHECK_DB=build/cons/overfull/6_final.odb RAST_CHECK_PLACED_DB=build/cons/overfull/3_place.odb \
   openroad -no_init -exit scripts/check_floorplan.tcl

   added 697 cells, 66.0% of the free core holds cells
   tile: 70.5% of the free core area holds cells on 6_final (not judged)
   tile: 66.0% of the free core area holds cells on 3_place
   FLOORPLAN FAULT (tile): tile utilization is 66.0% on 3_place, the floorplan asks for 58% within 5 points
   FLOORPLAN CHECK FAILED: tile, 1 faults

Given the copy with the ``lead`` final layout, the check fails with ``the
placed database build/cons/overfull/3_place.odb is not from the run of ...``,
and given a missing ``3_missing.odb``, with ``no placed database ..., so
utilization at placement cannot be judged``.

What the layout adds
--------------------

``scripts/area_after_placement.tcl`` compares two databases of one run by
instance name and sorts the cells that the later one adds by the names the
tools give them. On the ``lead`` tile, whose core is 556,077 um2, the floorplan
holds 322,413 um2 of cells (58.0%), and placement adds 1,755 port and fanout
buffers and removes 15 unused cells, for 335,395 um2 (60.3%). From
``3_place.odb`` to ``6_final.odb``:

================================  ======  =======  ======  ========================  ==========================
class                             cells   um2      points  added by                  timing reason
================================  ======  =======  ======  ========================  ==========================
clock tree from the port          213     9,662    1.74    clock tree                slew and skew to 706 flops
                                                                                     and 77 clock gates
clock tree, result register gate  231     10,478   1.88    clock tree                slew and skew to its
                                                                                     1,088 flops
clock trees, word and FIFO gates  574     26,037   4.68    clock tree                fanout, spread flops and
                                                                                     latency; not their size
                                                                                     (below)
latency-balancing buffers         30      1,361    0.24    clock tree                skew between the ungated
                                                                                     flops and the gated trees
clock dummy loads                 207     2,836    0.51    clock tree                skew, load of leaf buffers
hold buffers                      375     6,124    1.10    328 after the tree, 9 at  hold at the fast corner
                                                           global route, 38 in the
                                                           hold ECO
setup buffers and resizing        1       2        0.00    after the tree            setup, -0.086 ns on
                                                                                     ``scan_en`` at
                                                                                     ``u_result/_6157_/SCE``
ties                              0       0        0.00                              every tie is placed
antenna diodes                    19      103      0.02    routing, hold ECO         none, antenna rule
all but fill                              56,602   10.18
fill and decap, not counted       21,187  164,080  29.51   routing, hold ECO
================================  ======  =======  ======  ========================  ==========================

The classes add up to the 10.2 points between 60.3% and 70.5%. Every clock
buffer is ``sg13g2_buf_16`` (45.36 um2), the only buffer the tree builder
characterized (``4_1_cts.log``)::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0097] Characterization used 1 buffer(s) types.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 30 delay buffers

The hold buffers have their reason in the flow's repair after the tree, which
found 455 endpoints short (worst -0.155 ns, many of them scan inputs), and in the
hold ECO of *Tile to GDS and its hold ECO*. That record counts 36 hold buffers
for its second try and none more for the last one, while the final database
holds 38 more than the routed one and the last ECO log reports 2 inserted.

Clock trees behind the gates
----------------------------

The script also counts the buffers and flops under each clock gate of the
final tile::

   49 clock gates, each with 16 flops under 7 buffers
   15 clock gates, each with 16 flops under 5 buffers
   12 clock gates, each with 43 flops under 13 buffers
   1 clock gates, each with 1088 flops under 231 buffers

The 64 pixel word gates drive 16 flops each and the 12 FIFO entry gates 43.
The tree builder gave 49 of the words a root buffer beside the gate, a level
of branch buffers and four leaves of four flops, all ``sg13g2_buf_16``, from
clusters of 8 sinks within 50 um and a buffer every 100 um
(``CTS_CLUSTER_SIZE``, ``CTS_BUF_DISTANCE``). The other 15 have no branch
level.

``scripts/gated_tree_timing.tcl`` measures what these trees do. It reads one
corner in a session, traces every flop's clock back to the port or to its
gate, and gives for each gate the arrival at its clock input and output, the
late arrival at its flops, and that of the ungated flops within 30 um of any of
them. On the sign-off export of the ``lead`` layout with sign-off's
parasitics::

   RAST_TREE_DB=build/signoff/rast_tile-lead/layout/final.odb RAST_TREE_CORNER=slow \
   RAST_TREE_SPEF=build/signoff/rast_tile-lead/parasitics/slow_1p08V_125C.spef \
   RAST_SDC=$PWD/flow/sdc/rast_tile.sdc openroad -no_init -exit scripts/gated_tree_timing.tcl

   ungated flops: 706, late arrival 2.244 to 2.419 ns, mean 2.382
   all flops: 3334, late arrival 2.175 to 2.632 ns, spread 0.457
   group  gates  flops   bufs    gclk  insert     min     max  offmin  offmax   slew   setup    hold
   word      64   1024    418   1.990   0.400   2.273   2.632   -0.12    0.25  0.059   0.385   0.207
   fifo      12    516    156   1.965   0.441   2.339   2.524  -0.041    0.15  0.052   3.512   0.232
   other      1   1088    261   1.261   1.066   2.175   2.363  -0.214  -0.026  0.067   4.339   0.195

Given an SDC that puts the clock on ``rst_n``
(``tests/cases/gated_tree_wrong_clock.sdc``), the script stops with ``GATED
TREE FAILED: no timed path at the flops of g_bank\[0\].u_bank/...``, and
given an SDC with no clock, with ``... defines no clock``.

Late arrivals in ns, both corners (``insert`` is the mean delay from the gate's
output to its flops, ``offset`` the gated flops against the mean of the ungated
flops near them):

==========================================  ================  ================
figure                                      slow              fast
==========================================  ================  ================
ungated flops (706)                         2.244 to 2.419    0.939 to 1.021
word gate flops (1,024)                     2.273 to 2.632    0.988 to 1.109
FIFO gate flops (516)                       2.339 to 2.524    0.991 to 1.068
result gate flops (1,088)                   2.175 to 2.363    0.920 to 1.010
word gate output, mean                      1.990             0.849
insert, word tree of 3 levels (49 gates)    0.423             0.182
insert, word tree of 2 levels (15 gates)    0.326             0.138
insert, FIFO tree                           0.441             0.190
offset, word flops                          -0.120 to +0.250  -0.017 to +0.109
clock slew at gated flops, worst            59 ps             26 ps
==========================================  ================  ================

What we read from it:

* The loads are not local. The 16 flops of one word lie 108 to 641 um apart
  in x and 106 to 423 um in y, since each bit sits by the logic that feeds it,
  and a FIFO entry spans about 280 x 280 um. The fanout limit of 8 needs at
  least two leaves for a word and six for an entry.
* The gated flops are balanced against the ungated ones, but these trees need
  not supply that depth themselves. The tree builder balances every branch to
  the result register's tree (1.07 ns below its gate at slow) and pads the
  shorter ones with delay buffers, seven (0.94 ns) ahead of the ungated flops'
  tree and chains of five ahead of groups of word gates. A shallower word tree
  would get more of that padding, which is shared by up to four gates.
* Depth still shows in setup. The tile's worst path (+0.385 ns,
  ``add_select[39]`` to ``g_bank[2].u_bank/g_word[4].value[0]``) ends on a
  word with a tree of two levels, whose flops capture about 0.1 ns before those
  of their three-level neighbours.
* The buffer is oversized. Clock slew at the gated flops is 59 ps at slow, and
  sign-off's clock-pin slew is 51.6 ps at typical, against a limit of 150 ps.

The trees therefore have a timing reason (the fanout limit, flops spread over
hundreds of microns, and a latency that balancing would otherwise add), but
their buffer size and their repeaters every 100 um have none.

Smaller clock buffers
---------------------

We rebuilt the tree from the ``lead`` placement (``3_place.odb``) in scratch
sessions (run ``tile-tree-trials``) with the flow's CTS command, on placement
parasitics. Figures after the tree, before the flow's repair:

================================  ===========  ===========  =========  ===========
buffers, repeater distance        word, FIFO   utilization  setup      hold below
                                  tree cells                           0.05 ns
================================  ===========  ===========  =========  ===========
``buf_16``, 100 um (``lead``)     574          69.37%       -0.098 ns  449
``buf_16``, 200 um                428          67.94%       +0.202 ns  219
``buf_16``, 400 um                428          67.84%       +0.194 ns  227
``buf_8``, 100 um                 574          65.15%       -0.060 ns  373
``buf_8``, 200 um (``tree1``)     428          64.42%       +0.140 ns  312
``buf_8``, 300 um                 428          64.35%       +0.166 ns  204
``buf_4``, 200 um                 428          62.91%       -0.226 ns  375
================================  ===========  ===========  =========  ===========

From 200 um on, each word keeps a root buffer and four leaves (5 cells) and
each FIFO entry a root and eight leaves (9). ``sg13g2_buf_4`` lost 0.23 ns of
setup. The ``tree1`` variant took ``CTS_BUF_LIST = sg13g2_buf_8`` and
``CTS_BUF_DISTANCE = 200`` on the make command line, from a copy of the
``lead`` results up to placement, through routing, the hold ECO
(``flow/scripts/eco_hold.tcl``, as ``make tile-eco`` runs it) and sign-off's
timing, clocks and electrical checks (``signoff run signoff/rast_tile.toml -D
variant=tree1 --only timing,clocks,electrical``). The ``lead`` figures in the
sign-off rows below come from the same command on the ``lead`` layout::

   PASS  electrical   19 of 19 items passed, 41 s
   PASS  slack        30 of 30 items passed, 41 s
   PASS  clocks       10 of 10 items passed, 63 s
   figures: period_ns=8.7 setup_slack_ns=0.27181 hold_slack_ns=0.044014 timed_endpoints=17167 exceptions=1 excepted_endpoints=0

``scripts/check_floorplan.tcl`` on ``tree1``, as ``make final-floorplan`` runs
it::

   tile: 65.5% of the free core area holds cells on 6_final (not judged)
   tile: 60.3% of the free core area holds cells on 3_place
   FLOORPLAN CHECK PASSED: tile (settings, pin sides, utilization, macro orientation, scan chains)

=============================================  ====================  ====================
figure                                         ``lead``              ``tree1``
=============================================  ====================  ====================
clock cells added (tree, delay, dummy loads)   1,255, 50,373 um2     1,101, 22,811 um2
word and FIFO gate trees                       574, 26,037 um2       428, 10,095 um2
hold buffers                                   375                   370
utilization, final layout                      70.5%                 65.5%
global route overflow, wire length             0, 1,231,624 um       0, 1,187,805 um
router violations, wire after the hold ECO     0, 890,520 um         0, 861,080 um
hold buffers in the hold ECO                   38 (36, then 2)       44
setup, ``func``, slow                          +0.385 ns             +0.272 ns
setup, ``shift``, slow                         +0.550 ns             +0.478 ns
hold, fast                                     +0.032 ns             +0.044 ns
clock skew (sign-off)                          0.435 ns              0.459 ns
port skew, ``func`` / ``shift``, slow          0.116 / 0.249 ns      0.122 / 0.237 ns
clock latency, mean, slow / fast               2.258 / 0.958 ns      1.949 / 0.774 ns
clock-pin slew, typical                        51.6 ps               69.2 ps
all flops, late arrival spread, slow / fast    0.457 / 0.189 ns      0.481 / 0.203 ns
=============================================  ====================  ====================

The worst setup path of ``tree1`` is the same kind as that of ``lead``, from
``add_select[39]`` to a bank 2 word (``g_word[14].value[13]``), captured
0.38 ns before launch. The class table of ``scripts/area_after_placement.tcl``
for ``tree1`` gives 193 tree buffers from the port (0.82 points), 637 behind
the gates (2.70), 22 delay buffers (0.09), 249 dummy loads (0.49) and 370 hold
buffers (1.09), in all 5.21 points after placement against 10.18.

Decision
--------

We take ``sg13g2_buf_8`` with a repeater every 200 um for the tile. It brings
the final tile from 70.5% to 65.5%, and setup, hold and every clock figure
stay met. Setup at slow loses 0.11 ns and hold at fast gains 0.01 ns. The
buffers that remain behind the gates have the reasons given above (a root that
isolates the size-1 gate, leaves for the fanout limit, latency for the
balance).

The two lines are in ``flow/rast_tile/config.mk``::

   export CTS_BUF_DISTANCE = 200
   export CTS_BUF_LIST = sg13g2_buf_8

The whole sign-off of ``tree1`` (``tile-tree1-signoff``) passed 28 checks,
DRC, LVS, antennas, the grid and drop among them, and failed only its record,
whose figures are still those of ``lead`` (cell area 364,364 against
392,000 um2, power 15.0 against 18.2 mW, wire 861,080 against 890,520 um).
The tile's clock latency falls by 0.31 ns at slow and 0.18 ns at fast; the
top's tree reads the tile's insertion delay from its views and hangs each tile
clock pin accordingly. The top has not yet been built on a ``tree1`` tile.

Not checked
-----------

- The classes rest on the names that the tools give their cells (``clkbuf_``,
  ``clkload``, ``delaybuf_``, ``hold``). The script fails when they do not add
  up to the difference of the two cell areas, or when a database is missing.
- Only the tile was measured. The top's growth after placement was not.
- A post-tree step that gives each word two leaves of eight flops (152 fewer
  cells, about 0.65 points, an estimate) stopped OpenROAD with a segmentation
  fault in ``insert_buffer`` and in ``connect_pin`` on the tile's hierarchical
  database, so it was not run.
- Clusters of 150 um (``CTS_CLUSTER_DIAMETER``) gave 63.82% after the tree, but
  they change only the trees from the port and the result register, which
  have their own reasons, and were not taken further.
- The top's timing against a ``tree1`` tile was not checked.
