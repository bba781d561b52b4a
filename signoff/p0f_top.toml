# ============================================================================
# p0f_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/p0f_top.limits.toml"
design  = "design.json"

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/6_final.odb"
gds   = "build/top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/p0f_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/p0f_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "p0f_tile"
lef  = "build/tile/views/p0f_tile.lef"
gds  = "build/tile/6_final.gds"
lib  = { slow = "build/tile/views/p0f_tile_ss.lib", typical = "build/tile/views/p0f_tile_tt.lib", fast = "build/tile/views/p0f_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
