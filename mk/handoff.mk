# HAND-OFF
# The views of both levels come from the final databases and from the sign-off runs that read them.
# Nothing is copied or written until both runs are shown to have read the databases, GDS and tile
# views as they are now.
handoff_dir := $(BUILD)/handoff
handoff_logs := $(handoff_dir)/logs
handoff_top := $(handoff_dir)/rast_top
handoff_tile := $(handoff_dir)/rast_tile
handoff_signed := $(handoff_logs)/signed_off.txt
handoff_modes := func shift
handoff_corners := slow fast
handoff_extraction_slow := slow_1p08V_125C
handoff_extraction_fast := fast_1p32V_m40C
handoff_tile_views := $(addprefix $(tile_views)/,rast_tile.lef rast_tile_slow.lib rast_tile_typ.lib rast_tile_fast.lib)
handoff_mode_corners := $(foreach mode,$(handoff_modes),$(addprefix $(mode)_,$(handoff_corners)))

# The SDC that the top's constraints and views are written from. It must be the one that the top's
# sign-off run read, which a copy can stand in for while the committed file is being changed.
HANDOFF_TOP_SDC ?= flow/sdc/rast_top.sdc

handoff_top_files := $(addprefix $(handoff_top)/,rast_top.gds rast_top.lef rast_top.v rast_top.pg.v \
  $(foreach corner,$(handoff_corners),rast_top_$(corner).spef) rast_top_clocks.tsv \
  $(foreach view,$(handoff_mode_corners),rast_top_$(view).sdc rast_top_$(view).lib))
handoff_tile_files := $(addprefix $(handoff_tile)/,rast_tile.gds rast_tile.lef rast_tile.v rast_tile.pg.v \
  $(foreach corner,$(handoff_corners),rast_tile_$(corner).spef) rast_tile_slow.lib rast_tile_typ.lib rast_tile_fast.lib)

.PHONY: handoff handoff-check loop-report
own-checks: loop-report

# PROVENANCE
# A change of FLOW_VARIANT makes every view again.
$(handoff_logs)/variant: handoff-force
	@mkdir -p $(@D)
	@echo $(FLOW_VARIANT) | cmp -s - $@ || echo $(FLOW_VARIANT) > $@
handoff-force:

$(handoff_signed): $(handoff_logs)/variant scripts/handoff/signed_off.py $(top_signoff_out)/report.json \
  $(tile_signoff_out)/report.json $(top_results)/6_final.odb $(top_results)/6_final.gds \
  $(tile_results)/6_final.odb $(tile_results)/6_final.gds $(handoff_tile_views) $(HANDOFF_TOP_SDC)
	python3 scripts/handoff/signed_off.py $(top_signoff_out) $(top_results)/6_final.odb $(top_results)/6_final.gds \
	  $(tile_results)/6_final.gds $(handoff_tile_views) $(HANDOFF_TOP_SDC)=flow/sdc/rast_top.sdc | tee $@.tmp
	python3 scripts/handoff/signed_off.py $(tile_signoff_out) $(tile_results)/6_final.odb \
	  $(tile_results)/6_final.gds | tee -a $@.tmp
	mv $@.tmp $@

# COPIES
define handoff_copy
$(1): $(2) $(handoff_signed)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
$(eval $(call handoff_copy,$(handoff_top)/rast_top.gds,$(top_results)/6_final.gds))
$(eval $(call handoff_copy,$(handoff_top)/rast_top.v,$(top_signoff_out)/layout/final.v))
$(eval $(call handoff_copy,$(handoff_top)/rast_top.pg.v,$(top_signoff_out)/layout/final.pg.v))
$(eval $(call handoff_copy,$(handoff_tile)/rast_tile.gds,$(tile_results)/6_final.gds))
$(eval $(call handoff_copy,$(handoff_tile)/rast_tile.v,$(tile_signoff_out)/layout/final.v))
$(eval $(call handoff_copy,$(handoff_tile)/rast_tile.pg.v,$(tile_signoff_out)/layout/final.pg.v))
$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_copy,$(handoff_top)/rast_top_$(corner).spef,$(top_signoff_out)/parasitics/$(handoff_extraction_$(corner)).spef)) \
  $(eval $(call handoff_copy,$(handoff_tile)/rast_tile_$(corner).spef,$(tile_signoff_out)/parasitics/$(handoff_extraction_$(corner)).spef)))

# The tile's timing views are the ones the top was built and signed off with. Its abstract is the one
# the top was built with, plus the partial metal and cut areas behind each pin from the tile's layout.
$(foreach view,$(filter-out %.lef,$(handoff_tile_views)),$(eval $(call handoff_copy,$(handoff_tile)/$(notdir $(view)),$(view))))

$(handoff_tile)/rast_tile.lef: $(tile_views)/rast_tile.lef $(tile_results)/6_final.odb scripts/handoff/antenna_partial.py \
  $(handoff_signed)
	@mkdir -p $(@D)
	RAST_ANTENNA_DB=$(tile_results)/6_final.odb RAST_ANTENNA_LEF=$< RAST_ANTENNA_OUT=$@.tmp \
	openroad -python -no_init -exit scripts/handoff/antenna_partial.py \
	  > $(handoff_logs)/rast_tile_partial.log 2>&1 || { tail -20 $(handoff_logs)/rast_tile_partial.log; exit 1; }
	grep "^ANTENNA PARTIAL AREAS WRITTEN" $(handoff_logs)/rast_tile_partial.log
	mv $@.tmp $@

# TOP VIEWS
# Each mode and corner is an OpenROAD session of its own, on the layout and SPEF that sign-off timed.
handoff_views = RAST_HANDOFF_RUN=$(top_signoff_out) RAST_HANDOFF_WORK=$(handoff_logs) \
  RAST_MODE=$(word 1,$(subst _, ,$*)) RAST_HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
  RAST_HANDOFF_TILE_LIB=$(handoff_tile)/rast_tile_$(word 2,$(subst _, ,$*)).lib RAST_HANDOFF_OUT=$@ \
  openroad -no_init -exit -threads $(NUM_CORES) scripts/handoff/write_top_views.tcl

# The abstract then gets each pin's antenna values and partial areas from the top's layout.
$(handoff_top)/rast_top.lef: $(top_results)/6_final.odb scripts/handoff/write_top_views.tcl scripts/antenna_lef.py \
  scripts/handoff/antenna_partial.py $(handoff_signed)
	@mkdir -p $(@D)
	RAST_HANDOFF_STEP=lef RAST_HANDOFF_DB=$< RAST_HANDOFF_OUT=$@.carved \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/handoff/write_top_views.tcl \
	  > $(handoff_logs)/rast_top_lef.log 2>&1 || { tail -20 $(handoff_logs)/rast_top_lef.log; exit 1; }
	grep KEEP-OUT $(handoff_logs)/rast_top_lef.log
	RAST_ANTENNA_DB=$< RAST_ANTENNA_LEF=$@.carved RAST_ANTENNA_OUT=$@.gates \
	openroad -python -no_init -exit scripts/antenna_lef.py \
	  > $(handoff_logs)/rast_top_antenna.log 2>&1 || { tail -20 $(handoff_logs)/rast_top_antenna.log; exit 1; }
	grep "^ANTENNA VALUES WRITTEN" $(handoff_logs)/rast_top_antenna.log
	RAST_ANTENNA_DB=$< RAST_ANTENNA_LEF=$@.gates RAST_ANTENNA_OUT=$@.tmp \
	openroad -python -no_init -exit scripts/handoff/antenna_partial.py \
	  > $(handoff_logs)/rast_top_partial.log 2>&1 || { tail -20 $(handoff_logs)/rast_top_partial.log; exit 1; }
	grep "^ANTENNA PARTIAL AREAS WRITTEN" $(handoff_logs)/rast_top_partial.log
	rm -f $@.carved $@.gates
	mv $@.tmp $@

$(handoff_top)/rast_top_%.sdc: $(HANDOFF_TOP_SDC) scripts/handoff/write_top_views.tcl $(handoff_signed) \
  $(handoff_tile)/rast_tile_slow.lib $(handoff_tile)/rast_tile_fast.lib
	@mkdir -p $(@D)
	RAST_HANDOFF_STEP=sdc RAST_SDC=$(abspath $(HANDOFF_TOP_SDC)) RAST_HANDOFF_CLOCKS=$(handoff_logs)/clocks_$*.tsv \
	$(handoff_views) > $(handoff_logs)/rast_top_$*_sdc.log 2>&1 || { tail -20 $(handoff_logs)/rast_top_$*_sdc.log; exit 1; }

$(handoff_top)/rast_top_%.lib: $(handoff_top)/rast_top_%.sdc scripts/handoff/write_top_views.tcl
	RAST_HANDOFF_STEP=liberty RAST_HANDOFF_SDC=$< \
	$(handoff_views) > $(handoff_logs)/rast_top_$*_lib.log 2>&1 || { tail -20 $(handoff_logs)/rast_top_$*_lib.log; exit 1; }
	grep LIBERTY $(handoff_logs)/rast_top_$*_lib.log

# Port budgets count from the mean clock arrival at the block's registers, which each SDC session measured.
$(handoff_top)/rast_top_clocks.tsv: $(foreach view,$(handoff_mode_corners),$(handoff_top)/rast_top_$(view).sdc)
	printf 'mode\tcorner\tclock\tmean_register_arrival_ns\n' > $@.tmp
	cat $(foreach view,$(handoff_mode_corners),$(handoff_logs)/clocks_$(view).tsv) >> $@.tmp
	mv $@.tmp $@

# LOOP REPORT
# Flat timing of the accumulate loops alone, slow and fast each in a session of its own.
handoff_loop := $(handoff_logs)/loop
$(handoff_dir)/loop_report.txt: $(handoff_signed) scripts/flat_timing.tcl scripts/flat_timing.sh \
  scripts/handoff/loop_report.py $(HANDOFF_TOP_SDC) rtl/rast_top.sv
	rm -rf $(handoff_loop)
	status=0; \
	for corner in $(handoff_corners); do \
	  RAST_FLAT_LOOP_ONLY=1 RAST_FLAT_OUT=$(handoff_loop) RAST_SDC=$(abspath $(HANDOFF_TOP_SDC)) \
	  RAST_FLAT_TILE_RUN=$(tile_signoff_out) \
	  RAST_FLAT_TOP_RUN=$(top_signoff_out) scripts/flat_timing.sh $$corner func || status=1; \
	done; \
	python3 scripts/handoff/loop_report.py --slow $(handoff_loop)/flat_slow_func_loop.tsv \
	  --fast $(handoff_loop)/flat_fast_func_loop.tsv --top-run $(top_signoff_out) --tile-run $(tile_signoff_out) \
	  --top-db $(top_results)/6_final.odb --tile-db $(tile_results)/6_final.odb --run loop-$(FLOW_VARIANT) \
	  --out $@ || status=1; \
	exit $$status

loop-report: $(handoff_dir)/loop_report.txt

# MANIFEST AND READ-BACK
# The read-back measures the clock-tree arcs and antenna values again on the sign-off runs' layouts.
handoff_check = RAST_THREADS=$(NUM_CORES) RAST_HANDOFF_TOP_RUN=$(top_signoff_out) RAST_HANDOFF_TILE_RUN=$(tile_signoff_out) \
  scripts/handoff/check_views.sh $(handoff_dir) $(handoff_logs)/check
handoff: $(handoff_top_files) $(handoff_tile_files) $(handoff_dir)/loop_report.txt
	python3 scripts/handoff/manifest.py $(handoff_dir) --variant $(FLOW_VARIANT) --run $(top_signoff_out) \
	  --run $(tile_signoff_out)
	$(handoff_check)

handoff-check: $(handoff_top_files) $(handoff_tile_files)
	$(handoff_check)
