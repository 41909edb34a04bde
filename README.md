# Flageolet-RAST

Flageolet-RAST is the tile-binned vector rasterizer of an oscilloscope's acquisition and display ASIC. It joins the XY
sample stream into segments, cuts them into pieces of at most one pixel per axis, bins the pieces into a linked list
per 8 x 8 tile, and lets four hardened coverage tiles (`rast_tile`) accumulate exact line coverage. A merge pass decays
the 256 x 128 persistence image and adds the new coverage, and the display controller reads the image between merges.
The block is `rast_top` on IHP SG13G2 at 115 MHz, with fourteen SRAMs and `NUM_ENGINES` = 4 copies of the tile.

![Routed rast_top, run run-bb53fc5](runs/rast_top_bb53fc5_routed.png)

The picture is the signed-off repaired top of `run-bb53fc5` after its repair stage, antenna margin step and last ECO (written with `scripts/layout_picture.tcl`):
head and piece SRAMs on the west, the four tiles in the middle column, the image banks on the east; the thin dark bands
between SRAMs back to back are the placement blockages of their gaps. Earlier tops are in `runs/` (`rast_top_*_routed.png`).

**Releases** (recorded here and in [doc/release_notes.rst](doc/release_notes.rst); the repository holds no tags):

| release | commit | clean run | sign-off (tile, top) | with `--release` | hand-off | listed misses |
|---|---|---|---|---|---|---|
| 1.0 | 2fd905a (design inputs of a98213b) | `clean-a98213b` | SIGNOFF PASS (28 checks), SIGNOFF PASS (30 checks) | SIGNOFF PASS (29), SIGNOFF PASS (31), `runs/release.rst` | `handoff-a98213b` | strict antenna deck: 10 markers at the tied-off SRAM input `A_BIST_DIN[53]`, whose tie cell stood 138 um away (cleared since by the tie-cell step of f1cd8e5) |

Release 1.1 has not been cut. Its views carry measured clock-tree arcs and the antenna values of every pin
(`runs/views_arcs_antenna.rst`); its first clean run `clean-c625ee6` missed the top's sign-off in `shift`. Its second,
`clean-97f50e7` (one build folder from empty, `make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`, `runs/release.rst`),
gave `rast_tile` SIGNOFF PASS (28 checks; 29 with `--release`) and repeated `run-bb53fc5`'s top stage by stage through
the last ECO (same placement and routing hashes, same repair, margin and last-ECO lines, and a final DEF and netlist
equal to `run-bb53fc5`'s); its top sign-off had passed 23 checks, none failed, when the build was stopped
before the verdict (DRC, IR drop, routing, gate-level simulation and mutants still running).

**Repaired top, signed off (run `run-bb53fc5`, commit bb53fc5).** Three RTL faults of the top are mended (READ_WINDOW
is held from the cycle a merge becomes due; STATUS no longer reads IDLE in the cycle of a close; a flush's close
absorbs a request in its own cycle), each with a bench case that fails on the RTL before and passes after, and the
flow's own mode bounds `scan_en` to every endpoint as sign-off's `shift` does (3b7f0da; `runs/rtl_freeze.rst`,
`runs/top_closure.rst`, section "Repaired top"). The tile is unchanged. One build folder made the layout in steps:
a checkout of 3b7f0da with an empty `build/` (the tile with `NUM_CORES=8`, the top with 10) ran to the end of the
top's repair stage (`run-3b7f0da`); the antenna margin step stopped there on a gate with a diode beside it and was run
again with the guard of 2262e96 (`run-2262e96`); that layout failed sign-off on clock-pin slew (223.1 ps at typical
on one detoured leaf net in `u_merge`) and its strict antenna deck marked two gates. The last ECO stage of bb53fc5
(`make top-last-eco`, `flow/scripts/top_last_eco.tcl`) split that clock net with two `sg13g2_buf_8` and put five
diodes at the two marked gates and one more near the limit (three rounds, no antenna violation, no routing
violation), with +0.170 / +0.038 ns of setup / hold on its own extraction after it (+0.171 / +0.038 ns before).
Every stage's inputs in that folder are those of bb53fc5, so the layout is the one that `make` builds from bb53fc5
with these thread counts; it was not rebuilt in one `make` from an empty folder. On it: `rast_tile` SIGNOFF PASS
(28 checks, 06:46 UTC, figures identical to `clean-ba585ad`), `rast_top` SIGNOFF PASS (30 checks; not applicable:
frozen, rebuilt, faults, record; 17:46 to 19:05 UTC, `make top-signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`), and
every own check of the final layouts passed (strict antenna deck: no marker; TopMetal2 spacing, both floorplan
checks, keep-out, scan shift on both final netlists, four-state reset check, SBY proofs) except flat timing in
`shift` at slow, which reads -0.091 ns at 23 endpoints (see Open). The top's rows and the hand-off row below come from this
run; the tile's rows from `clean-ba585ad`, whose tile layout this build repeats.

**Latest clean run that signed off both levels.** One `make signoff` from a clean checkout of commit ba585ad (run
`clean-ba585ad`: a fresh clone, empty `build/`, `NUM_CORES=12`, 03:17 to 08:15 UTC, 4 h 58 min) gave SIGNOFF PASS
for `rast_tile` (28 checks) and for `rast_top` (30 checks) on the RTL before the three repairs, and every one of the
project's own checks passed on its final layouts, the strict antenna deck (`make antenna-check`) included. Its views
were written by the flow before release 1.1's changes, with the clock-tree arcs and the missing antenna values that
1.1 corrects.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the release notes in
[doc/release_notes.rst](doc/release_notes.rst). Each figure below names its run and commit; `runs/runs.csv` lists
every run.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off of `rast_tile` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (the same figures in `run-3b7f0da`, the tile of `run-bb53fc5`); with `--release`: SIGNOFF PASS (29 checks) in `clean-a98213b` | `clean-ba585ad` | ba585ad |
| sign-off of `rast_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks (not applicable: frozen, rebuilt, faults, record); `clean-ba585ad` too, on the RTL before the repairs; with `--release`: SIGNOFF PASS (31 checks) in `clean-a98213b` | `run-bb53fc5` | bb53fc5 |
| tile setup, 8.70 ns | at least 0 in `func` and `shift`, slow corner with 5% OCV | +0.272 ns (`func`), +0.478 ns (`shift`); typical +1.014 ns, fast +1.311 ns | `clean-ba585ad` | ba585ad |
| tile hold | at least 0 at every corner | +0.044 ns at fast, +0.110 ns typical, +0.177 ns slow | `clean-ba585ad` | ba585ad |
| tile DRC, LVS, antennas | none | DRC and LVS pass, 0 antenna violations; strict antenna deck 0 markers (`tile-r2`) | `clean-ba585ad`; strict deck: `scripts/antenna_strict.sh` | ba585ad, 19c8870 |
| tile static IR drop | at most 1.5% | VDD 0.08% (0.91 mV), VSS 0.05% (0.58 mV), fed at its Metal5 pins | `clean-ba585ad` | ba585ad |
| tile power | (recorded) | 15.0 mW on the tile workload | `clean-ba585ad` | ba585ad |
| tile utilization | 58% at placement | 60.3% of the free core after detailed placement; 65.5% on the final layout (printed, not judged) | `make final-floorplan` in `clean-ba585ad`, `runs/tile_utilization.rst` | ba585ad |
| top setup, 8.70 ns | at least 0 in `func` and `shift` at every corner | `func`: +0.599 ns slow, +2.551 ns typical, +2.941 ns fast; `shift`: +0.122, +3.724, +5.752 ns (`scan_en` to the `reg_clk` flops binds at slow) | `run-bb53fc5` | bb53fc5 |
| top hold | at least 0 at every corner | `func`: +0.167 ns slow, +0.094 ns typical, +0.038 ns fast; `shift`: +0.196, +0.101, +0.046 ns | `run-bb53fc5` | bb53fc5 |
| top slew, capacitance and fanout | Liberty's and the SDC's limits | every item met at every corner (19 of 19) | `run-bb53fc5` | bb53fc5 |
| top clock-pin slew and port skew | at most 150 ps at typical; port registers within 3% of the period (with macros) of the mean | 79.5 ps (223.1 ps before the last ECO, `run-2262e96`); port skew 0.242 ns at slow in `func` (at most 0.5, 126 port registers; latest `u_readout/rd_rsp_data[19]`) and 0.581 ns in `shift` (at most 0.6, 6,808 port registers) | `run-bb53fc5` | bb53fc5 |
| top DRC, LVS, antennas | none | DRC pass (862 KLayout rules, density not checked), LVS clean (345,039 instances, 60,981 nets, 226 ports), 0 nets over an antenna rule; strict antenna deck: no marker (`make antenna-check`; 22 markers on two gates before the last ECO) | `run-bb53fc5` | bb53fc5 |
| top global and detailed route | no overflow, no violations | global route 0 overflow (16.90% of derated resources); every detailed route ended with 0 violations, the antenna margin step's and the last ECO's too; sign-off's routing check passes (0 opens, 0 shorts) | `run-bb53fc5` | bb53fc5 |
| top static IR drop | at most 1.5% | VDD 0.50% (5.94 mV), VSS 0.35% (4.23 mV), fed at both ends of each TopMetal1 strap | `run-bb53fc5` | bb53fc5 |
| top power | (recorded) | 160.9 mW on the top's workload, each tile counted with the 15.0 mW of its own run | `run-bb53fc5` | bb53fc5 |
| flat timing, tiles as gates | at least 0 | slow `func`: tile +0.319 / +0.198 ns, boundary +2.517 / +0.183 ns, top +0.599 / +0.167 ns (setup / hold); fast `func`: hold tile +0.044 ns, boundary +0.070 ns, top +0.025 ns; `shift`: **missed at slow, top setup -0.091 ns at 23 endpoints** (`scan_en` to `reg_clk` flops, see Open), hold +0.178 ns slow and +0.025 ns fast | `make flat-timing` on `run-bb53fc5` | bb53fc5 |
| accumulate loop, each tile instance | at least 0 | setup +1.196 ns at slow and hold +0.352 ns at fast in each of the four instances, 1,024 loop endpoints each; tile clock pins 2.42 to 3.07 ns (slow) and 1.15 to 1.46 ns (fast) after the clock port | `make loop-report` on `run-bb53fc5` | bb53fc5 |
| hand-off views | every view read back; the top's ports within their budgets on its own Liberty | `make handoff`: HANDOFF CHECK PASSED; 212 ports in `func` and 213 in `shift` within their budgets at slow and fast; the integration notes take their figures from the release's `handoff-a98213b` (`runs/loop_report.rst`) | `handoff-bb53fc5` (`make handoff NUM_CORES=4` in the build of `run-bb53fc5`, after its sign-off, 19:13 to 19:22 UTC); the same in `handoff-ba585ad` | bb53fc5 |
| binning rate, full-screen trace | at least 90 entries per 100 cycles | 98 | sign-off's bench in `clean-ba585ad` | ba585ad |
| binning rate, slow trace in tile 511 | at least 90 | 99 | sign-off's bench in `clean-ba585ad` | ba585ad |
| tile accept rate | 100 | 100 | sign-off's bench in `clean-ba585ad` | ba585ad |
| coverage, mutants | 90% of lines and branches, mutant bars | pass on both levels; top: lines 100%, branches 99.37%, 29 of 30 and 20 of 20 caught (survivor 6 remains, proven equivalent by `make formal`) | `run-bb53fc5`, `runs/mutants.rst` | bb53fc5 |
| scan chains | at most 2,000 flops | tile 2 x 1,667; top 4 x 1,698 on `clk` and 71 on `reg_clk`; shift simulation passes on both final netlists (2 chains in the tile, 13 at the top) | `make scan-shift` on `run-bb53fc5` | bb53fc5 |
| TopMetal2 spacing (TM2.bR), keep-out, floorplan | 5 um beside lines wider than 5 um; no shape in the monitor's keep-out | no TopMetal2 line wider than 5 um; no Metal1 to Metal5 shape in the keep-out; both floorplan and scan checks pass on the final layouts; four-state reset check and SBY proofs pass | `make tm2-check final-floorplan scan-shift xcheck formal` on `run-bb53fc5` | bb53fc5 |
| clock-path slew in the SDC | measured if the SDC limits it | the SDC sets no clock-path limit, so no own measurement; sign-off's clock-pin check is above | | |
| cells | about 77,500 placed | top 39,479 at synthesis, tiles 4 x 13,743; the plan's estimate and the first count of 93,487 are in `runs/engine_count.rst` | `run-bb53fc5` | bb53fc5 |
| die | top about twice as wide as tall; outline goals | tile 1,246.08 x 476.28 um; top 4,196.16 x 2,196.18 um (1.91 to 1), 9,215,523 um2 within the goal of 9,210,000 to 9,221,000 um2 | `clean-ba585ad` | ba585ad |

`runs/signoff.csv` holds the figures that the sign-off runs recorded (`--record`): the tile's from `clean-ba585ad`, the top's from `run-bb53fc5`.

## Status

Closed:

* specification, interface, review table, integration notes and release notes,
* bit-exact reference model (`tb/rast_model_pkg.sv`) and the full RTL at size, one module per file, `NUM_ENGINES` = 4,
* tile and top benches with every review finding covered, coverage and the mutant draw passing on both levels; the
  piece-read arbitration is stated with its wait bound, checked in the top bench and proven with SBY, and the
  scanner's load invariant behind survivor 6 is proven (`make formal`, `runs/mutants.rst`),
* constraints for the `func` and `shift` modes of both levels, `scan_en` free in `shift`, and sign-off configurations
  with the locked limits, outline goals included,
* `rast_tile` and `rast_top` from RTL to GDS and SIGNOFF PASS on both from one clean `make signoff` (`clean-ba585ad`,
  before it `clean-f1cd8e5` and `clean-a98213b`, the release 1.0, with `--release` verdicts in `runs/release.rst`),
* the repaired top (the three RTL faults and the flow's `scan_en` bound of 3b7f0da): SIGNOFF PASS of `rast_top` and
  `rast_tile` on one layout, `run-bb53fc5`, built in steps in one build folder with the stages of bb53fc5,
* the top's closure: the clock tree in one region per channel between SRAM rows (port skew 0.417 ns), each macro pin's
  tie cell beside its pin, the repair stage on its own extraction (three rounds) and its antenna loop, which repeats
  until no net is over, the antenna margin step after it, and the last ECO (`make top-last-eco`: clock nets over the
  clock-pin slew bound split, diodes at gates near the antenna limit that the margin step passes, the tiles' own metal
  behind their inputs counted) (`runs/top_closure.rst`, `runs/antenna_strict.rst`),
* the hand-off views, their read-back and the accumulate-loop report from the signed-off databases (`make handoff`,
  `runs/loop_report.rst`),
* clock-tree arcs of every clock pin in the Liberty views of both levels measured from the routed layout on
  sign-off's extraction (earliest and latest arrival at the registers, SRAM clock pins and, at the top, the tiles'
  registers through the tile's arcs), the tile's views written from sign-off's extraction of each corner, and each
  pin's antenna values in both abstracts, all read back by the hand-off check (parts `arcs` and `antenna`); tried on
  `clean-c625ee6`'s tile views and abstract and on its top's `func` slow view and abstract, where each read back and
  failed on a copy with one arc 20 ps off or one gate area 0.5 um2 larger (`runs/views_arcs_antenna.rst`); the four
  cases are in `tests/cases/handoff_damaged_views.py`, which has not run on a whole hand-off yet,
* every one of the project's own checks on the final layouts of the clean run, the strict antenna deck included (no
  marker on `clean-ba585ad`'s GDS, where `clean-f1cd8e5` had 8 on one gate),
* RTL freeze with both outlines, and the later changes with their reasons (`runs/rtl_freeze.rst`),
* a flow that repeats from a clean checkout: builds of one commit give equal logs and figures through the tile's flow
  and the top's flow and repair stage (`clean-a98213b` equals the variant `top-bd2` line for line up to the repair
  stage's antenna loop, `clean-f1cd8e5` equals `top-tie1` through its second repair round, and the repair-stage log of
  `clean-ba585ad` equals that of `clean-f1cd8e5` line for line, times aside).

Open:

* Flat timing of `run-bb53fc5` (`make flat-timing`) misses in `shift` at slow: top setup -0.091 ns at 23 endpoints,
  `scan_en` to `u_reg_port` flops on `reg_clk`, where sign-off's `shift` reads +0.122 ns on the same paths. The SDC
  counts the port budget from the register nearest the mean `clk` arrival (`at_mean_arrival`); in the flat session
  the tiles' own registers count among them, and the reference is a flop inside `g_tile[2]` at 4.297 ns, where
  sign-off's is `u_merge/lit[45]` at 4.084 ns. The path itself is the same in both. Not mended: it needs another
  repair of the `scan_en` net to the `reg_clk` flops and another sign-off.
* `run-bb53fc5` was built in steps (the margin step run again by hand after 2262e96, the last ECO added after the
  sign-off failure). The clean run `clean-97f50e7` rebuilt the same top from an empty folder up to the last ECO; the
  top's sign-off of that build, its own checks and the release runs are still to run. Since bb53fc5 the
  design inputs changed only in the repair stage's and the margin step's branches for "nothing to repair", which
  ended in a top-level `return` that OpenROAD rejects and now skip the rest of the script (97f50e7); neither branch
  is taken on this design, and each was run once with its counts forced (`runs/top_closure.rst`).
* One gate stays at 95.5% of the plain antenna limit after the last ECO gave it three diodes, each joined by the
  router above its Metal2 piece (`u_merge/g_pair[0].decayed[48]$_DFF_P_/SCD`); the strict deck passes it.
* Release 1.1 is not cut: it needs the top's sign-off of `clean-97f50e7`, the top's `--release` run (after it, since
  two top sign-offs do not fit in memory) and the hand-off of that build. `--record` and `--release` cannot share a
  run, so the release bars always take runs of their own.
* The tile's abstract that the top's flow and sign-off read carries no partial metal area, so the top's
  `check_antennas` does not see the tile's wiring behind its inputs; the last ECO adds it from the tile's database
  (`scripts/tile_input_metal.py`). The hand-off abstracts of both levels carry `ANTENNAPARTIALMETALAREA` and
  `ANTENNAPARTIALCUTAREA` on every pin (44b0cd6, `runs/views_arcs_antenna.rst`), but OpenROAD's `check_antennas`
  ignores them, so a chip built with OpenROAD still does not see the block's metal.
* The integration and release notes carry the figures of release 1.0 (`clean-a98213b`, `handoff-a98213b`); its views
  have the faulty clock-tree arcs and no antenna values.

`signoff/pending` is empty.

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
read the top after its last ECO, which follows the repair stage (`make top-eco`, rounds of `flow/scripts/top_eco.tcl` with the procedures of
`flow/scripts/eco_close.tcl`, at most `RAST_ECO_ROUNDS`, default 3 since f1cd8e5; 2 in `clean-a98213b`), which starts from the flow's routed top, then the antenna margin step (`flow/scripts/top_antenna_margin.tcl`, since
725381f), and then the last ECO (`make top-last-eco`, `flow/scripts/top_last_eco.tcl`, since bb53fc5), which runs
in three sessions (select, mend, judge) on a copy of the database that the margin step leaves.
The clean run `clean-c625ee6` had its final top 2 h 51 min after its start with `NUM_CORES=12` (17:44 to 20:35 UTC:
tile views at 18:08, the top's routing done at 18:51, repair stage 18:59 to 19:56 at about 17 minutes a round, antenna
margin step to 20:25); its top's sign-off then ran from 20:36 until the memory limit stopped it at about 21:02.
The clean run `clean-ba585ad` took 4 h 58 min with `NUM_CORES=12` (03:17 to 08:15 UTC, with a five-check sign-off run
of a trial layout and a CI run beside it; routing done at 04:40, repair stage to 06:17, antenna margin step 06:17 to 06:43, the top's
sign-off 06:55 to 08:08, its DRC check 4,381 s of it); `clean-f1cd8e5` took 3 h 43 min on this machine with `NUM_CORES=12` (21:10 to 00:53 UTC; the top's sign-off ran from 23:41 to 00:46, its DRC check 3,868 s of it); `clean-a98213b` took 3 h 59 min with `NUM_CORES=8` (15:17 to 19:16 UTC, with a development run of the top and the tile's release run beside it; the top's sign-off ran from 18:08 to 19:09, its DRC check 3,669 s of it); `clean-aff15d7` took 3 h 53 min.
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
