include = "signoff/srp_cond.limits.toml"
name = "srp_cond$variant"
design = "$design"

# The default configuration, two lanes. make LANES=4 gives the four-lane one,
# named srp_cond-lanes4, with -D variant=-lanes4 -D build=build/lanes4
# -D design=build/lanes4/designs/srp_cond.json (the copy that defines SRP_LANES=4).
[vars]
variant = ""
build = "build"
design = "designs/srp_cond.json"

[files]
synth = "$build/srp_cond/1_synth.v"
odb = "$build/srp_cond/6_final.odb"
gds = "$build/srp_cond/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_cond/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srp_cond/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_cond/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/srp_fakeram_model.sv"]

# Partition budgets: 60% of the period outside on each side of a channel,
# 40% in shift. Chain inputs count on 18 ps of hold outside in every mode
# (2.0% of 889 ps, 0.18% of 10 ns), which the chain outputs of the
# neighbouring level give.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [2.1, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.2, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# The fail map is nine bits wide in every partition, one bit a macro. The
# conditioner owns bits 3:0 and passes the tiles' bits 8:4 as zeros, which
# the tiles fill in along the chain.
[[allow]]
what = "constant_output"
names = ["bs_fail_out[4]", "bs_fail_out[5]", "bs_fail_out[6]", "bs_fail_out[7]", "bs_fail_out[8]"]
reason = "bits 8:4 of the BIST fail map belong to the tiles, which fill them in along the chain; the conditioner drives them low"
