Flat timing of the top with the tiles as gates
==============================================

The top's sign-off times each tile by its Liberty view. To see the tiles'
own paths under the top's clock tree, ``scripts/flat_timing.tcl`` links the
top's netlist with the tile's gate netlist, reads the top's SPEF once and the
tile's SPEF once for each ``g_tile[e].u_tile`` (``read_spef -path``), and
times the result in OpenSTA with the top's SDC and propagated clocks. Only the
standard cell and SRAM Liberty of one corner are read, so each corner and mode
is a session of its own::

   RAST_FLAT_TILE_RUN=build/signoff/rast_tile-lead-eco \
   RAST_FLAT_TOP_RUN=build/signoff/rast_top-lead \
   scripts/flat_timing.sh slow func        # also fast func, slow shift, fast shift

The wrapper takes both netlists and SPEFs from the two sign-off folders
(``layout/final.v``, ``parasitics/CORNER.spef``) unless ``RAST_FLAT_TILE_NETLIST``,
``RAST_FLAT_TOP_NETLIST``, ``RAST_FLAT_TILE_SPEF`` or ``RAST_FLAT_TOP_SPEF``
name a file. It writes ``build/flat_timing/flat_CORNER_MODE.tsv`` (corner,
mode, group, check, value, TNS, violating endpoints), a text report with the
worst paths of each group and the loop paths, and the session log.

Paths are split into three groups by where their ends lie. Each group is
checked against the start and end of every path that it returns, so a group
that takes in paths of another class stops the run.

==========  ================================================================
group       paths
==========  ================================================================
tile        both ends in the same tile instance
boundary    one end in a tile, the other in the top or at a port
top         neither end in a tile
==========  ================================================================

For each instance the script also reports the accumulate loop (paths from the
1,024 word flops ``g_bank[*].u_bank/g_word[*].value[*]`` back to them) and the
clock arrival, early and late, at the tile's first clock buffers and at the
word flops.

Development inputs
------------------

The top's routed database and its SPEF did not exist yet, so we ran on the
trial top and the finished tile.

==========  ================================================================
input       file
==========  ================================================================
tile        ``build/signoff/rast_tile-lead-eco/layout/final.v``
tile SPEF   ``build/signoff/rast_tile-lead-eco/parasitics/{slow_1p08V_125C,fast_1p32V_m40C}.spef``
top         ``3_place.odb`` of the ``base`` variant, written out as Verilog
top SPEF    ``estimate_parasitics -placement -spef_file`` on that database,
            used for both corners (scratch only)
==========  ================================================================

The base trial links with the final tile netlist. Its instance uses the same
port names as the final tile, and the top has four tiles (129,738 instances,
79,304 of them in the tiles). No SPEF name was missing from the netlist, and
every loaded net was annotated. The 868 drivers without parasitics are the
tile's dummy clock loads (207 a tile), unread SRAM outputs and unused
``reg_wdata`` bits.

The tile's ``6_final.v`` from the flow lacks the 19 ``sg13g2_antennanp`` cells
that the tile's ``6_final.odb`` and its SPEF hold. With it, 102 SPEF names a
copy are not found and the script stops. The netlist that sign-off writes
from the same database has them, so the wrapper reads that one.

Results
-------

Each session took 92 to 104 s on 4 threads and peaked at 1.27 GB.

==============  ==========  ==========  ==========  ==========
worst, ns       slow func   fast func   slow shift  fast shift
==============  ==========  ==========  ==========  ==========
tile setup      -7.741      -0.574      +3.559      +10.726
tile hold       -7.931      -5.940      -7.931      -5.940
boundary setup  -17.149     -6.770      -5.849      +1.992
boundary hold   -17.262     -14.536     -17.514     -14.536
top setup       -67.704     -22.234     -56.404     -10.934
top hold        -162.883    -119.337    -27.140     -22.622
loop setup      +1.244      +5.664      +12.544     +16.964
loop hold       +0.220      +0.059      +0.220      +0.059
==============  ==========  ==========  ==========  ==========

These figures show the trial's missing clock tree, not the design. In
``3_place`` the ``clk`` port drives 4,652 pins directly, and its 68 ns slew
reaches each tile's clock pin between 63.7 and 71.8 ns (slow). The tile's two
first clock buffers then differ by 1.3 ns, past the last point that launch and
capture share, and that alone makes the tile's internal misses::

   4652   25.036   68.158   71.759   71.759 ^ clk (in)
      1    0.027    3.861   14.626   86.385 ^ g_tile[0].u_tile/delaybuf_23_clk/X (sg13g2_buf_16)
   ...
   4652   25.036   68.158   64.961   73.661 ^ clk (in)
      2    0.040    3.841   13.346   87.006 ^ g_tile[0].u_tile/clkbuf_0_clk/X (sg13g2_buf_16)

The accumulate loop is clocked from one branch, so clock reconvergence
pessimism removal takes out the top's part. Its slack in every instance equals
that of the tile timed alone from the same netlist and SPEF with the tile's SDC
(slow +1.244 and +0.220 ns, fast +5.664 and +0.059 ns). The same stand-alone
session gave the tile's sign-off figures (setup +0.385 ns slow, hold
+0.032 ns fast).

As a second check, a scratch copy of the script with ideal clocks gave the
top's trial figures of the runs table (setup -0.063 ns, TNS -0.128 ns on four
endpoints, hold -0.405 ns), with the tiles as gates in place of their views.

Failure checks
--------------

Each case below was run at slow func and ended with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - message
   * - top SPEF from ``rast_top-lead``, not extracted yet
     - ``RAST_FLAT_TOP_SPEF names ...slow_1p08V_125C.spef, which cannot be read``
   * - tile netlist ``6_final.v`` from the flow
     - ``102 names of ...slow_1p08V_125C.spef are not in the netlist, more than 10``
   * - tile netlist without ``rast_tile``
     - ``unlinked module (... module rast_tile not found ...)``
   * - top SPEF cut off in the middle
     - ``read_spef ... failed: ... syntax error``
   * - top SPEF with a single net
     - ``51849 loaded nets lack parasitics, more than 10``
   * - tile SPEF given as the top's
     - ``162184 names ... are not in the netlist``

Routed top
----------

Run ``top-lead-flat`` read the netlists and SPEFs of the sign-off runs
``rast_tile-lead`` and ``rast_top-lead`` (the routed top before its repair
stage), each corner and mode in a session of its own, 70 to 120 s and 1.2 GB
each. Worst slack (ns), total negative slack and failing endpoints:

=======  =====  ========  =====================  =====================
corner   mode   group     setup                  hold
=======  =====  ========  =====================  =====================
slow     func   tile      +0.410                 +0.216
slow     func   boundary  +1.438                 -0.325 (145, -21.8)
slow     func   top       -3.059 (247, -201.9)   -0.703 (230, -34.8)
slow     shift  tile      +11.710                +0.217
slow     shift  boundary  +6.238                 -0.325 (145, -21.8)
slow     shift  top       +6.626                 -0.703 (209, -33.1)
fast     func   tile      +5.384                 +0.050
fast     func   boundary  +3.597                 -0.119 (199, -11.5)
fast     func   top       +2.869                 -0.374 (433, -34.9)
fast     shift  tile      +16.684                +0.050
fast     shift  boundary  +8.397                 -0.119 (199, -11.5)
fast     shift  top       +8.631                 -0.374 (322, -25.8)
=======  =====  ========  =====================  =====================

The accumulate loop is the same in all four tile instances: setup +1.244 ns
and hold +0.220 ns at the slow corner in ``func``, hold +0.059 ns at the fast
corner. The clock reaches the tiles' first buffers between 1.07 and 1.25 ns
at the fast corner, and the loop's flops 1.84 to 2.22 ns.

Paths inside the tiles keep positive slack under the top's tree, so the tile's
own closure carries over. The top's misses agree with its sign-off: the
``func`` setup miss on the merge's long nets, and hold misses at scan data
inputs. The boundary's hold misses are paths from tile outputs into the
top's capture flops (``g_tile[e].u_capture``), which the top's tree clocks
late against the tiles.

Open
----

* No case where a group or a loop has no path was provoked. The script stops
  there too.
* The script runs in ``sta``. It was not tried in ``openroad``, whose
  ``link_design`` flattens the tiles into one block.
* The top's SDC takes its port budgets from the mean clock arrival of all
  registers, the tiles' flops included here, so port paths differ slightly
  from the top's sign-off, where the tiles are macros.

Second routed top
-----------------

``make flat-timing`` on the netlists and SPEFs of the tile's sign-off run and
of ``top-lead-signoff2`` (the second routed top after one repair round),
each corner and mode in a session of its own, 146 s for slow ``func``:

========  =====  ===============  ===============  ================
corner    mode   tile             boundary         top
                 setup / hold     setup / hold     setup / hold
========  =====  ===============  ===============  ================
slow      func   +0.435 / +0.216  +1.523 / +0.320  -2.216 / +0.127
slow      shift  +11.735 / +0.217 +6.323 / +0.320  +6.572 / +0.127
fast      func   +5.399 / +0.050  +3.605 / +0.065  +2.764 / -0.016
fast      shift  +16.699 / +0.050 +8.405 / +0.065  +8.540 / -0.016
========  =====  ===============  ===============  ================

The boundary's hold miss of the first routed top (-0.325 ns at slow) is gone
with the tiles' clocks hung after their insertion delay. Accumulate loop at
slow in each of the four instances: setup +1.244 ns, hold +0.220 ns; at fast,
hold +0.059 ns. At slow the tiles' clock pins arrive at 2.19 to 2.51 ns
(early) and 2.46 to 2.81 ns (late); tile 0 is the earliest.
