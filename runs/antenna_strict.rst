Strict antenna check
====================

The kit's antenna deck counts a driver that only a higher metal joins, so it
passes most nets into a hardened block. ``scripts/antenna_strict.sh`` makes a
run-time copy of the deck in which a gate counts as protected only by a diode
on its own net, and fails on any marker. It failed, as it must, on
``tests/cases/antenna_long_wire.py`` (one gate under 400 um of Metal1: 7
markers, ``Ant.b`` from Metal1 up).

===========================  ========  =======  =====================================
layout                       run time  markers  result
===========================  ========  =======  =====================================
``rast_tile`` final GDS      4 min     0        pass
``rast_top`` routed GDS      35 min    70       fail
===========================  ========  =======  =====================================

The top's 70 markers are ``Ant.b`` on the cumulative layers from Metal2 up,
on seven gates (two gate polygons each), with cumulative ratios of 200.1,
201.3, 210.1, 220.7, 233.0, 234.8 and 235.4 against the limit of 200. The
gates lie at (4000.4, 1127), (1199.2, 1025), (327.3, 1963), (3478.4, 1502),
(3478.4, 1498), (2620.9, 787) and (3455.4, 1298) um; none is at a tile pin,
where diodes were placed. The sign-off command's notes on this stricter deck
let a ratio up to 220 stand. Three gates lie within it and four do not. They
are open, and would take diodes at those gates and another detailed route.

Second routed top
-----------------

On the GDS of ``top-lead-eco`` (the second routed top after one repair
round) the strict deck found 78 markers, ``Ant.b`` on the cumulative layers,
on eight gates (two gate polygons each) near (602, 1362), (656, 1408),
(992, 644), (3162, 338), (3230, 874), (3456, 1498), (3468, 1486) and
(3628, 1374) um. The cumulative ratios of these gates were not read out of
the report this time. They are open, as before.

Run top-cl6
-----------

``make antenna-check`` on the final GDS of ``top-cl6`` (commit 97de896, antenna
repair with a 20% margin after global routing and in each repair round) found
24 markers, ``Ant.b`` on Metal2 to TopMetal2 at the same four gate polygons, in two places: two at
x 3,061.7 um, y 1,437.0 and 1,438.5 um, and two at x 3,071.9 um, y 613.0 and
614.5 um, just west of the image SRAMs. The kit's deck and sign-off's antenna
check pass on that GDS. The gates behind them have not been identified yet; the item stays
in ``signoff/pending``.

Cause of the top-cl6 markers
----------------------------

The report gives each marker's ratios. Both gates stand at a cumulative ratio
of 200.2 and 200.3 against 200 (``Ant.b``), almost all of it on Metal2
(198.7 and 199.7) and the rest on Metal1: ``u_merge/_17141_/D`` (an
``sg13g2_nor4_1``, net ``u_merge/g_pair[0].coverage[33]``) and
``u_regs/place23263/A`` (net ``_00_``, which has a diode 10 um away). From
Metal3 up the report gives both gates a ratio of 0, so a diffusion (driver or
diode) joins them there; at the Metal2 step none does. ``check_antennas -verbose`` on the same layout read the Metal2 ratio
of ``_17141_/D`` as 198.68 (without the Metal1 part) and passed it. The repair
stage's last antenna rounds tested the layout with ``check_antennas``, without
the 20% margin that the repair itself uses, so a net between 160 and 200 that
the last detailed route made stood. The rounds now test with the repair and
its margin (``repair_antennas -ratio_margin 20``, at most three rounds, in
``flow/scripts/top_eco.tcl``, commit 5153862). The deck has not yet run on a
layout made with that change.

Clean run at c0fb34c
--------------------

``make antenna-check`` on the top's final GDS of run ``clean-c0fb34c`` (repair
stage with the antenna rounds tested by the repair and its 20% margin; its last
test found no net) found 20 markers, ``Ant.b`` on Metal3 to TopMetal2, on two
gates (two gate polygons each):

===============================  ==========  ======  ======  ======
gate polygons at (um)            cumulative  Metal1  Metal2  Metal3
===============================  ==========  ======  ======  ======
x 3,319.3, y 1,437 to 1,439      200.25      0.72    50.53   149.01
x 840.6, y 352 to 355            200.49      0.52    1.99    197.98
===============================  ==========  ======  ======  ======

Both are within 0.5 of the limit. The repair's own test with its margin
found no violation on their nets; why its reading and the deck's differ (a
diffusion credited to the gate, the gate area from the LEF's
``ANTENNAGATEAREA`` against the drawn gate, or which shapes count) has not
been looked into. The item stays in ``signoff/pending``.

Why the repair passed the clean run's two gates
-----------------------------------------------

``check_antennas -net ... -verbose`` on the final database of
``clean-c0fb34c`` gives both gates a plain limit of 200 at Metal3 (no
diffusion on their side of the net up to that layer) and cumulative ratios
of 199.97 (``u_binner/_14885_/B``, net ``occ_map_0[20]``) and 199.53
(``u_image_store/_1442_/B_N``, net ``merge_wdata[149]``). The deck read
200.49 and 200.25: its sums hold the gate's Metal1 (0.52 and 0.72), which
OpenROAD's cumulative ratio leaves out. ``repair_antennas -ratio_margin 20``
did not take either net, although both stood within 20% of the limit. Over
the whole layout 54 gate pins stood above 90% of a plain limit of 200 on
some layer; the two markers were the two highest.

A step for the repair stage that reads that report and puts a diode beside
every such gate above 90% of the plain limit (only the diodes legalised, the
diodes' nets routed again) was tried in one repair round on a copy of
``top-cl11``'s routed top (run ``top-cl11e``). It placed 68 diodes, and the
detailed route after it ended with five shorts to ``VDD`` on Metal5 over image
bank 5, all on one net (``u_readout/net31788``), after 64 iterations, and with
one antenna violation left; the strict deck was not run on that layout. The
step is not part of the committed flow.

Clean run at 2178064
--------------------

``make antenna-check`` on the top's final GDS of ``clean-2178064`` (the
committed flow, without the step above) found no marker::

   ANTENNA CHECK PASSED: no markers

The item is closed for that layout and its row is gone from
``signoff/pending``. The two gates of ``clean-c0fb34c`` stood within 0.5 of
the limit, and a later layout can bring such a gate back; the step tried in
``top-cl11e`` (not in the repository's flow) is one answer for that case, once
its route is clean.


Clean run at aff15d7
--------------------

``make antenna-check`` on the top's final GDS of ``clean-aff15d7`` found 22
markers, ``Ant.b`` on the cumulative layers, on two gates (two gate polygons
each):

==========================================  ==========  ======  ======  ======
gate polygons at (um)                       cumulative  Metal1  Metal2  Metal3
==========================================  ==========  ======  ======  ======
x 1,280.5 to 1,281.5, y 1,081.7 to 1,084.1  316.30      2.28    314.02  0
x 987.6 to 987.8, y 1,514.4 to 1,517.0      203.92      1.27    63.92   138.72
==========================================  ==========  ======  ======  ======

The first is the gate of ``u_replay/g_walker[3].u_walker/_701_/A1`` on net
``u_replay/net23751``, which sign-off's antenna check fails as well (314.03 on
Metal2); the repair stage's antenna loop stopped with that net over, and the
loop now repeats until none is (``runs/top_closure.rst``).

The second lies inside the piece SRAM ``u_piece_store/g_buffer[1].g_piece[0]``
(mirrored, ``MX``, so its pins face north on its top edge at y 1,522.3 um),
under the pin ``A_BIST_DIN[53]`` at x 987.8 um (the shapes were read from the
GDS with KLayout's Python module around the marker). Its net is ``net1720``,
from the tie cell ``u_piece_store/g_buffer[1].g_piece[0].u_sram/u_macro_1720``
(``sg13g2_tielo``, output ``L_LO``), which stands 138 um east of the pin, at
x 1,126.6 um, beyond the SRAM's east edge. The final DEF routes it on 55.7 um
of Metal2 from the pin, 139.6 um of Metal3, 29.8 um of Metal4 and 19.8 um of
Metal2 at the tie cell. At the 0.2 um width and the pin's gate area of
0.20085 um2, the first Metal2 part with the SRAM's own 1.79 um2 of Metal2 (its
LEF's ``ANTENNAPARTIALMETALAREA``) gives the deck's Metal2 ratio of 63.9, and
the Metal3 its 138.7. The deck
credits no driver diffusion, so the tie cell's output does not count; the
tech LEF's cumulative rule raises the limit from 200 to 3,200 once 0.16 um2 of
diffusion joins the net, so ``check_antennas`` and sign-off's antenna check
pass it. The SRAM's own wiring adds little: the strict deck with its ratio
lowered to 100, run on the SRAM's GDS alone, marks one gate (ratio 122.0,
at x 380.4 um in the SRAM) and not this one.

The tie cell stands so far off because global placement kept the two rows
along each piece SRAM's pin edge closed (``flow/scripts/piece_channels.tcl``),
so the tie cells that the floorplan gives each unused SRAM input (BIST ports,
byte masks) were placed beyond them. On that final database, of the 2,772 tie
nets into macro pins, 164 span under 10 um, 1,795 from 10 to 30 um, 751 from
30 to 60 um and 62 more than 60 um, the longest 484.7 um (``A_BM[31]`` of the
same SRAM); the 20 longest all belong to that SRAM. The remedy is to put each
such tie cell beside its pin once the rows open, after global placement.

Trial: tie cells beside their pins (top-tie1)
---------------------------------------------

A step at the end of ``flow/scripts/top_global_place.tcl`` (after the piece
channels open) moved each tie cell that drives one macro pin to just outside
the macro's edge nearest to that pin, for detailed placement to legalise. It
ran in variant ``top-tie1``, which took ``top-bd2``'s floorplan (the committed
flow of aff15d7, which the clean run reproduces) and ran placement, tree,
routing and the repair stage with the step added; the step lived only in a
development copy of the flow then. Since commit f1cd8e5 the repository's flow
sources it (``flow/scripts/macro_ties.tcl``, at the end of
``flow/scripts/top_global_place.tcl``).

=====================================  ==============  ===========
tie nets into macro pins (2,772)       clean-aff15d7   top-tie1
=====================================  ==============  ===========
under 10 um (tie origin to pin)        164             520
10 to 30 um                            1,795           2,144
30 to 60 um                            751             108
60 um and more                         62              0
longest                                484.7 um        46.4 um
=====================================  ==============  ===========

Global routing had no overflow (18.16% of the derated resources, as before)
and detailed routing ended with no violation. Setup after global routing's
repair read +0.05 ns (+0.15 ns in ``top-bd2``). The repair stage read, on its
own extraction, setup +0.493 ns, hold -0.064 ns and a clock spread of
+0.436 ns before repair, +0.097 / +0.041 / +0.439 ns after round 1, and
-0.271 / +0.037 / +0.441 ns after round 2, its last: round 2's electrical
repair had put three ``sg13g2_buf_4`` fanout buffers (``fanout31869``,
``fanout31947``, ``fanout31868``, up to 0.29 pF and 0.47 ns of slew) on the
binner's path from ``u_binner/serial_count[1]`` to
``u_binner/occ_map_0[421]``. ``scripts/antenna_strict.sh`` on the final GDS of
``top-tie1`` (19:06 to 19:37 UTC)::

   ANTENNA CHECK PASSED: no markers

So the step shortens every tie net as meant and clears the strict deck on that
layout, but its only trial ended with a setup miss in the repair stage, and it
is not adopted until a layout with it meets timing.

One more repair round on a copy of ``top-tie1``'s final database (run
``top-tie2``, ``RAST_ECO_ROUNDS=1`` with the committed repair stage) read::

   ECO before:
   worst slack min 0.037
   worst slack max -0.271
   ECO round 1: 1 antenna repairs, 0 nets over an antenna limit
   ECO after round 1:
   worst slack min 0.046
   worst slack max 0.242
   ECO after round 1: 0 slew, capacitance and fanout misses
   ECO after round 1: clock arrival of 6792 registers, mean 4.062 ns, latest u_readout/rd_rsp_data[42]$_DFFE_PP_/CLK at +0.447 ns

So three repair rounds met setup, hold, the electrical limits and the
stage's spread bound on the stage's own extraction with the tie step in
place. Neither sign-off nor the strict deck has read that layout (its report
and GDS steps were not run), and no clean run has been made with the step.

Clean run at a98213b
--------------------

``make antenna-check`` on the top's final GDS of ``clean-a98213b`` (the same
placement and routing as ``clean-aff15d7`` up to the repair stage, whose
antenna loop now ran until no net was over) found 10 markers::

   Ant.b_Metal3: 2
   Ant.b_Metal4: 2
   Ant.b_Metal5: 2
   Ant.b_TopMetal1: 2
   Ant.b_TopMetal2: 2
   ANTENNA CHECK FAILED: 10 markers

They are the two polygons of the gate of ``A_BIST_DIN[53]`` in piece SRAM
``g_buffer[1].g_piece[0]``, with the same ratios as in ``clean-aff15d7``
(Metal2 63.92, Metal3 138.72, cumulative 203.92). The gate of
``u_replay/g_walker[3].u_walker/_701_`` has no marker any more. Sign-off's
antenna check of that layout passed (0 nets). The item stays in
``signoff/pending``.

Clean run at f1cd8e5
--------------------

``make antenna-check`` on the top's final GDS of ``clean-f1cd8e5`` (tie cells
beside their macro pins, three repair rounds) found 8 markers::

   Ant.b_Metal4: 2
   Ant.b_Metal5: 2
   Ant.b_TopMetal1: 2
   Ant.b_TopMetal2: 2
   ANTENNA CHECK FAILED: 8 markers

No marker lies inside an SRAM: the tie nets are short, as in ``top-tie1``.
The markers are the two polygons of one gate at (3931.0, 1003.4) um, input
``A0`` of ``u_readout/_1252_`` (``sg13g2_mux2_1``) on ``net30614``, which
the repair buffer ``wire30619`` (``sg13g2_buf_8``, 130 um away) drives to
``u_merge/_10381_/A2`` and then 400 um on to the mux. ``check_antennas -net
net30614 -verbose`` on the final database reads for that pin::

   Layer: Metal3   Cumulative area ratio:  198.04   Required ratio:  200.00 (Cumulative area)
   Layer: Metal4   Cumulative area ratio:  199.80   Required ratio:  200.00 (Cumulative area)
   Layer: Metal5   Cumulative area ratio:  218.59   Required ratio: 56544.00 (Cumulative area)

(condensed). The driver joins the gate on Metal5, so up to Metal4 only the
plain limit applies, and the gate stands 0.1% under it in OpenROAD's count,
which leaves out the gate's own Metal1; the deck counts it and marks the gate
from Metal4 up. This is the class of ``clean-c0fb34c`` (199.97 and 199.53 in
OpenROAD, over 200 in the deck). The repair stage's ``repair_antennas
-ratio_margin 20`` did not take it: the antenna loop ends once
``check_antennas`` finds no net over the plain limit, and the margin plays no
part in that test. Sign-off's antenna check passed the layout (0 nets).

A scan of the final database with ``check_antennas -net NET -verbose`` on
every net whose pins span over 40 um (20,762 nets, 478 s), reading each
pin's cumulative ratio on the metal layers that still carry the plain limit,
found 24 gates over 95% of it and none over 100%; ``u_readout/_1252_/A0``
reads highest (0.999). The deck marked only that one. (An earlier scan of
this kind in a development copy of the flow had read 0 gates on every net:
it read the report with ``with_output_to_variable``, which captures nothing
of ``check_antennas``' output; ``utl::redirectStringBegin`` does. A quicker
form, which divides the layers' antenna area factor by 0.95 and runs
``check_antennas`` once, marked 25 pins on 23 nets in 14 s on a fresh
session, but the checker keeps the rules that it read at its first call, so
it reads 0 after any earlier check and leaves the plain check scaled after
it.)

Trial: diodes at gates near the limit (top-strict1)
---------------------------------------------------

The step now in ``flow/scripts/top_antenna_margin.tcl`` (procedures in
``flow/scripts/antenna_margin.tcl``) ran as a trial script on a copy of
``clean-f1cd8e5``'s ``6_1_fill.odb`` (variant ``top-strict1``, 8 threads,
01:13 to 01:43 UTC), with the repair stage's routing settings: the scan found
24 gates over 95% of the plain limit, each got a ``sg13g2_antennanp`` beside
its cell (every other cell held in place during legalisation), their nets got
new guides and were routed again (violations 669, 378, 371, 2, 0 over the
router's iterations), after which::

   TRIAL: check_antennas 0 nets over
   Antenna margin: 20762 nets read, 0 gates over 95% of the cumulative limit without a diode beside them

The flow's report and GDS steps then ran on it, and ``scripts/antenna_strict.sh``
on its final GDS (01:53 to 02:25 UTC)::

   ANTENNA CHECK PASSED: no markers

The flow's own final report read the same worst setup slack before and after
(0.57 ns on its estimate); sign-off has not read the trial layout. The trial
script ran one repair and one scan after it; the committed step (since commit
03c310c it passes the scan's gates to the repair instead of scanning twice)
repeats them up to three times and stops with an error if ``check_antennas`` then finds a net
over.

Sign-off's timing, clock, electrical, antenna and routing checks were then run
on the trial layout (``signoff run signoff/rast_top.toml -D variant=strict1
-j 3 --only slack,clocks,electrical,antenna,routing``, with the tile's
sign-off report of ``clean-f1cd8e5``; a partial run, so no sign-off)::

   PASS  antenna      1 of 1 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 1420 s
   PASS  slack        30 of 30 items passed, 1420 s
   PASS  routing      6 of 6 items passed, 3112 s
   PASS  clocks       16 of 16 items passed, 3292 s

Setup at slow in ``func`` read +0.206 ns (``clean-f1cd8e5``: +0.210 ns),
hold at fast +0.047 ns (same), shift +0.384 / +0.202 ns at slow (setup /
hold), port skew 0.417 ns, clock-pin slew 80.2 ps: the 24 diodes and their
rerouted nets cost 4 ps of setup. DRC, LVS, IR drop and the rest were not run
on the trial layout.

Clean run at ba585ad
--------------------

``make antenna-check`` on the top's final GDS of ``clean-ba585ad`` (the
antenna margin step after the repair stage; 06:59 to 07:39 UTC, beside the
top's sign-off)::

   ANTENNA CHECK PASSED: no markers

The step had found the same 24 gates as the trial ``top-strict1``
(``u_readout/_1252_/A0`` among them), put a diode beside each, routed their
nets again to 0 violations, and read 0 gates over 95% of the plain limit after
one repair. Sign-off's antenna check passed the layout (0 nets), and the top
signed off (``runs/top_closure.rst``, section "Clean build clean-ba585ad").
The own row ``antenna_strict`` is gone from ``signoff/pending``.

Run run-bb53fc5
---------------

On ``run-2262e96``'s final GDS the strict deck found 22 markers on two gates:
``u_replay/g_walker[1].u_walker/_701_/A1`` (cumulative 200.29, Metal2 197.84,
a margin diode 3.5 um away joined on Metal3) and the input buffer behind
``pc_piece[34]`` inside ``g_tile[3]`` (206.19: 204.66 on Metal3, of which
169.67 is the tile's own wiring, which the tile's abstract does not give).
The last ECO of bb53fc5 (``flow/scripts/top_last_eco.tcl``) gave both a
diode, and ``make antenna-check`` on the final GDS of ``run-bb53fc5`` (17:46
to 18:25 UTC)::

   ANTENNA CHECK PASSED: no markers

Sign-off's antenna check of that layout passed (0 nets).
