include = ["signoff/kohuhu_ref.limits.toml", "signoff/kohuhu_ref.common.toml", "signoff/feed_points.toml"]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# POWER
# Release 1.3: at most 1% over release 1.2's workload power of 52.48 mW (run R7).

[[goal]]
figure = "power_mw"
max = 53.0

# FIXED CELLS
# The macros, taps, slice registers, spare cells and version ties as the flow fixed them before detailed placement:
# none may move or go missing in any later step, the tree, ECO and hold stages included.

[frozen]
start = "$flow/6_fixed.def"
keep = ["placement"]
reason = "the spare cells and version ties must stay where the flow placed them, for metal-only changes"
