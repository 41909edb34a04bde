SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES ?= 8
FLOW_VARIANT ?= base
BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
PLATFORM := ihp-sg13g2
STAMP := $(CURDIR)/scripts/content_stamp
# The flow's own make judges its inputs by date, and a fresh checkout dates every source anew. It is
# told that the project's sources are old (-o), so that only the content stamps below clean a stage.
ORFS_SOURCES := $(foreach file,$(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/flow/sdc/*.sdc $(CURDIR)/flow/scripts/*.tcl \
                  $(CURDIR)/flow/*/config.mk),-o $(file))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(ORFS_SOURCES)

# Trial placements of the top use views of the placed tile; sign-off uses the finished one.
TILE_VIEW_SOURCE ?= 6_final

.PHONY: help
help:
	@echo "Levels tile and top, stages synth floorplan place cts route final eco, e.g. make tile-place."
	@echo "Also: tile-gpl, tile-abstract, tile-timing, top-timing, check-floorplan, early,"
	@echo "tile-signoff, top-signoff, signoff and ci."

# LEVELS
tile_design := rast_tile
top_design := rast_top

tile_synth_in := $(wildcard rtl/rast_pkg.sv rtl/rast_tile*.sv rtl/rast_clock_gate.sv) \
                 flow/sdc/rast_tile.sdc flow/rast_tile/config.mk flow/scripts/synth.tcl
tile_floorplan_in := $(addprefix flow/scripts/,tile_floorplan.tcl scan_replace.tcl make_tracks.tcl \
                     fastroute.tcl tile_pins.tcl tile_pdn.tcl)
top_synth_in := $(wildcard rtl/*.sv) flow/sdc/rast_top.sdc flow/rast_top/config.mk flow/scripts/synth.tcl
top_floorplan_in := $(addprefix flow/scripts/,top_floorplan.tcl scan_replace.tcl make_tracks.tcl \
                    fastroute.tcl top_macros.tcl top_pins.tcl top_pdn.tcl)
tile_place_in := $(addprefix flow/scripts/,scan_stitch.tcl check_global_place.tcl)
top_place_in := $(tile_place_in) $(addprefix flow/scripts/,top_place_guides.tcl top_global_place.tcl piece_channels.tcl top_rc.tcl data_slew.tcl)
tile_cts_in := flow/scripts/post_cts.tcl
top_cts_in := $(addprefix flow/scripts/,post_cts.tcl top_pre_cts.tcl top_post_cts.tcl sram_hold.tcl buffer_chains.tcl)
tile_route_in := flow/scripts/route_layers.tcl
tile_eco_script := flow/scripts/eco_hold.tcl
top_eco_script := flow/scripts/top_eco.tcl
# The top's antenna margin step runs after its repair stage, in a session of its own.
top_margin_script := flow/scripts/top_antenna_margin.tcl
top_eco_in := flow/scripts/sram_hold.tcl flow/scripts/eco_close.tcl $(top_margin_script) flow/scripts/antenna_margin.tcl
top_route_in := $(addprefix flow/scripts/,route_layers.tcl top_route.tcl top_grt_chains.tcl top_antennas.tcl buffer_chains.tcl data_slew.tcl)

# One rule set for each level. A stage whose own inputs changed in content is cleaned first, and the
# flow's make then rebuilds it and every stage after it.
define level_rules
$(1)_config := $(CURDIR)/flow/$($(1)_design)/config.mk
$(1)_results := $(FLOW_WORK)/results/$(PLATFORM)/$($(1)_design)/$(FLOW_VARIANT)
$(1)_stamps := $(BUILD)/$($(1)_design)/stamps/$(FLOW_VARIANT)
$(1)_orfs = $$(ORFS) DESIGN_CONFIG=$$($(1)_config)

.PHONY: $(1)-netlist $(1)-synth $(1)-floorplan $(1)-place $(1)-gpl $(1)-cts $(1)-route $(1)-final $(1)-eco
$(1)-netlist:
	@mkdir -p $(FLOW_WORK)
	$(STAMP) $$($(1)_stamps)/synth $$($(1)_synth_in)
	if [ $$($(1)_stamps)/synth -nt $$($(1)_results)/1_2_yosys.v ]; then $$($(1)_orfs) clean_synth; fi
	$$($(1)_orfs) $$($(1)_results)/1_2_yosys.v

$(1)-synth: $(1)-netlist $(1)-views-in
	$$($(1)_orfs) synth

$(1)-floorplan: $(1)-synth
	$(STAMP) $$($(1)_stamps)/floorplan $$($(1)_floorplan_in)
	if [ $$($(1)_stamps)/floorplan -nt $$($(1)_results)/2_floorplan.odb ]; then $$($(1)_orfs) clean_floorplan; fi
	$$($(1)_orfs) floorplan

$(1)-gpl: $(1)-floorplan
	$(STAMP) $$($(1)_stamps)/place $$($(1)_place_in)
	if [ $$($(1)_stamps)/place -nt $$($(1)_results)/3_3_place_gp.odb ]; then $$($(1)_orfs) clean_place; fi
	$$($(1)_orfs) $$($(1)_results)/3_3_place_gp.odb

$(1)-place: $(1)-gpl
	$$($(1)_orfs) place

$(1)-cts: $(1)-place
	$(STAMP) $$($(1)_stamps)/cts $$($(1)_cts_in)
	if [ $$($(1)_stamps)/cts -nt $$($(1)_results)/4_cts.odb ]; then $$($(1)_orfs) clean_cts; fi
	$$($(1)_orfs) cts

$(1)-route: $(1)-cts
	$(STAMP) $$($(1)_stamps)/route $$($(1)_route_in)
	if [ $$($(1)_stamps)/route -nt $$($(1)_results)/5_route.odb ]; then $$($(1)_orfs) clean_route; fi
	$$($(1)_orfs) route

# After a repair round the final database and GDS come from that round, and the flow's own final
# steps would only write the same GDS again with a newer date, which the top's flow reads as a change.
$(1)-final: $(1)-route
	if [ -f $$($(1)_results)/6_eco.done ] && [ $$($(1)_results)/6_eco.done -nt $$($(1)_results)/5_route.odb ]; then \
	  echo "$(1): final database from the repair stage"; \
	else \
	  $$($(1)_orfs) finish; \
	fi

# A repair round on the routed database, run again whenever routing or the script changes. It writes
# 6_1_fill.odb, and the flow's report and GDS steps then rebuild 6_final from it. A round that finds
# nothing to repair leaves 6_final as it is.
$(1)-eco: $(1)-final
	$(STAMP) $$($(1)_stamps)/eco $$($(1)_eco_script) $$($(1)_eco_in)
	if [ ! -f $$($(1)_results)/6_eco.done ] || [ $$($(1)_results)/5_route.odb -nt $$($(1)_results)/6_eco.done ] || \
	   [ $$($(1)_stamps)/eco -nt $$($(1)_results)/6_eco.done ]; then \
	  rm -f $$($(1)_results)/6_eco.written $$($(1)_results)/6_eco.unchanged; \
	  $$($(1)_orfs) RUN_SCRIPT=$(CURDIR)/$$($(1)_eco_script) RUN_LOG_NAME_STEM=6_eco run; \
	  test -f $$($(1)_results)/6_eco.written || test -f $$($(1)_results)/6_eco.unchanged; \
	  if [ -n "$$($(1)_margin_script)" ]; then \
	    $$($(1)_orfs) RUN_SCRIPT=$(CURDIR)/$$($(1)_margin_script) RUN_LOG_NAME_STEM=6_margin run; \
	  fi; \
	  if [ -f $$($(1)_results)/6_eco.written ]; then $$($(1)_orfs) do-6_report do-gds; fi; \
	  touch $$($(1)_results)/6_eco.done; \
	fi
endef

$(eval $(call level_rules,tile))
$(eval $(call level_rules,top))

.PHONY: tile-views-in top-views-in
tile-views-in:
top-views-in: tile-views

# TILE VIEWS
# Each corner's Liberty is written in an OpenROAD session of its own. With several corners loaded,
# the fast view would get the slow clock-to-output and hide hold misses at the top. The views are
# written again only when their inputs change in content, since the top's flow rebuilds every stage
# behind a newer view.
tile_views := $(BUILD)/rast_tile/views
# A routed tile is timed on sign-off's own extraction of it at each corner, read with sign-off's export
# of the layout, whose names the SPEF gives. The abstract then gets the antenna values of each pin from
# the same layout.
tile_view_extraction := $(tile_views)/extraction
tile_view_db := $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(tile_view_extraction)/layout/final.odb,$(tile_results)/$(TILE_VIEW_SOURCE).odb)
.PHONY: tile-views
tile-views: $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),tile-eco,tile-place)
	@mkdir -p $(tile_views)
	$(STAMP) $(tile_views)/inputs.stamp flow/scripts/write_views.tcl flow/sdc/rast_tile.sdc \
	  scripts/clock_tree_arcs.tcl scripts/antenna_lef.py signoff/rast_tile.toml \
	  $(tile_results)/$(TILE_VIEW_SOURCE).odb
	if [ ! -f $(tile_views)/rast_tile.lef ] || [ $(tile_views)/inputs.stamp -nt $(tile_views)/written ]; then \
	  rm -rf $(tile_views)/new && mkdir -p $(tile_views)/new; \
	  if [ "$(TILE_VIEW_SOURCE)" = 6_final ]; then \
	    signoff run signoff/rast_tile.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --only parasitics \
	      --out $(tile_view_extraction) > $(tile_views)/extraction.log 2>&1 || { tail -20 $(tile_views)/extraction.log; exit 1; }; \
	  fi; \
	  for corner in slow typ fast; do \
	    spef=; \
	    if [ "$(TILE_VIEW_SOURCE)" = 6_final ]; then \
	      spef=$$(ls $(tile_view_extraction)/parasitics/$$corner*.spef); \
	    fi; \
	    RAST_VIEW_DB=$(tile_view_db) RAST_VIEW_CORNER=$$corner RAST_VIEW_SPEF=$$spef \
	    RAST_VIEW_OUT=$(tile_views)/new RAST_SDC=$(CURDIR)/flow/sdc/rast_tile.sdc RAST_VIEWS=1 \
	    RAST_SCRIPTS=$(CURDIR)/scripts \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/write_views.tcl \
	      > $(tile_views)/write_views_$$corner.log 2>&1 || { tail -20 $(tile_views)/write_views_$$corner.log; exit 1; }; \
	    grep "^CLOCK ARCS\|^ARC " $(tile_views)/write_views_$$corner.log; \
	  done; \
	  RAST_ANTENNA_DB=$(tile_view_db) RAST_ANTENNA_LEF=$(tile_views)/new/rast_tile.abstract.lef \
	  RAST_ANTENNA_OUT=$(tile_views)/new/rast_tile.lef openroad -python -no_init -exit scripts/antenna_lef.py \
	    > $(tile_views)/antenna_lef.log 2>&1 || { tail -20 $(tile_views)/antenna_lef.log; exit 1; }; \
	  grep "^ANTENNA VALUES WRITTEN" $(tile_views)/antenna_lef.log; \
	  rm -f $(tile_views)/new/rast_tile.abstract.lef; \
	  for view in $(tile_views)/new/*; do \
	    cmp -s $$view $(tile_views)/$$(basename $$view) || mv -f $$view $(tile_views)/; \
	  done; \
	  rm -rf $(tile_views)/new; touch $(tile_views)/written; \
	fi
	ls -l $(tile_views)

# TIMING REPORTS
# One corner and mode of a stage's database, for example make tile-timing STAGE=3_place MODE=func.
STAGE ?= 3_place
MODE ?= func
CORNER ?= slow
.PHONY: tile-timing top-timing
tile-timing top-timing: %-timing:
	@mkdir -p $(BUILD)/$($*_design)/reports
	RAST_REPORT_DB=$($*_results)/$(STAGE).odb RAST_REPORT_CORNER=$(CORNER) RAST_MODE=$(MODE) \
	RAST_REPORT_VIEWS=$(tile_views) RAST_SDC=$(CURDIR)/flow/sdc/$($*_design).sdc \
	openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/report_timing.tcl \
	  > $(BUILD)/$($*_design)/reports/timing_$(STAGE)_$(MODE)_$(CORNER).rpt 2>&1
	grep -A2 "^MODE\|^worst slack\|^tns" $(BUILD)/$($*_design)/reports/timing_$(STAGE)_$(MODE)_$(CORNER).rpt

# CHECKS
.PHONY: check-floorplan early signoff tile-abstract tile-signoff top-signoff
# The tile is checked on its latest placement (global at least); the top on its settings, and also on
# a placed database once TOP_CHECK_STAGE names one (for example 3_place).
TOP_CHECK_STAGE ?=
check-floorplan:
	db=$$(ls -t $(tile_results)/3_place.odb $(tile_results)/3_3_place_gp.odb 2>/dev/null | head -1 || true); \
	test -n "$$db" || { echo "FLOORPLAN CHECK FAILED: tile has no placed database"; exit 1; }; \
	RAST_CHECK_LEVEL=tile RAST_CHECK_CONFIG=$(tile_config) RAST_CHECK_DB=$$db \
	openroad -no_init -exit scripts/check_floorplan.tcl
	RAST_CHECK_LEVEL=top RAST_CHECK_CONFIG=$(top_config) \
	RAST_CHECK_DB=$(if $(TOP_CHECK_STAGE),$(top_results)/$(TOP_CHECK_STAGE).odb) \
	openroad -no_init -exit scripts/check_floorplan.tcl

early: tile-gpl top-netlist
	signoff run signoff/rast_tile.toml --early $(tile_results)/3_3_place_gp.odb
	signoff run signoff/rast_top.toml --early $(top_results)/1_2_yosys.v

tile-abstract: tile-views

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
tile_signoff_out := $(BUILD)/signoff/rast_tile-$(FLOW_VARIANT)
top_signoff_out := $(BUILD)/signoff/rast_top-$(FLOW_VARIANT)

tile-signoff: tile-eco
	signoff run signoff/rast_tile.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(tile_signoff_out)

# LAST ECO OF THE TOP
# After the repair stage and its antenna margin step, on a copy of the database that they left
# (6_2_last_in.odb, taken again whenever the repair stage has run anew): clock nets over the clock-pin
# slew bound are split, and gates near the antenna limit that the margin step passes get diodes
# (flow/scripts/top_last_eco.tcl). The tile's metal behind each input comes from its routed database
# (scripts/tile_input_metal.py). The flow's report and GDS steps then rebuild 6_final.
top_last_script := flow/scripts/top_last_eco.tcl
top_last_in := $(top_last_script) flow/scripts/antenna_margin.tcl flow/scripts/eco_close.tcl \
               flow/scripts/route_layers.tcl scripts/tile_input_metal.py
.PHONY: top-last-eco
top-last-eco: top-eco tile-eco
	$(STAMP) $(top_stamps)/last $(top_last_in) $(tile_views)/rast_tile.lef
	if [ ! -f $(top_results)/6_last.done ] || [ $(top_results)/6_eco.done -nt $(top_results)/6_last.done ] || \
	   [ $(top_stamps)/last -nt $(top_results)/6_last.done ]; then \
	  rm -f $(top_results)/6_last.done; \
	  if [ ! -f $(top_results)/6_2_last_in.odb ] || [ $(top_results)/6_eco.done -nt $(top_results)/6_2_last_in.odb ]; then \
	    source=6_final; if [ -f $(top_results)/6_eco.written ]; then source=6_1_fill; fi; \
	    cp $(top_results)/$$source.sdc $(top_results)/6_2_last_in.sdc; \
	    cp $(top_results)/$$source.odb $(top_results)/6_2_last_in.odb.part; \
	    mv $(top_results)/6_2_last_in.odb.part $(top_results)/6_2_last_in.odb; \
	  fi; \
	  RAST_TILE_DB=$(tile_results)/6_final.odb RAST_TILE_LEF=$(tile_views)/rast_tile.lef \
	  RAST_TILE_OUT=$(top_results)/6_last_tile_inputs.tsv \
	    openroad -python -no_init -exit scripts/tile_input_metal.py > $(top_results)/6_last_tile_inputs.log 2>&1 || \
	    { tail -5 $(top_results)/6_last_tile_inputs.log; exit 1; }; \
	  grep "^TILE INPUT METAL" $(top_results)/6_last_tile_inputs.log; \
	  for step in select mend judge; do \
	    RAST_TILE_INPUT_METAL=$(top_results)/6_last_tile_inputs.tsv RAST_LAST_STEP=$$step \
	      $(top_orfs) RUN_SCRIPT=$(CURDIR)/$(top_last_script) RUN_LOG_NAME_STEM=6_last_$$step run; \
	  done; \
	  $(top_orfs) do-6_report do-gds; \
	  touch $(top_results)/6_last.done; \
	fi

# Sign-off and the own checks read the top after its last ECO.
TOP_DONE ?= top-last-eco

top-signoff: $(TOP_DONE)
	signoff run signoff/rast_top.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(top_signoff_out)

# Every level and every own check runs even when an earlier one fails, and the target fails at the end.
# Once the tile's views are written, the tile's sign-off runs beside the top's flow, which needs only
# the views; the own checks of the final layouts run beside the top's sign-off, and flat timing and
# the accumulate-loop report, which read sign-off's parasitics, after it. Each output follows when its
# run has ended.
signoff:
	status=0; \
	$(MAKE) tile-views || status=1; \
	$(MAKE) tile-signoff > $(BUILD)/tile-signoff.log 2>&1 & tile=$$!; \
	$(MAKE) $(TOP_DONE) || status=1; \
	wait $$tile || status=1; \
	cat $(BUILD)/tile-signoff.log; \
	$(MAKE) -k layout-checks > $(BUILD)/layout-checks.log 2>&1 & checks=$$!; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) -k flat-timing loop-report || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/layout-checks.log; \
	exit $$status

# OWN CHECKS ON THE FINAL LAYOUTS
.PHONY: own-checks layout-checks scan-shift flat-timing tm2-check antenna-check final-floorplan
own-checks: layout-checks flat-timing
layout-checks: scan-shift tm2-check antenna-check final-floorplan xcheck formal

tile_logs := $(FLOW_WORK)/logs/$(PLATFORM)/rast_tile/$(FLOW_VARIANT)
top_logs := $(FLOW_WORK)/logs/$(PLATFORM)/rast_top/$(FLOW_VARIANT)
scan-shift: tile-eco $(TOP_DONE)
	python3 scripts/scan_shift/run.py --top rast_tile --netlist $(tile_results)/6_final.v \
	  --log $(tile_logs)/3_1_place_gp_skip_io.log --work $(BUILD)/scan_shift/tile
	python3 scripts/scan_shift/run.py --top rast_top --netlist $(top_results)/6_final.v \
	  --log $(top_logs)/3_1_place_gp_skip_io.log \
	  --block rast_tile:$(tile_results)/6_final.v:$(tile_logs)/3_1_place_gp_skip_io.log \
	  --work $(BUILD)/scan_shift/top

# Flat timing reads the netlists and parasitics that sign-off wrote for both levels.
flat-timing:
	for corner in slow fast; do \
	  for mode in func shift; do \
	    RAST_FLAT_TILE_RUN=$(tile_signoff_out) RAST_FLAT_TOP_RUN=$(top_signoff_out) \
	    scripts/flat_timing.sh $$corner $$mode || exit 1; \
	  done; \
	done

tm2-check: $(TOP_DONE)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(top_results)/6_final.gds

antenna-check: $(TOP_DONE)
	scripts/antenna_strict.sh $(top_results)/6_final.gds rast_top $(BUILD)/rast_top/antenna

# The tile's utilization is judged on the placed database of the same run, as at placement in CI, and
# the final figure is printed beside it.
final-floorplan: tile-eco $(TOP_DONE)
	RAST_CHECK_LEVEL=tile RAST_CHECK_CONFIG=$(tile_config) RAST_CHECK_DB=$(tile_results)/6_final.odb \
	RAST_CHECK_PLACED_DB=$(tile_results)/3_place.odb \
	openroad -no_init -exit scripts/check_floorplan.tcl
	RAST_CHECK_LEVEL=top RAST_CHECK_CONFIG=$(top_config) RAST_CHECK_DB=$(top_results)/6_final.odb \
	openroad -no_init -exit scripts/check_floorplan.tcl
	$(PYTHON_EXE) scripts/check_keepout.py $(top_results)/6_final.gds 200 200

# FOUR-STATE RESET CHECK
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh

# PROPERTIES OF THE REPLAY
# Proves the scanner's load invariant and the piece-read wait bound, and fails unless the deliberately
# wrong property of tests/cases fails.
.PHONY: formal
formal:
	sby -f -j 4 --prefix $(BUILD)/formal/replay formal/replay.sby

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	signoff run signoff/rast_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/ci/rast_tile
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/ci/rast_top
	$(MAKE) tile-gpl
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) formal

include mk/handoff.mk
