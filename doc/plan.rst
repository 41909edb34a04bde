Flageolet-RAST specification
============================

Flageolet-RAST turns the oscilloscope's XY sample stream into an 8-bit
persistence image of 256 x 128 pixels. Each accepted sample is joined to the one
before into a segment, the segment is cut into pieces of at most one pixel per
axis, and every piece is written as an entry into the linked list of each
8 x 8 tile it touches. Entries collect in batches of 1,024 in a double buffer.
When a batch closes, replay deals its occupied tiles to the coverage tiles
(``rast_tile``), which accumulate the exact line coverage of every pixel, and a
merge pass decays the whole image and adds the new coverage. The display
controller reads the image between merges. The block is ``rast_top`` on IHP
SG13G2 at 115 MHz, with fourteen SRAMs and ``NUM_ENGINES`` hardened copies of
``rast_tile``.

Ports, registers and handshake timing are in *Flageolet-RAST ports and
registers*.

Geometry and number formats
---------------------------

Coordinates are two's complement in 1/32 pixel. The screen is X in [0, 8192)
and Y in [0, 4096), that is 32 x 16 tiles of 256 x 256 units. Tile T is
``ty * 32 + tx`` in raster order. Pixel (x, y) lies in tile (x >> 3, y >> 3) at
local index ``p = (y & 7) * 8 + (x & 7)``.

Every result is bit-exact against the reference model (package
``rast_model_pkg``):

* crossing fractions are 10-bit quotients, truncated,
* weights are rounded half up to 8 bits,
* accumulators saturate at 65,535,
* image pixels saturate at 255.

Segments and pieces
-------------------

A segment runs from the previous accepted sample S0 to the current one S1 and
takes S1's intensity. We draw no segment for the first sample after a core
reset, nor for a sample with ``smp_blank`` set, though that sample still becomes
S0 for the next one.

With d = S1 - S0 per axis, the former picks the smallest k in 0..10 such that
max(\|dx\|, \|dy\|) <= 32 * 2^k. Piece i (0 <= i < 2^k) runs from
P0 + floor(i * d / 2^k) to P0 + floor((i + 1) * d / 2^k) on each axis, with
floor taken toward minus infinity, so no piece is longer than 32 units on either
axis. A segment with S1 = S0 is one piece of zero length.

Pieces are emitted in increasing i, at most one per cycle. A piece that touches
no on-screen pixel produces no entry. The former skips runs of such pieces in
power-of-two jumps, so a long segment that is mostly off screen costs about
log2 steps, but it never skips a piece that touches an on-screen pixel. A
segment of 2^k pieces that touches no on-screen pixel takes 2k + 1 steps when
every run lies beyond one edge (about 21 cycles for 1,024 pieces), and more
when it passes a corner of the screen. A piece
that straddles the screen edge is kept and its off-screen pixels are dropped
later, so clipping needs no division.

Pixels touched by a piece
-------------------------

Pixels are half-open (pixel i covers [32i, 32i + 32)). The binner and the
engine apply the same rule to a piece from (x0, y0) to (x0 + dx, y0 + dy):

* The start pixel is px = floor(x0 / 32) for dx >= 0 and floor((x0 - 1) / 32)
  for dx < 0, and likewise py. It is the pixel holding the open interior just
  after the start point.
* A column crossing exists when a multiple of 32, bx, lies strictly between x0
  and x0 + dx. There is at most one, and likewise at most one row crossing by.
* With no crossing the piece touches one pixel. This includes the zero-length
  piece, which belongs to the half-open pixel containing its point.
* With one crossing it touches the start pixel and the neighbour across that
  boundary.
* With two crossings we compare the exact products
  a = \|bx - x0\| * \|dy\| and b = \|by - y0\| * \|dx\|. For a < b the column is
  crossed first, giving (px, py), (px + sx, py), (px + sx, py + sy). For a > b
  the row is crossed first, giving (px, py), (px, py + sy), (px + sx, py + sy).
  For a = b the piece passes through a pixel corner and touches only
  (px, py) and (px + sx, py + sy).

The end point of a piece therefore adds no pixel, and a piece touches at most
three pixels and three tiles.

Binning
-------

The binner writes one entry per cycle, one for each distinct tile among the
on-screen pixels of the piece, in the order the pixels are met along it. Slots
0 to 1023 of a batch alternate between the two piece SRAMs of the active buffer
(slot s is in SRAM s[0] at address s[9:1]). A piece whose entries do not all fit
in the remaining slots closes the batch first and goes whole into the next.

Piece entry (64 bits):

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 9:0
     - x0
     - start X relative to the tile, X0 - 256 * tx, signed
   * - 19:10
     - y0
     - start Y relative to the tile, signed
   * - 26:20
     - dx
     - signed
   * - 33:27
     - dy
     - signed
   * - 41:34
     - intensity
     - of the segment
   * - 51:42
     - link
     - slot of the tile's previous entry
   * - 52
     - link valid
     - 0 at the end of the list
   * - 62:53
     - second link
     - slot of the entry two back in the tile's list
   * - 63
     - second link valid
     -

Bits 41:0 are exactly the piece word sent to the engines.

The head store holds one 16-bit word per tile and buffer in a two-port SRAM.
Bits 9:0 hold the newest slot h of the tile's list and bits 15:10 the distance
d from h back to its predecessor (1 to 63). A distance of 0 means that there is
no predecessor or that it lies more than 63 slots back. Beside it, each buffer
has a 512-bit occupancy map in flops, and a head word is read only when the
tile's occupancy bit is set.

For an entry at slot s in tile T:

* If T's occupancy bit is clear, both links are invalid and the new head word is
  {0, s}. No head read is made.
* Otherwise, with head word {d, h}, link = h (valid), second link = h - d (valid
  when d is not 0), and the new head word is {s - h, s} when s - h <= 63, else
  {0, s}.

Port A reads the head and port B writes it one cycle later. An entry that
follows an entry for the same tile in the same buffer while that head write is
still in flight takes {d, h} from a forwarding register and suppresses its SRAM
read, so no port reads an address that the other port writes in the same
cycle. The forwarding register is cleared at every buffer swap. A buffer's
occupancy map is cleared in one cycle when the buffer becomes active, so no head
sweep is needed.

Batches
-------

A batch closes when a piece does not fit in the remaining slots or when a
flush request is served. A batch that becomes exactly full stays open until the
next piece arrives or a flush is served. A piece without entries fits any
batch, so it never closes one.

Flush requests come from a CONTROL.FLUSH write, the idle timeout and the decay
timer. Each sets one pending flag in the binner, and requests that arrive while
it is set are absorbed into it. While the flag is set the sample port takes no
new sample. The binner bins every sample already accepted, closing full batches
on the way as usual, then closes the open batch, empty or not, and clears the
flag. The batch a flush closes therefore ends exactly with the last sample
accepted before the flush reached the binner. A close for lack of slots never
clears the flag, and the entries of one piece are never split between batches.
An empty batch still merges, which decays the image.

A batch closes only when the other buffer is free, that is when replay has read
all of its entries. Until then the binner stalls, the front end fills and
``smp_ready`` falls. Every closed batch gets exactly one merge, and merges run
one at a time in batch order.

Replay
------

Replay queues the closed buffer (at most one closed batch waits) and starts
reading it two cycles after the close, once the binner's last head and piece
writes have landed. A priority encoder over the occupancy map finds the next
occupied tile in raster order, so a tile's list starts within a few cycles of
the close wherever the tile lies. The scanner starts batch m only after merge
m - 2 has finished, so at most two batches lie between the scanner and the
merge.

Occupied tiles are dealt in raster order and in strict rotation, the k-th to
engine k mod ``NUM_ENGINES``. For each, replay pushes (tile, engine, batch tag)
into the owner queue, where the batch tag is a 2-bit count of closed batches.
It also publishes the scanner's batch tag and position (the next tile it will
examine, 512 once the batch is fully dealt). The tag is what lets the merge of
batch m tell its own tiles from those of batch m + 1.

Each engine has a list walker. A read issued at edge n is captured in a flop at
edge n + 1 and used after it, so a link costs two cycles. The walker therefore
follows the second links. With head {d, h} it reads h, then h - d in the next
cycle when d is not 0, and every entry read yields two cycles later the address
to read next. A list thus streams at one entry per cycle whatever its strides.
Where the second link is invalid and the link is valid, the walker waits for
the predecessor's word and reads its link, at a cost of one cycle. Each piece
SRAM serves one read per cycle, so replay reads up to two entries per cycle,
twice the binning rate.

A walker's read goes to the piece SRAM that holds its slot (slot bit 0), and
walkers that want different SRAMs do not compete. Among the walkers that want
the same SRAM in a cycle, the SRAM serves the first in the order p, p + 1, ...,
``NUM_ENGINES`` - 1, 0, ..., p - 1. The pointer p is 0 in the first cycle after
the core reset and steps by one every cycle, wrapping at ``NUM_ENGINES``,
whether or not a read is granted, so each engine comes first at both SRAMs once
in every ``NUM_ENGINES`` cycles. A walker that is not granted keeps requesting
the same slot. A walker that requests in cycle n is therefore granted in one of
the cycles n to n + ``NUM_ENGINES`` - 1, which is a wait of at most
``NUM_ENGINES`` - 1 cycles (3 with four engines, and 7 with eight, the most
that the 3-bit pointer allows).

Pieces go to the engine of their tile one tile at a time, in dealing order,
with the last piece of each tile marked. The top holds ``PC_CREDITS`` = 12
credits per engine. The credit round trip across the registered boundary is at
most 9 cycles and the walker holds up to 3 reads in flight that already own a
credit, so 12 credits sustain one piece per cycle.

Coverage tile
-------------

The engine takes the exact fraction of the piece's length inside each pixel it
crosses. For a column crossing, tx = floor(1024 * \|bx - x0\| / \|dx\|), which
lies in 0..1023 because the true value is strictly between 0 and 1, and
likewise ty. One crossing at t gives the fractions t and 1024 - t. For two
crossings the engine takes the column first when tx <= ty, and with t1 and t2
the first and second crossing the fractions are t1, t2 - t1 and 1024 - t2. A
tie of truncated values gives a middle fraction of 0, so the order does not
matter there. A piece with no crossing has fraction 1024, carried in an 11-bit
field.

Because floor is monotone, a pixel that the binner did not list (the diagonal
neighbour at a corner) only ever receives a fraction of 0. Pixels outside the
tile are dropped, as they belong to another tile's copy of the piece or lie off
screen.

The weight is w = (f * intensity + 512) >> 10 and the accumulator update is
acc[p] = min(65535, acc[p] + w), starting from 0 for each tile. All weights are
non-negative, so the result is min(65535, sum of weights) in any order.

The accumulator is 64 x 16 bits in flops, in four banks by pixel parity
(x[0], y[0]), so the up to three pixels of one piece never meet in a bank. The
loop of bank read, 16:1 mux, saturating add and write is one cycle and sets the
clock frequency. Each 16-bit pixel word has its own clock gate, and a touched bit
per pixel replaces a 1,024-bit clear.

When the last piece of a tile has been accumulated, the accumulator is copied
in one cycle into the 1,024-bit result register if that is free, and the next
tile starts at once. Otherwise the engine waits. ``res_seq`` toggles with every
result loaded, so the top never takes a stale ``res_valid`` for the next tile.

Merge
-----

Merge m starts once batch m has closed, merge m - 1 has finished and the
readout has released the image banks. It takes DECAY_SHIFT (s) and COV_SHIFT
in its first cycle and holds them to its end. It walks tiles 0 to 511 in raster
order at two cycles per tile, as a wavefront. Image bank r handles tile T
r cycles after bank 0, alternating a read cycle and a write cycle. Bank r reads
row r of T, registers the word and writes back, for each of its eight pixels,

   new = min(255, p - ((p + 2^s - 1) >> s) + q),  q = min(255, c >> COV_SHIFT)

where c is the tile's accumulator in batch m (0 for a tile without entries).
s = 0 gives new = q. The rounded-up decay takes every lit pixel down to 0,
which p - (p >> s) would not do below 2^s - 1. The coverage is narrowed to q at
the top's capture flops beside each tile. This is exact because the sum
saturates at 255, and it halves the row buses to four 64-bit buses.

For tile T and batch m the merge decides:

* T is occupied when the owner queue's head entry carries batch tag m and tile
  T. The merge then takes the rows from that engine as bank r needs them, and
  pops the entry after the last row.
* T is unoccupied when the scanner has passed T in batch m (scanner tag m and
  position above T, or the scanner on a later batch).
* Otherwise the wavefront stalls.

With eight banks at two cycles per tile, four tiles are in flight, and strict
rotation puts them on four different engines. This is why ``NUM_ENGINES`` is at
least 4.

The merge keeps a lit bit per tile, set when some pixel of the tile is nonzero
after the tile's last merge write and cleared by the image clear. It jumps over
tiles that are dark and that the scanner has passed without dealing them in
batch m. The jump is exact, since a dark pixel with q = 0 stays 0, and it keeps
the merge of a batch that touches a band of tiles close to the number of lit and
occupied tiles instead of 512.

Readout
-------

The display controller reads one 64-bit row of a tile per request from the
image banks, at a fixed latency. Requests are taken only between merges. When a
merge becomes due while a request is pending, reads continue for at most
READ_WINDOW cycles counted from the cycle the merge became due. Then
``rd_ready`` falls and the merge starts once the reads in flight are done. A
merge that becomes due with no request pending starts at once, and
READ_WINDOW = 0 gives every merge priority. READ_WINDOW is taken when the merge
becomes due. While a request is offered in every cycle, ``rd_ready`` falls
exactly READ_WINDOW cycles later than it would with READ_WINDOW = 0; the first
cycle without a request offered ends the window, and the merge then starts.
Neither side can starve the other, since merges of full batches leave the
readout its window and the window is bounded.

Timers
------

Both timers count ``clk`` cycles and live in the register block.

* The decay timer counts cycles since the last batch close, or since the end of
  the image clear. While the count is at least DECAY_PERIOD (not 0) it requests
  a flush, so an idle screen keeps fading. The next close restarts it. With the
  front end empty and the other buffer free, a request in cycle n closes the
  batch at the end of cycle n + 1, and with no read request pending ``rd_ready``
  is 0 from cycle n + 4, when the merge starts, so decay-timer merges of an
  idle block come DECAY_PERIOD + 2 cycles apart. A DECAY_PERIOD shorter than a
  merge sets the flag again right after every close, so the sample port then
  takes only a few samples per merge.
* The idle timeout counts cycles since the last accepted sample. Once the count
  is at least IDLE_TIMEOUT (not 0) and the open batch holds entries, it makes
  one flush request. It makes no other until a sample is accepted again.

Register port
-------------

Registers live in the ``clk`` domain and are reached through a four-phase
handshake on ``reg_clk``. The request level crosses into ``clk`` through
``rast_sync`` (two flops) and the acknowledge level returns the same way.
Address, write enable, write data and read data sit in flops without reset,
loaded only while the handshake is idle on both sides, so they are stable
whenever the other side samples them, across a reset of either domain. Only the
request and acknowledge levels are reset. The reg_clk side takes a new request
only when its synchronized copy of the acknowledge reads 0.

Resets
------

Both resets are synchronous and active low, and they may be asserted in any
order, alone or together, with any overlap.

A core reset (``rst_n``) alone returns the whole ``clk`` domain to its reset
state:

* registers to their reset values and every counter to 0,
* both buffers, the owner queue, the walkers, the tiles and the credits,
  with the open batch emptied and the previous sample forgotten,
* the merge, the readout and their pipelines, with responses still in flight
  dropped,
* the lit bits. When ``rst_n`` rises, the image clear writes 0 to all 512 words
  of the eight image banks in 512 cycles, during which STATUS.CLEARING is 1 and
  ``smp_ready`` and ``rd_ready`` stay 0.

The reg_clk side sees the core reset through ``rast_reset_sync``. While it
lasts, it takes no request and holds ``reg_ack`` at 0. A request that is still
high and unacknowledged when the core reset ends is taken then as a new request.
Whatever an access did before the core reset is erased by it.

A register-port reset (``reg_rst_n``) alone clears the reg_clk side's levels.
The core sees the request fall and returns to idle. An access that it has not
yet performed is abandoned, and one it has performed stands. Batches, merges,
the image, the registers and the counters carry on untouched.

Minimum lengths:

* ``rst_n`` is held low for at least 16 ``clk`` cycles (139.2 ns). The reg_clk
  side must see the core reset, which needs at least three ``reg_clk`` periods
  (60 ns, 7 ``clk`` cycles) for the two-flop synchronizer to capture it and
  react. The core reset passes through two register stages on its way to the
  furthest flop (the pin flop and one flop for each tile, whose ``rst_n`` the
  tile uses without a flop of its own), and one more cycle clears every
  synchronous pipeline. That makes 10 cycles, and 16 leaves 6 cycles of
  margin.
* ``reg_rst_n`` is held low for at least 4 ``reg_clk`` cycles (80 ns). The
  request level stays low for that time. The core's synchronizer sees it fall
  within three ``clk`` edges (26.1 ns), and the core drops its acknowledge
  level at the next edge (34.8 ns), well inside the reset. Because a new
  request waits for the synchronized acknowledge to read 0, no stale
  acknowledge can complete it. 80 ns is also more than three ``clk`` periods.

Throughput
----------

Binning runs at one entry per cycle, so a full batch takes 1,024 cycles to bin.
A merge of a fully lit image takes 1,024 cycles (512 tiles at two cycles), so
merges of full batches run back to back and the merge sets the sustained rate.
A slow trace puts a whole batch in one tile, and its list streams at one entry
per cycle from wherever the tile lies, thanks to the occupancy encoder and the
second links. The benches measure these rates against the goals
(``bin_rate_pct`` and ``slow_bin_rate_pct`` at least 90, the tile's
``accept_rate_pct`` 100).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 38

   * - use
     - macro
     - count
     - organisation
   * - pieces
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - buffers A and B, two SRAMs each, 1,024 slots a buffer
   * - list heads
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2
     - one per buffer, one word per tile
   * - image
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - bank r holds pixel row r of every tile at address T, pixel x = 0 in
       bits 7:0

Every SRAM sits behind ``rast_sram_512x64`` or ``rast_sram_2p_512x16``, which
ties the BIST inputs to 0, ``*_BM`` to all ones and ``*_DLY`` to 1, and forces
``MEN`` to 0 while ``test_mode`` is 1. The macro instance in each wrapper is
``u_macro``. Every SRAM output goes straight into a flop.

SRAM read budget
~~~~~~~~~~~~~~~~

The kit's Liberty library RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
(revision 1.0.4) gives A_CLK to A_DOUT between 6.31 and 6.73 ns over its slew
and load table. The two-port 512x16 is 0.06 ns faster. We budget the capture of
a read word at the slow corner as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - ns
   * - clock period
     - 8.70
   * - setup uncertainty
     - -0.30
   * - clock to output, rising, 0.35 ns clock slew, 10 fF (6.53), with 5% derate
     - -6.86
   * - capture flop setup, sg13g2_sdfrbpq_1 in sg13g2_stdcell_slow_1p08V_125C
       (0.34), with 5% derate
     - -0.36
   * - left for the wire to the flop and any lateness of the SRAM clock pin
     - 1.18

No logic fits between an SRAM output and its flop, and the capture flops sit in
the channel at the SRAM's pin edge. The fast-corner library gives at least
2.3 ns from clock to output, which covers hold on these paths.

Floorplan
---------

The core is about twice as wide as it is tall. Data flows from west to east,
with the sample pins on the west edge, the readout pins on the east edge and
the register port, scan, clock and reset pins on the south edge. The outline is
fixed at RTL freeze from trial placement.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - column
     - width (um)
     - contents
   * - front end
     - 220
     - sample pins at mid-height, sample interface, former, binner, and the
       keep-out at the south-west corner
   * - piece and head SRAMs
     - 945
     - from the north, both heads side by side in R0, then the four piece SRAMs
       in two facing pairs, one pair per piece slot: buffer 0 in R0 over
       buffer 1 in MX
   * - replay
     - 150
     - scanner, occupancy maps, walkers, owner queue, register block at the
       south end
   * - tiles
     - 1,286
     - ``NUM_ENGINES`` tiles stacked north to south
   * - merge
     - 400
     - capture and narrowing beside each tile, four 64-bit buses north to south
       on Metal2 and Metal4, bus select and decay for the eight banks
   * - image SRAMs
     - 904
     - four facing pairs, R0 over MX
   * - readout
     - 250
     - row select, output registers, readout pins at mid-height

The columns add up to 4,156 um. The image column sets the height at 2,151 um
with the south band and a 20 um margin, so the die is 4,196 x 2,196 um, 1.9
times as wide as tall.

Macros are placed by script from their position in the data flow, in R0 or MX
only. Each SRAM has its pins on its bottom edge in R0, and every pin edge faces
a logic channel. From the kit's LEF, RM_IHPSG13_1P_512x64_c2_bm_bist is
784.48 x 191.34 um and RM_IHPSG13_2P_512x16_c2_bm_bist is 402.61 x 219.77 um.

* Pin channels. A pin channel between facing SRAMs carries the data of two
  banks to its mouths, about 280 wires. The first estimate of 60 um gives 143
  tracks a layer at 0.42 um pitch, and after derating only about 190 on
  Metal3 and Metal5 together, so global routing of the trial top overflowed
  there by about 3,000. The pin channels are 120 um, which gives about 450.
* Column sides. No signal layer crosses an SRAM north to south, since the
  macros block Metal1 to Metal4. Every wire that leaves a pin channel for
  another row turns at the column's side, so each SRAM column keeps 60 um
  beside its widest macro row. The readout column is 250 um because the 512
  bank read wires run north to south beside the image column to the readout
  select, and 150 um of Metal2 and Metal4 offer only about 445 tracks after
  derating. The readout's logic is fenced into that column, since the placer
  otherwise puts it in the middle channels, out of reach of the outer ones.
* Capture flops. Each SRAM output's capture flop is placed by the flow in front
  of its own pin, two rows back from the pin edge, and held there through
  global placement, so the logic behind it follows into the same channel.
* Piece and head column. The heads take 2 x 402.61 + 20 = 825.22 um with the
  gap between them, and 60 um on each side make the column 945.22 um. A piece
  SRAM leaves 80.37 um on each side. The stack is 219.77 (heads) + 120 (their
  channel) + 191.34 (R0) + 120 (channel) + 191.34 (MX) + 20 (backs) + 191.34
  (R0) + 120 (channel) + 191.34 (MX) = 1,365.13 um, placed against the north
  core edge. The heads have the first channel to themselves. Each further
  channel holds both buffers' SRAMs of one piece slot, so the two inputs of
  that slot's read-data mux (``pr_data``) are captured in one channel and only
  the mux output leaves it. In the first order (MX, R0, MX, R0) each mux took
  its inputs from channels one SRAM apart, and global routing of the top
  overflowed at the east mouth of the middle channel, where those captures,
  the read data and the piece write data all left (runs/top_closure.rst).
* Image column. An SRAM with 60 um on each side makes 904.48 um. A facing pair with its
  120 um channel, which holds that bank's read and write registers, is
  2 x 191.34 + 120 = 502.68 um, and four pairs with three 20 um gaps between
  backs make 2,070.72 um.
* Tile column. Four tiles of 1,246.08 x 476.28 um with three channels of 30 um
  make 1,995.12 um, centred above the 60 um south band.
* Merge column. The four 64-bit buses are 256 wires. The 400 um column offers
  833 tracks on each of Metal2 and Metal4 at 0.48 um pitch, so the buses take
  15% of those tracks before pin access and grid vias. The image channels open
  into it, and the extra 100 um over the first estimate gives their mouths room.

A 60 um band along the south edge stays clear of macros and tiles for the
register port, scan, clock and reset pins. The process monitor's keep-out is a
200 x 200 um square at the south-west corner. It is a hard placement blockage
with routing blockages on Metal1 to Metal5, so no cell, macro, pin or signal
wire lies inside it, and only the TopMetal grid crosses it.

Tile area
~~~~~~~~~

The sizes below are measured. They come from *Cell counts and the engine
count*, on the trial placement of both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - one tile
     - top's own logic
     - block, four tiles
   * - cells after synthesis
     - 13,743
     - 38,515
     - 93,487
   * - instances after placement
     - 18,288
     - 50,434
     - 123,586
   * - flops
     - 3,334
     - 6,477
     - 19,813

Synthesis counts the clock gates and plain flops. The placed level has scan
flops in their place, a tie cell for the unused reset of every scan flop (3,334
in a tile) and the placement's port and fanout buffers.

The tile's 58% utilization is the share of its free core area that holds cells
in the placed tile, after detailed placement, with scan flops, ties and
placement buffers in and before the clock tree. The floorplan check holds it
there to within 5 points, in CI on the tile's latest placement and on a final
layout on the placed database of the same run. The ``lead`` tile holds
335,395 um2 of cells in its 556,077 um2 core there, which is 60.3%. The clock
tree, the hold buffers and the antenna diodes take its final layout to 70.5%,
which the check prints but does not judge (*Tile utilization after
placement*).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 8.70 ns
     - core, tiles, SRAMs, registers
   * - ``reg_clk``
     - 20 ns
     - reg_clk side of the register port, asynchronous to ``clk``

There are two modes. In ``func`` both clocks run at the periods above and
``scan_en`` is 0. In ``shift``, ``test_mode`` is 1, both clocks run at 20 ns
and ``scan_en`` is left free, so that its network to every scan enable and
the capture cycle are timed at the shift period against the shift port budget.

Clock gates are ``sg13g2_slgcp_1`` behind ``rast_clock_gate``, with the test
enable on ``scan_en`` so every gated clock runs during shift. The RTL places
them only on the tile's pixel words and synthesis adds the others.
``test_mode`` holds every SRAM's ``MEN`` low, so shifting never touches the
memories.

``clk`` enters at the middle of the south edge. The top's tree drives the tile
clock pins, the top's flops and the SRAM clock pins, and it allows for each
tile's own insertion delay as the tile's timing views give it. SRAM clock pins
must not arrive later than the flops that capture their outputs, because any
lateness comes out of the margin left in the read budget. They may arrive earlier, which also
eases hold at the SRAM inputs (address hold up to 1.38 ns at the slow corner).
The tree is built in regions, one for each channel between SRAM rows on
either side of the tile column (nine in all), under a root tree that
balances them, and its nets are routed on Metal4 and Metal5.
``reg_clk`` has a small tree of its own in the south band beside the register
block.

All tile ports are registered on both sides of the boundary, so each wire
between a tile and the top gets a full cycle less clock skew.

Power grid
----------

Static IR drop is shared between the levels, 1.5% of the supply to the top and
1.5% to the tile, since their drops add. At the typical corner (1.2 V) that is
18 mV for each level and rail.

Current estimate, at 115 MHz from the kit's typical Liberty:

* Image banks. One read (68.9 pJ) and one write (80.0 pJ) per tile and bank
  every two cycles, 8 banks, give 68.5 mW.
* Piece SRAMs. One write and one read per cycle on average give 17.1 mW.
* Head SRAMs. One read (19.6 pJ) and one write (23.5 pJ) per cycle give 5.0 mW.
* SRAMs in all, 90.6 mW or 75 mA.
* Logic, 123,586 cells placed (*Cell counts and the engine count*) at an
  assumed 1.3 uW each, 161 mW or 134 mA.

We design the grid for 210 mA. All current figures are estimates until the
workload's power run on the routed top.

The top's grid is TopMetal1 (vertical) and TopMetal2 (horizontal), with no
ring. It is fed at the ends of every TopMetal1 strap on the north and south
edges, where the chip's trunks join. A macro grid over each tile joins
TopMetal1 to the tile's Metal5 straps. Over each SRAM, Metal5 straps cross its
Metal4 supply stripes (VDD! at the periphery, VDDARRAY! over the array, VSS!
full height) with via arrays at every crossing, and VDDARRAY! is joined to VDD.
The tile's grid is Metal1 rails on the cell rows, Metal4 straps and Metal5
straps, with its supply pins on Metal5.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 18 40

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - level
   * - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - top
   * - TopMetal2
     - horizontal
     - 4.0
     - 75.6
     - top
   * - Metal5
     - horizontal
     - 2.2
     - 30.24 (tile), 20.16 (over each SRAM)
     - tile, and over each SRAM
   * - Metal4
     - vertical
     - 1.84
     - 60.48
     - tile
   * - Metal1
     - horizontal
     - 0.44
     - row rails
     - tile

The SG13G2 technology LEF in the kit's OpenROAD platform gives sheet
resistances of 0.021 ohm per square for TopMetal1, 0.0145 for TopMetal2, 0.135
for Metal1 and 0.103 for Metal2 to Metal5, with 20 ohm per cut for Via1 to Via4
and 4 ohm for TopVia1. A strap fed at both ends with current spread evenly along it drops
I * R / 8 at its middle. The drops below are first estimates.

* Top. A TopMetal1 strap of 2,196 um at 4 um is 11.5 ohm. 55 straps per net
  across 4,200 um carry 3.8 mA each and drop 5.5 mV. Over the image column the
  eight banks and their registers draw about 63 mA on 11 straps, 5.7 mA each,
  for 8.2 mV. The Metal5 straps and via arrays into each SRAM add under 0.5 mV,
  so the top's worst drop is about 9 mV, 0.75% against its 1.5%.
* Tile. About 20 mA (18,288 cells placed) over 593,000 um2 is 0.03 uA per
  um2. Metal1 rails between Metal4 straps, Metal4 between Metal5 straps and
  Metal5 between TopMetal1 straps each drop under 0.05 mV. The via stacks from Metal4 to the rails
  (three cut layers of 20 ohm, three cuts each) drop about 0.2 mV, and the
  Metal5 to Metal4 arrays (at least eight cuts each) about 0.25 mV. Even at five times the average
  current density in the accumulator, the tile stays under 3 mV, 0.25% against
  its 1.5%.

The margins are wide on purpose, as the logic current is a guess. The
TopMetal2 straps are 4.0 um wide, under the 5 um above which the kit's TM2.bR
rule asks for 5 um of spacing beside a line over more than 50 um, so it never
binds. The straps cover about 11% of TopMetal1 and of TopMetal2. The block
carries no metal fill, and the chip's fill brings every layer to the kit's
minimum density.

Scan
----

Scan is full, with every flop replaced by its scan version and chains of at
most 2,000 flops. The flow stitches the chains. The RTL only declares the
ports.

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - chains
     - clock
     - flops (estimate)
     - flops per chain
   * - two per tile
     - ``clk``
     - 3,334 a tile
     - 1,667
   * - four at the top
     - ``clk``
     - 6,387 at trial synthesis
     - about 1,600
   * - one at the top
     - ``reg_clk``
     - about 80
     - about 80

The top's ``clk`` flops are mostly the occupancy maps (1,024), the lit bits
(512), the image banks' read and write registers (1,024), the row capture beside
the tiles (256), the tile port flops (about 700) and the piece and head capture
flops (about 300). Trial synthesis confirms the counts. No chain crosses from
one clock to the other, and no chain ends on the first stage of a synchronizer.
