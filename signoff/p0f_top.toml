# ============================================================================
# p0f_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/p0f_top.limits.toml", "signoff/p0f_top.common.toml"]
design  = "design.json"

[files]
synth = "build/top/1_synth_named.v"
odb   = "build/top/6_1_eco.odb"
gds   = "build/top/6_1_eco.gds"
