Flageolet-RAST design review
============================

The plan was reviewed before any design work by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below was shown with a failing case, and the plan was
changed for each. A second review, after the changes to binning, replay and the
merge, found five more. The last column names the bench run
(``rast_top_tb`` or ``rast_tile_tb`` with its ``+test=`` argument) or the flow
run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Decay by p - (p >> s) stops at 2^s - 1. At s = 3 a pixel fades 255,
       224, 196 and so on down to 7 and stays there, and at s = 7 it stays at
       127, so a trace that moves leaves a ghost at half brightness.
     - high
     - Decay rounded up, p - ((p + 2^s - 1) >> s), in the model before the RTL.
     - ``rast_top_tb +test=fade``, a pixel lit once reaches exactly 0 for
       every DECAY_SHIFT
   * - 2
     - Tile 272 takes slot 1023 of buffer A and slot 0 of buffer B in
       consecutive cycles. Slot 0 takes link 1023 from the forwarding register
       instead of B's head, so replay of B follows slots of A or loops through
       1023 down to 0 for ever, and the merge hangs.
     - high
     - Forward only within one buffer, clear the forwarding register at every
       swap, and start the scanner two cycles after the close.
     - ``rast_top_tb +test=slow``, a slow trace in tile 511 across six swaps,
       an early flush and two flushes in a row
   * - 3
     - At a close, the scanner's first head read can meet the binner's last
       head write to the same word on the other port, which the SRAM's
       datasheet leaves undefined.
     - high
     - As for 2. The scanner waits until the last head and piece writes have
       landed.
     - ``rast_top_tb +test=slow``
   * - 4
     - With a toggle handshake, a core reset alone leaves the request toggle
       set against a cleared seen flag, so the last access runs again, and a
       request raised during the reset is acknowledged but never performed. A
       register-port reset alone makes the core run an access that was never
       asked for and send acknowledges that were never awaited.
     - high
     - Four-phase handshake on levels both ways. Each reset is seen by the other
       domain, the reg_clk side takes no request and holds ``reg_ack`` low
       while the core is in reset, and a register-port reset abandons an access
       not yet performed. Minimum reset lengths in the specification.
     - ``rast_top_tb +test=reg_cut_core``, ``+test=reg_cut_port`` and
       ``+test=reset_traffic``, each reset alone in every cycle of a transfer,
       both together, and an access in the first cycle after each
   * - 5
     - With a registered ready on both sides of the tile boundary, an engine
       that stops in cycle n is seen by the top in n + 2, and pieces sent in
       n to n + 2 still arrive. A two-entry skid buffer loses pieces at every
       stall, and engines stall whenever they wait for the merge.
     - high
     - Credit flow control. The tile's input FIFO is as deep as the round trip
       plus the walker's reads in flight, the top holds the credits and the
       tile returns them on ``pc_credit``.
     - ``rast_tile_tb +test=credits`` with random credit return delay,
       ``rast_top_tb +test=engines`` with the merge held back by a READ_WINDOW
       of 3,000 cycles
   * - 6
     - Engine 0 owns tiles 1 and 5 and tiles 2 to 4 are empty. Tile 5's row 0
       is needed in the very cycle the release of tile 1 takes effect, so the
       merge reads tile 1's rows again as tile 5.
     - high
     - ``res_seq`` toggles with each result and the top checks it, and
       ``res_release`` goes with the last row select.
     - ``rast_top_tb +test=engines``, one engine owning tiles with empty tiles
       between them
   * - 7
     - Tiles 40 to 44 hold 12, 12, 3, 12 and 12 entries. Dealt first-free, tile
       44 goes to the engine that finished tile 42, whose rows are needed until
       cycle 92 while tile 44's row 0 is needed at cycle 89, so all eight banks
       stall 4 to 8 cycles at every such inversion.
     - high
     - Strict rotation, the k-th occupied tile to engine k mod
       ``NUM_ENGINES``.
     - ``rast_top_tb +test=workload``, printing the merge stall cycles and
       ``bin_rate_pct``
   * - 8
     - A scanner that steps one tile per cycle starts the list of a batch held
       in tile 272 only 272 cycles after the close, so binning falls to about
       79%, and to 66% at tile 511. A trace along a tile edge writes two
       entries per piece, so links step by 2 and a prefetch of slot - 1 never
       hits.
     - medium
     - An occupancy map per buffer with a priority encoder for the scanner.
       The stride prefetch first chosen here was later replaced by the second
       link (second review, 5).
     - ``rast_top_tb +test=slow``, a slow trace in tile 511 and one on a tile
       edge, printing ``slow_bin_rate_pct``
   * - 9
     - A piece from (7.0, 7.0) to (8.0, 8.0) pixels gives t = 1024/1024, which
       a 10-bit quotient cuts to 0, so the piece is lost. Its end point also
       touches four tiles, and an aligned piece from 32n to 32n + 32 meets two
       column boundaries.
     - medium
     - Half-open pixels, crossings only strictly inside a piece, decided by
       compares ahead of the divider, fraction 1.0 carried as 1024 in 11 bits,
       and no pixel or tile for the end point.
     - ``rast_tile_tb +test=edges`` and ``rast_top_tb +test=geometry``, pieces on
       pixel edges, tile corners, aligned and of zero length, against the model
   * - 10
     - Four tiles in 930 x 417 um hold 225,000 um2 of cells each at 58%. The
       2,240 scan flops then take 142,000 um2, which leaves 6.5 um2 for every
       other cell, less than a nand2_1.
     - high
     - Tiles of about 1,200 x 445 um and an outline of about 4,000 x 2,000 um,
       derived again from trial placement before RTL freeze.
     - trial placement of ``rast_tile`` at 58%, floorplan check in CI
   * - 11
     - Two head SRAMs side by side are 805.22 um wide in an 805 um column, their
       pins face the pinless top edge of a piece SRAM with no channel between,
       and the image column has 19 um to spare.
     - medium
     - Column widths from the LEF sizes plus halos, the heads facing an MX piece
       SRAM across a channel, every pin edge facing a channel.
     - floorplan check (orientation, pin edges, halos), global route of
       ``rast_top`` without overflow
   * - 12
     - Four 128-bit row buses are 512 wires, 61% of the vertical tracks of a
       200 um column, more than Metal2 and Metal4 have left after pin access
       and grid vias.
     - medium
     - Coverage narrowed to min(255, c >> COV_SHIFT) at the capture beside each
       tile, which is exact since the sum saturates at 255, so the buses are 256
       wires in a 300 um column.
     - ``rast_top_tb +test=fade`` at COV_SHIFT 0 and 15 against the model,
       congestion map at global route of ``rast_top``
   * - 13
     - The grid cannot be fed at TopMetal2 strap ends on the north and south
       edges, because TopMetal2 runs east to west. Feeding a 3,700 um strap
       from its ends drops about 10% with the SRAMs' 80 mA.
     - medium
     - Feed at the north and south ends of the TopMetal1 straps, with the strap
       widths, pitches and derived drop in the specification.
     - ``signoff`` ir check of ``rast_top`` and ``rast_tile`` with the stated
       power sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Batch m leaves tile 400 empty, and batch m + 1, dealt while merge m
       still runs, occupies it. When merge m reaches tile 400, the owner
       queue's head is tile 400 of batch m + 1, which merge m takes as its own.
       That coverage is merged one batch early, and merge m + 1 finds no entry
       for the tile.
     - high
     - A 2-bit batch tag on every owner-queue entry and on the scanner
       position. The merge takes an entry only when its tag matches.
     - ``rast_top_tb +test=rates``, about 1,024 entries in tile 0 and then a
       batch all in tile 300 at DECAY_SHIFT 1, twice, against the model
   * - 2
     - A reset of one domain cleared the register port's address and data flops
       while the other domain could still be sampling them, so a write could
       land at another address or with other data.
     - high
     - Address, write enable and both data words in flops without reset,
       loaded only while the handshake is idle on both sides. Only the request
       and acknowledge levels are reset.
     - ``rast_top_tb +test=reg_cut_core`` and ``+test=reg_cut_port``, with
       every register read back after each cut transfer
   * - 3
     - A beam held at one point gives zero-length pieces. Under the rule that a
       piece owns the pixels its open interior crosses, such a piece owns none
       and the beam is invisible, while a closed rule puts it at full weight in
       up to four pixels. Binner and engine could pick different rules.
     - medium
     - A zero-length piece belongs to the half-open pixel containing its
       point, with fraction 1.0 and one entry.
     - ``rast_top_tb +test=fade``, repeated samples at one point, one entry
       and the full weight for each
   * - 4
     - A horizontal trace fills each batch inside one band of tiles. The merge
       still walks all 512 tiles at two cycles each and then stalls at the band
       while the engines work through the batch, so a merge takes about a third
       longer than binning a batch, and binning falls to about 75%.
     - medium
     - A lit bit per tile. The merge jumps over tiles that are dark and that
       the scanner has passed without dealing them.
     - ``rast_top_tb +test=rates``, a repeated sweep in tile row 8 of a dark
       screen, printing ``row_sweep_bin_rate_pct``
   * - 5
     - The walker guessed the next slot from the last link stride. On a list
       with strides 1, 2, 1, 2 every guess misses, so the list streams at one
       entry every two cycles.
     - medium
     - The entry's spare bits hold a second link (the entry two back) and the
       head word's spare bits the distance to the predecessor, so a list
       streams at one entry per cycle whatever its strides.
     - ``rast_top_tb +test=rates``, a figure with blanked flyback giving
       strides of 1, 2, 1, 2, printing ``stride_bin_rate_pct``
