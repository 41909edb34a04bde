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
logic), and are left as known weaknesses:

* survivor 6, ``u_replay.load_bits[24]`` stuck at 1 in ``loaded_any``. The
  scanner loads a row of the occupancy map only when that row's summary bit
  was set at scan start, and no bit of the row is cleared before it is dealt,
  so the mutated term equals the original after every reset. All twelve runs
  gave identical outputs and cycle counts with it.
* survivor 28, bit 2 of ``rotate`` stuck at 1 in the piece-read arbiter. The
  arbiter then always favours the lowest engine. Data stay exact and nothing
  deadlocks; in the workload the merge stall grew from 1,555 to 1,736 cycles
  and binning stayed at 98%. The specification bounds only the binning rates
  (at least 90), which the mutant meets, and gives no fairness rule for piece
  reads, so no check can fail it without a rule we do not have.
