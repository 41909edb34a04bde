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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the floorplan and are stitched into two chains after global placement"
