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
clock trees, word and FIFO gates  574     26,037   4.68    clock tree                none found (below)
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

The 64 pixel word gates drive 16 flops each and the 12 FIFO entry gates 43, and
the tree builder gave each of them a tree of 5 to 13 ``sg13g2_buf_16``, with
clusters of 8 sinks and a buffer every 100 um (``CTS_CLUSTER_SIZE``,
``CTS_BUF_DISTANCE``). We found no timing reason for these trees: the loads
are small and local, and the sign-off bar they serve is the clock-pin slew of
150 ps at the typical corner, which one smaller buffer per gate is likely to
meet. This class has no timing reason that we can show. Kept to one buffer per
gate, the 76 trees would hold 498 fewer buffers, 22,590 um2 or 4.1 points,
which would bring the final tile near 66%. The latency-balancing buffers exist
because these trees are deep, so they would shrink with them. Nothing was
removed, and no such tree was built.

Not checked
-----------

- The classes rest on the names that the tools give their cells (``clkbuf_``,
  ``clkload``, ``delaybuf_``, ``hold``). The script fails when they do not add
  up to the difference of the two cell areas, or when a database is missing.
- Only the tile was measured. The top's growth after placement was not.
- The smaller clock trees above are an estimate, not a run.
