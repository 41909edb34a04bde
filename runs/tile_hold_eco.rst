Tile to GDS and its hold ECO
============================

The tile was taken to GDS in the ``lead`` variant with the committed scripts
(``make tile-final``), signed off in full, and then given a hold round on its
routed database (``make tile-eco``). Views were written one corner a session
(``make tile-views``) after each change.

Routed tile
-----------

Global routing had no overflow and detailed routing ended with 0 violations.
Sign-off (``signoff run signoff/rast_tile.toml -D variant=lead``) passed every
check but two::

   FAIL  slack  hold/func/fast_1p32V_m40C: -0.014716 ns (at least 0), pc_piece[3] to in_piece[3]$_DFF_P_/D;
                16 of 6745 endpoints miss, by 0.08154 ns in all
   ERROR record runs/signoff.csv has no row for rast_tile

The failing endpoints are the input flops of ``pc_piece``. Their inputs count
from the mean clock arrival (0.91 ns at fast), while these flops sit on a leaf
that arrives at 1.01 ns. The flow repaired hold on estimated wires, and the
extracted layout lost the last 15 ps.

ECO
---

``flow/scripts/eco_hold.tcl`` reads ``6_final.odb``, extracts it with the kit's
rules, runs ``repair_timing -hold`` at the flow's margin of 0.05 ns on both
corners, keeps placement and the clock tree, routes the signals again and
writes ``6_1_fill.odb``. The flow's own report and GDS steps then rebuild
``6_final``.

The first version rerouted only the touched nets from incremental guides and
stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1245.6, 112.98) end=(752.64, 113.82),
                    layer Metal3 on net res_row[57]

It now takes up all signal wires and routes from fresh guides. The second
version then wrote the database after extraction, which drops the router's
patches, and sign-off found 9,087 Metal2 and 807 Metal3 minimum-area markers.
The database is now written ahead of extraction.

==============================  ==============  ==============  ==============
figure                          before ECO      ECO, 2nd try    ECO, final
==============================  ==============  ==============  ==============
hold buffers added              --              36              0 more
worst hold, flow, extracted     +0.002 ns       +0.044 ns       +0.051 ns
worst setup, flow, extracted    +0.420 ns       +0.377 ns       +0.294 ns
router violations               0               0               0
sign-off hold, fast             -0.015 ns       not reached     +0.032 ns
sign-off setup, slow            +0.267 ns       not reached     +0.385 ns
sign-off routing markers        0               9,894           0
==============================  ==============  ==============  ==============

The final sign-off (``-D variant=lead --record``, commit b62369f) ended in
``SIGNOFF PASS rast_tile``, with 28 checks passed: DRC 0, LVS clean, no antenna
violation, static drop 0.08% (1.0 mV) and 18.2 mW on the tile bench's workload. The layout picture is
``rast_tile_lead_eco_routed.png`` (flow's final routing image, run
``tile-lead-eco``).

Not checked
-----------

The ECO extracts once and reads that file for both corners, without the
sign-off's 12% capacitance spread, so its margin of 0.05 ns has to cover that.
