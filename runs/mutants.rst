Mutant draws
============

Sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run ... --only mutants``); the bars are 85% and 70% caught. Both
levels run the draw in CI.

Tile
----

The first draw on ``rast_tile`` (commit 6bf574b) caught 30 of 30 and 19 of 20.
The survivor inverted the pop rule with one tile end in flight
(``rtl/rast_tile.sv``, ``pop_allowed``). It cost only throughput: the engine
waited for the result register where it may go on. The tile workload now fails
when the engine misses a piece in a cycle that the bench holds a credit and
offers one, and the next draw (commit 95271f1) caught it, 30 of 30 and 20 of 20.

Top
---

The first draw on ``rast_top`` (commit b087483) passed both bars with four
survivors. Two got better tests (commit e704961):

* ``rst_n`` stuck at 1 in the readout's reset of ``rd_rsp_valid``: a read due
  when the core reset begins answered one cycle after it. The
  ``reset_traffic`` runs now cut back-to-back reads with ``rst_n`` and require
  ``rd_rsp_valid`` to be 0 from the second edge of the reset on.
* the former's jump length loaded in every cycle: the pieces stay exact but
  the off-screen skip falls to about one piece a cycle. The ``geometry`` run
  with seed 5 now sends 24 segments that leave the screen for 256 to 1,024
  pieces and requires each to be taken within 64 cycles (726 cycles in all on
  the RTL, 12,573 with the mutant).

Two survive the draw of commit e704961 (28 of 30, and 20 of 20 in control
logic).

Survivor 6: row loads
~~~~~~~~~~~~~~~~~~~~~

``u_replay.load_bits[24]`` stuck at 1 in ``loaded_any``. The mutated term
makes ``loaded_any`` 1 in every cycle, and ``loaded_any`` is read only at a row
load, so the mutant is equivalent if a loaded row always holds an occupied
tile. The scanner loads a row only when that row's summary bit was set at scan
start, and no bit of the row is cleared before it is dealt. All twelve runs
gave identical outputs and cycle counts with the mutant.

We proved that invariant. ``formal/replay.sby`` (task ``scan``) joins
``rast_binner`` and ``rast_replay`` as ``rast_top`` does, leaves every other
input free, and binds into ``rast_replay`` the assertion that ``load_bits`` is
not 0 in a cycle with ``load``. Fourteen helper assertions in the wrapper tie
the scanned map to the scanner: the closed buffer is never the binner's active
one, rows still to visit are occupied, scanner clears fall only in visited
rows, ``next_row`` is the lowest row to visit, and the fetched row is that row.
All are proven together by k-induction at depth 4 (smtbmc with Yices, about 2
s). The four tasks run from the repository root in about 12 s::

   sby -f -j 4 --prefix build/formal/replay formal/replay.sby

The task ``scan_bad`` reads ``tests/cases/rast_replay_scan_bad.sv``, which
asks for two occupied tiles in every loaded row, and fails as it must::

   summary:   failed assertion replay_formal._witness_.check_3636 at rast_replay_scan_bad.sv:16.7-16.43 step 14
   DONE (FAIL, rc=0)

The proof starts from a core reset, as every run does. Sign-off did not prove
the mutant equivalent itself, so its draw will still list it as a survivor.

Survivor 28: piece-read arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 2 of ``rotate`` stuck at 1 in the piece-read arbiter. Every pointer value
then lies above the last engine, so each piece SRAM always serves the lowest
requesting engine. Data stay exact and nothing deadlocks. In the workload the
merge stall grew from 1,555 to 1,736 cycles and binning stayed at 98%.

The specification now gives the rule (section Replay): a rotating pointer that
steps every cycle, and a wait of at most ``NUM_ENGINES`` - 1 cycles for a
requesting walker. Two checks test it.

* ``rast_top_tb +test=piece_reads``. The bench sees no internal signal, so it
  checks the bound where it shows at the pins, in MERGE_STALL. After a batch
  with 32 entries in tile 0 alone, it bins four batches in which tile 0 holds
  the same 32 entries and each of the last four tiles 168, so every walker
  requests at once, and tile 0 goes to each engine in turn.
  The bound allows each read of tile 0 three cycles more than alone, so the
  merge may wait at most 3 x 32 + 1 cycles longer for tile 0 than it did
  alone. The image must then match the model.
* ``formal/replay.sby`` (tasks ``reads`` and ``reads8``). An assertion bound
  into every ``rast_replay`` counts the cycles that each walker asks without a
  grant and requires at most ``NUM_ENGINES`` - 1 of them, and requires a walker
  that was not granted to ask again for the same slot. With the maps, closes
  and all other inputs free, both are proven by k-induction at depth 4 for four
  and for eight engines.

We applied the mutant to a copy of the RTL
(``tests/cases/rast_replay_rotate_stuck.patch``, ``patch -p1``) and ran both
checks against it.

=============================  ======================  ========================
run                            RTL                     mutant 28
=============================  ======================  ========================
twelve runs of the bench list  pass                    pass
``piece_reads``, tile 0 alone  51 cycles               51 cycles
``piece_reads``, batches 0-3   79, 79, 82, 77 cycles   52, 218, 220, 51 cycles
``piece_reads`` bound          148 cycles, pass        148 cycles, fail
formal ``reads``               proven                  fails at step 1
=============================  ======================  ========================

The twelve runs in this table are the bench list before commit fa2befa.

::

   BENCH FAIL at 108983.1 ns: piece reads, batch 1: merge waited 218 cycles for tile 0, bound 148 with 4 engines
   BENCH FAIL at 127183.1 ns: piece reads, batch 2: merge waited 220 cycles for tile 0, bound 148 with 4 engines
   BENCH FAIL: 2 errors

Two of the four batches stay within the bound on the mutant. The formal task fails first on its pointer helper
(``rotate`` at most ``NUM_ENGINES`` - 1). Without the helper, a bounded run
of 20 steps on the mutant fails the wait bound itself at step 15, where
engine 1 has asked four cycles in a row while engine 0 kept the SRAM.

The design's bench list already holds the twelve runs that sign-off allows,
so the check joined an existing run (commit fa2befa). The ``engines`` run
(``+test=engines +seed=2``) now applies both resets after its own checks,
resets the model, the counter bases and the driver settings, and then runs the
``piece_reads`` scenario. Its name and plusargs are unchanged, and
``+test=piece_reads`` still runs the scenario alone.

==================================  ======================  =======================
``engines`` run                     RTL                     mutant 28
==================================  ======================  =======================
tile 0 alone                        51 cycles               51 cycles
batches 0-3                         79, 82, 77, 79 cycles   52, 218, 220, 51 cycles
bound                               148 cycles, pass        148 cycles, fail
``engines`` part                    pass                    pass
cycles in the run                   59,491                  59,779
==================================  ======================  =======================

The mutant column comes from a copy of the RTL with the patch applied. The
run of that mutant in the sign-off draw below fails the same way::

   restart for piece_reads
   BENCH FAIL at 454363.1 ns: piece reads, batch 1: merge waited 218 cycles for tile 0, bound 148 with 4 engines
   BENCH FAIL at 472523.1 ns: piece reads, batch 2: merge waited 220 cycles for tile 0, bound 148 with 4 engines
   BENCH FAIL: 2 errors

The ``engines`` run now takes 59,491 cycles, still below the 63,176 of the
``fade`` run. The sign-off bench check of commit fa2befa passed all twelve
runs, and its report gives 8.0 s for all runs together (``rtl_simulation_s``,
limit 40 s).

Draw of commit fa2befa
~~~~~~~~~~~~~~~~~~~~~~

===========================  ==================  ==================
draw                         commit e704961      commit fa2befa
===========================  ==================  ==================
all modules                  28 of 30            29 of 30
control logic                20 of 20            20 of 20
survivors                    6, 28               6
===========================  ==================  ==================

In the draw of commit fa2befa, mutant 28 is caught by ``test=engines,seed=2``.
Survivor 6 remains because sign-off does not read the SBY proof. Sign-off
itself proved mutant 8 (as in the earlier draw) and control mutant 93
equivalent and replaced them.
Coverage in the same run was 100% of lines (1,119 of 1,119) and 99.4% of
branches (471 of 474). The three branches not reached are the ``else`` arms
at ``rast_readout.sv`` line 97 and ``rast_regs.sv`` lines 102 and 130.
