Flageolet-RAST 1.0 release notes (draft)
========================================

This draft of the 1.0 release notes gives the figures of the latest clean
build, ``clean-aff15d7`` (``make signoff`` from a fresh clone of commit
aff15d7), whose top does not pass sign-off yet; they will be replaced by those
of the clean run that signs off both levels.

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
     - ``clean-aff15d7``
     - aff15d7
     - SIGNOFF PASS, 28 checks; with ``--release`` 29 checks
   * - ``rast_top``
     - ``clean-aff15d7``
     - aff15d7
     - SIGNOFF FAIL: one antenna net; DRC run stopped by the machine (out of
       memory), PASS when run again alone; every other check passed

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
     - ``clean-aff15d7``
   * - top setup, slow, ``func``
     - at least 0
     - +0.238 ns
     - ``clean-aff15d7``
   * - top hold, fast
     - at least 0
     - +0.045 ns
     - ``clean-aff15d7``
   * - tile setup and hold
     - at least 0
     - +0.272 ns, +0.044 ns
     - ``clean-aff15d7``
   * - accumulate loop, each instance
     - at least 0
     - setup +1.196 ns (slow), hold +0.352 ns (fast)
     - ``clean-aff15d7``
   * - static drop per rail
     - 3% (1.5% a level)
     - top 0.47% (VDD), 0.35% (VSS); tile 0.08%
     - ``clean-aff15d7``
   * - power, top workload
     - recorded
     - 162.0 mW
     - ``clean-aff15d7``
   * - outline
     - about twice as wide as tall
     - 4,196.16 x 2,196.18 um
     - ``clean-aff15d7``
   * - scan chains
     - at most 2,000 flops
     - 1,667 (tiles), 1,698 and 71 (top)
     - ``clean-aff15d7``

Known limits
------------

* The top fails sign-off on one antenna net in ``clean-aff15d7``
  (integration notes, section Open items).
* The strict antenna deck finds 22 markers on the top of ``clean-aff15d7``,
  at the same gate and inside one piece SRAM.
* The block carries no metal fill, and its density is left to the chip's fill
  and checks.
* The tile's Liberty views come from the tile flow's own extraction at every
  corner.
* The cell count lies 21% above the specification's estimate
  (``runs/engine_count.rst``), and two mutants of the top survive with no test
  that the specification can back (``runs/mutants.rst``).
