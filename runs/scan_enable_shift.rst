Scan enable timed in shift
==========================

Both levels used to hold ``scan_en`` at 1 by case analysis in ``shift``, as
they hold it at 0 in ``func``. Its network, which reaches the scan enable of
every flop and clock gate of both levels, was therefore never signed off, and
neither was the capture cycle at the shift clock. Only the flow's own mode
(``RAST_MODE`` unset) timed it, at the 8.70 ns core period, and at the top under
a bound of two core periods.

Change
------

``shift`` now leaves ``scan_en`` free at both levels, and the top still holds
``test_mode`` at 1. Both clocks run at 20 ns, and ``scan_en`` keeps its shift
budget of 10 ns from the registers' mean clock arrival, so the paths from the
port to every scan enable and the functional capture paths are timed at the
shift period, setup and hold. At the top ``scan_en`` also reaches the scan flops
on ``reg_clk``, so it gets the same budget against ``reg_clk``
(``-add_delay``), and each clock's flops are checked against their own clock.
``func`` and the flow's own mode are unchanged. Written back by ``write_sdc`` on
the ``lead`` placement with ``RAST_MODE`` unset, the old and new SDC give
identical constraints (574 lines for the tile, 703 for the top).

The pairings of one clock's budget with the other clock's flops fall under the
bound between the clocks (one period, ``-ignore_clock_latency``). A first try
cut them with ``set_false_path -from CLOCK -through scan_en -to CLOCK``, and the
sign-off check of constraints rejected it::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to reg_clk: no bound on the paths to u_reg_port/_54_/SCE, ...
         reg_clk to clk: no bound on the paths to core_rst_n$_DFF_P_/SCE, ... and 6456 more

The false paths were dropped. That bound now sets the top's worst shift setup,
from the ``clk`` budget to a ``reg_clk`` flop, because the launch counts the
reference register's 4.28 ns tree latency and the capture counts none::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_reg_port/reg_rdata[11]$_DFFE_PP_ (clocked by reg_clk)
   Path Group: path delay
                             10.0000   14.2763 ^ input external delay
                                       19.5573   data arrival time
                             20.0000   20.0000   max_delay
                                        0.0153   slack (MET)

Results
-------

Sign-off timing of the ``lead`` layouts (``signoff run signoff/rast_TILE.toml
--only timing -D variant=lead -j 4 --record``, runs ``cons-tile-timing`` and
``cons-top-timing``), against the last full sign-off runs (``tile-lead-eco`` and
``top-lead-signoff2``). Figures in ns, ``shift`` mode.

======  =======  ============  ===========  ============  ===========
level   corner   setup before  setup after  hold before   hold after
======  =======  ============  ===========  ============  ===========
tile    slow     +0.550        +0.550       +0.165        +0.165
tile    typical  +1.051        +1.051       +0.092        +0.092
tile    fast     +1.345        +1.345       +0.032        +0.032
top     slow     +6.734        +0.015       +0.127        +0.127
top     typical  +7.927        +3.611       +0.065        +0.065
top     fast     +8.589        +5.686       -0.016        -0.016
======  =======  ============  ===========  ============  ===========

The tile's worst shift paths remain port paths. The top's hold at the fast
corner is the scan input already listed in ``signoff/pending``. The paths that
start at ``scan_en`` alone:

======  =======  =================================  ==============================
level   corner   worst setup                        worst hold
======  =======  =================================  ==============================
tile    slow     +5.806, pixel word clock gate SCE  +0.531, u_fifo/entry[8][28] SCE
tile    typical  +7.233                             +0.298
tile    fast     +8.076                             +0.172, u_fifo/entry[8][28] SCE
top     slow     +0.945 on ``clk`` (tile pin),      +0.684; tile pins +1.289
                 +3.896 on ``reg_clk``
top     typical  +4.313 (tile pin), +6.048          +0.375; tile pins +0.728
top     fast     +6.290 (tile pin), +7.330          +0.200, u_binner/occ_map_0[257]
                                                    SCE; tile pins +0.438
======  =======  =================================  ==============================

Hold on ``scan_en`` is met at the fast corner at both levels, so the layouts
are left as they are. The top's worst path on ``clk`` ends at the tile's
``scan_en`` pin (``g_tile[1]``), timed by the tile's Liberty view, after 5.3 ns
on a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers with slews
up to 1.13 ns at the slow corner.

Tile views
----------

The top times the tiles by the views that ``flow/scripts/write_views.tcl``
writes, and ``make tile-views`` runs it without ``RAST_MODE``, that is in the
flow's mode, where ``scan_en`` is free. The views of the ``lead`` tile in
``build/rast_tile/views`` (written from its ``6_final.odb`` with the SDC before
this change, whose flow mode is the same) carry ``setup_rising`` and
``hold_rising`` arcs from ``scan_en`` to ``clk`` at every corner:

========  ===================  ===================
corner    setup (rise, fall)   hold (rise, fall)
========  ===================  ===================
slow      1.626, 1.438         0.912, 0.977
typical   1.074, 0.925         0.627, 0.665
fast      0.706, 0.632         0.467, 0.492
========  ===================  ===================

Records
-------

The change moves the counts that ``runs/signoff.csv`` keeps for the record
check, so both runs renewed them: the tile's ``timed_endpoints`` from 13,756 to
17,167 and ``exceptions`` from 2 to 1, the top's ``timed_endpoints`` from
27,604 to 34,135, ``exceptions`` from 8 to 7 and ``excepted_endpoints`` from
528 to 13,590 (the ``scan_en`` pairings under the bound between the clocks).

Not checked
-----------

- Only the timing group of sign-off was run, on the existing layouts. The flow
  was not rerun, and the views were not written again. The SDC is among the
  inputs of the tile's synthesis and views stamps, so the next ``make`` rebuilds
  them; its flow mode being unchanged, the results should be the same.
- Flat timing (``make flat-timing``) was not run with the new ``shift``.
- The 15 ps on the ``scan_en`` pairing into ``reg_clk`` flops is thin, and it
  rests on the crossing bound's counting of the reference latency, not on the
  ``reg_clk`` check of the same pins (+3.896 ns).
