Accumulate-loop report and hand-off
===================================

``make loop-report`` times the accumulate loop (bank read, 16:1 mux, 16-bit
saturating add and write-back) in each of the four tile instances under the
routed top's clock tree. It runs ``scripts/flat_timing.sh`` with
``RAST_FLAT_LOOP_ONLY=1``, once at slow and once at fast, each corner in a
session of its own. A session reads the top's netlist and SPEF from the top's
sign-off run, which wrote them from the final database, and the tile's netlist
and SPEF from the tile's run, once for each instance. The rule first checks
that both runs read the databases, the tile's views and the top's SDC as they
are now. ``scripts/handoff/loop_report.py`` then writes
``build/handoff/loop_report.txt`` and fails if an instance is missing from a
corner, if a corner's report is missing, if an instance times fewer loop
endpoints than it has word flops, or if the loop misses timing.

Loop endpoints
--------------

Flat timing took the loop from the 1,024 word flops to the same flops. That
also took in the scan data inputs, where the chain runs from one word flop to
the next, so each instance counted 1,514 endpoints and the worst hold path was
a scan hop. The loop now ends at the flops' data inputs only:

=======================  ====================  ====================
per instance             to the word flops     to their data pins
=======================  ====================  ====================
endpoints                1,514                 1,024
setup, slow              +1.244 ns             +1.244 ns
hold, slow               +0.220 ns             +1.010 ns
hold, fast               +0.059 ns             +0.362 ns
=======================  ====================  ====================

The first column's fast figure is that of ``top-lead-flat2``
(``runs/flat_timing.rst``), the others are from this run's databases.
``make flat-timing`` reports the loop the same new way.

Run ``loop-lead``
-----------------

On the ``lead`` databases, with the sign-off runs ``rast_top-lead``
(``top-lead-signoff2``) and ``rast_tile-lead`` (``tile-lead-eco``), 63 s at slow
and 73 s at fast, 1.3 GB a session on 4 threads. The top's SDC was a copy of the one that run
read (commit 078d675), since the committed SDC has changed since then
(``HANDOFF_TOP_SDC``)::

   run          loop-lead
   commit       1e9c9ea89a41e3a3cbdc913263332b3c862dd107 (tree not clean (8 paths changed or untracked))
   top          sign-off run rast_top-lead (FAIL), build/flow/results/ihp-sg13g2/rast_top/lead/6_final.odb sha256 9dba011ad83c1ab1
   tile         sign-off run rast_tile-lead (PASS), build/flow/results/ihp-sg13g2/rast_tile/lead/6_final.odb sha256 ec5b5fd09c0a9434

   instance          clk pin slow   clk pin fast   flops slow     flops fast     setup   endpoints  hold    endpoints
   g_tile[0].u_tile  2.190 / 2.457  1.041 / 1.180  3.835 / 4.597  1.807 / 2.119  +1.244  1024       +0.362  1024
   g_tile[1].u_tile  2.460 / 2.756  1.163 / 1.314  4.117 / 4.909  1.936 / 2.261  +1.244  1024       +0.362  1024
   g_tile[2].u_tile  2.511 / 2.812  1.184 / 1.338  4.168 / 4.965  1.957 / 2.284  +1.244  1024       +0.362  1024
   g_tile[3].u_tile  2.511 / 2.812  1.181 / 1.335  4.158 / 4.955  1.949 / 2.276  +1.244  1024       +0.362  1024

   g_tile[0].u_tile  setup, slow  +1.244  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[0]$_DFF_P_
   g_tile[0].u_tile  hold, fast   +0.362  g_bank[1].u_bank/g_word[3].value[10]$_DFF_P_ -> g_bank[1].u_bank/g_word[8].value[10]$_DFF_P_

   result       met in every instance

The tree reaches the four instances 0.32 ns apart at slow, but the loop is
clocked from one branch inside the tile, so the top's part of the clock cancels
and the slack is the same in every instance. The clock at the ``clk`` pin is
read at the two gates that the pin drives inside the tile
(``delaybuf_23_clk`` and ``clkbuf_0_clk``), since a hierarchical pin has no
arrival of its own.

The report fails as it must. ``tests/cases/loop_report_bad_input.py`` feeds it a
complete pair of corner reports and four damaged copies::

   as expected  complete: exit 0, result       met in every instance
   as expected  instance dropped: exit 1, LOOP REPORT FAILED: g_tile[2].u_tile is not in the fast corner's report ...
   as expected  no loop endpoint: exit 1, LOOP REPORT FAILED: g_tile[1].u_tile times 0 loop endpoints for setup at the slow corner
   as expected  fast corner missing: exit 1, LOOP REPORT FAILED: the fast corner's report ... is missing
   as expected  setup missed: exit 1, LOOP REPORT FAILED: the loop misses timing (g_tile[3].u_tile setup -0.020 ns)

Hand-off run ``handoff-lead``
-----------------------------

``make handoff FLOW_VARIANT=lead NUM_CORES=4`` with the same SDC copy wrote
every view in 7 min 47 s (the loop report included) and read each back. The
four SDC files equal the effective SDC that sign-off wrote for the same mode
and corner, line for line apart from number format (sign-off's file states
loads in fF without a unit line, so it cannot be read back as it is).

=========================================  ==========================================================
read-back                                  result
=========================================  ==========================================================
GDS in KLayout, both levels                top cell, layers Activ to TopMetal2 (tile to Metal5),
                                           bounding box equal to the LEF's SIZE, 4 tiles,
                                           12 + 2 SRAMs, no fill
netlists on the kit's Liberty and views    58,850 and 19,826 instances, none unresolved, every SPEF
                                           name found
netlist, SPEF and SDC of each mode         worst setup and hold as in ``top-lead-signoff2``: func
                                           slow -2.216 / +0.127 ns, func fast +2.860 / -0.016 ns,
                                           shift slow +6.734 / +0.127 ns, shift fast +8.589 /
                                           -0.016 ns
supply netlists on the LEF views           117,714 and 39,652 supply pins on VDD and VSS
tile LEF against its three Liberty views   186 signal pins alike
top LEF, Liberty and wrapper               224 signal pins alike; 212 ports within their budgets
                                           in each mode at slow and fast
=========================================  ==========================================================

``tests/cases/handoff_damaged_views.py`` reads back copies of the hand-off
with one view damaged, and each part first on an intact copy::

   as expected  intact copy (ports): exit 0, HANDOFF CHECK PASSED: ...
   as expected  top LEF cut off halfway (ports): exit 1, PORT CHECK FAILED: read_lef .../rast_top.lef: ODB-0292
   as expected  intact copy (gds): exit 0, HANDOFF CHECK PASSED: ...
   as expected  top GDS with its top cell renamed (gds): exit 1, GDS CHECK FAILED: ...: top cells are ['rast_top_old'], not exactly rast_top
   as expected  intact copy (ports): exit 0, HANDOFF CHECK PASSED: ...
   as expected  top Liberty with rd_ready 10 ns late (ports): exit 1, PORT CHECK FAILED: rd_ready misses its 4.7 ns budget against clk by -7.122 ns (setup)

Not checked
-----------

* The top is read as the netlist that sign-off wrote from the final database,
  not from the database itself, since OpenSTA reads no database. The rule
  checks the database's sha256 against the sign-off run's record instead.
* The shift views were also written from the committed SDC, in which
  ``scan_en`` is free in ``shift`` and timed against both clocks. The port
  read-back of that view passed at slow (213 ports, ``scan_en`` +1.454 ns).
  The views of ``handoff-lead`` are those of the SDC that sign-off read.
* At the time of this section the hand-off of the final databases had not
  been built; it has since been built from ``clean-a98213b`` (below).

Clean run at c0fb34c
--------------------

``make signoff`` in a fresh clone of commit c0fb34c (run ``clean-c0fb34c``)
ran ``make loop-report`` after the top's sign-off, which failed (setup at
slow). The rule found every file as both sign-off runs had read it, and the
report names the top's verdict::

   run          loop-base
   commit       c0fb34cb6c44e959e3059243d5ba503e9324d7e1 (tree not clean (1 paths changed or untracked))
   top          sign-off run rast_top-base (FAIL), build/flow/results/ihp-sg13g2/rast_top/base/6_final.odb sha256 991ccb5c242c065d
   tile         sign-off run rast_tile-base (PASS), build/flow/results/ihp-sg13g2/rast_tile/base/6_final.odb sha256 ef461d0193d47399

   instance          clk pin slow   clk pin fast   flops slow     flops fast     setup   endpoints  hold    endpoints
   g_tile[0].u_tile  2.409 / 2.690  1.130 / 1.270  3.758 / 4.525  1.717 / 2.040  +1.196  1024       +0.352  1024
   g_tile[1].u_tile  2.552 / 2.848  1.196 / 1.344  3.905 / 4.687  1.785 / 2.114  +1.196  1024       +0.352  1024
   g_tile[2].u_tile  2.416 / 2.698  1.143 / 1.284  3.770 / 4.538  1.732 / 2.056  +1.196  1024       +0.352  1024
   g_tile[3].u_tile  2.713 / 3.026  1.277 / 1.432  4.071 / 4.871  1.868 / 2.207  +1.196  1024       +0.352  1024

   result       met in every instance

The changed path in that clone was ``runs/signoff.csv``, which the run's own
``--record`` had rewritten. The figures are not hand-off figures while the
top's sign-off fails.

Run ``clean-aff15d7``
---------------------

``make signoff`` of the clean build ``clean-aff15d7`` ran ``make
loop-report`` after the top's sign-off. The report's head and table
(``build/handoff/loop_report.txt``; the commit it names is the checkout's,
fast-forwarded to b15f046 before the top's sign-off, and "not clean" because
``--record`` had rewritten ``runs/signoff.csv`` in it)::

   Accumulate loop of each rast_tile instance in rast_top, mode func

   run          loop-base
   commit       b15f046e096fc02172c08b5956e80dfb01d672b7 (tree not clean (1 paths changed or untracked))
   top          sign-off run rast_top-base (FAIL), build/flow/results/ihp-sg13g2/rast_top/base/6_final.odb sha256 f7158014e6d4bd95
   tile         sign-off run rast_tile-base (PASS), build/flow/results/ihp-sg13g2/rast_tile/base/6_final.odb sha256 ef461d0193d47399
   method       flat timing of both netlists and SPEFs, one corner in each session, propagated clocks

   Clock arrival (ns, early / late) at the gates on each instance's clk pin and at its 1,024 word flops,
   setup slack at the slow corner and hold slack at the fast corner (ns), and the loop endpoints timed:

   instance          clk pin slow   clk pin fast   flops slow     flops fast     setup   endpoints  hold    endpoints
   g_tile[0].u_tile  2.165 / 2.420  1.008 / 1.135  3.508 / 4.248  1.592 / 1.901  +1.196  1024       +0.352  1024
   g_tile[1].u_tile  2.252 / 2.516  1.051 / 1.183  3.588 / 4.337  1.631 / 1.944  +1.196  1024       +0.352  1024
   g_tile[2].u_tile  2.151 / 2.404  1.006 / 1.133  3.492 / 4.230  1.589 / 1.898  +1.196  1024       +0.352  1024
   g_tile[3].u_tile  2.615 / 2.918  1.220 / 1.370  3.964 / 4.752  1.808 / 2.139  +1.196  1024       +0.352  1024

   Worst paths (start and end register):

   g_tile[0].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[0].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[1].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[1].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[2].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[2].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[3].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_

The top's sign-off of that run failed (antenna, and a DRC run stopped by the
machine), so these are not hand-off figures. The tiles' clock pins now come
2.15 to 2.92 ns after the clock port at slow, with the tree built in regions
between SRAM rows; the loop's slacks equal those of ``clean-c0fb34c``.

Run ``clean-a98213b`` and hand-off ``handoff-a98213b``
-------------------------------------------------------

``make signoff`` of the clean build ``clean-a98213b`` ran ``make loop-report``
after the top's sign-off, which passed. The report
(``build/handoff/loop_report.txt``; "not clean" because ``--record`` had
rewritten ``runs/signoff.csv`` in the clone)::

   Accumulate loop of each rast_tile instance in rast_top, mode func

   run          loop-base
   commit       a98213b758d34eac9c6fdb81aeac8c3754596102 (tree not clean (1 paths changed or untracked))
   top          sign-off run rast_top-base (PASS), build/flow/results/ihp-sg13g2/rast_top/base/6_final.odb sha256 409b572ba708c532
   tile         sign-off run rast_tile-base (PASS), build/flow/results/ihp-sg13g2/rast_tile/base/6_final.odb sha256 ef461d0193d47399
   method       flat timing of both netlists and SPEFs, one corner in each session, propagated clocks

   Clock arrival (ns, early / late) at the gates on each instance's clk pin and at its 1,024 word flops,
   setup slack at the slow corner and hold slack at the fast corner (ns), and the loop endpoints timed:

   instance          clk pin slow   clk pin fast   flops slow     flops fast     setup   endpoints  hold    endpoints
   g_tile[0].u_tile  2.165 / 2.420  1.008 / 1.135  3.508 / 4.248  1.592 / 1.901  +1.196  1024       +0.352  1024
   g_tile[1].u_tile  2.252 / 2.516  1.051 / 1.183  3.588 / 4.337  1.631 / 1.944  +1.196  1024       +0.352  1024
   g_tile[2].u_tile  2.151 / 2.404  1.006 / 1.133  3.492 / 4.230  1.589 / 1.898  +1.196  1024       +0.352  1024
   g_tile[3].u_tile  2.615 / 2.918  1.220 / 1.370  3.964 / 4.752  1.808 / 2.139  +1.196  1024       +0.352  1024

   Worst paths (start and end register):

   g_tile[0].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[0].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[1].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[1].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[2].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[2].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_
   g_tile[3].u_tile  setup, slow  +1.196  g_bank[2].u_bank/g_word[3].value[2]$_DFF_P_ -> g_bank[2].u_bank/g_word[4].value[13]$_DFF_P_
   g_tile[3].u_tile  hold, fast   +0.352  g_bank[3].u_bank/g_word[7].value[15]$_DFF_P_ -> g_bank[3].u_bank/g_word[12].value[14]$_DFF_P_


These are the hand-off figures: the loop meets timing in every instance,
+1.196 ns of setup at slow and +0.352 ns of hold at fast on all 1,024 loop
endpoints of each, with the top's clock at the instances' ``clk`` pins 2.15 to
2.92 ns after the clock port at slow and 1.01 to 1.37 ns at fast.

``make handoff NUM_CORES=4`` in the same clone, after the build (19:18 to
19:27 UTC), found every file as both sign-off runs had read it, wrote every
view and read each back: ``HANDOFF CHECK PASSED: every view ... read back``.
The files, from ``MANIFEST.txt`` (bytes; the manifest adds each sha256 and
the commit, a98213b)::

          2441  loop_report.txt
      20492696  rast_tile/rast_tile.gds
         33332  rast_tile/rast_tile.lef
       3598149  rast_tile/rast_tile.pg.v
       3008037  rast_tile/rast_tile.v
        167953  rast_tile/rast_tile_fast.lib
      18058388  rast_tile/rast_tile_fast.spef
        167953  rast_tile/rast_tile_slow.lib
      18058388  rast_tile/rast_tile_slow.spef
        167951  rast_tile/rast_tile_typ.lib
     109107720  rast_top/rast_top.gds
         50311  rast_top/rast_top.lef
      11695843  rast_top/rast_top.pg.v
       9855375  rast_top/rast_top.v
           223  rast_top/rast_top_clocks.tsv
      66007759  rast_top/rast_top_fast.spef
        176926  rast_top/rast_top_func_fast.lib
         95100  rast_top/rast_top_func_fast.sdc
        176926  rast_top/rast_top_func_slow.lib
         96244  rast_top/rast_top_func_slow.sdc
        177879  rast_top/rast_top_shift_fast.lib
         95532  rast_top/rast_top_shift_fast.sdc
        177879  rast_top/rast_top_shift_slow.lib
         96668  rast_top/rast_top_shift_slow.sdc
      66007759  rast_top/rast_top_slow.spef

=========================================  ==========================================================
read-back                                  result
=========================================  ==========================================================
GDS in KLayout, both levels                top cell, layers Activ to TopMetal2 (tile to Metal5),
                                           bounding box equal to the LEF's SIZE (4,196.16 x
                                           2,196.18 um and 1,246.08 x 476.28 um), 4 tiles, 12 + 2
                                           SRAMs, no fill
netlists on the kit's Liberty and views    61,334 and 19,669 instances, each with its Liberty cell,
                                           every SPEF name found
netlist, SPEF and SDC of each mode         worst setup and hold as sign-off's: func slow +0.238 /
                                           +0.177 ns, func fast +2.978 / +0.045 ns, shift slow
                                           +0.431 / +0.197 ns, shift fast +5.896 / +0.046 ns
supply netlists on the LEF views           122,682 and 39,338 supply pins on VDD and VSS
tile LEF against its three Liberty views   186 signal pins alike
top LEF, Liberty and wrapper               224 signal pins alike; 212 ports in ``func`` and 213 in
                                           ``shift`` within their budgets at slow and at fast
=========================================  ==========================================================

The same hand-off, built on ``clean-aff15d7``'s databases before this build
(with that run's top failing sign-off), had also read back.
