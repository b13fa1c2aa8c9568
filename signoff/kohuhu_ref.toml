include = ["signoff/kohuhu_ref.limits.toml", "signoff/kohuhu_ref.common.toml", "signoff/feed_points.toml"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# POWER
# Release 1.2: at least 5% under release 1.0's workload power of 69.65 mW.

[[goal]]
figure = "power_mw"
max = 66.1
