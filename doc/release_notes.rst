Flageolet-RAST 1.0 release notes (draft)
========================================

This draft of the 1.0 release notes gives the figures of the current best runs,
``top-lead-signoff2`` for ``rast_top`` and ``tile-lead-eco`` for
``rast_tile``, and each of them will be replaced by the figure of the final
clean run before release.

Flageolet-RAST 1.0 is the tile-binned vector rasterizer ``rast_top`` on IHP
SG13G2 at 115 MHz, with ``NUM_ENGINES`` = 4 hardened copies of the coverage
tile ``rast_tile`` and fourteen SRAMs. The block and its behaviour are
described in *Flageolet-RAST specification* and *Flageolet-RAST ports and
registers*, and its placement in a chip in *Flageolet-RAST integration notes*.

Contents
--------

``make handoff`` builds the release from the final databases and their
sign-off runs into ``build/handoff``, and reads every view back.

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
     - ``tile-lead-eco``
     - b62369f
     - SIGNOFF PASS, 29 checks
   * - ``rast_top``
     - ``top-lead-signoff2``
     - 078d675
     - SIGNOFF FAIL: slack, clocks and electrical open

The release needs SIGNOFF PASS on both levels from one commit, with the
hand-off built and read back from that commit on a clean checkout.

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
     - ``top-lead-signoff2``
   * - top setup, slow, ``func``
     - at least 0
     - -2.216 ns
     - ``top-lead-signoff2``
   * - top hold, fast
     - at least 0
     - -0.016 ns
     - ``top-lead-signoff2``
   * - tile setup and hold
     - at least 0
     - +0.385 ns, +0.032 ns
     - ``tile-lead-eco``
   * - accumulate loop, each instance
     - at least 0
     - setup +1.244 ns (slow), hold +0.362 ns (fast)
     - ``loop-lead``
   * - static drop per rail
     - 3% (1.5% a level)
     - top 0.58%, tile 0.08%
     - ``top-lead-signoff2``, ``tile-lead-eco``
   * - power, top workload
     - recorded
     - 181.6 mW
     - ``top-lead-signoff2``
   * - outline
     - about twice as wide as tall
     - 4,196.16 x 2,196.18 um
     - ``handoff-lead``
   * - scan chains
     - at most 2,000 flops
     - 1,667 (tiles), at most 1,599 (top)
     - ``top-lead-eco``

Known limits
------------

* The top misses setup, hold, slew, capacitance and clock-pin slew in
  ``top-lead-signoff2`` (integration notes, section Open items). The repair
  stage as committed has not been run as a whole.
* The strict antenna deck finds 78 markers on eight gates of the top, which the
  kit's deck passes.
* The block carries no metal fill, and its density is left to the chip's fill
  and checks.
* The tile's Liberty views come from the tile flow's own extraction at every
  corner.
* The cell count lies 21% above the specification's estimate
  (``runs/engine_count.rst``), and two mutants of the top survive with no test
  that the specification can back (``runs/mutants.rst``).
