# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top, run top-cl6](runs/rast_top_cl6_routed.png)

The picture is the routed top of run `top-cl6` after its repair stage: head and piece SRAMs on the west, the four
tiles in the middle column, the image banks on the east.

`rast_tile` is signed off. `rast_top` has been routed to GDS and through the whole sign-off again (`top-cl6-signoff`,
commit 97de896, repair stage as below), which it does not pass; its misses stand in `signoff/pending` with their
figures. **The design is not signed off.**

Since the earlier sign-off (`top-lead-signoff2`), the causes of its misses were taken one class at a time
(`runs/top_closure.rst`): every SRAM has its own copy of the registers that drive its inputs, held at its pins during
placement (an RTL change after freeze, `runs/rtl_freeze.rst`); SRAM inputs that need hold delay get it at the pin;
registers that the tree builder hung on trunk nets get a leaf buffer; antennas are repaired with a 20% margin; each
merge pair's lit bit is taken from its addends; the piece SRAMs stand in pairs by slot so that each read-data mux has
both inputs in one channel, with the binner kept out of those channels during global placement; and chains of
rebuffer cells that repair strung on side paths are removed after the tree and after global routing. In `top-cl6`
setup and hold now pass at every corner in both modes at sign-off. Open are the shift mode's port skew (`scan_en`,
now free in `shift`, makes every flop a port register), electrical misses on the merge's long nets, and four gate
polygons on the strict antenna deck. The crossings list named only `func`; it now names `shift` too and passes on the
same layout (`top-cl6-crossings`). No clean `make signoff` has run: the figures come from variant runs on the build of this machine.
`shift` leaves `scan_en` free at both levels (`runs/scan_enable_shift.rst`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the draft release notes in
[doc/release_notes.rst](doc/release_notes.rst). Each figure below names its run and commit; `runs/runs.csv` lists
every run.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded in `runs/signoff.csv` | `tile-r2-signoff` (`signoff run ... --record`) | 19c8870 |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.272 ns (`func`), +0.478 ns (`shift`); typical +1.014 ns, fast +1.311 ns | `tile-r2-signoff` | 19c8870 |
| tile hold | at least 0 at every corner | +0.044 ns at fast, +0.110 ns typical, +0.177 ns slow | `tile-r2-signoff` | 19c8870 |
| tile DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna violations; strict antenna deck 0 markers | `tile-r2-signoff`, `scripts/antenna_strict.sh` | 19c8870 |
| tile static IR drop | at most 1.5% | 0.08% (0.9 mV, fed at its Metal5 pins) | `tile-r2-signoff` | 19c8870 |
| tile power | (recorded) | 15.0 mW on the tile workload | `tile-r2-signoff` | 19c8870 |
| tile utilization | 58% at placement | 60.3% of the free core after detailed placement; 65.5% on the final layout (printed, not judged) | `make final-floorplan` (tile part), `runs/tile_utilization.rst` | 19c8870 |
| tile scan chains | at most 2,000 flops | 2 x 1,667; shift simulation passes on the final netlist | `scripts/scan_shift` | 19c8870 |
| sign-off of `rast_top` | SIGNOFF PASS | not passed: SIGNOFF FAIL, 26 checks passed; clocks and electrical open (`signoff/pending`); crossings failed on entries that named only `func` and passed alone once they name `shift` too (`top-cl6-crossings`, commit of this README); slack failed only because its pending row no longer named a miss, and the row is gone | `top-cl6-signoff` | 97de896 |
| top global and detailed route | no overflow, no violations | global route 0 overflow (17.1% of derated resources); detailed route 0 violations; 5.10 m of wire after the repair stage | `top-cl6-grt`, `top-cl6-signoff` | db2c711, 97de896 |
| top setup, 8.70 ns | at least 0 in `func` and `shift` at every corner | `func`: +0.122 ns slow, +2.611 ns typical, +2.981 ns fast; `shift`: +0.739, +4.081, +5.986 ns | `top-cl6-signoff` | 97de896 |
| top repair stage | at least 0 on own extraction | before: setup -0.135 ns, hold -0.124 ns, 40 slew/capacitance misses; round 1: +0.026 / +0.012 ns, 31 misses; round 2: +0.122 / +0.036 ns, 27 misses (`runs/top_closure.rst`) | `top-cl6-eco` | 97de896 |
| top global route, piece column | no overflow | `top-cl3` 237 and `top-cl4` 1,260 overflows; 0 with the piece SRAMs paired by slot and the binner kept out of their channels during global placement | `top-cl5-grt`, `top-cl6-grt` | 4d1f04d, db2c711 |
| top hold | at least 0 at every corner | `func`: +0.179 ns slow, +0.100 ns typical, +0.036 ns fast; `shift`: +0.192, +0.107, +0.042 ns | `top-cl6-signoff` | 97de896 |
| top slew, capacitance and fanout | Liberty's and the SDC's limits | slow: 6 pins over the slew limit (worst 3.312 ns against 2.507 ns, one merge net), 21 over the capacitance limit (worst 399.4 fF against 300 fF); typical 0 and 3, fast 0 and 2; fanout met | `top-cl6-signoff` | 97de896 |
| top clock-pin slew and port skew | at most 150 ps at typical; port registers within 3% of the period (with macros) of the mean | clock-pin slew at most 64.6 ps; port skew met in `func`; in `shift` 0.861 ns at slow and 0.605 ns at typical against 0.6 ns (every flop is a port register once `scan_en` is free) | `top-cl6-signoff` | 97de896 |
| top DRC, LVS, antennas | none | 0 markers (the kit's decks; density not checked); LVS clean; sign-off's antenna check passes; the strict antenna deck finds 24 markers on four gate polygons at two places (`make antenna-check`) | `top-cl6-signoff` | 97de896 |
| top static IR drop | at most 1.5% | VDD 0.576% (6.91 mV), VSS 0.414% (4.97 mV), fed at both ends of each TopMetal1 strap | `top-cl6-signoff` | 97de896 |
| further repair rounds | at least 0 | round 2: setup -0.432 ns, hold +0.026 ns; round 3: setup -0.081 ns, hold +0.028 ns; round 4, with the two smallest buffers barred from `repair_design`: setup -0.043 ns, hold +0.035 ns (each on its own extraction); after round 3, sign-off (`top-lead3-partial`, `top-lead3-signoff`): setup -0.081 ns (4 endpoints), hold met at every corner, slew 37 and capacitance 29 pins over at slow, LVS clean; its routing check failed with 16,896 Min_Area markers, since rounds 2 to 4 wrote their database after extraction, which drops the router's patches (the stage now writes it before) | `runs/top_route.rst` | b4a5ad8, 4f9b770 |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.316 / +0.198 ns, boundary +1.641 / +0.390 ns, top +0.122 / +0.179 ns (setup / hold); fast `func`: tile hold +0.044 ns, boundary +0.138 ns, top +0.036 ns; `shift` met at both corners (top +0.514 / +0.192 ns slow) | `make flat-timing` on `top-cl6-signoff` and `tile-r2-signoff` | 97de896 |
| accumulate loop, each tile instance | at least 0 | flat timing's loop groups: setup +1.196 ns at slow, hold +0.352 ns at fast in all four instances (`make loop-report` writes its report only from signed-off databases, so it did not run on `top-cl6`); the earlier report: `runs/loop_report.rst` (`loop-lead`, 078d675) | `make flat-timing` | 97de896 |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | 5cc22d7 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | 5cc22d7 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels; top: lines 100%, branches 99.37%, 29 of 30 and 20 of 20 caught (survivor 6 remains, proven equivalent by `make formal`) | `runs/mutants.rst` | c8ef924 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 1,599, 1,599, 1,599, 1,596 on `clk` and 71 on `reg_clk` (`runs/scan_shift.rst`, 078d675); shift simulation passes on both final netlists of `top-cl6` (13 chains at the top) | `make scan-shift` | 97de896 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no TopMetal2 line wider than 5 um runs within 5 um of another on the top's GDS; keep-out and floorplan checks pass on the final layouts | `make tm2-check`, `make final-floorplan` on `top-cl6` | 97de896 |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock-pin check is above | | |
| cells | about 77,500 placed | top 39,439 at synthesis (`top-cl6-signoff`, 97de896; 38,613 before the register copies of `runs/rtl_freeze.rst`), tiles 4 x 13,743; the plan's estimate and the first count of 93,487 are in `runs/engine_count.rst` | `top-cl6-signoff` | 97de896 |
| die | top about twice as wide as tall | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1) | `runs/rtl_freeze.rst` | e4a1d5f |

In the top's sign-off of `top-cl6` (`top-cl6-signoff`, commit 97de896) every item passed in lock, design, size,
structure, equivalence, bench, coverage, mutants, gate simulation, rtl, placement, macros, grid, routing, antenna,
parasitics, corners, slack (once its pending row, which named no failing item any more, was removed), constrained,
exceptions, sdc, IR drop, DRC, LVS, power (172.6 mW on the top's workload, each tile counted with the 15.0 mW of its
own run), levels and goals. Crossings failed there because its entries named only `func`; with `shift` named too it
passes (`top-cl6-crossings`). Clocks and electrical are open, with their figures in `signoff/pending`. The run's
figures are in `runs/signoff.csv`.

## Status

Closed:

* specification, interface, review table, integration notes and draft release notes,
* bit-exact reference model (`tb/rast_model_pkg.sv`) and the full RTL at size, one module per file, `NUM_ENGINES` = 4,
* tile and top benches with every review finding covered, coverage and the mutant draw passing on both levels; the
  piece-read arbitration is stated with its wait bound, checked in the top bench and proven with SBY, and the
  scanner's load invariant behind survivor 6 is proven (`make formal`, `runs/mutants.rst`),
* constraints for the `func` and `shift` modes of both levels, `scan_en` free in `shift`, and sign-off configurations
  with the locked limits, outline goals included,
* `rast_tile` from RTL to GDS with a scripted hold ECO, its views at three corners, and SIGNOFF PASS at the committed
  settings; the clock tree behind the word and FIFO gates cut from 574 to 428 cells (`runs/tile_utilization.rst`),
* `rast_top` from RTL to GDS and through the whole sign-off (`top-cl6-signoff`): setup and hold at every corner in
  both modes, DRC, LVS, IR drop and crossings pass; every miss is in `signoff/pending`,
* the project's own checks on the final layouts of that run, the accumulate-loop report of each tile instance
  (`runs/loop_report.rst`) and the hand-off build with its read-back (`make handoff`),
* RTL freeze with both outlines, and the later changes with their reasons (`runs/rtl_freeze.rst`).

Open:

* the top's electrical misses at sign-off (6 slew and 21 capacitance pins at slow, on the merge's long nets and on
  buffers that the repair rounds added; `signoff/pending`); the repair stage cannot see them before it routes again,
  so they need a fix ahead of routing (`runs/top_closure.rst`),
* the top's port skew in `shift` (0.861 ns against 0.6 ns at slow), which counts every flop since `scan_en` is free
  in `shift`,
* the strict antenna deck's four gate polygons on the top (24 markers),
* the hand-off views and the accumulate-loop report from signed-off databases (`make handoff`, `make loop-report`
  build only from a run that signed off), and release 1.0,
* no clean `make signoff` has run: the figures above come from variant runs on this machine's build, and the top's
  repair stage of `top-cl6` was completed by hand after its script was edited while it ran (`runs/top_closure.rst`).

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every product and is never committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on both levels, the floorplan and scan check, the four-state reset
check and the replay's SBY proofs (`make formal`).

Other targets: `make tile-place`, `make top-place` and the other stages (`synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `eco`), `make tile-views`, `make check-floorplan`, `make xcheck`, the own checks on the final
layouts (`make scan-shift`, `make flat-timing`, `make loop-report`, `make tm2-check`, `make antenna-check`,
`make final-floorplan`, or all of them with `make own-checks`), the hand-off views with their manifest and read-back
(`make handoff`, `make handoff-check`, into `build/handoff`), and `make signoff`, which rebuilds both levels to GDS (the tile's sign-off runs beside the top's flow), runs the whole sign-off of
each and then every own check, and fails at the end if any of them failed. The top's sign-off and checks read the
top after its repair stage (`make top-eco`, rounds of `flow/scripts/top_eco.tcl`, at most `RAST_ECO_ROUNDS`, default
2). `top-cl6` ran two rounds of it (with the delay cells barred from `repair_design`); its fanout count was added
after that run. In a clean build the stage starts from the flow's routed top.
`make formal` runs the replay's SBY proofs, which CI runs too. `SIGNOFF_FLAGS=--record` writes a run's figures to `runs/signoff.csv`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the benches of tile and top |
| `doc/` | specification, interface, review table, integration notes |
| `flow/` | constraints (`flow/sdc/`), flow configurations and the flow's Tcl hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks and the layout picture script |
| `runs/` | run records, the runs table and layout pictures |
| `formal/` | SBY properties of the replay |
| `mk/` | make rules of the hand-off and the accumulate-loop report |
| `tests/cases/` | inputs written here on which the own checks are seen to fail |
