# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top, run clean-2178064](runs/rast_top_2178064_routed.png)

The picture is the routed top of the clean build `clean-2178064` after its repair stage (written with
`scripts/layout_picture.tcl`): head and piece SRAMs on the west, the four tiles in the middle column, the image banks on
the east; the thin dark bands between SRAMs back to back are the placement blockages of their gaps. The top of the
run before it is `runs/rast_top_clean_routed.png`.

`rast_tile` is signed off. **The design is not signed off.** The latest `make signoff` from a clean checkout (run
`clean-2178064`, commit 2178064, empty `build/`, started 03:56 UTC) signed `rast_tile` off again (SIGNOFF PASS,
28 checks, every recorded figure but a simulation time as before) and had not reached the top's verdict when these records were written; of the
top's checks that had finished, slack is open on one endpoint (setup -0.114 ns at the slow corner in `func`), clocks
failed on the shift mode's port skew (0.708 ns against 0.6 ns), electrical failed only on an old pending row that no
longer named a miss, and every other finished check passed (among them LVS, IR drop, routing and the mutant draw;
DRC was still running). The clean run before it (`clean-c0fb34c`, commit c0fb34c)
ended SIGNOFF FAIL with 27 checks passed: setup -0.581 ns at 74 endpoints, one capacitance pin over, and the strict
antenna deck's two gates just over its limit; its DRC, LVS, IR drop and hold passed. The misses stand in
`signoff/pending` with their figures.

Since then (`runs/top_closure.rst`, section "Read-mux select, data slew and the gaps between SRAMs"): every setup
path near failing in the clean run started at one register, the select of the head, stream and piece read muxes; it
now has one copy per group of muxes (an RTL change after freeze, `runs/rtl_freeze.rst`). The flow's repairs after
global placement and after global routing hold data nets to 0.6 ns of slew, so that weak gates on long nets get a
stronger twin or a buffer, and the 20 um gaps between SRAMs that stand back to back are blocked, since cells there
overflowed global routing. The flow now repeats: the scan chains and the held SRAM input registers were ordered by
database handle, whose text holds a memory address, so two builds of one netlist placed differently (`top-cl6` and
`clean-c0fb34c`); ordered by name, two builds of one commit gave equal logs through the tile's whole flow and
through the top's flow and both rounds of its repair stage.
At commit 2178064 the routed top met setup before its repair stage (+0.002 ns on its own extraction, run `top-cl11`,
where `clean-c0fb34c` had -1.257 ns). What now stands in the way is the clock: the latest registers of the routed top
stand 0.707 ns after the mean (the shift mode allows 0.6 ns at sign-off), on branches that the tree stage's repeaters
lengthened after the tree was balanced and that routing detours round the SRAMs; the repair stage's leaf moves made
it +0.744 ns, and its result read setup -0.114 ns and hold +0.042 ns. The clean build of
2178064 repeated `top-cl11` through the repair stage, and its sign-off read the same setup (-0.114 ns). `shift` leaves `scan_en` free at both levels (`runs/scan_enable_shift.rst`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the draft release notes in
[doc/release_notes.rst](doc/release_notes.rst). Each figure below names its run and commit; `runs/runs.csv` lists
every run.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, 28 checks; the clean run repeated every recorded figure (`runs/signoff.csv`) | `tile-r2-signoff`, `clean-c0fb34c` (`make signoff ... --record`) | 19c8870, c0fb34c |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.272 ns (`func`), +0.478 ns (`shift`); typical +1.014 ns, fast +1.311 ns | `tile-r2-signoff` | 19c8870 |
| tile hold | at least 0 at every corner | +0.044 ns at fast, +0.110 ns typical, +0.177 ns slow | `tile-r2-signoff` | 19c8870 |
| tile DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna violations; strict antenna deck 0 markers | `tile-r2-signoff`, `scripts/antenna_strict.sh` | 19c8870 |
| tile static IR drop | at most 1.5% | 0.08% (0.9 mV, fed at its Metal5 pins) | `tile-r2-signoff` | 19c8870 |
| tile power | (recorded) | 15.0 mW on the tile workload | `tile-r2-signoff` | 19c8870 |
| tile utilization | 58% at placement | 60.3% of the free core after detailed placement; 65.5% on the final layout (printed, not judged) | `make final-floorplan` (tile part), `runs/tile_utilization.rst` | 19c8870 |
| tile scan chains | at most 2,000 flops | 2 x 1,667; shift simulation passes on the final netlist | `scripts/scan_shift` | 19c8870 |
| sign-off of `rast_top` | SIGNOFF PASS | not passed. `clean-2178064` (verdict not reached when these records were written): slack open on one endpoint (setup below), clocks failed on the shift mode's port skew, electrical failed only on its old pending row (every electrical item passes; row removed); of the checks finished, every other one passed. `clean-c0fb34c`: SIGNOFF FAIL, 27 checks passed | `clean-2178064`, `clean-c0fb34c` | 2178064, c0fb34c |
| top global and detailed route | no overflow, no violations | global route 0 overflow (16.9% of derated resources); detailed route 0 violations; 5.05 m of wire after the repair stage | `clean-c0fb34c` | c0fb34c |
| top setup, 8.70 ns | at least 0 in `func` and `shift` at every corner | `func`: -0.114 ns slow (1 of 14,981 endpoints, `u_merge/g_pair[0].second` to `decayed[31]`), +2.402 ns typical, +2.856 ns fast; `shift`: +0.278, +3.784, +5.813 ns. `clean-c0fb34c` had -0.581 ns at slow (74 endpoints) | `clean-2178064` (sign-off's timing reports) | 2178064 |
| top repair stage | at least 0 on own extraction | before: setup +0.002 ns, hold -0.129 ns, clock spread +0.707 ns; round 1 (70 leaves moved): -0.193 / -0.111 ns, +0.745 ns; round 2: -0.114 / +0.042 ns, +0.744 ns (`runs/top_closure.rst`; `clean-c0fb34c` started at -1.257 ns) | `top-cl11`, equal in `clean-2178064` | 2178064 |
| top global route, piece column | no overflow | `top-cl3` 237 and `top-cl4` 1,260 overflows; 0 with the piece SRAMs paired by slot and the binner kept out of their channels during global placement | `top-cl5-grt`, `top-cl6-grt` | 4d1f04d, db2c711 |
| top hold | at least 0 at every corner | `func`: +0.120 ns slow, +0.079 ns typical, +0.042 ns fast; `shift`: +0.161, +0.098, +0.047 ns | `clean-2178064` (sign-off's timing reports) | 2178064 |
| top slew, capacitance and fanout | Liberty's and the SDC's limits | every item met at every corner (19 of 20 items; the 20th was the old pending row); `clean-c0fb34c` had one capacitance pin over at slow | `clean-2178064` | 2178064 |
| top clock-pin slew and port skew | at most 150 ps at typical; port registers within 3% of the period (with macros) of the mean | not met: port skew in `shift` 0.708 ns at slow (at most 0.6; 30 of 6,792 port registers over, latest `u_binner/pw_link[5]`); the other 15 clock items pass. `clean-c0fb34c` met it at 0.531 ns | `clean-2178064` | 2178064 |
| top DRC, LVS, antennas | none | `clean-2178064`: LVS clean and sign-off's antenna check passes; the strict antenna deck finds no marker (`make antenna-check`); DRC had not finished when recorded. `clean-c0fb34c`: DRC 0 markers (the kit's decks; density not checked), LVS clean, strict deck 20 markers on two gates (ratios 200.25 and 200.49) | `clean-2178064`, `clean-c0fb34c` | 2178064, c0fb34c |
| top static IR drop | at most 1.5% | VDD 0.61% (7.32 mV), VSS 0.44% (5.30 mV), fed at both ends of each TopMetal1 strap; `clean-c0fb34c` had 0.49% and 0.41% | `clean-2178064` | 2178064 |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.316 / +0.198 ns, boundary +1.646 / +0.377 ns, top -0.581 / +0.142 ns (setup / hold; the top's setup as at sign-off); fast `func`: hold tile +0.044 ns, boundary +0.100 ns, top +0.021 ns; `shift` met at both corners (top +0.062 / +0.142 ns slow) | `make flat-timing` in `clean-c0fb34c` | c0fb34c |
| accumulate loop, each tile instance | at least 0 | setup +1.196 ns at slow and hold +0.352 ns at fast in each of the four instances, 1,024 loop endpoints each; the report names the top's sign-off verdict (FAIL), so it is no hand-off figure (`runs/loop_report.rst`) | `make loop-report` in `clean-c0fb34c` | c0fb34c |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | 5cc22d7 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | 5cc22d7 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels; top: lines 100%, branches 99.37%, 29 of 30 and 20 of 20 caught (survivor 6 remains, proven equivalent by `make formal`) | `runs/mutants.rst` | c8ef924 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 4 x 1,698 on `clk` and 71 on `reg_clk`; shift simulation passes on both final netlists (13 chains at the top) | `make scan-shift` in `clean-2178064` | 2178064 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no TopMetal2 line wider than 5 um on the top's GDS; keep-out and both floorplan checks pass on the final layouts | `make tm2-check`, `make final-floorplan` in `clean-c0fb34c` | c0fb34c |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock-pin check is above | | |
| cells | about 77,500 placed | top 39,439 at synthesis (38,613 before the register copies of `runs/rtl_freeze.rst`), tiles 4 x 13,743; the plan's estimate and the first count of 93,487 are in `runs/engine_count.rst` | `clean-c0fb34c` | c0fb34c |
| die | top about twice as wide as tall | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1) | `runs/rtl_freeze.rst` | e4a1d5f |

In the top's sign-off of the clean run (`clean-c0fb34c`, commit c0fb34c) every item passed in lock, design, size,
structure, equivalence, crossings, grid, placement, antenna, bench, parasitics, corners, coverage, rtl, constrained,
exceptions, sdc, LVS, power (172.1 mW on the top's workload, each tile counted with the 15.0 mW of its own run),
macros, gate simulation, routing, IR drop, mutants, DRC, levels and goals. Slack failed on setup at slow in `func`;
clocks failed only on its pending row, which no longer named a failing item and is removed; electrical is open with
one capacitance pin. The run's figures are in `runs/signoff.csv` (written by its `--record`).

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
* one `make signoff` from a clean checkout at one commit (`clean-c0fb34c`): both levels from RTL to GDS and through
  the whole sign-off; `rast_tile` passes; for `rast_top` hold at every corner, the clock checks with the shift mode's
  port skew, DRC, LVS, IR drop and crossings pass, and every miss is in `signoff/pending`,
* the project's own checks on the final layouts of that run, the accumulate-loop report of each tile instance
  (`runs/loop_report.rst`, from earlier layouts) and the hand-off build with its read-back (`make handoff`),
* RTL freeze with both outlines, and the later changes with their reasons (`runs/rtl_freeze.rst`),
* the top's slew, capacitance and fanout limits at every corner, and the strict antenna deck with no marker on the
  top's GDS (`clean-2178064`; `clean-c0fb34c` had two gates just over, whose cause is in `runs/antenna_strict.rst`),
* a flow that repeats from a clean checkout: two builds of one commit give equal logs through the tile's flow and the
  top's flow and repair stage (`runs/top_closure.rst`, section "A flow that repeats").

Open:

* the top's setup at the slow corner in `func`: -0.114 ns at one endpoint at the sign-off of `clean-2178064` (a bank
  pair's select into its decay adder, through weak gates on long nets), where `clean-c0fb34c` had -0.581 ns at 74;
  the routed top of 2178064 met it before the repair stage (+0.002 ns), and the repair stage, whose first round
  moved 70 clock leaves, ended at -0.114 ns,
* the clock spread: the shift mode's port skew is 0.708 ns against 0.6 ns at the sign-off of `clean-2178064`, and the
  latest registers stood 0.707 ns after the mean already on its routed top; the tree stage's repeaters on long branches (`repair_clock_nets
  -max_wire_length 400`) come after balancing, routing detours round the SRAMs add more, and the repair stage's leaf
  moves made it worse (seven leaves on one repeater's net); with 800 um the tree read +0.229 ns but global routing
  +0.685 ns (`top-cts1`); TopMetal1 for clock nets cut the spread on global routes by 40% but has not routed clean,
* the hand-off views and the accumulate-loop report from signed-off databases, and release 1.0: `make handoff` and
  `make loop-report` build from the files that the sign-off runs read and name each run's verdict, so that they can
  serve as hand-off figures only once the top passes.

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
(`make handoff`, `make handoff-check`, into `build/handoff`), and `make signoff`, which rebuilds both levels to GDS,
runs the tile's sign-off beside the top's flow, the own checks of the final layouts beside the top's sign-off, then
flat timing and the accumulate-loop report, and fails at the end if any of them failed. The top's sign-off and checks
read the top after its repair stage (`make top-eco`, rounds of `flow/scripts/top_eco.tcl` with the procedures of
`flow/scripts/eco_close.tcl`, at most `RAST_ECO_ROUNDS`, default 2), which starts from the flow's routed top.
The clean run `clean-c0fb34c` took 3 h 42 min on this machine with `NUM_CORES=8`; in `clean-2178064` the top's
sign-off started 2 h 47 min after the run (03:56 to 06:43 UTC).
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
