Flageolet-RAST release notes
============================

Flageolet-RAST is the tile-binned vector rasterizer ``rast_top`` on IHP SG13G2
at 115 MHz, with ``NUM_ENGINES`` = 4 hardened copies of the coverage tile
``rast_tile`` and fourteen SRAMs. The block and its behaviour are described in
*Flageolet-RAST specification* and *Flageolet-RAST ports and registers*, and
its placement in a chip in *Flageolet-RAST integration notes*.

Releases
--------

A release is one clean build: one ``make signoff`` from a fresh clone, with an
empty ``build/``, pinned thread count and ``SIGNOFF_FLAGS=--record``, then
``signoff run --release`` on both levels and ``make handoff`` on that build. A
release's commit is the one whose design inputs the clean run built. Each
release is recorded here and in the README; the repository holds no tags.

.. list-table::
   :header-rows: 1
   :widths: 7 17 13 17 17 13 16

   * - release
     - commit
     - clean run
     - sign-off (tile, top)
     - with ``--release``
     - hand-off
     - listed misses
   * - 1.0
     - 2fd905a (design inputs of a98213b)
     - ``clean-a98213b``
     - SIGNOFF PASS (28 checks), SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (29), SIGNOFF PASS (31)
     - ``handoff-a98213b``
     - the strict antenna deck's 10 markers at one SRAM gate (below)

Release 1.1 has not been cut yet: its first clean run ``clean-c625ee6``
missed sign-off of the top (below). Its second, ``clean-97f50e7``, signed off
the tile with and without the release bars and rebuilt the repaired top up to
its last ECO; the top's sign-off, release run and hand-off of that build are
still to come (``runs/release.rst``).

Release 1.1, in preparation
---------------------------

Release 1.1 corrects two faults of the 1.0 views that chip integration would
send back, and three behaviours of ``rast_top`` at its ports, and ships from
one clean run. Its RTL is that of 1.0 with the three mends of ``rast_top``
below (3b7f0da); ``rast_tile`` is unchanged. The top's layout was built again
for them.

What changed since 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Clock-tree arcs.** The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of every clock pin, in every Liberty view of
  both levels, are now the earliest and latest arrival at the level's
  sequential sinks (registers, SRAM clock pins and, at the top, the tiles'
  registers through the tile's own arcs), measured from the clock pin on the
  routed layout with sign-off's extraction of the view's corner, with the
  SDC's on-chip variation derate and no port driver. In 1.0 the top's ``clk``
  arcs read 3.300 and 2.649 ns at slow, the maximum below the minimum, since
  ``write_timing_model`` divides the derate out and, for the latest sink (a
  tile's clock pin), writes the network latency alone
  (``runs/views_arcs_antenna.rst``). A chip's clock tree balances on these arcs.
* **The tile's timing views from sign-off's extraction.** In 1.0 the tile's
  Liberty views were written from the tile flow's own SPEF, an extraction at
  the typical corner, at every corner. They are now written from sign-off's
  extraction of each corner, with sign-off's export of the layout.
* **Antenna values in both abstracts.** Each signal pin of ``rast_tile.lef``
  and ``rast_top.lef`` carries the gate area behind it (``ANTENNAMODEL
  OXIDE1``, ``ANTENNAGATEAREA``) and the diffusion area on its net
  (``ANTENNADIFFAREA``, the driver of an output and any diode), on the pin's
  layer, from the level's layout. Sign-off's antenna check of the top now sees
  the gates behind the tiles' inputs, and so can a chip's at the block's pins.
  The hand-off abstracts also carry ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` on each layer of each pin's net inside the level
  (44b0cd6), which a chip's checker needs to count the block's own wiring.
  OpenROAD's ``check_antennas`` ignores them.
* **Stand-in diodes only where a tile drives.** The top's flow no longer puts
  a diode beside each tile input (212), whose gates the flow's antenna repair
  now counts; it keeps one beside each gate that a tile output drives (532),
  which the strict antenna deck needs (``runs/views_arcs_antenna.rst``).
* **The flow's own mode bounds ``scan_en`` as sign-off's shift does.** In
  ``shift``, ``scan_en`` reaches every endpoint with 10 ns after the mean
  ``clk`` arrival within the 20 ns shift period. The flow's own mode now
  bounds ``scan_en`` to every endpoint, on ``clk`` and on ``reg_clk``, by
  20 - (10 - 3.5) ns (3b7f0da), so that its repair sees every shift path.
* **READ_WINDOW is taken when a merge becomes due.** A write while a merge was
  due moved that merge's end; the window's length is now held from the cycle
  the merge becomes due, as *Flageolet-RAST ports and registers* (Registers;
  Where requests meet, READ_WINDOW written while a merge is due) states.
* **STATUS is not IDLE in the cycle of a close.** In the cycle of
  ``batch_close`` no bit of STATUS was set; that cycle now counts as a merge
  that is due (bit 3 MERGE), so IDLE (bit 4) reads 1 only when none of bits 0
  to 3 is set, as *Flageolet-RAST ports and registers* (Registers, STATUS)
  states.
* **A flush's close absorbs a request in its own cycle.** A flush request in
  the cycle of a flush's close set the flag again, so a second, empty batch
  closed and the image was decayed once more; the close now absorbs it, as
  *Flageolet-RAST ports and registers* (Where requests meet, flush while
  another flush is pending) and *Flageolet-RAST specification* (Batches)
  state.
* **Since 1.0 also** (first built in ``clean-ba585ad``): each macro pin's tie
  cell stands beside its pin (f1cd8e5), which clears the strict antenna deck's
  markers of 1.0, the repair stage allows three rounds (f1cd8e5), and an
  antenna margin step after it puts a diode beside each gate over 95% of the
  plain cumulative limit (725381f).

Views to read again
~~~~~~~~~~~~~~~~~~~

The top's layout was built again, so every view of 1.1 replaces its 1.0
counterpart: the GDS, netlists, SPEF and SDC of both levels (the tile's
layout is unchanged but its files are those of the 1.1 build), the Liberty
views of both levels (new arcs; the tile's also new delays, from sign-off's
extraction), both LEF abstracts (antenna values) and
``rast_top_clocks.tsv``. The outline, pins' layers and edges, supply pins and
keep-out follow the specification as in 1.0. The south pins are placed by the
flow; in ``clean-c625ee6`` each interface's pins spanned the same positions
as in 1.0, but they are to be read from the 1.1 LEF.

First clean run
~~~~~~~~~~~~~~~

``clean-c625ee6`` (one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``
from a fresh clone of commit c625ee6, 17:44 to 21:14 UTC) was built with the
corrected views and with no stand-in diode at all:

* ``rast_tile``: SIGNOFF PASS (27 checks; the lock check not applicable from
  that clone's folder), and with ``--release`` SIGNOFF PASS (29 checks, lock
  passed; ``runs/release.rst``). Every figure equals that of 1.0's tile run
  and of ``clean-ba585ad`` (setup +0.272 ns, hold +0.044 ns, 15.0 mW).
* ``rast_top``: the repair stage ended with setup +0.685 ns and hold
  +0.049 ns on its own extraction, and flat timing on sign-off's extraction
  read setup +0.685 ns at slow and hold +0.046 ns at fast in ``func`` (1.0's
  sign-off: +0.238 and +0.045 ns). Sign-off's ``slack`` check failed in ``shift`` at
  slow: ``scan_en`` to 25 ``reg_clk`` flops of the register port misses by up
  to 1.129 ns (flat timing: 1.230 ns); its 29 other items passed, and 23 other
  checks passed before the run stopped, antenna, electrical, clocks and LVS
  among them. The run was stopped by the machine's memory limit during its DRC
  check, since a ``--release`` run of the top had been started beside it, so
  DRC, IR drop, routing and the record have no verdict from it.
* The strict antenna deck found 101 gates over its limit, all driven by tile
  outputs, where 1.0 had a stand-in diode.
* The hand-off was not built, since the top's sign-off did not end.

Both misses are fixed at their cause in the flow (the items on stand-in diodes
and on ``scan_en`` above), for the next clean run.

Release 1.0
-----------

Release 1.0 is commit 2fd905a, whose design inputs are those of a98213b,
built by the clean run ``clean-a98213b``: one ``make signoff`` from a fresh
clone of commit a98213b, 15:17 to 19:16 UTC. Its listed miss is the strict
antenna deck's 10 markers on the top (below). Release 1.1 will supersede its
views.

Contents of 1.0
~~~~~~~~~~~~~~~

``make handoff`` builds the release from the final databases and their
sign-off runs into ``build/handoff``, and reads every view back
(``handoff-a98213b``: HANDOFF CHECK PASSED).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - views
   * - ``rast_top``
     - GDS, LEF abstract, netlist with and without supplies, SPEF at slow and
       fast, SDC of ``func`` and ``shift`` at slow and fast, Liberty of each
       mode at slow and fast, mean clock arrival per mode and corner
   * - ``rast_tile``
     - GDS, LEF abstract, netlist with and without supplies, SPEF at slow and
       fast, Liberty at slow, typical and fast
   * - both
     - accumulate-loop report of each tile instance, and ``MANIFEST.txt`` with
       the size, sha256 and commit of every file

Sign-off of 1.0
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 38

   * - level
     - run
     - commit
     - verdict
   * - ``rast_tile``
     - ``clean-a98213b``
     - a98213b
     - SIGNOFF PASS, 28 checks; with ``--release`` SIGNOFF PASS (29 checks)
   * - ``rast_top``
     - ``clean-a98213b``
     - a98213b
     - SIGNOFF PASS, 30 checks; with ``--release`` SIGNOFF PASS (31 checks)

Figures of 1.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - figure
     - target
     - measured
     - run
   * - clock
     - 115 MHz (8.70 ns)
     - 8.70 ns
     - ``clean-a98213b``
   * - top setup, slow, ``func``
     - at least 0
     - +0.238 ns
     - ``clean-a98213b``
   * - top hold, fast
     - at least 0
     - +0.045 ns
     - ``clean-a98213b``
   * - top port skew, slow
     - 0.5 ns (``func``), 0.6 ns (``shift``)
     - 0.482 ns
     - ``clean-a98213b``
   * - tile setup and hold
     - at least 0
     - +0.272 ns, +0.044 ns
     - ``clean-a98213b``
   * - accumulate loop, each instance
     - at least 0
     - setup +1.196 ns (slow), hold +0.352 ns (fast)
     - ``loop-a98213b``
   * - static drop per rail
     - 3% (1.5% a level)
     - top 0.47% (VDD), 0.35% (VSS); tile 0.08%, 0.05%
     - ``clean-a98213b``
   * - power, top workload
     - recorded
     - 162.0 mW
     - ``clean-a98213b``
   * - outline
     - about twice as wide as tall
     - 4,196.16 x 2,196.18 um
     - ``clean-a98213b``
   * - scan chains
     - at most 2,000 flops
     - 1,667 (tiles), 1,698 and 71 (top)
     - ``clean-a98213b``

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

* The strict antenna deck finds 10 markers on the top of ``clean-a98213b``,
  at the input gate of the tied-off pin ``A_BIST_DIN[53]`` of one piece SRAM
  (cumulative ratio 203.9 against 200), which the kit's rules and sign-off pass
  (integration notes, section Open items).
* Sign-off's antenna check of the top does not see the tiles' inputs, whose
  abstract has no antenna values.
* The block carries no metal fill, and its density is left to the chip's fill
  and checks.
* The tile's Liberty views come from the tile flow's own extraction at every
  corner.
* The ``clk`` pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
  in the top's Liberty views read below the mean insertion delay, the maximum
  below the minimum; the insertion delay is to be taken from
  ``rast_top_clocks.tsv``.
* The cell count lies above the specification's first estimate
  (``runs/engine_count.rst``), and one mutant of the top (survivor 6) lives in
  sign-off's draw; it is proven equivalent with SBY (``make formal``,
  ``runs/mutants.rst``), which sign-off does not read.
