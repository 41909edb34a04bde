# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top](runs/rast_top_lead_routed.png)

`rast_tile` is routed and signed off. `rast_top` is routed to GDS with no router violations and has been through the
whole sign-off once, which it does not pass: setup and hold, slew and capacitance, clock slew and port skew miss, as
listed in `signoff/pending` with their figures. The RTL is frozen (`runs/rtl_freeze.rst`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). The top's figures below come from the routed top of
commit e4a1d5f (its flow scripts; later commits change only checks, records and the repair stage) and the sign-off
run `top-lead-signoff`; the tile's from commit b62369f, whose sign-off was repeated on this tree with the same figures.
`runs/runs.csv` lists every run.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `make tile-signoff FLOW_VARIANT=lead` | b62369f |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.385 ns (`func`), +0.550 ns (`shift`) | tile sign-off | b62369f |
| tile hold | at least 0 at every corner | +0.032 ns at fast | tile sign-off | b62369f |
| tile DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna violations; strict antenna deck 0 markers | tile sign-off, `scripts/antenna_strict.sh` | b62369f |
| tile static IR drop | at most 1.5% | 0.08% (1.0 mV, fed at its Metal5 pins) | tile sign-off | b62369f |
| tile power | (recorded) | 18.2 mW on the tile workload | tile sign-off | b62369f |
| tile utilization | 58% | 58.0% at the floorplan; 70.5% of the core after scan, ties, hold buffers and repair | tile sign-off | b62369f |
| sign-off of `rast_top` | SIGNOFF PASS | not passed, see `signoff/pending` and below | `top-lead-signoff` | e4a1d5f |
| top global and detailed route | no overflow, no violations | 0 overflow, 0 router violations, 5.27 m of wire | `runs/top_global_route.rst`, `runs/top_route.rst` | e4a1d5f |
| top setup, 8.70 ns | at least 0, slow corner | -3.059 ns in `func` (247 of 14,183 endpoints); `shift` met | `top-lead-signoff` | e4a1d5f |
| top hold | at least 0 at every corner | -0.703 ns slow, -0.483 ns typical, -0.374 ns fast (`func`); the same in `shift` | `top-lead-signoff` | e4a1d5f |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.410 / +0.216 ns, boundary +1.438 / -0.325 ns, top -3.059 / -0.703 ns (setup / hold); fast: tile hold +0.050 ns | `runs/flat_timing.rst` | a8c0c30 |
| accumulate loop, each tile instance | at least 0 | setup +1.244 ns slow, hold +0.059 ns fast, in all four instances | `runs/flat_timing.rst` | a8c0c30 |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | e704961 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | e704961 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels (top: 28 of 30, 20 of 20) | `runs/mutants.rst` | e704961 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 1,599, 1,599, 1,599, 1,596 on `clk` and 71 on `reg_clk`; shift simulation passes on both final netlists | `runs/scan_shift.rst` | a8c0c30 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no TopMetal2 line wider than 5 um on the top's GDS (58 shapes) | `scripts/check_tm2_spacing.py` | a8c0c30 |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock check is in `signoff/pending` | | |
| cells | about 77,500 placed | 93,487 at synthesis (4 tiles of 13,743 and a top of 38,515) | `runs/engine_count.rst` | 411dc5a |
| die | top about twice as wide as tall | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1) | `runs/rtl_freeze.rst` | e4a1d5f |

In the top's sign-off (`top-lead-signoff`, the routed top before repair) every item passed in lock, design, size,
bench, coverage, mutants, gate simulation, equivalence, crossings, placement, macros, grid, routing (0 markers), antenna,
power (99.5 mW on the top's workload, with the tiles counted only as far as their Liberty views state), IR drop (VDD 0.50%, VSS 0.30%, fed at both ends of each TopMetal1 strap),
corners, parasitics, constrained, exceptions and sdc; some of these were marked failed only because the pending list
of the unrouted top still named them, and those rows are gone. It missed slack, electrical, clocks and rtl, each listed in
`signoff/pending` with its figures. LVS and levels missed because the tile's GDS had been written again (same
layout) after the tile's own run; the tile's sign-off was then repeated on that GDS and passed.
The top's DRC had found no marker in the decks that had finished (back end, wells and three of six extra decks)
and was still running when these figures were written, so the run's verdict and its record row are not in this
commit.
The structure check counted eight unread inputs (`reg_wdata[31:24]`); they are now listed with their reason, and
`--only structure` passes.

## Status

Closed:

* specification, interface, review table and integration notes,
* bit-exact reference model (`tb/rast_model_pkg.sv`) and the full RTL at size, one module per file, `NUM_ENGINES` = 4,
* tile and top benches with every review finding covered, coverage and the mutant draw passing on both levels,
* constraints for the `func` and `shift` modes of both levels and sign-off configurations with the locked limits,
* `rast_tile` from RTL to GDS with a scripted hold ECO, its views at three corners, and SIGNOFF PASS,
* `rast_top` from RTL to GDS: 120 um SRAM pin channels, capture flops placed in front of their SRAM pins, the readout
  fenced into its column, zero global-route overflow and zero router violations,
* a sign-off run of the top with every check but DRC ended, every miss listed in `signoff/pending`,
* the project's own checks, run on the final layouts: scan shift simulation of all 15 chains, flat timing across the
  hierarchy at both corners and in both modes with the accumulate loop of each tile instance, floorplan and scan
  check, keep-out check on the GDS, TopMetal2 spacing, the strict antenna deck, and the four-state reset check,
* RTL freeze, with both outlines (`runs/rtl_freeze.rst`).

Open:

* the top's timing: setup misses on long merge nets that the flow's repair after global route would have buffered
  (that repair was skipped, since its 1,700 hold buffers made the incremental route overflow), and hold misses of
  up to 0.70 ns, mostly at scan data inputs. The repair stage (`flow/scripts/top_eco.tcl`) brought setup to +0.086 ns
  and hold to -0.409 ns on a copy, and then stopped in the incremental detailed route (DRT-1010); a full reroute of
  the signal nets, as the tile needed, was not run (`runs/top_route.rst`). `make top-eco` therefore fails as it stands,
* slew, capacitance, clock slew and port skew at the top, and 26 registers that the netlist-to-RTL check could not
  match, listed in `signoff/pending`,
* the top's DRC run had not ended, and its LVS and levels checks were not repeated after the tile's GDS was written
  again,
* the strict antenna deck finds seven gates of the top over the ratio of 200 (four over 220, `runs/antenna_strict.rst`),
* the tile's floorplan check on its final layout fails on utilization (70.5% against 58% within 5 points),
* two mutants of the top survive with no test that the specification can back (`runs/mutants.rst`),
* the total cell count lies 21% above the plan's estimate (`runs/engine_count.rst`).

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
`route`, `final`, `eco`), `make tile-views`, `make check-floorplan`, `make xcheck`, the own checks on the final
layouts (`make scan-shift`, `make flat-timing`, `make tm2-check`, `make antenna-check`, `make final-floorplan`, or
all of them with `make own-checks`), and `make signoff`, which rebuilds both levels to GDS, runs the whole sign-off of
each and then every own check, and fails at the end if any of them failed. The top's repair stage stops in routing,
so the top's sign-off and checks read the routed top before repair (`TOP_DONE=top-final`, the default). The figures
above come from `FLOW_VARIANT=lead`, so `make signoff FLOW_VARIANT=lead` repeats them; the default variant rebuilds
the same scripts in a folder of its own. `SIGNOFF_FLAGS=--record` writes a run's figures to `runs/signoff.csv`.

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
