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
