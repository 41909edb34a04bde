# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_tile](runs/rast_tile_lead_eco_routed.png)

`rast_tile` is routed and signed off. `rast_top` is placed with its clock tree built, and its global route still
overflows in two SRAM pin channels, so the block as a whole is not signed off.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). The README's figures come from commit 366c8e1 and the
runs named below (`runs/runs.csv` lists every run).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, all 28 checks | `signoff run signoff/rast_tile.toml -D variant=lead` after `make tile-eco` | b62369f |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.385 ns (`func`), +0.550 ns (`shift`) | tile sign-off | b62369f |
| tile hold | at least 0 at every corner | +0.032 ns at fast | tile sign-off | b62369f |
| tile DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna violations | tile sign-off | b62369f |
| tile static IR drop | at most 1.5% | 0.08% (1.0 mV, fed at its Metal5 pins) | tile sign-off | b62369f |
| tile power | (recorded) | 18.2 mW on the tile workload | tile sign-off | b62369f |
| tile utilization | 58% | 58% at the floorplan; 70.5% of the core after scan, ties, hold buffers and repair | tile sign-off | b62369f |
| top setup, 8.70 ns | at least 0 | -0.03 ns after the clock tree, placement parasitics (not routed) | `runs/top_clock_tree.rst` | dfbaa2a |
| top global route | no overflow | 3,157 overflow in the pin channels of image banks 2 and 3 and piece SRAMs 1 and 2 | `runs/top_global_route.rst` | b62369f |
| sign-off of `rast_top` | SIGNOFF PASS | not reached: every layout, timing and deck check is listed in `signoff/pending` | | |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | e704961 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | e704961 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels (top: 28 of 30, 20 of 20) | `runs/mutants.rst` | e704961 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 4 x about 1,600 on `clk`, 71 on `reg_clk` | floorplan check, top placement | dfbaa2a |
| cells | about 77,500 placed | 93,487 at synthesis (4 tiles of 13,743 and a top of 38,515) | `runs/engine_count.rst` | 411dc5a |
| die | top about twice as wide as tall | tile 1246.08 x 476.28 um, top 3826.56 x 2120.58 um | tile sign-off, top placement | b62369f |

## Status

Closed:

* specification, interface, review table and integration notes,
* bit-exact reference model (`tb/rast_model_pkg.sv`) and the full RTL at size, one module per file, `NUM_ENGINES` = 4,
* tile and top benches with every review finding covered, coverage and the mutant draw passing on both levels,
* constraints for the `func` and `shift` modes of both levels and sign-off configurations with the locked limits,
* `rast_tile` from RTL to GDS with a scripted hold ECO, its views at three corners, and SIGNOFF PASS,
* `rast_top` placed on the designed floorplan with four `clk` chains, its clock tree built with the SRAM clock rule,
* the project's own checks: floorplan and scan check, four-state reset check (`make xcheck`), TopMetal2 spacing
  measurement (`scripts/check_tm2_spacing.py`, run so far only on its failing case).

Open:

* the top's global route overflows in two SRAM pin channels. The cure lies in the floorplan (wider channels between
  facing SRAMs, capture registers kept beside their pins, a wider SRAM strap pitch, fewer tie cells), not yet tried,
* hence no routed top, no GDS, and none of the top's layout, timing, deck, gate-simulation or record checks
  (`signoff/pending`), no flat timing across the hierarchy, no accumulate-loop report per tile instance, no scan shift
  simulation, and no TopMetal2 measurement on a real layout,
* RTL freeze is not declared; the outlines above are not fixed,
* two mutants of the top survive with no test that the specification can back (`runs/mutants.rst`),
* the total cell count lies 21% above the plan's estimate (`runs/engine_count.rst`),
* the tile's final utilization (70.5%) lies above the 58% that sized its outline, since scan ties and repair buffers
  came after synthesis.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every product and is never committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on both levels, the floorplan and scan check and the four-state reset
check.

Other targets: `make tile-place`, `make top-place` and the other stages (`synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `eco`), `make tile-views`, `make check-floorplan`, `make xcheck`, and `make signoff`, which rebuilds
both levels to GDS with their ECO stage and runs the whole sign-off. The figures above come from
`FLOW_VARIANT=lead`, so `make signoff FLOW_VARIANT=lead` repeats them; the default variant rebuilds the same scripts in
a folder of its own.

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
