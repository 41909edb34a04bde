RAST_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RAST_FLOW := $(RAST_ROOT)/flow
RAST_TILE_RTL ?= $(RAST_ROOT)/rtl/rast_pkg.sv $(sort $(wildcard $(RAST_ROOT)/rtl/rast_tile*.sv)) \
                 $(RAST_ROOT)/rtl/rast_clock_gate.sv

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rast_tile
export DESIGN_NICKNAME = rast_tile
export VERILOG_FILES = $(RAST_TILE_RTL)
export SDC_FILE = $(RAST_FLOW)/sdc/rast_tile.sdc
export RAST_SDC = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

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
export PRE_FLOORPLAN_TCL = $(RAST_FLOW)/scripts/tile_floorplan.tcl
export RAST_UTILIZATION = 58
export RAST_ASPECT = 0.37

export MAKE_TRACKS = $(RAST_FLOW)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(RAST_FLOW)/scripts/fastroute.tcl
export IO_CONSTRAINTS = $(RAST_FLOW)/scripts/tile_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(RAST_FLOW)/scripts/tile_pins.tcl
export PDN_TCL = $(RAST_FLOW)/scripts/tile_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAST_FLOW)/scripts/scan_stitch.tcl
export RAST_SCAN_CHAINS = clk:0 clk:1
export RAST_SCAN_SIDE = west
export RAST_SCAN_NOT_LAST =
export RAST_SCAN_MAX_LENGTH = 2000
export POST_GLOBAL_PLACE_TCL = $(RAST_FLOW)/scripts/check_global_place.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# sg13g2_buf_8 with a repeater every 200 um in place of the tool's sg13g2_buf_16 every 100 um: the trees
# behind the word and FIFO gates fell from 574 to 428 cells and the final tile from 70.5% to 65.5%,
# with every clock and timing figure met (run record: tile utilization after placement).
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RAST_FLOW)/scripts/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(RAST_FLOW)/scripts/route_layers.tcl
