Routing and repair of the top
=============================

Detailed route
--------------

With global route at zero overflow (run ``top-lead-grt7``, see the global
route record), detailed routing of ``rast_top`` (run ``top-lead-route``,
8 threads) took 29 min 43 s and 4.8 GB, and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5272021 um.
   Total wire length on LAYER Metal2 = 1329049 um.
   Total wire length on LAYER Metal3 = 2214616 um.
   Total wire length on LAYER Metal4 = 869703 um.
   Total wire length on LAYER Metal5 = 858652 um.
   Total number of vias = 377163.

The flow's repair after global route was left out in this run
(``flow/scripts/top_route.tcl``). In the run before, it repaired setup to
+0.001 ns on global-route parasitics and then spent 26 minutes on 1,387 hold
endpoints (worst -0.986 ns, mostly scan data inputs), added about 1,700
cells, and its incremental global route stopped with ``GRT-0116``.

Timing of the routed top before repair
--------------------------------------

Extracted with the kit's rules (``6_final.spef``) and timed at the slow
corner in each sign-off mode::

   MODE func   worst slack max -2.251   worst slack min -0.680   tns max -87.695
   MODE shift  worst slack max  6.267   worst slack min -0.679   tns max  0.000

The worst setup path runs from ``u_merge/g_pair[3].coverage[33]`` to
``u_merge/gather_bits[5]``; an ``sg13g2_xor2_1`` drives a long net for 3.23 ns
there. It is the kind of path that the skipped repair after global route
fixes. The worst hold endpoints are scan data inputs
(``u_readout/addr_in[2]``, ``u_merge/g_pair[2].decayed[49]``), where the scan
neighbour's clock arrives earlier than the placement estimate showed.

Repair stage
------------

``flow/scripts/top_eco.tcl`` repairs the routed database and routes only the
touched nets again. Its first form repaired setup on extracted parasitics:
every rebuffering failed (``RSZ-0075``) and the resizer crashed while
removing a buffer (signal 11 in ``estimateSlewsAfterBufferRemoval``). The
second form (run ``top-eco1``, a copy of the routed database) repairs setup
on placement estimates with rebuffering and sizing only, then hold on the
extracted parasitics:

=======================  ==========  ==========
step                     setup (ns)  hold (ns)
=======================  ==========  ==========
before, extracted        -2.251      -0.680
after setup repair       +0.086
after hold repair                    -0.409
=======================  ==========  ==========

The hold repair left ``g_tile[0].u_capture/row_in[104]`` and others at
-0.409 ns (``RSZ-0064``). The incremental detailed route of the 2,708 touched
nets then stopped with ``DRT-1010``, the error that the tile's repair met on
its output ports and cured by routing every signal net again. That full
reroute takes about 30 minutes at the top and was not run, so the repaired
database has no layout, and the top's sign-off below is of the routed
database before repair.

Second routed top
-----------------

The top was built again from synthesis in ``lead`` with the second clock tree
(see the clock tree record), sign-off's corner scales in the flow's estimates,
clocks routed on Metal4 and Metal5, the flow's repair after global routing
and the binner's serial registers named apart (flow and RTL of commit
078d675).

==========================  ===============================================
stage (run)                 result
==========================  ===============================================
tree (``top-lead-cts2``)     350 hold buffers; tiles' pins within -0.28 to
                            +0.05 ns of their targets
global route                0 overflow; repair: 158 buffers for 145 slew
(``top-lead-grt8``)          and 33 capacitance misses, setup +0.13 ns,
                            7 hold buffers, hold -0.067 ns left at one scan
                            input (``RSZ-0064``)
detailed route              0 violations, 5.37 m of wire, 35 min 5 s
(``top-lead-route2``)
==========================  ===============================================

Repair rounds, timed on the round's own extraction with sign-off's corner
scales (slow corner for setup, fast for hold):

=================================  =========  ========  ==========  ===========
round (run)                        setup, ns  hold, ns  setup TNS   slew + cap
=================================  =========  ========  ==========  ===========
before repair                      -1.723     -0.272    -21.847     86
1, all guides anew                 -2.216     -0.016    -21.180     87
(``top-lead-eco``)
2, guides kept                     -0.432     +0.026    -2.552      63
(``top-lead2-eco``)
3, guides kept                     -0.081     +0.028    -0.157      66
(``top-lead3-eco``)
4, guides kept, no buf_1 or buf_2  -0.043     +0.035    -0.043      51
in ``repair_design``
(``top-lead4-eco``)
=================================  =========  ========  ==========  ===========

In round 1 the repair itself reached +0.058 ns setup and +0.031 ns hold on
the old parasitics (48 buffers from ``repair_design``, 7 cells sized up, 72
hold buffers), but the new global route routed some nets longer: the worst
path after it runs from ``u_image_store/sweep_busy`` through a
``sg13g2_buf_1`` that the repair had inserted without extracted parasitics
(0.361 pF, slew 2.28 ns) and two older buffers now at 0.435 and 0.377 pF to
``A_ADDR[7]`` of image bank 3. Round 2 kept every unchanged net's guide
(``global_route -start_incremental`` and ``-end_incremental`` around the
repair, then every wire removed and routed again along the guides). The
detailed router ended both rounds with 0 violations; antenna repair took
three rounds each (356, 24 and 2 violations in round 1, none left; 5 and 1 in
round 2, with 1 net left; 34 and then none in round 3).

Rounds 2 and 3 ran the committed stage with ``RAST_ECO_ROUNDS=1`` on copies
(``lead2``, ``lead3``), each starting from the database that the round before
it left, and had the flow's ``6_report`` and GDS steps after them. The round
after round 2 found the new worst path again behind a buffer of the round
before: ``fanout30079`` (``sg13g2_buf_1``, inserted by ``repair_design``
without extracted parasitics) at 0.236 pF and 1.19 ns, into
``u_merge/wave_lit[8]``.

Sign-off of the timing groups after round 3 (run ``top-lead3-partial``,
``--only slack,electrical,clocks,antenna,routing``) agreed with the round's
own extraction: setup -0.081 ns in ``func`` at slow (4 of 14,183 endpoints,
-0.157 ns in all, from ``u_merge/g_pair[3].decay_pair[0]`` to
``u_merge/g_pair[0].decayed[55]``), hold met at every corner. Slew: 37 pins
over at slow (worst ``B_DIN[5]`` of a piece head SRAM, 1.832 ns against its
own limit of 0.595 ns), 5 at typical, 3 at fast; capacitance: 29, 9 and 2
pins over (image capture flops driving up to 383.8 fF).

The layout pictures ``rast_top_lead_routed.png`` and
``rast_top_lead_clocks.png`` are the flow's own ``final_all`` and
``final_clocks`` pictures of ``top-lead-eco`` (its ``6_report`` step),
scaled with ImageMagick's ``convert``.

Round 4 ran on a copy of round 3's database (``lead4``) with
``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred during ``repair_design`` alone,
since the buffers that each round inserted without extracted parasitics had
been the smallest. It left one setup endpoint at -0.043 ns and 51 slew and
capacitance misses (66 before). The committed stage bars them the same way.
Round 4 had no sign-off run.

Sign-off of round 3's database
------------------------------

A whole sign-off run on round 3's database (``top-lead3-signoff``) was
stopped in its DRC once its routing check had failed: 16,896 ``Min_Area``
markers on Metal2, 1,919 on Metal3 and 594 on Metal4, 7 ``Metal_Spacing`` on
Metal2 and 1 ``NS_Metal`` on Metal2, with the note that no wire has a patch.
The stage as run for rounds 2 to 4 wrote its database after the last
extraction, and ``extract_parasitics`` drops the router's patches; round 1
(``top-lead-eco``) wrote it before, and its routing check passed. The stage
now writes the database in each round before extracting. The spacing and
``NS_Metal`` markers were not diagnosed apart from the missing patches.

Before it stopped, the run agreed with the partial one on slack (setup
-0.081 ns at 4 endpoints, hold met) and electrical, found clock-pin slew of
180.4 ps at 3 of 6,464 clock pins (``u_piece_store/head_capture[0][17]``),
and passed lock, design, size, structure, equivalence, placement, antenna,
crossings, bench, parasitics, corners, coverage, grid, constrained,
exceptions, sdc, LVS, rtl, power and macros.
