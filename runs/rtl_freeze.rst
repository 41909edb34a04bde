RTL freeze
==========

The RTL is frozen as it stands at commit b087483, the last commit that
changed ``rtl/``. The runs that took both levels to a routed layout called for
no further RTL change: the top's global-route overflow was cured in the
floorplan and the placement guides, and the tile met its targets at sign-off.
From here on an RTL change needs a reason from a report, a review or a failing
test, and is recorded in this folder with that reason.

Outlines
--------

The tile's core holds its cells at 58% utilization in the tile's aspect ratio
of 0.37. The cell area is taken at the floorplan, after scan replacement and
with ABC's buffers removed, and counts one tie cell for every load of a tie
net (``flow/scripts/tile_floorplan.tcl``)::

   Tile outline: 322399 um2 of cells, core 1225.92 x 453.60 um

The top's columns follow from the LEF sizes of the macros and tiles with their
channels (``flow/scripts/top_floorplan.tcl``, specification section
"Floorplan")::

   Top outline: core 4155.84 x 2150.82 um, tile 1246.08 x 476.28 um

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um2)
     - basis
   * - ``rast_tile``
     - 1,246.08 x 476.28
     - 1,225.92 x 453.60
     - 593,483
     - 322,399 um2 of cells at 58.0% of the core
   * - ``rast_top``
     - 4,196.16 x 2,196.18
     - 4,155.84 x 2,150.82
     - 9,215,523
     - seven columns, 1.91 times as wide as tall

The tile's utilization after routing is 70.5% of its core, since the clock
tree, tie cells, hold buffers and repair came after the outline was fixed.

Changes after freeze
--------------------

``rtl/rast_binner.sv``, commit 5cc22d7. Reason, from the top's sign-off
(run ``top-lead-signoff``, check ``rtl``): 26 registers of
``u_binner.serial_entry`` could not be matched between the final netlist and
the RTL. Synthesis took the unpacked array ``entry_t serial_entry [3]`` for a
memory and named its flops after merged 26-bit words
(``serial_entry[0][0..25]``, ``serial_entry[1][0..12]``), while the check
reads three 13-bit words. The array became three named registers
(``serial_entry_0`` to ``_2``) with the same next-state logic. The top's
bench, coverage and mutant draw pass on the changed RTL (the same two
survivors), and the ``rtl`` check of the next sign-off run
(``top-lead-signoff2``) found every register matched.

SRAM input registers
~~~~~~~~~~~~~~~~~~~~

``rtl/rast_image_store.sv``, ``rast_piece_store.sv``, ``rast_binner.sv``,
``rast_merge.sv`` and ``rast_top.sv``. Reason, from the top's sign-off (run
``top-lead-signoff2``, check ``slack``): setup -2.216 ns at the slow corner,
``u_image_store/sweep_busy`` to ``g_bank[3].u_sram/u_macro/A_ADDR[7]``, 56
endpoints. One register, through the address, data and enable muxes, drove
the same inputs of all eight image banks down the 1.8 mm column, and the
binner's write registers fed all six piece and head SRAMs the same way
(``B_DIN[5]`` of a head SRAM at 1.832 ns of slew against its own limit of
0.595 ns). The four copies of ``decay_pair`` in the merge had been merged into
one by synthesis.

* Every image bank runs its own copy of the reset sweep (``sweep_here``,
  ``sweep_addr``), so that the mux selects of each bank are local.
* Every piece and head SRAM has its own copy of the binner's write registers
  (address, data, write enable) and of the active buffer. The binner now
  hands the next values of its write stage to the piece store, which
  registers them beside each SRAM, so no access moves by a cycle.
* Each bank pair of the merge keeps its own decay settings and bank select
  (``second``).
* The copies carry the keep attribute, without which synthesis merges equal
  registers.

The function is unchanged, so the specification and the testbench are as
they were. The top's bench passed on the changed RTL (16 of 16 items,
sign-off's ``bench`` group); coverage and the mutant draw run in CI.
Synthesis gave 6,879 flops where it gave 6,483.

Lit bits without the adders
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/rast_merge.sv``. Reason, from the global route of the top with the
SRAM input registers (run ``top-cl2``, flow's report after repair): setup
-0.70 ns from ``u_merge/g_pair[3].decayed[25]`` to
``u_merge/gather_bits[9]``, and the repair stopped at -0.636 ns (with its
0.15 ns margin) on the same endpoints. The path ran through the pair's
saturating adders, the 64-bit test for a nonzero sum and the lit-row gather,
about 8 ns of logic at the slow corner. A saturating sum of unsigned pixels is
zero exactly when both addends are, so each pair's lit bit is now taken from
the decayed word and the coverage word directly. The function is unchanged.
The top's bench, coverage and mutant draw pass on the changed RTL (bench 16 of
16 items, coverage 3 of 3, mutants 2 of 2).

Copies of the read-mux select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/rast_piece_store.sv``. Reason, from the top's sign-off of run
``clean-c0fb34c`` (check ``slack``): setup -0.581 ns at the slow corner in
``func``, and every endpoint within 0.2 ns of failing started at
``u_piece_store/active_delay_2``, the select of the head, stream and piece
read muxes (160 mux bits). The register stood at y = 1,028 um between the
piece SRAMs, while the head-read muxes stand in front of the head SRAMs at
y = 1,925 um; the select took 0.8 ns through a buffer tree before it reached
the mux on the worst path. The last stage of the select now has four equal
copies with the keep attribute, one for each group of read muxes (head read,
stream read, and the two piece read ports), so that the placer can put each
beside its own muxes. The function is unchanged and no access moves by a
cycle; the specification and the testbench are as they were. Sign-off's
``bench`` group passed on the changed RTL before the next flow run.

Read window, STATUS at the close and flush absorption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/rast_readout.sv``, ``rtl/rast_binner.sv`` and ``rtl/rast_top.sv``. Reason:
three behaviours of the top broke rules that *Flageolet-RAST ports and
registers* (Registers, STATUS, and Where requests meet) and *Flageolet-RAST
specification* (Batches, Readout, Merge) state outright, each shown by a new
case of the top's bench that failed on the RTL before the change
(``+test=rates``, which now also runs ``test_window_taken``,
``test_status_close`` and ``test_flush_absorb``).

* READ_WINDOW. The readout compared its window count with the live register,
  so a write while a merge was due moved that merge's end: with READ_WINDOW =
  300 rewritten to 5 about 50 cycles into the window, ``rd_ready`` fell 99
  cycles after the drawn sample instead of 354, and 100 rewritten to 1,000
  held it off until 1,054 instead of 154. The window's length now loads from
  READ_WINDOW while no merge is due and is held while one is
  (``window_limit``).
* STATUS.IDLE. At the edge of a close the binner cleared its flush flag and
  slot count, while the merge's count of closed batches and replay's queued
  batch took the close one edge later, from the registered ``batch_close``;
  in that one cycle no source of STATUS was set and it read IDLE. The cycle of
  ``batch_close`` now counts as a merge that is due (STATUS bit 3).
* Flush absorption. A flush request in the cycle of a flush's close set the
  binner's flag again, so a second, empty batch closed and merged, and the
  image was decayed once more: with the idle timeout requesting one cycle
  before or after the decay timer, MERGE_COUNT read 2 and the test pixel 100
  instead of 200. The close now has priority over a request in its own
  cycle, which the close absorbs, whichever source it comes from (FLUSH
  write, idle timeout, decay timer).

The new registers are one 16-bit limit in the readout. Results of the bench,
coverage and mutant draw on the changed RTL are in ``runs/top_closure.rst``
(section "Repaired top").
