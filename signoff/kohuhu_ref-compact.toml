include = ["signoff/kohuhu_ref.limits.toml", "signoff/kohuhu_ref.common.toml", "signoff/feed_points_compact.toml"]

[vars]
flow = "build/compact"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# OUTLINE
# The compact derivative: at least 12% under the released die.

[[goal]]
figure = "die_area_um2"
max = 22500

# POWER
# Release 1.2: at least 5% under release 1.1's workload power of 70.42 mW.

[[goal]]
figure = "power_mw"
max = 66.9
