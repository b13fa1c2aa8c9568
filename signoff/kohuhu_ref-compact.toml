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
# Release 1.3: at most 1% over release 1.2's workload power of 54.19 mW (run D4).

[[goal]]
figure = "power_mw"
max = 54.7

# FIXED CELLS
# The macros, taps, slice registers, spare cells and version ties as the flow fixed them before detailed placement:
# none may move or go missing in any later step, the tree, ECO and hold stages included.

[frozen]
start = "$flow/6_fixed.def"
keep = ["placement"]
reason = "the spare cells and version ties must stay where the flow placed them, for metal-only changes"
