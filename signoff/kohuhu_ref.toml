include = ["signoff/kohuhu_ref.limits.toml", "signoff/kohuhu_ref.common.toml", "signoff/feed_points.toml"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
