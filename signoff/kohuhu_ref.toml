include = "signoff/kohuhu_ref.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kohuhu_ref.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kohuhu_ref.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are added by the flow after synthesis"
