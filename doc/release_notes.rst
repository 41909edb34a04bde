Flageolet-RAST 1.0 release notes
================================

Flageolet-RAST 1.0 is the tile-binned vector rasterizer ``rast_top`` on IHP
SG13G2 at 115 MHz, with ``NUM_ENGINES`` = 4 hardened copies of the coverage
tile ``rast_tile`` and fourteen SRAMs. The block and its behaviour are
described in *Flageolet-RAST specification* and *Flageolet-RAST ports and
registers*, and its placement in a chip in *Flageolet-RAST integration notes*.
Its figures come from the clean build ``clean-a98213b``: one ``make signoff``
from a fresh clone of commit a98213b, 15:17 to 19:16 UTC.

Contents
--------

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

Sign-off
--------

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

Figures
-------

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

Known limits
------------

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
