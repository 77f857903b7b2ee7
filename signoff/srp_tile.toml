include = "signoff/srp_tile.limits.toml"
design = "designs/srp_tile.json"

[files]
synth = "build/srp_tile/1_synth.v"
odb = "build/srp_tile/6_final.odb"
gds = "build/srp_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_tile/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srp_tile/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_tile/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/srp_fakeram_model.sv"]

# Partition budgets: 60% of the period outside on each side of a channel
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is tied off at the top, to a different constant for each placement of the tile"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"
