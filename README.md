# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top, run clean-aff15d7](runs/rast_top_aff15d7_routed.png)

The picture is the routed top of the clean build `clean-aff15d7` after its repair stage (written with
`scripts/layout_picture.tcl`): head and piece SRAMs on the west, the four tiles in the middle column, the image banks on
the east; the thin dark bands between SRAMs back to back are the placement blockages of their gaps. The tops of earlier
runs are `runs/rast_top_2178064_routed.png` and `runs/rast_top_clean_routed.png`.

`rast_tile` is signed off. **The design is not signed off.** The latest `make signoff` from a clean checkout (run
`clean-aff15d7`: a fresh clone of commit aff15d7, empty `build/`, `NUM_CORES=8`, started 09:53 UTC; its checkout was
fast-forwarded to commit b15f046 before the top's sign-off began, a commit that changes only `signoff/pending` and
`runs/`, so that the two pending rows that the run was expected to close would not fail it) signed `rast_tile` off
again (SIGNOFF PASS, 28 checks, the same figures; `signoff run --release` on it: SIGNOFF PASS, 29 checks,
`runs/release.rst`). `rast_top` failed on one check: one net over an antenna limit (`u_replay/net23751`, a Metal2 run
of 314 times its gate's area against 200), which the repair stage's antenna loop left after its third and last
repair. Its DRC run did not finish: this machine's out-of-memory killer stopped one deck's KLayout while two sign-off
runs of the top and a trial ran at once ; run again alone on the same layout, `signoff run --only drc`, it passed, 3 of 3 items, density not checked. Every other check of the top passed, among them setup
(+0.238 ns at slow in `func`) and hold (+0.045 ns at fast) at every corner in both modes, the clock checks (the shift
mode's port skew 0.482 ns against 0.6 ns), slew, capacitance and fanout, LVS, routing, IR drop, power, the bench,
gate simulation and the mutant draw. The strict antenna deck (`make antenna-check`) finds 22 markers: at the same gate,
and at two gate areas inside one piece SRAM, whose cause is not yet found.

Since `clean-2178064` (`runs/top_closure.rst`, section "Clock regions between SRAM rows"): the clock tree is built in
nine regions, one for each channel between SRAM rows, where one tree a side had put its upper branch points on SRAMs
and legalised them up to 800 um from their leaves; the latest registers of the routed top now stand 0.51 ns after the
mean on the repair stage's own measure (0.71 ns before), and sign-off reads 0.482 ns. The repair stage no longer moves
clock leaves. Two routing faults that came with the new tree are fixed: the legaliser after the flow's repair on
global-route parasitics reaches further (one wire buffer over an SRAM found no site), and Metal5 is blocked just below
the top strap of each single-port SRAM, where the detailed router had left shorts to VDD. After `clean-aff15d7` the
repair stage's antenna loop repeats until no net is over (at most six times; commit d2324f4); one more repair and
detailed route on a copy of that run's final database (`top-bd4`) left no net over. A clean run has yet to show it.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the draft release notes in
[doc/release_notes.rst](doc/release_notes.rst). Each figure below names its run and commit; `runs/runs.csv` lists
every run.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, every recorded figure as in `tile-r2-signoff`; with `--release`: SIGNOFF PASS, 29 checks (`runs/release.rst`) | `clean-aff15d7` (`make signoff ... --record`) | aff15d7 |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.272 ns (`func`), +0.478 ns (`shift`); typical +1.014 ns, fast +1.311 ns | `tile-r2-signoff` | 19c8870 |
| tile hold | at least 0 at every corner | +0.044 ns at fast, +0.110 ns typical, +0.177 ns slow | `tile-r2-signoff` | 19c8870 |
| tile DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna violations; strict antenna deck 0 markers | `tile-r2-signoff`, `scripts/antenna_strict.sh` | 19c8870 |
| tile static IR drop | at most 1.5% | 0.08% (0.9 mV, fed at its Metal5 pins) | `tile-r2-signoff` | 19c8870 |
| tile power | (recorded) | 15.0 mW on the tile workload | `tile-r2-signoff` | 19c8870 |
| tile utilization | 58% at placement | 60.3% of the free core after detailed placement; 65.5% on the final layout (printed, not judged) | `make final-floorplan` (tile part), `runs/tile_utilization.rst` | 19c8870 |
| tile scan chains | at most 2,000 flops | 2 x 1,667; shift simulation passes on the final netlist | `scripts/scan_shift` | 19c8870 |
| sign-off of `rast_top` | SIGNOFF PASS | not passed: `clean-aff15d7` SIGNOFF FAIL on antenna (1 net over, row in `signoff/pending`) and on a DRC run that the machine stopped (out of memory); DRC passed when run again alone on the same layout; every other check passed; `clean-2178064`: slack and clocks open, `clean-c0fb34c`: SIGNOFF FAIL | `clean-aff15d7`, `clean-2178064`, `clean-c0fb34c` | aff15d7, 2178064, c0fb34c |
| top global and detailed route | no overflow, no violations | global route 0 overflow (18.2% of derated resources); each detailed route of the flow and of the repair stage ended with 0 violations; sign-off's routing check passes | `clean-aff15d7` (equal to `top-bd2`) | aff15d7 |
| top setup, 8.70 ns | at least 0 in `func` and `shift` at every corner | `func`: +0.238 ns slow, +2.495 ns typical, +2.978 ns fast; `shift`: +0.431, +3.893, +5.896 ns. `clean-2178064` had -0.114 ns at slow (1 endpoint) | `clean-aff15d7` (sign-off's timing reports) | aff15d7 |
| top repair stage | at least 0 on own extraction | before: setup +0.368 ns, hold +0.004 ns, clock spread +0.512 ns; round 1: +0.228 / +0.015 ns, +0.511 ns; round 2: +0.238 / +0.045 ns, +0.506 ns (`runs/top_closure.rst`; `top-cl11` had +0.002 / -0.129 ns and +0.707 ns before it) | `top-bd2`, equal in `clean-aff15d7` | aff15d7 |
| top global route, piece column | no overflow | `top-cl3` 237 and `top-cl4` 1,260 overflows; 0 with the piece SRAMs paired by slot and the binner kept out of their channels during global placement | `top-cl5-grt`, `top-cl6-grt` | 4d1f04d, db2c711 |
| top hold | at least 0 at every corner | `func`: +0.177 ns slow, +0.099 ns typical, +0.045 ns fast; `shift`: +0.197, +0.100, +0.046 ns | `clean-aff15d7` (sign-off's timing reports) | aff15d7 |
| top slew, capacitance and fanout | Liberty's and the SDC's limits | every item met at every corner (19 of 19) | `clean-aff15d7` | aff15d7 |
| top clock-pin slew and port skew | at most 150 ps at typical; port registers within 3% of the period (with macros) of the mean | met, 16 of 16 items: port skew 0.482 ns at slow in `shift` (at most 0.6) and in `func` (at most 0.5, 126 port registers; latest `u_readout/rd_rsp_data[38]`, behind its clock gate). `clean-2178064` had 0.708 ns in `shift` | `clean-aff15d7` | aff15d7 |
| top DRC, LVS, antennas | none | `clean-aff15d7`: LVS clean; DRC not finished in the run (its KLayout was killed for want of memory); run again alone on the same GDS (`--only drc`): PASS, 3 of 3 items (density not checked); sign-off's antenna check fails on 1 net (`u_replay/net23751`, Metal2, ratio 314.03 against 200); strict antenna deck 22 markers (12 at the gate of `u_replay/g_walker[3].u_walker/_701_`, 10 inside the piece SRAM `g_buffer[1].g_piece[0]`); `clean-2178064`: no marker. `clean-c0fb34c`: DRC 0 markers | `clean-aff15d7`, `clean-c0fb34c` | aff15d7, c0fb34c |
| top static IR drop | at most 1.5% | VDD 0.47% (5.59 mV), VSS 0.35% (4.23 mV), fed at both ends of each TopMetal1 strap; `clean-2178064` had 0.61% and 0.44% | `clean-aff15d7` | aff15d7 |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.320 / +0.198 ns, boundary +2.213 / +0.135 ns, top +0.238 / +0.177 ns (setup / hold); fast `func`: hold tile +0.044 ns, boundary +0.033 ns, top +0.045 ns; `shift` met at both corners (top +0.303 / +0.197 ns slow, hold +0.046 ns fast) | `make flat-timing` in `clean-aff15d7` | aff15d7 |
| accumulate loop, each tile instance | at least 0 | setup +1.196 ns at slow and hold +0.352 ns at fast in each of the four instances, 1,024 loop endpoints each; tile clock pins 2.15 to 2.92 ns (slow) and 1.01 to 1.37 ns (fast) after the clock port; the report names the top's sign-off verdict (FAIL), so it is no hand-off figure (`runs/loop_report.rst`) | `make loop-report` in `clean-aff15d7` | aff15d7 |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | `rast_top_tb +test=workload` | 5cc22d7 |
| binning rate, slow trace in tile 511 | at least 90 | 99 | `rast_top_tb +test=slow` | 5cc22d7 |
| tile accept rate | 100 | 100 | `rast_tile_tb +test=workload` | 95271f1 |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels; top: lines 100%, branches 99.37%, 29 of 30 and 20 of 20 caught (survivor 6 remains, proven equivalent by `make formal`) | `runs/mutants.rst` | c8ef924 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 4 x 1,698 on `clk` and 71 on `reg_clk`; shift simulation passes on both final netlists (13 chains at the top) | `make scan-shift` in `clean-aff15d7` | aff15d7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no TopMetal2 line wider than 5 um on the top's GDS; keep-out and both floorplan checks pass on the final layouts | `make tm2-check`, `make final-floorplan` in `clean-c0fb34c` | c0fb34c |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock-pin check is above | | |
| cells | about 77,500 placed | top 39,439 at synthesis (38,613 before the register copies of `runs/rtl_freeze.rst`), tiles 4 x 13,743; the plan's estimate and the first count of 93,487 are in `runs/engine_count.rst` | `clean-c0fb34c` | c0fb34c |
| die | top about twice as wide as tall | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1) | `runs/rtl_freeze.rst` | e4a1d5f |

In the top's sign-off of the clean run `clean-aff15d7` every item passed in lock, design, size, structure, equivalence,
placement, crossings, grid, bench, electrical, parasitics, slack, corners, macros, exceptions, clocks, constrained,
sdc, LVS, routing, coverage, power (162.0 mW on the top's workload, each tile counted with the 15.0 mW of its own run),
rtl, gate simulation, IR drop, mutants and goals; antenna failed on one net and DRC was stopped by the machine. The
run's figures are in `runs/signoff.csv` (written by its `--record`).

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
* `make signoff` from a clean checkout (`clean-aff15d7`): both levels from RTL to GDS and through the whole sign-off;
  `rast_tile` passes, also with `--release`; every check of `rast_top` but its antenna check passes, among them
  setup and hold at every corner in both modes, the clock checks with the shift mode's port skew, slew, capacitance
  and fanout, LVS, routing and IR drop (its DRC run was stopped by the machine; run again alone on the same layout, DRC passed),
* the clock spread of the top: one tree for each channel between SRAM rows, latest register 0.482 ns after the mean
  at sign-off (`runs/top_closure.rst`),
* the project's own checks on the final layouts of the clean runs, the accumulate-loop report of each tile instance
  (`runs/loop_report.rst`, from earlier layouts) and the hand-off build with its read-back (`make handoff`),
* RTL freeze with both outlines, and the later changes with their reasons (`runs/rtl_freeze.rst`),
* the strict antenna deck with no marker on the top's GDS of `clean-2178064` (`clean-c0fb34c` had two gates just
  over, whose cause is in `runs/antenna_strict.rst`),
* a flow that repeats from a clean checkout: two builds of one commit give equal logs through the tile's flow and the
  top's flow and repair stage (`runs/top_closure.rst`, section "A flow that repeats"; `top-bd2` and `clean-aff15d7`
  again gave equal figures through the repair stage).

Open:

* one antenna net of the top (`signoff/pending`): the repair stage's antenna loop stopped after its third repair with
  `u_replay/net23751` over; the loop now repeats until none is over, which one more repair on a copy of that final
  database confirmed (`top-bd4`: 1 net before, 0 after), but no clean run has yet been made with it,
* the hand-off views and the accumulate-loop report from signed-off databases, and release 1.0: `make handoff` and
  `make loop-report` build from the files that the sign-off runs read and name each run's verdict, so that they can
  serve as hand-off figures only once the top passes; `signoff run --release` of the top was stopped after its
  antenna check failed (`runs/release.rst`); the integration notes still give the figures of earlier runs.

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
The clean run `clean-c0fb34c` took 3 h 42 min on this machine with `NUM_CORES=8`; `clean-aff15d7` took 3 h 53 min
(09:53 to 13:46 UTC; the top's sign-off started at 12:35), with other runs beside it.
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
