include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"

[vars]
variant = "base"
tile_view = "build/rast_tile/views"

[files]
synth = "build/flow/results/ihp-sg13g2/rast_top/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rast_top/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rast_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rast_top.sdc"]
vars = { RAST_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rast_top.sdc"]
vars = { RAST_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[macro]]
name = "rast_tile"
lef = "$tile_view/rast_tile.lef"
gds = "build/flow/results/ihp-sg13g2/rast_tile/$variant/6_final.gds"
lib = { slow = "$tile_view/rast_tile_slow.lib", typical = "$tile_view/rast_tile_typ.lib", fast = "$tile_view/rast_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops before the floorplan and are stitched into five chains after global placement, four on clk and one on reg_clk"

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
modes = ["func"]
reason = "request level from reg_clk into clk through rast_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level"]
modes = ["func"]
reason = "acknowledge level from clk back into reg_clk through rast_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write", "u_reg_port.core_rdata"]
modes = ["func"]
reason = "the held address, write data and read data stay stable while the request level is up and are used only behind its synchronizer"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the registered core reset reaches the reg_clk side only through rast_reset_sync; reg_rst_n stays in its own domain"
