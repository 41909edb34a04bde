Closure of the top
==================

The second routed top (run ``top-lead-signoff2``) missed setup at the slow
corner by 2.216 ns, hold at the fast corner by 16 ps, slew and capacitance at
58 and 29 pins, and clock-pin slew at three flops; the strict antenna deck
found eight gates. This record takes the classes one at a time, with the
cause, the fix and the figures of the runs that followed (``top-cl1`` to
``top-cl3``, all from synthesis, tile variant ``lead``).

Setup at the slow corner
------------------------

Sign-off's worst path ran from one register to the same input of all eight
image banks down the 1.8 mm column::

   slack setup/func/slow_1p08V_125C fail -2.2157 ns (at least 0),
   u_image_store/sweep_busy$_SDFF_PN1_/Q to
   u_image_store/g_bank[3].u_sram/u_macro/A_ADDR[7]; 56 of 14183 endpoints miss

The binner's write registers fed all six piece and head SRAMs the same way,
and synthesis had merged the merge's four per-pair copies of ``decay_pair``
into one. Each SRAM now has its own kept copy of the registers that drive its
inputs, and the flow holds every register that reaches exactly one SRAM
behind that SRAM's capture flops during global placement (496 registers).
The RTL change and its reason are in the RTL freeze record.

With the copies, two further causes showed, one after the other:

* Hold at the SRAM data inputs. The banks hold ``A_DIN`` 0.37 ns past the
  clock at the fast corner. The flow's hold repair put its delay ahead of
  logic that the pin shares with the lit-bit gather (a 1.74 ns
  ``sg13g2_dlygate4sd3_1`` in front of a pair's adder), and in ``top-cl1``
  the gather then missed setup by 0.955 ns on extraction; a repair round with
  a larger hold margin made it -2.259 ns. Each SRAM input under the hold
  margin now gets a delay cell of its own in front of the pin
  (``flow/scripts/sram_hold.tcl``), after the tree and in every repair round,
  before the general hold repair. In ``top-cl2`` that placed 590 such cells
  after the tree.
* The lit-bit gather itself. In ``top-cl2`` the worst path at global route
  ran from ``g_pair[3].decayed[25]`` through the saturating adder, the 64-bit
  nonzero test and the gather (about 8 ns of logic), and repair stopped at
  -0.636 ns with its 0.15 ns margin. A saturating sum of unsigned pixels is
  zero exactly when both addends are, so the lit bit now comes from the
  addends (RTL freeze record).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup (ns)
     - total (ns)
     - worst hold (ns)
   * - ``top-lead``
     - detailed placement, ideal clocks
     - -1.44
     - -53.02
     -
   * - ``top-cl1``
     - detailed placement, ideal clocks
     - -0.20
     - -0.20
     -
   * - ``top-cl1``
     - routed, own extraction
     - -0.955
     - -17.845
     - -0.049
   * - ``top-cl1``
     - after one repair round (hold margin 0.05 ns)
     - -2.259
     - -84.220
     - -0.027
   * - ``top-cl2``
     - global route, flow's report
     - -0.70
     - -18.81
     -
   * - ``top-cl2``
     - routed, own extraction
     - -1.048
     - -34.000
     - -0.103

In ``top-cl2`` the lit-row gather still held 32 of the failing endpoints
after routing, with the merge's control registers behind it (``tag_cur``
-1.00 ns, ``merge_done`` -0.72 ns, ``merge_busy`` -0.47 ns), and a piece SRAM
read address (-0.14 ns) and a walker's credits (-0.10 ns) beyond it. Its
repair stage stopped before changing anything (``ODB-0440``): the SRAM hold
step of the round named a net as the tree's step had already done; the names
are now kept unique. The lit-bit change has not yet reached a routed top,
since ``top-cl3`` stopped at global routing (below).

Global routing
--------------

``top-cl1`` and ``top-cl2`` routed globally with no overflow. ``top-cl3``
(the lit-bit change) ended its first global route with 237 overflows, 181 of
them on Metal5, in 200 um boxes at x 200 to 400 and 1,000 to 1,200 um and
y 1,200 to 1,400 um, over the piece SRAMs, and stopped (``GRT-0116``). 1,251
replay cells had been placed in the strip between the west core edge and the
piece column. A soft blockage over that strip (run ``top-cl3``, second
placement) moved them, but the overflow stayed (243, 120 on Metal5 and 89 on
Metal3) and moved down to y 1,000 to 1,200 um. Its congestion report names
``u_piece_store`` nets 321 times, mostly the capture flops of the piece SRAMs
and the read-data muxes behind them (``pr_data``), so the cause is the piece
read data crossing between the two buffers' channels, not the strip. The
blockage was taken out again. The top routes on some placements and not on
others, and this stays open.

The piece column explains where. Its SRAMs stand, from the north, as the
heads, buffer 0's SRAMs 0 and 1, then buffer 1's SRAMs 0 and 1, and the read
data of SRAM j of both buffers meet in one mux (``pr_data[j]``) before the
walkers. The two inputs of each mux therefore sit in channels one or two SRAMs
apart, and the SRAMs block Metal1 to Metal4, so 64 wires a mux go round the
SRAMs' ends, which is where the overflow lies. Ordering the column so that the
SRAMs of one ``j`` face each other across a channel, or moving the muxes to
the walkers, are the candidates; neither has been tried.

A third attempt (``top-cl3-grt3``) ran on the tile rebuilt with its new clock
tree and let the first global route finish with congestion, as a trial: it
had 32 overflows (28 on Metal5), at x 1,000 to 1,200 um and y 1,200 to
1,600 um, and the incremental route after the flow's ``repair_design``
stopped on them (``GRT-0116``).

Pairing the piece SRAMs by slot (``top-cl4``, commit cc1babb): the column now
stands, from the north, as the heads with a channel of their own, then buffer
0's SRAM 0 in R0 over buffer 1's SRAM 0 in MX across a channel, 20 um of backs,
and the same pair for SRAM 1, so each ``pr_data`` mux has both inputs in one
channel. Global routing then overflowed by 1,260 (Metal2 238, Metal3 474,
Metal4 219, Metal5 329), in the lower pair's channel (y 999 to 1,119 um) and
along the column sides from y 850 to 1,250 um. Its congestion report names
``occ_map`` 686 times, binner nets 752 times and replay nets 674 times. The
placement shows why: 1,772 binner cells stood between y 1,000 and 1,100 um
(x 240 to 1,335 um), 941 of them between x 450 and 1,104 um, where
``top-cl3`` had 136 and its binner stood south of the column; the lower channel is now closed to the south by the lower SRAM's back,
so all of that logic's wires left through the 80 um sides. The old order had
left the lowest channel open to the free area south of the column.

Fix (``top-cl5``): during global placement the free rows of both piece
channels are blocked (the two rows along each pin edge and the middle from ten
rows off each pin edge), and opened again after it
(``flow/scripts/piece_channels.tcl``), so only the capture flops and input
registers held in front of the pins, and the logic that the placer draws to
them, stand there.

``top-cl5`` (commit 4d1f04d) placed 316 binner cells in that band where
``top-cl4`` had 1,772, and its global route ended with no overflow on any
layer (17.1% of the derated resources used). Its repair on global-route
parasitics then ended at -1.376 ns against the 0.15 ns margin, and the
global-route database read -1.975 ns: from ``u_piece_store/active_delay_2``
(the read-data mux select) through ``u_replay/g_walker[0]`` into that walker's
clock gate, through a chain of 49 ``sg13g2_buf_1``/``sg13g2_buf_2`` rebuffer
cells of 6.5 ns. The same walker already held chains of 43 and 36 such cells
after the tree; through them hold stood at +2.26 and +1.92 ns, so they served
nothing. Removing the 77 chained cells from the tree stage's database took its
setup on placement estimates from -0.772 to -0.234 ns (the rest is the path
from the mux select through the walker's decode and the replay arbitration
into the walker's credits, 7.8 ns of logic). Fix (``top-cl6``): after the
tree's repair and after the flow's repair on global-route parasitics, every
run of four or more single-fanout rebuffer cells is removed and setup is
repaired again by sizing and pin swaps only (``flow/scripts/buffer_chains.tcl``).

``top-cl6`` (commit db2c711): no chains were left after either repair, the
global route had no overflow, its repair ended at -0.148 ns against the
0.15 ns margin (+0.002 ns), and hold met its 0.05 ns margin. Detailed routing
ended with 0 violations after three antenna rounds. On the repair stage's own
extraction the routed top read setup -0.135 ns (TNS -0.382 ns, five merge
clock-gate enables behind ``u_merge/wave_valid[4]``, a flop that drove
0.406 pF at 2.1 ns slew), hold -0.124 ns (image SRAM ``A_DIN`` at fast) and
40 slew and capacitance misses. Its first repair round made it worse: setup
-1.648 ns (TNS -20.4 ns) and 64 misses, because ``repair_design``, with
``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, took ``sg13g2_dlygate4sd3_1`` as
a fanout buffer, two in series on a binner net to the piece write registers
(2.1 and 1.9 ns). The delay cells are now barred from that step as well, and
the repair stage was started again from the routed database.

Started again (commit 97de896), the repair stage's first round ended at
setup +0.026 ns, hold +0.012 ns and 31 slew and capacitance misses, and its
second at setup +0.122 ns, hold +0.036 ns and 27 misses, all on its own
extraction. The stage's script was edited while the second round ran, and the
tool read the rest of the file at the changed offset, so it stopped after that
round's judgement (``invoked "break" outside of a loop``) without writing its
two closing files; these (the SDC copy and the ``6_eco.written`` marker) were
made by hand exactly as the script makes them, and the flow's report and GDS
steps then ran as the stage runs them. The misses left are the class below.

Sign-off of the result (``top-cl6-signoff``, ``signoff run ... --record``):
26 checks passed, among them DRC (0 markers), LVS, IR drop (VDD 0.576%,
VSS 0.414%), power (172.6 mW) and routing. Setup and hold pass at every corner
in both modes: ``func`` setup +0.122 / +2.611 / +2.981 ns and hold +0.179 /
+0.100 / +0.036 ns (slow / typical / fast), ``shift`` setup +0.739 / +4.081 /
+5.986 ns and hold +0.192 / +0.107 / +0.042 ns. The slack check failed only
because its pending row named no failing item any more; the row is removed.
Crossings failed in ``shift``: with ``scan_en`` free there, the register
port's four crossings were searched in that mode as well and their entries
named only ``func``; they now name both modes and the check passes on the same
layout (``top-cl6-crossings``). Clocks are open on the port skew of ``shift``
(0.861 ns at slow, 0.605 ns at typical, against 3% of the 20 ns period):
every flop's scan-enable pin is on a port path there, 40 of 6,789 registers
stand over, the latest ``u_merge/bank_addr[21]`` at 4.781 ns against a mean
of 3.92 ns; clock-pin slew is at most 64.6 ps. Electrical is open (below).
Flat timing passes at both corners in both modes (top +0.122 / +0.179 ns at
slow ``func``, +0.036 ns hold at fast), and the accumulate loop of every tile
instance reads setup +1.196 ns at slow and hold +0.352 ns at fast. Scan shift,
the TopMetal2 spacing, keep-out and floorplan checks pass on the final
layouts; the strict antenna deck finds 24 markers on four gate polygons at two places.

Slew and capacitance
--------------------

At sign-off of ``top-lead-signoff2`` the SRAM address and data pins were over
the SRAMs' own slew limits (``B_DIN[5]`` of a head SRAM at 1.832 ns against
0.595 ns), driven by the shared registers that the copies above replace, and
``u_merge/wave_tile[77]`` drove 406.7 fF. The own extraction of ``top-cl1``
before repair counted 77 slew and capacitance misses.

In ``top-cl6`` the SRAM pins are met: after the second repair round the own
extraction's misses at slow are one merge net (``u_merge/_10853_/Y`` into
``u_merge/g_pair[3].decayed[32]``, 3.30 ns against 2.51 ns), four pins
within 0.05 ns of the limit, 21 drivers between 0.30 and 0.40 pF (the merge's
``wave_tile`` flops, image capture flops, and buffers that the repair rounds
added), and six nets over the fanout limit of 8 (up to 17), which sign-off's
electrical check counts as well. The repair rounds did not touch them:
``repair_design`` judges nets on the resizer's own estimate, and with none
made after the extraction was read it used wire-load models (``EST-0027``),
so long nets looked short to it. A third round on a copy of the result
(``top-cl7``) gave it placement estimates first and read the extraction again
for the timing repair: on placement estimates it saw only the six fanout
misses (and buffered them), and after its full reroute the own extraction read
setup -0.210 ns (TNS -0.633 ns), hold +0.015 ns and 40 misses, worse than the
round before, so that change was taken out again. Each round routes every
signal net anew, which moves slack and loads by about as much as the round
repairs. What stays in the stage is its judgement: it now counts fanout misses
as well (from ``report_check_types``, since ``sta::max_fanout_violation_count``
crashed the tool with signal 11). The drivers over their limits need a fix
before routing (the merge's ``wave_tile`` flops and ``g_pair[3]`` datapath
placed beside their banks, or buffered at placement with sign-off's scales).

Clock-pin slew
--------------

The three image capture flops over the limit (181.9 ps against 150 ps at the
typical corner) hung on a tree net that also drove three ``sg13g2_buf_16`` of
the next level and 300 um of trunk. After the tree, every group of registers
on such a net now gets a leaf buffer of its own (72 groups in ``top-cl1``, 77
in ``top-cl2``).

Hold at the fast corner
-----------------------

Sign-off read -0.016 ns at one scan input after a repair round with a hold
margin of 0.03 ns. The repair stage now uses 0.05 ns, and the SRAM inputs are
repaired at their pins as above.

Antennas
--------

``check_antennas`` credits a gate with its driver's diffusion once a higher
metal joins them, as the kit's deck does, and the flow's repair stopped just
under the limit: on the routed ``lead`` top, 740 gates read between 100 and
199.9, while the strict deck read 200 to 235 at eight gates. A second repair
after global routing, and the repair in each ECO round, now run with a 20%
margin (``flow/scripts/top_antennas.tcl``). In ``top-cl1`` it placed 354
diodes and 12 jumpers.

The strict deck's markers on ``top-cl6`` were two gates at a cumulative ratio
of 200.2 and 200.3, almost all of it a Metal2 run that the repair stage's last
detailed route had made; its last antenna rounds tested the layout without the
margin. They now test it with the repair and its margin (runs/antenna_strict.rst).

Clock arrival spread in the shift mode
--------------------------------------

With ``scan_en`` free in ``shift``, every register is on a port path, and
sign-off holds each one to the mean clock arrival plus 3% of the 20 ns shift
period (0.6 ns) at every corner. ``top-cl6-signoff`` read 0.861 ns at the slow
corner (40 of 6,789 registers over, the latest ``u_merge/bank_addr[21]``) and
0.605 ns at the typical one.

The same spread, measured by the repair stage's own procedure (the clock
arrival at every register of ``clk`` against their mean, slow corner), at
three points of the flow of ``top-cl6``:

=============================================  ============  ===========
parasitics                                     mean arrival  latest
=============================================  ============  ===========
placement estimate after the tree (4_cts)      3.805 ns      +0.313 ns
global routes (5_1_grt, clock on Metal4-5)     4.378 ns      +0.681 ns
extraction of the final layout                 4.116 ns      +0.904 ns
=============================================  ============  ===========

The latest registers were already the latest after the tree; routing added
0.6 ns more to them than to the median register (0.30 ns). They are the
sweep and address registers and capture flops of the image banks, whose leaf
buffers sit in the column of image SRAMs, and the tree nets that reach them
cross an SRAM: the SRAMs block Metal1 to Metal4, clock nets are routed on
Metal4 and Metal5, and Metal5 runs east-west, so a north-south clock net must
go round the SRAM. ``net28163`` (``wire28163`` to ``clkbuf_leaf_258``, 231 um
apart) was extracted at 117 fF, the load of about 780 um of wire. The post-tree
repair had also put wire buffers (``sg13g2_buf_8``) on these long nets after
the tree was balanced, 0.3 ns each.

First attempt, in the repair stage (``flow/scripts/eco_close.tcl``): a leaf
whose latest register stood more than 0.35 ns after the mean had its input
moved up its own chain of clock buffers, to the net from which that register
was estimated to land about 0.1 ns after the mean. On a copy of ``top-cl6``'s
final database (run ``top-cl8``, commit c0fb34c) the first round moved 62
leaves; after its reroute the latest register stood at +0.637 ns, and at
+0.648 ns after the second round. The estimate counted no wire to the new
driver: ``clkbuf_leaf_394``, moved to ``clkbuf_6_27_0`` 457 um away, came
0.36 ns after it, and that driver slowed by 0.2 ns. With the wire counted at
0.9 ps/um and drivers taken only within 250 um, 19 leaves were left with a
net to move to, and the latest would have stayed above +0.5 ns; that form was
not run. The repair also cost setup (see below).

Second attempt, at global routing (run ``top-cl9``, a copy of ``top-cl6`` from
the tree): clock nets routed on Metal4 to TopMetal1, which runs north-south
over the SRAMs between the supply straps. On the global routes of the same
tree the latest register stood at +0.406 ns (mean 3.804 ns) against +0.681 ns
(mean 4.378 ns) on Metal4 and Metal5, and the worst setup slack before repair
read -0.753 ns against -1.996 ns. TopMetal1 was 5.1% used and no layer
overflowed; the flow's repair at global routing then reached setup +0.003 ns
and hold +0.05 ns. The settings of that run were given on the command line
and are not in the flow: the signal layers kept at Metal2 to Metal5, the clock
layers Metal4 to TopMetal1 with TopMetal1 derated by half, and the block's
top routing layer raised to TopMetal1 ahead of detailed routing, which
otherwise stops on the clock guides (``DRT-0155``). Detailed routing did not
converge: 24,528 violations after the first pass, 332 after the fifteenth
(179 on Metal4, 102 on Metal5, 50 on TopMetal1; 240 of them shorts or spacing
against the supply nets at SRAM pins) and 710 after the seventeenth, where it
was stopped. Its own first passes on Metal4 and Metal5 (``top-cl6``: 2
violations after the fourth pass) did not show this, so raising the block's
top layer changed more than the clock routes; that is not yet understood.

Electrical margins in the repair stage
--------------------------------------

``top-cl6-signoff`` left 6 slew and 21 capacitance pins over their limits at
the slow corner (3 and 2 capacitance pins at typical and fast), each a weak
driver on a long net: ``sg13g2_buf_1`` placement buffers, ``sdfrbpq_1``
capture flops of the merge and the image store, an ``xnor2_1`` driving
``u_merge/g_pair[3].decayed[32]`` at 3.31 ns, and a hold cell
(``dlygate4sd3_1``) driving 399 fF. The limits are Liberty's: 0.3 pF for the
cells of drive 1 and 0.6 pF for drive 2. ``repair_design`` had judged those
nets on wire-load models after routing (``EST-0027``).

The repair stage now reads the slow corner's extraction once more with 1.15
times its capacitance at the start of each round, gives every driver over a
limit there the next drive strength of its own cell (``sg13g2_buf_1`` to
``buf_2``, ``sdfrbpq_1`` to ``sdfrbpq_2``, ``mux2_1`` to ``mux2_2``), and puts
an ``sg13g2_buf_4`` after a driver that has no stronger twin
(``size_electrical`` in ``flow/scripts/eco_close.tcl``). On ``top-cl8``
(``top-cl6``'s final database, commit c0fb34c) the first round changed 84
drivers and buffered 8; the stage's own count (slew, capacitance, and fanout
with antenna diodes taken as loads) was then 5 after each of the two rounds,
against 33 before.

Setup after the closing repairs
-------------------------------

On ``top-cl8`` the own extraction read setup -0.410 ns (TNS -2.042 ns) and
hold -0.160 ns after the first round, and -0.353 ns (TNS -0.562 ns) and
+0.021 ns after the second, where ``top-cl6`` had ended at +0.122 ns. The
worst path after the first round is the synchronous core reset: from
``core_rst_n`` through eleven buffers of its fanout tree (``place26960`` to
``place26935``, 8.1 ns with the register's 1.18 ns, slews up to 0.55 ns at an
``sg13g2_buf_1`` and an ``sg13g2_buf_2`` that drive 8 and 2 loads) to
``u_image_store/g_bank[3].sweep_addr[8]``, captured 0.41 ns earlier than
``core_rst_n`` is launched. The second round's timing repair is limited to
sizing and pin swaps and resized two cells. The second round also added 175
delay cells at SRAM inputs and 103 hold buffers, where the first had added 90
and 43: the leaves moved in the first round launch the SRAM-side registers
earlier.

A clean make signoff at c0fb34c
-------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit c0fb34c with an empty ``build/`` (run ``clean-c0fb34c``). It started
at 21:26 UTC; the tile's sign-off, the top's flow, the top's sign-off and the
own checks followed as the Makefile orders them.

* ``rast_tile``: rebuilt from RTL to GDS, SIGNOFF PASS with 28 checks and the
  same figures as ``tile-r2-signoff`` to the last digit written
  (``runs/signoff.csv`` unchanged by its ``--record``): setup +0.272 ns, hold
  +0.044 ns, 15.0 mW, 17,167 timed endpoints.
* ``rast_top``, routed before the repair stage (own extraction): setup
  -1.257 ns (TNS -57.0 ns), hold -0.052 ns, 65 slew, capacitance and fanout
  misses, clock spread +0.549 ns. ``top-cl6`` at that point, built from the
  same RTL and nearly the same flow on this machine's build, had read -0.135 ns,
  -0.124 ns, 70 misses and +0.958 ns: the top's flow did not repeat itself
  between those builds, and why was not looked into.
* Repair stage: round 1 changed 104 drivers for the electrical margin and moved
  43 clock leaves; after it setup -0.520 ns (TNS -15.6 ns), hold -0.019 ns,
  21 misses, spread +0.486 ns; after round 2 -0.581 ns (TNS -18.1 ns), hold
  +0.021 ns, 9 misses, spread +0.485 ns.
* Sign-off of the top: setup fails in ``func`` at slow (below); the clock
  checks pass, port skew in ``shift`` included, and failed only because the
  pending row that named the old miss no longer named a failing item (row
  removed): port skew in ``shift`` 0.531 ns at slow (an early register,
  ``u_merge/g_pair[3].decay_pair[1]``, 0.53 ns before the mean), 0.356 ns at
  typical, 0.276 ns at fast, against 0.6 ns; clock-pin slew at most 78.3 ps.
  Electrical holds one capacitance pin at slow (``u_merge/bank_addr[4]``,
  307.4 fF against 300 fF); slew and fanout pass. The repair stage's own
  count of fanout misses (from ``report_check_types``) counts antenna diodes
  as loads, which sign-off does not, so its judgement saw 9 misses where
  sign-off saw one.
* Own checks: scan shift of all 13 top chains and both tile chains passes;
  TopMetal2 spacing, keep-out and both floorplan checks pass; the four-state
  check (``make xcheck``) and the SBY proofs pass; the strict antenna deck
  finds 20 markers on two gates (runs/antenna_strict.rst).

The worst setup paths run from ``u_piece_store/active_delay_2`` into the
walkers' credit and queue registers and into the piece SRAMs' addresses::

   fail setup/func/slow_1p08V_125C: -0.58072 ns (at least 0),
   u_piece_store/active_delay_2$_DFF_P_/Q to
   u_replay/g_walker[2].u_walker/credits[3]$_SDFF_PN1_/D; 74 of 14975 endpoints miss

Two gates on it drive long nets with the smallest cells that have no stronger
twin: ``u_piece_store/_0968_`` (``sg13g2_o21ai_1``, 72 fF, 1.10 ns slew,
0.89 ns) and ``u_replay/g_walker[2].u_walker/_447_`` (``sg13g2_nand4_1``,
70 fF, 1.27 ns, 1.06 ns). The repair stage's timing repair sizes cells and
swaps pins only. A further round on a copy of the result (run ``top-cl10``)
put a buffer after each such gate on a failing path whose slew exceeded 0.6 ns
(seven gates; ``buffer_weak_drivers`` in flow/scripts/eco_close.tcl): its own
extraction read setup -0.524 ns with TNS -3.69 ns (from -18.14 ns), hold
-0.128 ns, 11 misses, and a spread of +0.706 ns, since that copy's round moved
clock leaves a second time, which a run of the stage from the routed top does
not do.

A flow that repeats
-------------------

Run ``top-cl6`` (commit db2c711) and run ``clean-c0fb34c`` built the top from
the same netlist (equal but for the source paths in its attributes), the same
tile views and the same flow scripts before the repair stage, yet their
routed tops read -0.135 and -1.257 ns. The two runs' logs part at the first
iteration of the second global placement. The database before it, written
after the scan chains were stitched, differed in 622 lines of its DEF: the
chains took flops that stand at the same coordinate in another order
(``bank_rdata[27]`` where the other run had ``bank_rdata[28]``). The
stitching script sorted the flops of each clock domain with ``lsort
-unique`` on their database handles, whose text holds a memory address, and
the placement guides did the same with the input registers of each SRAM.
Both now take the flops in the order of their names (commit cd3afb8). Two
builds of that commit, one in a fresh clone, gave logs equal line for line
(times and paths aside) through every stage of the tile and through the
top's global placement; two builds of commit 2178064 (``top-cl11`` and the
clean build) did so through the top's detailed routing and both rounds of
its repair stage.

Read-mux select, data slew and the gaps between SRAMs (run ``top-cl11``)
------------------------------------------------------------------------

Every setup path within 0.2 ns of failing in ``clean-c0fb34c`` started at
``u_piece_store/active_delay_2``. On the global-route database of that run the
worst path went from the select through a buffer tree (0.8 ns) to a head-read
mux 900 um away, whose ``sg13g2_o21ai_1`` drove 0.091 pF to the walkers
(1.38 ns of slew, 1.10 ns), then through the walker's ``sg13g2_nand4_1`` on
0.094 pF (1.69 ns of slew, 1.40 ns); the flow's repair on global-route
parasitics stayed at -1.738 ns for 350 iterations. Three changes:

* The select has one copy per group of read muxes (runs/rtl_freeze.rst).
* The flow's ``repair_design`` after global placement and after global
  routing holds every net to 0.6 ns of slew as well as the cells' own limits
  (``flow/scripts/data_slew.tcl``; the limit is lifted again before the
  database is written). On the old global-route database this limit found
  2,724 nets and took that database from -1.743 to -1.391 ns by itself.
* The first build with the limit (clean build of commit cd3afb8) stopped in
  global routing with 1,159 overflows, most of them in and beside the 20 um
  gap between image banks 3 and 4: the repair had put 99 to 121 cells in each
  gap between two SRAMs back to back (61 to 80 before), from which wires can
  leave only along the gap or across an SRAM's strapped Metal5. Those four
  gaps are now blocked for every stage (``flow/scripts/top_place_guides.tcl``).

Run ``top-cl11`` (commit 2178064, ``NUM_CORES=8``; its flow logs equal those
of the clean build of the same commit through global routing):

=============================================  ===========  ===========  ===========
stage (own estimate or extraction)             setup (ns)   hold (ns)    spread (ns)
=============================================  ===========  ===========  ===========
after the tree (placement estimate)            +0.115       met          +0.407
global route, after the flow's repair          -0.206       -0.044       +0.578
routed top, own extraction                     +0.002       -0.129       +0.707
repair stage, round 1 (70 leaves moved)        -0.193       -0.111       +0.745
repair stage, round 2                          -0.114       +0.042       +0.744
=============================================  ===========  ===========  ===========

The routed top met setup before the repair stage for the first time
(``clean-c0fb34c`` read -1.257 ns there). What is left is the clock: the
latest registers stand 0.7 ns after the mean, beyond the 0.5 ns that the
repair stage holds for the shift mode's port skew (0.6 ns at sign-off), and
the worst setup path now starts at the head-read select copy
``active_delay_2[1]``, whose leaf ``clkbuf_leaf_228_clk_west_regs`` stands
at +0.77 ns: its branch runs 850 um from ``clkbuf_7_61_0_clk_west_regs``
(y = 1,000 um) to the head SRAMs (y = 1,930 um) through three repeaters that
the tree stage's ``repair_clock_nets -max_wire_length 400`` put there after
the tree builder had balanced the tree (0.86 ns where a level takes 0.12 ns).

The repair stage's leaf moves made it worse: seven leaves moved onto the net
of one such repeater (``wire30944``, an ``sg13g2_buf_8``, then driving
0.318 pF), which came 0.6 ns later than estimated, and the registers behind
it missed hold by 0.111 ns at the fast corner.

A trial from the same placement with the repeaters' length limit at 800 um
(run ``top-cts1``) read a spread of +0.229 ns after the tree, but +0.685 ns
at global routing (+0.578 ns with 400 um), now at the image bank 0 registers:
the clock nets that serve registers in the channels between SRAMs detour
round the SRAMs in routing, which neither the tree builder nor its
repeaters see. A second trial with the tree's buffer distance at 60 um
(``top-cts2``) read +0.403 ns after the tree and stopped in the legalisation
after global routing (one wire buffer could not be placed).

A repair round on a copy of the same routed top (run ``top-cl11e``) let each
net above a late leaf take at most one moved leaf, and counted fanout without
the antenna diodes (1 miss where the stage's count read 11). The leaves then
moved further up their chains, onto nets whose drivers stood far from them,
and the round ended with setup -0.896 ns, hold -0.173 ns and the latest
register 1.348 ns after the mean; the run was stopped in its second round.
In both trials moving leaves after routing made the spread worse, so the
spread has to be met where the tree is built and routed.

The clean build of commit 2178064 (``clean-2178064``, ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone, started 03:56 UTC)
repeated ``top-cl11`` through the repair stage. Its sign-off, read while it
was still running::

   OPEN  slack        29 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.11417 ns (at least 0),
         u_merge/g_pair[0].second$_SDFF_PN0_/Q to u_merge/g_pair[0].decayed[31]$_DFF_P_/D;
         1 of 14981 endpoints miss
   FAIL  clocks       15 of 16 items passed
         fail port_skew/shift/slow_1p08V_125C/clk: 0.70842 ns (at most 0.6),
         u_binner/pw_link[5]$_DFF_P_/CLK at 4.584, mean 3.875; 30 of 6792 port registers over
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row rast_top:electrical: remove the row

The one failing endpoint runs from a bank pair's select through its fanout
tree (an ``sg13g2_buf_8`` on 374 fF) and an ``sg13g2_nand2_2`` and an
``sg13g2_a21oi_2`` on 84 and 104 fF (0.86 and 0.61 ns) into the pair's decay
adder. Hold passed at every corner in both modes (+0.042 ns at fast in
``func``), and no pin is over a slew, capacitance or fanout limit. The
electrical row is removed and a clocks row added in ``signoff/pending``.


Clock regions between SRAM rows (runs ``top-bd1``, ``top-bd2``)
-----------------------------------------------------------------

The late branch of ``top-cl11`` was read on its routed top with the repair
stage's own extraction (slow corner, 1.12 times the capacitance). The path to
``u_piece_store/head_capture[0][20]`` (+0.707 ns after the mean) ran down the
west tree through 19 buffers of about 0.12 ns each to
``clkbuf_7_61_0_clk_west_regs`` at (561, 1085) um, in the channel between two
piece SRAMs, and from there through ``wire30970`` (``sg13g2_buf_8``, 0.281 pF),
``wire30969`` (0.171 pF, 0.374 ns with its wire) and ``wire30968`` to
``clkbuf_leaf_228_clk_west_regs`` at (796, 1932) um, in the channel below
the head SRAMs: 0.95 ns from the level-7 buffer to the leaf where a level
takes 0.12 ns. The level-5 to level-7 buffers of that part of the tree all
stood at y = 1,085 to 1,107 um while their leaves stood at y = 1,850 to
1,930 um, three SRAMs away. The tree builder places a branch point at the
centre of its sinks; the west column's sinks lie in channels between SRAM
rows, so the centres of its upper levels fall on SRAMs, the buffers are
legalised into another channel, and the repeaters that the tree stage adds on
the long nets afterwards (``repair_clock_nets``) are not balanced.

The clock net is now cut into one region for each channel between SRAM rows
on either side of the tile column (``flow/scripts/top_pre_cts.tcl``,
``RAST_CLOCK_CHANNEL`` = 60 um): a sink beside an SRAM row joins the nearest
channel, and each region's root buffer stands at the sink nearest its sinks'
centre. The run gave four regions on the west side (1,274, 486, 471 and 153
sinks) and five on the east (107, 626, 858, 734 and 293); the tree builder
built one tree in each and balanced them with 129 delay buffers (CTS-0036;
82 with two regions). The repair stage no longer moves clock leaves.

Run ``top-bd1`` (commit cbbad4c, from ``top-cl11``'s placement,
``NUM_CORES`` 4 to 6; spread is the latest register's arrival after the mean,
and the earliest register's before it):

=============================================  ===========  ===========  ================
stage (own estimate or extraction)             setup (ns)   hold (ns)    spread (ns)
=============================================  ===========  ===========  ================
after the tree (placement estimate)            +0.277       +0.050       +0.365 / -0.370
global route, after the flow's repair          +0.154       +0.050       +0.372 / -0.340
routed top, own extraction                     +0.083       +0.004       +0.471
=============================================  ===========  ===========  ================

against +0.115 / met / +0.407, -0.206 / -0.044 / +0.578 / -0.388 and +0.002 /
-0.129 / +0.707 ns in ``top-cl11``. The latest registers are now the 64
``u_readout/rd_rsp_data`` flops behind their clock gate, and the earliest the
gated ``u_former`` piece registers.

Two routing faults came with the new tree. First, the legaliser after the
flow's repair on global-route parasitics stopped on one wire buffer
(DPL-0036 on ``u_image_store/wire31660``), as ``top-cts2`` had: the repair
puts wire buffers along long nets, some over an SRAM, and the legaliser's
default range (500 sites, 100 rows) found no free site where the channels
beside the SRAMs are full of their input hold cells. Within the global-route
stage ``detailed_placement`` now reaches 1,000 um across and 500 um up and
down (``flow/scripts/top_route.tcl``); in ``top-bd1`` the largest move was
246 um. Second, detailed routing left two to three shorts to VDD on Metal5
through all 64 iterations of each of its passes, on one readout net
(``net26016``) at the top edge of image bank 5. Over an SRAM, Metal5 is free
between the straps of its grid, and a wire there can leave only sideways,
since Metal4 below is the SRAM's. On every single-port SRAM the top strap
straddles the SRAM's top edge (for bank 5 it spans 814.96 to 817.16 um, the
edge is at 816.72 um), so the global route's cell that holds the edge offers
Metal5 tracks on both sides of the strap as one; the router took a track
below the strap and then had to cross it to reach the load in the channel
above. Metal5 is now blocked within one global-route cell (7.2 um) below such
a strap, over the whole SRAM width, for every later stage (12 SRAMs; the
head SRAMs' top straps stand 8 um inside their edge). Run ``top-bd2``
(commit aff15d7, ``top-bd1``'s tree) then read at global route: 0 overflow,
setup +0.154 ns, hold +0.051 ns, spread +0.388 ns; that net's Metal5 guide
now lies above the strap.

``top-bd2`` was routed with no violation in each pass of the flow's detailed
router, and its repair stage (no leaf moves now) read on its own extraction:

=============================================  ===========  ===========  ===========
stage (own extraction)                         setup (ns)   hold (ns)    spread (ns)
=============================================  ===========  ===========  ===========
routed top, before the repair stage            +0.368       +0.004       +0.512
repair stage, round 1                          +0.228       +0.015       +0.511
repair stage, round 2                          +0.238       +0.045       +0.506
=============================================  ===========  ===========  ===========

The stage counted 11, 2 and 1 slew, capacitance or fanout misses; its fanout
count includes the antenna diodes, which sign-off's does not. Sign-off's
timing checks on the final database of ``top-bd2`` (``signoff run
signoff/rast_top.toml -D variant=bd2 --only slack,clocks,electrical``)::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row rast_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row rast_top:clocks: remove the row

   setup/func/slow_1p08V_125C      0.23757 ns, u_binner/serial_count[1] to u_binner/occ_map_0[416]
   hold/func/fast_1p32V_m40C       0.044526 ns, u_image_store/g_bank[7].sweep_here to g_bank[7] A_DIN[32]
   hold/shift/fast_1p32V_m40C      0.046259 ns, u_merge/lit[441] to u_merge/owner_store[91]/SCD
   port_skew/shift/slow/clk        0.48237 ns (at most 0.6), u_readout/rd_rsp_data[38] at 4.257, mean 3.775
   port_skew/func/slow/clk         0.48237 ns (at most 0.5), 0 of 126 port registers over

Both pending rows were removed (commit b15f046). In ``func`` the clock's port
registers are the 126 that face the block's ports, among them the 64
``rd_rsp_data`` flops behind their clock gate, the latest of the tree; their
limit is 0.5 ns, so that item passes with 18 ps to spare.

Clean build ``clean-aff15d7``
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
aff15d7 with an empty ``build/``, started 09:53 UTC. Its tile, its top's tree
(the same nine regions and tile clock branches), global route and repair
stage gave the figures of ``top-bd1`` and ``top-bd2`` line for line. Before
the top's sign-off began (12:35 UTC) the checkout was fast-forwarded to commit
b15f046, which changes only ``signoff/pending`` (the slack and clocks rows
removed after ``top-bd2``'s timing checks passed) and ``runs/``; no flow input
changed, so no stage ran again. The tile's sign-off passed (28 checks, every
figure as before). The top's::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_replay/net23751 on Metal2 at
         u_replay/g_walker[3].u_walker/_701_/A1 (ratio 314.03, at most 200.00)
   ERROR drc          2 of 3 items passed, 3988 s
         error run: klayout exited with -9: no output; see build/signoff/rast_top-base/drc/extra0.log
   SIGNOFF FAIL rast_top (not signed off): 28 passed; failed: antenna, drc

Every other check passed: lock, design, size, structure, equiv, placement,
crossings, grid, bench, electrical, parasitics, slack, corners, macros,
exceptions, clocks, constrained, sdc, lvs, routing, coverage, power, rtl,
gatesim, ir, mutants and goals. Setup in ``func`` +0.238 / +2.495 / +2.978 ns
(slow, typical, fast), in ``shift`` +0.431 / +3.893 / +5.896 ns; hold in
``func`` +0.177 / +0.099 / +0.045 ns, in ``shift`` +0.197 / +0.100 /
+0.046 ns; port skew 0.482 ns at slow; IR drop VDD 0.47% (5.59 mV), VSS
0.35% (4.23 mV); power 162.0 mW on the top's workload.

The DRC error is this machine's, not the layout's: the kernel's out-of-memory
killer stopped the deck's KLayout process (6.9 GB resident) while two sign-off
runs of the top (this one and a ``--release`` run beside it) and a repair-stage
trial ran together. The DRC check was run again alone on the same final
layout (``signoff run signoff/rast_top.toml -D variant=base -j 8 --only drc``,
an output folder of its own, 13:45 to 14:37 UTC)::

   PASS  drc          3 of 3 items passed, 3085 s
         note: black boxes, not checked inside: rast_tile (passed in build/signoff/rast_tile-base/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
         note: density was not checked

So of the top's checks only antenna fails on this layout.

The antenna net: the repair stage's second round repaired 22, 3 and 2 nets
with its 20% margin, one detailed route after each, and the route after the
third laid a Metal2 run of 314 times the gate's area on ``u_replay/net23751``;
the stage allowed three repairs, and ``repair_antennas`` had answered true also
where it found nothing (``top-bd2``, first round), so that cap, not the
repair, ended the loop. The loop now repeats until ``check_antennas`` finds no
net over, at most six times (commit d2324f4). One further repair and detailed
route on a copy of the final database of ``top-bd2`` (run ``top-bd4``; that
database equals the clean build's) left no net over: ``check_antennas`` read
1 before and 0 after. A clean run with the new loop has not been made.

Clean build clean-a98213b
-------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a98213b (the repair stage's antenna loop of d2324f4; ``signoff/pending``
without the antenna row), empty ``build/``, 15:17 to 19:16 UTC (3 h 59 min;
a development run of the top with 6 threads ran beside it until 18:15, and
the tile's release run from 17:14). No file of the clone was changed during
the run.

The tile, the top's floorplan, placement, tree, global and detailed routing
and the repair stage's round 1 gave ``top-bd2``'s figures line for line. In
round 2 the antenna loop ran four repairs, each with its detailed route::

   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   ECO round 2: 4 antenna repairs, 0 nets over an antenna limit
   ECO after round 2:
   worst slack min 0.045
   worst slack max 0.238
   ECO after round 2: 1 slew, capacitance and fanout misses
   ECO after round 2: clock arrival of 6792 registers, mean 3.963 ns, latest u_readout/rd_rsp_data[38]$_DFFE_PP_/CLK at +0.506 ns

(The stage's own electrical count holds 1.15 times the capacitance at slow
and counts the diodes' pins; sign-off's electrical check passed every item.)

Both sign-off runs, in the build::

   SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  antenna      1 of 1 items passed, 386 s
   PASS  electrical   19 of 19 items passed, 549 s
   PASS  slack        30 of 30 items passed, 549 s
   PASS  clocks       16 of 16 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 3316 s
   PASS  drc          3 of 3 items passed, 3669 s
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures equal those of ``clean-aff15d7`` but for the antenna net:
setup +0.238 ns at slow in ``func`` (``u_binner/serial_count[1]`` to
``u_binner/occ_map_0[416]``), hold +0.045 ns at fast; port skew 0.482 ns at
slow; IR drop VDD 0.47%, VSS 0.35%; 162.0 mW. The own checks of the final
layouts passed (scan shift of all 15 chains, TopMetal2 spacing, both floorplan
checks, keep-out, four-state reset check, SBY proofs, flat timing in both
modes at both corners, the loop report) but the strict antenna deck: 10
markers at one gate inside a piece SRAM (``runs/antenna_strict.rst``), so
``make signoff`` ended with an error.

Clean build clean-f1cd8e5
-------------------------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit f1cd8e5 (the tie-cell step of ``flow/scripts/macro_ties.tcl`` sourced
by the top's global placement stage, and three repair rounds allowed), empty
``build/``, 21:10 to 00:53 UTC (3 h 43 min; a development run with 3 threads
beside it from 00:40). No file of the clone but ``runs/signoff.csv``, which
``--record`` writes, changed during the run.

The tile gave ``clean-a98213b``'s figures. The top's global placement placed
2,772 tie cells beside their macro pins; global routing had no overflow
(18.16% of the derated resources). The repair stage read, on its own
extraction::

   ECO before:          hold -0.064, setup +0.493 ns, 12 electrical, spread +0.436 ns
   ECO after round 1:   hold +0.041, setup +0.097 ns,  4 electrical, spread +0.439 ns (4 antenna repairs)
   ECO after round 2:   hold +0.037, setup -0.271 ns,  1 electrical, spread +0.441 ns (3 antenna repairs)
   ECO after round 3:   hold +0.047, setup +0.210 ns,  1 electrical, spread +0.436 ns (2 antenna repairs)

(the lines are condensed from ``6_eco.log``; rounds 1 and 2 equal those of
``top-tie1`` line for line). Both sign-off runs, in the build::

   SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 490 s
   PASS  slack        30 of 30 items passed, 497 s
   PASS  clocks       16 of 16 items passed, 911 s
   PASS  lvs          12 of 12 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  routing      6 of 6 items passed, 2459 s
   PASS  drc          3 of 3 items passed, 3868 s
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top: setup +0.210 ns at slow in ``func`` (``u_binner/serial_count[1]`` to
``u_binner/occ_map_0[421]``), +2.559 ns typical, +2.939 ns fast; ``shift``
+0.398, +3.858, +5.860 ns. Hold in ``func`` +0.182, +0.105, +0.047 ns; in
``shift`` +0.203, +0.108, +0.048 ns. Port skew 0.415 ns at slow (limit 0.5 in
``func``, 0.6 in ``shift``), clock-pin slew 80.2 ps; IR drop VDD 0.44%
(5.33 mV), VSS 0.36% (4.32 mV); 162.2 mW; LVS 346,390 instances, 61,504 nets,
226 ports. Flat timing met in both modes at both corners (slow ``func``: tile
+0.320 / +0.198, boundary +2.328 / +0.257, top +0.210 / +0.182 ns; fast
``func`` hold: tile +0.044, boundary +0.044, top +0.047 ns; slow ``shift`` top
+0.293 / +0.203 ns; fast ``shift`` hold top +0.051 ns), and the loop report
reads +1.196 ns of setup and +0.352 ns of hold in each tile instance.

The own checks of the final layouts passed (scan shift of all 15 chains,
TopMetal2 spacing, both floorplan checks, keep-out, four-state reset check,
SBY proofs) but the strict antenna deck: 8 markers on one standard-cell gate
(``runs/antenna_strict.rst``, section "Clean run at f1cd8e5"), so
``make signoff`` ended with an error. The SRAM gate of ``clean-a98213b`` has
no marker any more.
