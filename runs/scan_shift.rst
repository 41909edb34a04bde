Scan shift simulation
=====================

``scripts/scan_shift/run.py`` traces every scan chain of a gate-level netlist
and then shifts all of them at once in a simulation of that netlist. Each chain
is followed from its ``scan_out`` bit back through buffers, delay cells and
the ``SCD`` pins of the scan flops until ``scan_in`` is reached. At the top, a
chain that enters a ``rast_tile`` instance continues with that tile's own
chain, taken from the tile's final netlist. The traced length must equal the
``Scan chain N on CLOCK: M flops`` line of the flow's log (the tile's log for
the tile chains), and must not exceed 2,000 flops. Every scan flop must lie on
a chain and take its ``SCE`` from ``scan_en``.

The simulation holds ``scan_en``, ``test_mode`` and both resets at 1, runs
``clk`` at 10 ns and ``reg_clk`` at 14 ns, and drives a pseudo-random bit
into every chain on each falling edge of the chain's own clock. For L + 64
cycles of the longest chain on that clock, ``scan_out`` must repeat ``scan_in``
exactly L cycles later, with no X or Z. A missing log line, a failed check, a
mismatch or a tool error gives a non-zero exit.

The standard cells come from ``read_liberty`` of the typical library. The scan
flops and ``sg13g2_slgcp_1`` have models of their own in
``scripts/scan_shift/cells.v``. The SRAMs use the kit's models with
``FUNCTIONAL`` defined, which both Verilator and Icarus compile. They are on no
chain, and ``test_mode`` holds them idle.

Results
-------

The tile ran on its final netlist. The top has no final netlist yet, so we ran
three of its databases, each written to Verilog by OpenROAD and simulated with
the tile's final netlist in all four ``g_tile[e].u_tile``:

* the trial placement ``base/3_place.odb``, stitched into 12 chains while the
  scan limit was raised to 2,200
* copies of ``lead/3_2_place_iop.odb`` and ``lead/4_cts.odb`` taken from the
  flow run in progress (13 chains, the second with its clock tree)

.. list-table::
   :header-rows: 1

   * - netlist
     - chains (flops)
     - Verilator
     - Icarus
     - result
   * - tile final
     - 2 x 1,667
     - 45 s (41 s build)
     - 36 s
     - pass
   * - top, current placement
     - 8 x 1,667 tile, 1,599, 1,599, 1,599, 1,596 ``clk``, 71 ``reg_clk``
     - 162 s (149 s build)
     - 212 s
     - pass
   * - top, current clock tree
     - as above
     - 163 s (148 s build)
     - 217 s
     - pass
   * - top, trial placement
     - 8 x 1,667 tile, 3 x 2,129 ``clk``, 71 ``reg_clk``
     - 174 s (158 s build)
     - 276 s
     - fails, 3 chains over 2,000

Every traced length matched its log line. In the trial placement all 12
chains shifted correctly, and the run failed only on the length limit::

   SCAN PASS: 12 chains at 21931000
   SCAN SHIFT FAIL: shift passed, but 3 checks failed: rast_top: chain 8 holds 2129 flops, over 2000; ...

Verilator is two-state. We build it with ``--x-initial unique`` and run it with
random initial values, so a flop that never receives shifted data shows as
wrong bits. Icarus keeps X, so its runs check for X and Z directly. Its flops
change Q 1 ps after the edge, because with zero delay a flop on a late clock
leaf can capture its neighbour's new value. The Verilator build leaves this
delay out. With the delay included, the tile alone took 12 minutes to build.
Both simulators agreed on every netlist that both ran.

Failing cases
-------------

``tests/cases/scan_bad_netlist.py`` rewires one flop of a copy of the tile's
final netlist. With ``--mode skip``, ``add_last`` takes its ``SCD`` from the
flop before its predecessor, which drops ``cross_q[1][26]`` from chain 0. The
trace catches it::

   rast_tile chain  0 on clk       1666 flops (own flops), log 1667
   check failed: rast_tile: 1 scan flops on no chain, e.g. ['cross_q[1][26]$_DFF_P_']
   check failed: rast_tile: chain 0 (own flops): traced 1666 flops, log says 1667
   SCAN SHIFT FAIL: shift passed, but 2 checks failed: ...

When the same simulation is repeated with the logged length (``+length0=1667``),
the shift fails as well::

   chain 0: length 1667 FAIL, 32 of 64 bits wrong, 0 unknown, delay seen 1666

With ``--mode clock``, the clock pin of ``add_last`` is connected to a tie-high net.
The trace cannot see this, but the shift fails in both simulators::

   chain 0: length 1667 FAIL, 0 of 64 bits wrong, 64 unknown, delay seen -1     (Icarus)
   chain 0: length 1667 FAIL, 31 of 64 bits wrong, 0 unknown, delay seen -1     (Verilator)
   SCAN SHIFT FAIL: shift simulation failed (exit 1)

A log that lacks the line of chain 1 stops the run before the simulation::

   SCAN SHIFT FAIL: rast_tile: chain 1: log has no line for it

Open
----

* The top's final netlist (``lead/6_final.v``) has not been run. Its current
  databases were taken from a flow run that was still in progress, before
  hold repair and routing.
* The shift runs with ideal zero-delay cells, so it shows connectivity and
  clocking but says nothing about shift timing.
* Capture mode (``scan_en`` = 0 with ``test_mode`` = 1) is not simulated.

Final layouts
-------------

Run ``top-lead-scan`` shifted the final netlists (``6_final.v``) of both
levels in Verilator: the tile alone in 70 s, and the routed top with the
tile's final netlist in all four instances in 213 s. Every chain shifted its
own length exactly:

==========  ==================================================  ======
netlist     chains (flops)                                      result
==========  ==================================================  ======
tile        2 x 1,667                                           pass
top         8 x 1,667 in the tiles; 1,599, 1,599, 1,599, 1,596  pass
            on ``clk``; 71 on ``reg_clk``
==========  ==================================================  ======

The top's flow log of the placement step was written again by a later,
stopped run, so the chain lengths of the top were checked against the same
lines in the make log of the run that placed it
(``Scan chain 8 on clk: 1599 flops`` and the rest). That log is outside the
repository; ``make scan-shift`` reads the flow log of a fresh build.

Second routed top
-----------------

``scripts/scan_shift/run.py`` on the final netlist of ``top-lead-eco`` (the
second routed top after one repair round), with the tile's final netlist and
both levels' placement logs of this build: ``SCAN SHIFT PASS: rast_top, 13
chains, total 201 s``. The chain lengths are those of the floorplan check on
the same layout: 1,599, 1,599, 1,599 and 1,596 on ``clk`` and 71 on
``reg_clk``.
