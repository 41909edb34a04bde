include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/rast_tile/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rast_tile/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rast_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rast_tile.sdc"]
vars = { RAST_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rast_tile.sdc"]
vars = { RAST_MODE = "shift" }

# PORT BUDGETS
# Every pc_ and res_ port is registered on both sides of the boundary, and the tile keeps 2.2 ns of
# each such path. The reset, which meets no register first, and the scan ports, which cross the top
# on plain wires, keep half the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 17.8]
output_ns = [0.0, 17.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the floorplan and are stitched into two chains after global placement"
