Release bars (``signoff run --release``)
========================================

Release 1.1: ``clean-97f50e7``
------------------------------

A fresh clone of commit 97f50e7 at ``/work/rast-clean-97f50e7``, beside the
working checkout so that sign-off compares the lock, with ``build/`` a link to
an empty folder under ``/var/cache``. The first ``make signoff NUM_CORES=10
SIGNOFF_FLAGS="--record --release"`` (20:49 UTC) built the tile and its views,
but the tile's sign-off stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--record`` and ``--release`` do not go together, so the build records in
its own sign-off and the release bars follow in runs of their own, as for
1.0. The make was stopped at 22:02 UTC during the top's detailed routing and
started again in the same folder as ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record``; every finished stage was kept (the content stamps
were unchanged) and the top's global and detailed routing ran again.

``rast_tile``
~~~~~~~~~~~~~

The build's own sign-off (``-j 10 --record``, 22:03 to 22:11 UTC): SIGNOFF PASS,
28 checks, the lock check among them (2 of 2 items); not applicable: frozen,
macros, rebuilt, levels, faults, record. Setup +0.272 ns, hold +0.044 ns,
15.0 mW, 17,167 timed endpoints, as in ``clean-ba585ad``; the record in
``runs/signoff.csv`` did not change. The tile's views (``rast_tile.lef`` and
the three Liberty views) and its final DEF are byte-identical to those of
``run-3b7f0da``, which was built with ``NUM_CORES=8``.

``signoff run signoff/rast_tile.toml -D variant=base -j 3 --release --out
build/signoff/rast_tile-release``, 22:25 to 22:32 UTC, beside the top's flow::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rast_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``rast_top``
~~~~~~~~~~~~

The top's flow repeats ``run-3b7f0da`` and ``run-2262e96``: the results of
global placement (``3_3_place_gp``) and detailed routing (``5_2_route``) carry
the same content hashes in the flow's logs, the repair stage printed the same
lines (three rounds, ending at +0.166 ns setup and +0.039 ns hold on its own
extraction, 22:34 to 23:41 UTC), and the antenna margin step the same gates
and diodes (three repairs, 0 nets over a limit, 23:41 to 00:44 UTC). The
last ECO (00:44 to about 01:37 UTC) printed the same lines as in
``run-bb53fc5``: the same two ``sg13g2_buf_8`` splitting
``clknet_3_1_0_u_merge/_08714_``, the same five diodes in three rounds, 0
nets over an antenna limit, and +0.170 / +0.038 ns of setup and hold on its
own extraction after the mend.

The final DEF and netlist (``6_final.def`` without its header lines,
``6_final.v``) equal those of ``run-bb53fc5`` byte for byte; the GDS differs
in its header's date. The top's sign-off (``make top-signoff`` within the
make, ``-j 10 --record``) started at 01:37 UTC. By 02:16 UTC these 23
checks had passed and none had failed: lock, design, size, structure, equiv,
crossings, antenna, bench, coverage, parasitics, electrical, slack (30 of 30),
corners, grid, lvs, placement, rtl, constrained, exceptions, clocks (16 of
16), sdc, power and macros; DRC, IR drop, routing, gate-level simulation,
mutants, goals and record were still running or waiting. The build was
stopped there, before its verdict, the own checks of the final layouts, the
top's release run and the hand-off, so no release has been cut from it. The
build folder stays, and ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``
in a checkout of 97f50e7 whose ``build/`` links to it goes on from the top's
sign-off, since every stage before it is stamped as done.

Release 1.1: ``clean-c625ee6``
------------------------------

Both runs read the final databases of the clean build ``clean-c625ee6``
(``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit c625ee6 at ``/var/cache/rast-clean``, started at 17:44 UTC), each with
an output folder of its own. In the clean build's own sign-off runs the
``lock`` check was not applicable: from that clone's folder sign-off finds no
locked limits to compare with. The release runs were therefore started from a
second checkout of c625ee6 (``/work/rast-release``), whose ``build/`` is a link
to the clean build's folder and from where sign-off compares the lock; they
read the same databases, views and reports.

``rast_tile``
~~~~~~~~~~~~~

``signoff run signoff/rast_tile.toml -D variant=base -j 2 --release --out
build/signoff/rast_tile-release``, 19:09 to 19:24 UTC, once the tile's own
sign-off of that build had passed and beside the top's repair stage::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  lvs          8 of 8 items passed, 417 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  slack        30 of 30 items passed, 591 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rast_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Every recorded figure equals that of the build's sign-off (setup +0.272 ns,
hold +0.044 ns, 15.0 mW, 17,167 timed endpoints).

``rast_top``
~~~~~~~~~~~~

``signoff run signoff/rast_top.toml -D variant=base -j 4 --release --out
build/signoff/rast_top-release`` was started at 20:37 UTC beside the build's
own sign-off of the top. It had passed lock, design, size, structure,
antenna, placement, crossings, grid, equiv and lvs when it was stopped at
21:13 UTC: by then the build's own sign-off had failed its ``slack`` check
(``shift`` at slow, ``scan_en`` to 25 ``reg_clk`` flops, -1.129 ns) and had
been stopped by the machine's memory limit (out of memory at about 21:02 UTC,
with both runs' DRC and the strict antenna deck at work). No release was cut
from ``clean-c625ee6``. Two sign-off runs of the top do not fit in this
machine's memory at once; the next release run of the top starts after the
build's own sign-off.

Release 1.0: ``clean-a98213b``
------------------------------

Both runs read the final databases of the clean build ``clean-a98213b``
(``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
a98213b, 15:17 to 19:16 UTC), each with an output folder of its own, in that
clone.

``rast_tile``
~~~~~~~~~~~~~

``signoff run signoff/rast_tile.toml -D variant=base -j 2 --release --out
build/signoff/rast_tile-release``, started at 17:14 UTC once the tile's own
sign-off of that build had passed::

   PASS  drc          3 of 3 items passed, 999 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rast_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Every recorded figure equals that of the build's sign-off (setup +0.272 ns,
hold +0.044 ns, 15.0 mW, 17,167 timed endpoints).

``rast_top``
~~~~~~~~~~~~

``signoff run signoff/rast_top.toml -D variant=base -j 6 --release --out
build/signoff/rast_top-release``, started at 19:18 UTC once the build had
ended (it ended at 20:13 UTC)::

   PASS  antenna      1 of 1 items passed, 427 s
   PASS  electrical   19 of 19 items passed, 941 s
   PASS  slack        30 of 30 items passed, 943 s
   PASS  lvs          12 of 12 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 2539 s
   PASS  clocks       16 of 16 items passed, 2632 s
   PASS  ir           2 of 2 items passed, 3145 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, faults

Its recorded figures equal those of the build's sign-off (setup +0.238 ns,
hold +0.045 ns, 162.0 mW). Both levels pass the release bars.

Earlier builds
~~~~~~~~~~~~~~

In ``clean-aff15d7`` the tile's release run passed (29 checks) and the top's
was stopped once its antenna check had failed on the net that failed that
build's sign-off.
