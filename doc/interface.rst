Flageolet-RAST ports and registers
==================================

``rast_top`` takes samples on its west edge, serves image rows on its east edge
and has a register port on its south edge, all on ``clk`` except the register
port, which runs on ``reg_clk``. Inside, each coverage tile ``rast_tile`` takes
pieces over a credit-controlled input and returns its result a row at a time.
The behaviour behind these ports is in *Flageolet-RAST specification*.

We count cycles of the port's own clock. "In cycle n" means driven after edge
n and sampled at edge n + 1. A transfer happens in a cycle where both valid and
ready are 1 at the pins.

Top ports
---------

``rast_top`` has one parameter, ``NUM_ENGINES`` (4 to 6, default 4).
``SCAN_CHAINS`` is 2 * ``NUM_ENGINES`` + 5.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - smp_valid
     - in
     - 1
     - clk
     - a sample is offered
   * - smp_ready
     - out
     - 1
     - clk
     - the block takes a sample, from a flop
   * - smp_x
     - in
     - 15
     - clk
     - signed, 1/32 pixel
   * - smp_y
     - in
     - 14
     - clk
     - signed, 1/32 pixel
   * - smp_intensity
     - in
     - 8
     - clk
     -
   * - smp_blank
     - in
     - 1
     - clk
     - draw no segment ending at this sample
   * - rd_valid
     - in
     - 1
     - clk
     - a read request is offered
   * - rd_ready
     - out
     - 1
     - clk
     - the block takes a read request, from a flop
   * - rd_addr
     - in
     - 12
     - clk
     - {tile[8:0], row[2:0]}
   * - rd_rsp_valid
     - out
     - 1
     - clk
     - a response is on rd_rsp_data
   * - rd_rsp_data
     - out
     - 64
     - clk
     - eight pixels, pixel x = 0 of the row in bits 7:0
   * - reg_clk
     - in
     - 1
     -
     - register port clock, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - reg_clk
     - register port reset, synchronous, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - request level
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 6
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge level
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack = 1
   * - scan_en
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - holds every SRAM's MEN low
   * - scan_in
     - in
     - SCAN_CHAINS
     -
     - chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     -
     - chain outputs

Scan bits [2N-1:0] (N = ``NUM_ENGINES``) belong to the tiles, tile e chain c at
bit 2e + c, and are wired to the tiles' ``scan_in`` and ``scan_out``. Bits 2N to
2N + 3 are the top's four ``clk`` chains and bit 2N + 4 its ``reg_clk`` chain.
The top's own ``scan_out`` bits are tied to 0 in RTL until the flow stitches
the chains.

Sample input
------------

A sample transfers in a cycle with ``smp_valid`` = 1 and ``smp_ready`` = 1.
The inputs are registered at the pins and ``smp_ready`` comes from a flop, so a
skid buffer of two absorbs the samples that arrive after the front end fills.
No sample is lost or taken twice, and a sample offered while ``smp_ready`` = 0
is not taken. The block places no other rule on ``smp_valid``, and every value
of ``smp_x`` and ``smp_y`` is legal.

``smp_ready`` is 0 during a core reset and the image clear that follows it,
while a flush is pending, and while the binner stalls for a free buffer once the
skid buffer is full. A flush request made in cycle n (the cycle in which a
FLUSH write is performed or a timer requests) sets the pending flag from cycle
n + 1, and ``smp_ready`` is 0 from cycle n + 2 until the close. The flushed
batch holds every sample that transferred up to cycle n, and a sample that
transfers in cycle n + 1 may go to either batch.

Readout
-------

A request transfers in a cycle n with ``rd_valid`` = 1 and ``rd_ready`` = 1. Its
response appears with ``rd_rsp_valid`` = 1 in cycle n + 4, exactly, in request
order, one response per request. ``rd_rsp_valid`` is 0 in every other cycle.

For ``rd_addr`` = {T, r}, ``rd_rsp_data`` bits [8i + 7 : 8i] hold pixel
(8 * (T mod 32) + i, 8 * (T div 32) + r). Every one of the 4,096 addresses is
legal. Since requests are taken only between merges, every response shows the
image as the last completed merge left it.

``rd_ready`` is 0 during a core reset, during the image clear and from the
start of each merge to its end. When a merge becomes due it falls as the
READ_WINDOW rule of the specification (section Readout) says.

Register port
-------------

The port is a four-phase handshake on levels:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and holds all four until it sees ``reg_ack`` = 1.
#. The block performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` = 1.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises its next request only after it
   has seen ``reg_ack`` = 0.

``reg_ack`` rises at most 8 ``reg_clk`` cycles after the first ``reg_clk`` edge
that samples ``reg_req`` = 1, and falls at most 8 ``reg_clk`` cycles after the
first edge that samples ``reg_req`` = 0. After a reset of either domain ends,
a request that is pending or newly raised is acknowledged within 12 ``reg_clk``
cycles. A register access never waits for a merge, a batch or the image clear.

A write changes the register in one ``clk`` cycle, before ``reg_ack`` rises. A
read takes the register's value in one ``clk`` cycle, before ``reg_ack`` rises.

Registers
---------

Registers are 32 bits wide, in the ``clk`` domain, at word address
``reg_addr``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 16 7 8 62

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - W
     - 0
     - bit 0 FLUSH, writing 1 requests a flush. Bit 1 CLEAR_COUNTERS, writing 1
       zeroes the five event counters. Both act once per write and read 0.
   * - 0x01
     - DECAY_SHIFT
     - RW
     - 3
     - [2:0] decay shift s of the merge
   * - 0x02
     - COV_SHIFT
     - RW
     - 4
     - [3:0] coverage shift of the merge
   * - 0x03
     - DECAY_PERIOD
     - RW
     - 0
     - [23:0] decay timer period in ``clk`` cycles, 0 for off
   * - 0x04
     - IDLE_TIMEOUT
     - RW
     - 0
     - [15:0] idle timeout in ``clk`` cycles, 0 for off
   * - 0x05
     - READ_WINDOW
     - RW
     - 64
     - [15:0] cycles a pending read may hold off a due merge
   * - 0x06
     - STATUS
     - R
     - see fields
     - bit 0 CLEARING, the image clear runs. Bit 1 OPEN, the open batch holds
       entries. Bit 2 REPLAY, a closed batch is being replayed. Bit 3 MERGE, a
       merge runs or is due. Bit 4 IDLE, none of bits 0 to 3 is set, no flush
       is pending and no sample is in the front end.
   * - 0x07
     - MERGE_COUNT
     - R
     - 0
     - merges completed
   * - 0x08
     - ENTRY_COUNT
     - R
     - 0
     - entries binned
   * - 0x09
     - SAMPLE_COUNT
     - R
     - 0
     - samples transferred at the pins, blank and first samples included
   * - 0x0A
     - MERGE_STALL
     - R
     - 0
     - cycles in which a started merge's wavefront waited, a performance
       figure whose exact value is free
   * - 0x0B
     - BIN_STALL
     - R
     - 0
     - cycles in which the binner waited for a free buffer, a performance
       figure whose exact value is free. ``smp_ready`` falls some cycles after
       the count starts, once the front end and the skid buffer are full
   * - 0x0C
     - CONFIG
     - R
     - see fields
     - [3:0] ``NUM_ENGINES``
   * - 0x0D to 0x3F
     -
     -
     -
     - read 0, writes ignored

The five event counters are 32 bits and wrap. A merge takes DECAY_SHIFT and
COV_SHIFT in its first cycle and READ_WINDOW is taken when a merge becomes due,
so a write changes the next merge and never the running one. DECAY_PERIOD and
IDLE_TIMEOUT are compared in every cycle, so a write acts from the next cycle.

Resets at the ports
-------------------

The minimum lengths are in the specification (section Resets).

* ``rst_n``. Within 2 cycles of the first ``clk`` edge that samples ``rst_n``
  = 0, ``smp_ready``, ``rd_ready`` and ``rd_rsp_valid`` are 0, and they stay 0
  through the reset. A response due in the cycle after the first edge that
  samples ``rst_n`` = 0 still appears and later ones do not, and a sample or
  read request that transfers in that cycle is erased, the request without a
  response. ``smp_ready`` and ``rd_ready`` rise between 512 and 520 cycles
  after the first edge that samples ``rst_n`` = 1, unless a flush or a merge
  holds them by then, as after a FLUSH write performed when the reset ends.
  ``reg_ack`` is 0
  within 5 ``reg_clk`` cycles of the first ``clk`` edge that samples
  ``rst_n`` = 0, and stays 0 until the core reset has ended.
* ``reg_rst_n``. ``reg_ack`` is 0 from the first ``reg_clk`` edge that samples
  ``reg_rst_n`` = 0 until the reset has ended. The ``clk`` ports carry on.

After either reset the register port accepts a request in the first
``reg_clk`` cycle after the reset, subject to the bound above, and the
``clk`` ports take transfers again once their ready is 1.

Tile ports
----------

``rast_tile`` has no parameters. Every input goes into a flop first and every
output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous, active low, driven by the top's core reset
   * - pc_valid
     - in
     - 1
     - a piece in this cycle
   * - pc_last
     - in
     - 1
     - last piece of the current tile's list
   * - pc_piece
     - in
     - 42
     - [9:0] x0, [19:10] y0, [26:20] dx, [33:27] dy, [41:34] intensity, as
       entry bits 41:0
   * - pc_credit
     - out
     - 1
     - one-cycle pulse for each piece taken from the input FIFO
   * - res_valid
     - out
     - 1
     - the result register holds a result not yet released
   * - res_seq
     - out
     - 1
     - toggles each time a result is loaded, 0 after reset
   * - res_row_sel
     - in
     - 3
     - row to return
   * - res_release
     - in
     - 1
     - sent with the last row select, frees the result register
   * - res_row
     - out
     - 128
     - one row of 8 pixels x 16 bits, pixel x = 0 in bits 15:0
   * - scan_en
     - in
     - 1
     - scan shift enable and test enable of every clock gate
   * - scan_in
     - in
     - 2
     - two chains, unused in RTL
   * - scan_out
     - out
     - 2
     - tied to 0 in RTL

The tile needs ``rst_n`` low for at least 4 ``clk`` cycles. In the top it
follows the core reset.

Piece input
~~~~~~~~~~~

After reset the top holds ``PC_CREDITS`` credits for each tile, a number sized
in the specification (section Replay). It sends a
piece only while it holds a credit, every piece costs one, and every
``pc_credit`` pulse returns one. The FIFO never overflows while the top keeps
this rule. The tile never returns more credits than it has received pieces.

A run of pieces ending with ``pc_last`` = 1 is one tile's list, and has at least
one piece. While the engine is not waiting for the result register, the tile
takes one piece per cycle, and the credit for a piece received in cycle n
appears on ``pc_credit`` no later than cycle n + 6. The top's round trip, with
its own flops, then stays within the bound that the credits cover.

Results
~~~~~~~

Each list delivered gives one result, in delivery order. A result holds
min(65535, sum of weights) for every pixel of the tile, and 0 for pixels no
piece touched. When the last piece has been accumulated the accumulator moves
to the result register in one cycle if that is free, and ``res_valid`` rises or
``res_seq`` toggles.

* ``res_row_sel`` = r in cycle n returns row r of the result register on
  ``res_row`` in cycle n + 2.
* ``res_release`` in cycle n frees the register. Rows selected in cycles up to
  and including n return the released result.
* No later than cycle n + 3, ``res_valid`` falls, or it stays 1 with
  ``res_seq`` toggled because a waiting result has been loaded.
* The top tells results apart by ``res_seq`` alone. It selects rows and sends
  ``res_release`` only for a result whose ``res_seq`` it has seen with
  ``res_valid`` = 1. Rows selected after a release and before that change
  return undefined data.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - register write during a merge
     - The register changes at once and reads back the new value. The running
       merge keeps the DECAY_SHIFT and COV_SHIFT it took in its first cycle,
       and the next merge uses the new value.
   * - register write in the cycle a merge starts
     - The merge takes the value the register held before the write. The write
       acts from the next merge.
   * - READ_WINDOW written while a merge is due
     - The due merge keeps the window it took. The new value acts from the next
       merge that becomes due.
   * - read request when a merge becomes due
     - A request that transfers is always answered at the fixed latency. Requests keep
       transferring for at most READ_WINDOW cycles, then ``rd_ready`` falls and
       the merge starts after the last response. A request offered once
       ``rd_ready`` is 0 waits until the merge has ended and sees its result.
   * - read request during a core reset or the image clear
     - Not taken (``rd_ready`` = 0). Responses at the start of the reset are as
       in Resets at the ports.
   * - flush at a batch swap (a full batch closes in the cycle the flush
       arrives)
     - Two closes. The full batch closes for lack of slots, the piece that did
       not fit goes into the new batch, and once the front end has drained the
       pending flush closes that batch too.
   * - flush while the binner stalls for a free buffer
     - If the stalled close is for a full batch, the flush stays pending. When
       the buffer frees, the stalled close happens, and the flush closes the
       following batch once the other buffer is free again. If the stalled
       close is itself a flush, the new request merges into it. ``smp_ready``
       stays 0 meanwhile once the skid buffer is full.
   * - flush while another flush is pending, or two sources in one cycle
       (FLUSH write, idle timeout, decay timer)
     - One close. Requests merge into the single pending flag.
   * - decay timer and a FLUSH write together
     - One close and one merge. The close restarts the timer.
   * - idle timeout and an accepted sample in the same cycle
     - The idle timeout requests a flush IDLE_TIMEOUT + 1 cycles after the last
       sample transferred at the pins. A sample that transfers IDLE_TIMEOUT
       cycles after the one before meets the request in the same cycle, where
       the order is free: the idle flush may be made or not, and the sample's
       pieces go to whichever batch is open when they reach the binner. A
       sample that transfers earlier prevents the request.
   * - DECAY_PERIOD written below the current count
     - The timer requests a flush from the next cycle.
   * - FLUSH written with the open batch empty
     - The empty batch closes and merges, which decays the image.
   * - FLUSH and CLEAR_COUNTERS in one write
     - Both act.
   * - CLEAR_COUNTERS with a counted event in the same cycle
     - The clear wins. The counter reads 0 afterwards and that event is not
       counted. Events in later cycles count normally.
   * - read of a counter or STATUS while it changes
     - The read returns the value of one ``clk`` cycle, as a whole, between the
       request and the acknowledge. No torn value is possible.
   * - write to a read-only register or an unused address
     - Ignored, acknowledged as usual.
   * - ``rst_n`` during a register transfer, before the core performs it
     - ``reg_ack`` stays 0 during the reset. If ``reg_req`` is still 1 when the
       core reset ends, the access is performed then and acknowledged.
   * - ``rst_n`` during a register transfer, after the core performed it
     - The reset erases the access's effect and forces ``reg_ack`` to 0. A host
       that has seen ``reg_ack`` = 1 has its transfer complete. A request still
       1 and never acknowledged when the reset ends is performed again then.
   * - ``reg_rst_n`` during a register transfer
     - A host that is reset with the port lowers ``reg_req``, and its access
       is then performed once or not at all: performed when the core had taken
       it before seeing the request fall, and abandoned otherwise. A request
       still high when ``reg_rst_n`` ends is taken as a new request, so an
       access performed before the reset is performed again. Address and data
       never change while the core samples them, so a register never takes a
       mixed value.
   * - ``rst_n`` and ``reg_rst_n`` together, with any overlap
     - As for ``rst_n`` alone. The register port works again once both resets
       have ended.
   * - sample offered in the cycle ``rst_n`` is first sampled 0
     - As in Resets at the ports: a sample that transfers then is erased.
   * - ``res_release`` while a tile has a result waiting
     - The waiting result is loaded within the bound of the result rules, with
       ``res_seq`` toggled and ``res_valid`` still 1. Rows selected up to the
       release cycle return the old result.
