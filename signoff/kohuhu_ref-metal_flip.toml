include = ["signoff/kohuhu_ref.limits.toml", "signoff/kohuhu_ref.common.toml", "signoff/feed_points.toml"]

# METAL-ONLY TRIAL
# A copy of the block's final layout with ID[8] moved to the other tie cell of its pair by metal and vias alone
# (make metal-flip). Only frozen, routing and drc are run on it: its ID differs from the testbench's, so the whole
# sign-off is not.

[vars]
base = "build/flow"
flow = "build/flow/metal_flip"

[files]
synth = "$base/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[goal]]
figure = "power_mw"
max = 53.0

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only change: the base layers, every cell's place, the pins and the outline stay as released"
