# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Trial placement of rast_top](runs/top_placement.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the runs named, on the commit given. Timing at placement is at the slow corner in the functional mode
with scan flops, clock gates, 5% derates and 0.30 ns setup uncertainty, with ideal clocks.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 8.70 ns at slow, 1.08 V, 125 C | tile +0.884 ns WNS, 0 TNS at placement | trial placement, `runs/trial_placement.rst` | 411dc5a |
| | | top -0.063 ns WNS, -0.128 ns TNS at placement (within 5% of the period) | trial placement | 411dc5a |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | b087483 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | b087483 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass on both levels | `signoff run --only bench,coverage,mutants` | b087483 |
| tile utilization | 58% | 60.3% of the free core holds cells after placement | floorplan check | 411dc5a |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top not yet stitched at four clk chains | floorplan check | 411dc5a |
| cells | about 77,500 placed | 93,487 at synthesis, 123,586 placed instances | `runs/engine_count.rst` | 411dc5a |
| static IR drop | 1.5% per level | not yet measured | | |
| sign-off | SIGNOFF PASS on both levels | not yet run in full | | |

## Status

Closed:

* specification, interface, review table and integration notes,
* bit-exact reference model (`tb/rast_model_pkg.sv`) and the full RTL at size, one module per file,
* tile and top benches, with coverage and the mutant draw passing on both levels,
* constraints for the `func` and `shift` modes of both levels, sign-off configurations with the locked limits,
* both levels through synthesis, floorplan and placement at 8.70 ns on the designed floorplan.

Open:

* clock trees, routing, GDS and the full sign-off run of both levels,
* the top's scan chains at four `clk` chains have not been stitched on a placed top yet,
* the total cell count lies above the plan's estimate (see `runs/engine_count.rst`).

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every product and is never committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on both levels and the floorplan and scan check.

Other targets: `make tile-place`, `make top-place` and the other stages (`synth`, `floorplan`, `place`, `cts`,
`route`, `final`), `make tile-views`, `make check-floorplan`, and `make signoff`, which rebuilds both levels to GDS and
runs the whole sign-off.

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
