# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top, run top-cl2](runs/rast_top_cl2_routed.png)

The picture is the routed top of run `top-cl2` (before its repair stage): piece and head SRAMs on the west, the four
tiles in the middle column, the image banks on the east.

`rast_tile` is signed off. `rast_top` has been routed to GDS and through the whole sign-off, which it does not pass;
its misses stand in `signoff/pending` with their figures. **The design is not signed off.**

Since that sign-off (`top-lead-signoff2`, commit 078d675), the causes of its misses were taken one class at a time
(`runs/top_closure.rst`): every SRAM has its own copy of the registers that drive its inputs, held at its pins during
placement (an RTL change after freeze, `runs/rtl_freeze.rst`); SRAM inputs that need hold delay get it right at the
pin; registers that the tree builder hung on trunk nets get a leaf buffer; antennas are repaired with a 20% margin;
and each merge pair's lit bit is taken from its addends. These changes have been run through detailed routing
(`top-cl1`, `top-cl2`) but not through sign-off, and the last of them (`top-cl3`) has not yet routed: its global route
stopped with 237 overflows over the piece SRAMs. The tile's clock tree now uses `sg13g2_buf_8` every 200 um; the tile was
rebuilt from synthesis with it and signed off again (`tile-r2-signoff`), at 65.5% final utilization where the earlier
tree gave 70.5%. The top has not yet been built on this tile. `shift` now leaves `scan_en` free at both levels (`runs/scan_enable_shift.rst`).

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
| sign-off of `rast_top` | SIGNOFF PASS | not passed: SIGNOFF FAIL, 23 checks passed; slack, clocks and electrical open; rtl, drc, lvs, levels and record failed only on pending rows that named misses of the first routed top and no longer fail, and those rows are gone | `top-lead-signoff2` | 078d675 |
| top global and detailed route | no overflow, no violations | 0 overflow; 0 router violations after the flow's route and after the repair round's reroute, 5.39 m of wire | `runs/top_route.rst` | 078d675 |
| top setup, 8.70 ns | at least 0, slow corner | -2.216 ns in `func` (56 of 14,183 endpoints, -21.18 ns in all), on image SRAM address nets; `shift` met | `top-lead-signoff2` | 078d675 |
| top setup and hold after the SRAM register copies | at least 0 | routed, own extraction before repair: setup -1.048 ns (lit-row gather), hold -0.103 ns; not signed off | `top-cl2` | 7ec9e9a |
| top global route after the lit-bit change | no overflow | 237 overflows over the piece SRAMs, stopped (`top-cl3-grt`); on the rebuilt tile 32, allowed for the trial, and the route after the flow's repair stopped (`top-cl3-grt3`) | `runs/top_closure.rst` | befc3e4, 19c8870 |
| top hold | at least 0 at every corner | -0.016 ns at fast (one scan input) in both modes; met at slow and typical | `top-lead-signoff2` | 078d675 |
| top slew and capacitance | Liberty's and the SDC's limits | slow: 58 pins over the slew limit (worst 3.408 ns against 2.507 ns), 29 over the capacitance limit (worst 406.7 fF against 300 fF); typical 5 and 13, fast 3 and 3 | `top-lead-signoff2` | 078d675 |
| top clock-pin slew and port skew | at most 150 ps at typical; port registers within 500 ps of the mean | clock-pin slew 181.9 ps at 3 of 6,464 clock pins (image capture flops); port skew met | `top-lead-signoff2` | 078d675 |
| top DRC, LVS, antennas | none | 0 markers (the kit's decks; density not checked); LVS clean; check_antennas 0 | `top-lead-signoff2` | 078d675 |
| top static IR drop | at most 1.5% | VDD 0.58%, VSS 0.53%, fed at both ends of each TopMetal1 strap | `top-lead-signoff2` | 078d675 |
| further repair rounds | at least 0 | round 2: setup -0.432 ns, hold +0.026 ns; round 3: setup -0.081 ns, hold +0.028 ns; round 4, with the two smallest buffers barred from `repair_design`: setup -0.043 ns, hold +0.035 ns (each on its own extraction); after round 3, sign-off (`top-lead3-partial`, `top-lead3-signoff`): setup -0.081 ns (4 endpoints), hold met at every corner, slew 37 and capacitance 29 pins over at slow, LVS clean; its routing check failed with 16,896 Min_Area markers, since rounds 2 to 4 wrote their database after extraction, which drops the router's patches (the stage now writes it before) | `runs/top_route.rst` | b4a5ad8, 4f9b770 |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.435 / +0.216 ns, boundary +1.523 / +0.320 ns, top -2.216 / +0.127 ns (setup / hold); fast: tile hold +0.050 ns, boundary +0.065 ns, top -0.016 ns | `runs/flat_timing.rst` | 078d675 |
| accumulate loop, each tile instance | at least 0 | setup +1.244 ns at slow, hold +0.362 ns at fast in all four instances, 1,024 loop endpoints each (the earlier hold figures were scan hops between the word flops) | `runs/loop_report.rst` (`loop-lead`) | 078d675 |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | 5cc22d7 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | 5cc22d7 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels; top: lines 100%, branches 99.37%, 29 of 30 and 20 of 20 caught (survivor 6 remains, proven equivalent by `make formal`) | `runs/mutants.rst` | c8ef924 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 1,599, 1,599, 1,599, 1,596 on `clk` and 71 on `reg_clk`; shift simulation passes on both final netlists | `runs/scan_shift.rst` | 078d675 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no TopMetal2 line wider than 5 um on the top's GDS (58 shapes) | `scripts/check_tm2_spacing.py` | 078d675 |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock-pin check is above | | |
| cells | about 77,500 placed | 93,585 at synthesis (4 tiles of 13,743 and a top of 38,613); the plan's estimate and the first count of 93,487 are in `runs/engine_count.rst` | `top-lead-signoff2` | 5cc22d7 |
| die | top about twice as wide as tall | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1) | `runs/rtl_freeze.rst` | e4a1d5f |

In the top's sign-off (`top-lead-signoff2`) every item passed in lock, design, size, structure, equivalence,
crossings, bench, coverage, mutants (the same two survivors), gate simulation, placement, macros, grid, routing,
antenna, parasitics, corners, constrained, exceptions, sdc, IR drop, power (181.6 mW on the top's workload, each tile
counted with the 18.21 mW of its own run) and goals, and, item by item, in rtl (every register matched after the
change recorded in `runs/rtl_freeze.rst`), DRC, LVS and levels. Slack, clocks and electrical are open, with their
figures in `signoff/pending`. The run's figures are in `runs/signoff.csv`.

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
* `rast_top` from RTL to GDS and through the whole sign-off (`top-lead-signoff2`), with every miss in `signoff/pending`,
* the project's own checks on the final layouts of that run, the accumulate-loop report of each tile instance
  (`runs/loop_report.rst`) and the hand-off build with its read-back (`make handoff`),
* RTL freeze with both outlines, and the later changes with their reasons (`runs/rtl_freeze.rst`).

Open:

* the top's timing closure: the register copies, pin-side hold cells and the lit-bit change have not yet been through
  a routed and signed-off top (latest routed figures above, `runs/top_closure.rst`),
* global routing of the top over the piece SRAMs: `top-cl1` and `top-cl2` routed with no overflow, `top-cl3` stopped
  with 237 overflows, which the congestion report puts on the piece capture flops and their read-data muxes,
* slew and capacitance, and clock-pin slew, at sign-off (their fixes are in the flow but not signed off),
* the strict antenna deck's eight gates (`runs/antenna_strict.rst`; repair with a margin is in the flow),
* the top has not been routed on the tile with the committed clock tree: its first global route there (`top-cl3`,
  third attempt) had 32 overflows, and the route after the flow's repair stopped (`GRT-0116`); no clean
  `make signoff` has run.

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
(`make handoff`, `make handoff-check`, into `build/handoff`), and `make signoff`, which rebuilds both levels to GDS, runs the whole sign-off of
each and then every own check, and fails at the end if any of them failed. The top's sign-off and checks read the
top after its repair stage (`make top-eco`, rounds of `flow/scripts/top_eco.tcl`, at most `RAST_ECO_ROUNDS`, default
2). The repair stage in its committed form (with the SRAM hold step and the 0.05 ns hold margin) has not yet been run
as a whole; `top-cl1` ran one round of an earlier form. In a clean build the stage starts from the flow's routed top.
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
