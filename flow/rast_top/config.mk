RAST_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RAST_FLOW := $(RAST_ROOT)/flow
RAST_TILE_VIEWS ?= $(RAST_ROOT)/build/rast_tile/views
RAST_TILE_GDS ?= $(RAST_ROOT)/build/flow/results/ihp-sg13g2/rast_tile/$(FLOW_VARIANT)/6_final.gds
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
RAST_TOP_RTL ?= $(RAST_ROOT)/rtl/rast_pkg.sv \
                $(filter-out $(RAST_ROOT)/rtl/rast_pkg.sv,$(sort $(wildcard $(RAST_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RAST_TOP_RTL)
export SDC_FILE = $(RAST_FLOW)/sdc/rast_top.sdc
export RAST_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(RAST_TILE_VIEWS)/rast_tile.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(RAST_TILE_GDS)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export SYNTH_BLACKBOXES = rast_tile

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(RAST_TILE_VIEWS)/rast_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(RAST_TILE_VIEWS)/rast_tile_fast.lib
# Synthesis maps at the slow corner and sees the tile as a black box.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(RAST_FLOW)/scripts/synth.tcl
export RAST_CLOCK_GATE_MIN_FLOPS = 4
export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The kit bars its clock gates. sg13g2_slgcp_1 is freed because its SCE input takes scan_en.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/top_macros.tcl
export RAST_KEEPOUT = 200 200
export RAST_SOUTH_BAND = 60
export RAST_TILE_CHANNEL = 30
# Each pin channel between facing SRAMs carries about 280 data wires to its mouths. At 60 um the
# first global routes overflowed there by about 3,000, so the channels hold twice the tracks.
export RAST_IMAGE_CHANNEL = 120
export RAST_PIECE_CHANNEL = 120
export RAST_SRAM_SIDE = 60
export LAYER_PARASITICS_FILE = $(RAST_FLOW)/scripts/top_rc.tcl
export MAKE_TRACKS = $(RAST_FLOW)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(RAST_FLOW)/scripts/fastroute.tcl
export IO_CONSTRAINTS = $(RAST_FLOW)/scripts/top_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(RAST_FLOW)/scripts/top_pins.tcl
export TAPCELL_TCL = $(RAST_FLOW)/scripts/top_rows.tcl
export PDN_TCL = $(RAST_FLOW)/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_FLOW)/scripts/top_place_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_FLOW)/scripts/scan_stitch.tcl
export RAST_SCAN_CHAINS = clk:8 clk:9 clk:10 clk:11 reg_clk:12
export RAST_SCAN_SIDE = south
export RAST_SCAN_NOT_LAST = *_sync*stage*0*
export RAST_SCAN_MAX_LENGTH = 2000
export POST_GLOBAL_PLACE_TCL = $(RAST_FLOW)/scripts/top_global_place.tcl
# The repair after global placement holds data nets to 0.6 ns of slew (flow/scripts/data_slew.tcl).
export RAST_DATA_SLEW = 0.6
export PRE_RESIZE_TCL = $(RAST_FLOW)/scripts/data_slew.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# One tree for each channel between SRAM rows at least this high, in um (flow/scripts/top_pre_cts.tcl)
export RAST_CLOCK_CHANNEL = 60
export HOLD_SLACK_MARGIN = 0.05
# Setup is repaired to 0.15 ns after the tree and after global routing, since sign-off's extraction
# still adds coupling and detours that neither estimate sees.
export SETUP_SLACK_MARGIN = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RAST_FLOW)/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(RAST_FLOW)/scripts/top_post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(RAST_FLOW)/scripts/top_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RAST_FLOW)/scripts/top_antennas.tcl
