# ============================================================================
# p0f_top.common.toml: top sign-off settings shared by its configurations
# ============================================================================

# Eight tiles and seven SRAMs: every tool gets three times its time-out
patience = 3

# axi_clk is clk divided by two, with each of its rising edges on one of
# clk's, and the SDC times the two together
related_clocks = [["axi_clk", "clk"]]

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
# Power
# ----------------------------------------------------------------------------
# Bump sites of the chip, one 10 um pad for each rail on every fourth M9
# strap pair (48.384 um apart) and every 50 um up the die, each fed at three
# points along its strap under the pad. The rows are centred on the die, so
# that the middle one runs along the feeder band, where the top's own cells
# and SRAMs draw their current.
[power]
sources.VDD = [
  ["M9",  22.352,   3.46], ["M9",  22.152,   7.46], ["M9",  22.152,  11.46],
  ["M9",  22.352,  53.46], ["M9",  22.152,  57.46], ["M9",  22.152,  61.46],
  ["M9",  22.352, 103.46], ["M9",  22.152, 107.46], ["M9",  22.152, 111.46],
  ["M9",  22.352, 153.46], ["M9",  22.152, 157.46], ["M9",  22.152, 161.46],
  ["M9",  22.352, 203.46], ["M9",  22.152, 207.46], ["M9",  22.152, 211.46],
  ["M9",  70.736,   3.46], ["M9",  70.536,   7.46], ["M9",  70.536,  11.46],
  ["M9",  70.736,  53.46], ["M9",  70.536,  57.46], ["M9",  70.536,  61.46],
  ["M9",  70.736, 103.46], ["M9",  70.536, 107.46], ["M9",  70.536, 111.46],
  ["M9",  70.736, 153.46], ["M9",  70.536, 157.46], ["M9",  70.536, 161.46],
  ["M9",  70.736, 203.46], ["M9",  70.536, 207.46], ["M9",  70.536, 211.46],
  ["M9", 119.120,   3.46], ["M9", 118.920,   7.46], ["M9", 118.920,  11.46],
  ["M9", 119.120,  53.46], ["M9", 118.920,  57.46], ["M9", 118.920,  61.46],
  ["M9", 119.120, 103.46], ["M9", 118.920, 107.46], ["M9", 118.920, 111.46],
  ["M9", 119.120, 153.46], ["M9", 118.920, 157.46], ["M9", 118.920, 161.46],
  ["M9", 119.120, 203.46], ["M9", 118.920, 207.46], ["M9", 118.920, 211.46],
  ["M9", 167.504,   3.46], ["M9", 167.304,   7.46], ["M9", 167.304,  11.46],
  ["M9", 167.504,  53.46], ["M9", 167.304,  57.46], ["M9", 167.304,  61.46],
  ["M9", 167.504, 103.46], ["M9", 167.304, 107.46], ["M9", 167.304, 111.46],
  ["M9", 167.504, 153.46], ["M9", 167.304, 157.46], ["M9", 167.304, 161.46],
  ["M9", 167.504, 203.46], ["M9", 167.304, 207.46], ["M9", 167.304, 211.46],
  ["M9", 215.888,   3.46], ["M9", 215.688,   7.46], ["M9", 215.688,  11.46],
  ["M9", 215.888,  53.46], ["M9", 215.688,  57.46], ["M9", 215.688,  61.46],
  ["M9", 215.888, 103.46], ["M9", 215.688, 107.46], ["M9", 215.688, 111.46],
  ["M9", 215.888, 153.46], ["M9", 215.688, 157.46], ["M9", 215.688, 161.46],
  ["M9", 215.888, 203.46], ["M9", 215.688, 207.46], ["M9", 215.688, 211.46],
  ["M9", 264.272,   3.46], ["M9", 264.072,   7.46], ["M9", 264.072,  11.46],
  ["M9", 264.272,  53.46], ["M9", 264.072,  57.46], ["M9", 264.072,  61.46],
  ["M9", 264.272, 103.46], ["M9", 264.072, 107.46], ["M9", 264.072, 111.46],
  ["M9", 264.272, 153.46], ["M9", 264.072, 157.46], ["M9", 264.072, 161.46],
  ["M9", 264.272, 203.46], ["M9", 264.072, 207.46], ["M9", 264.072, 211.46],
]
sources.VSS = [
  ["M9",  19.552,   3.46], ["M9",  19.752,   7.46], ["M9",  19.752,  11.46],
  ["M9",  19.552,  53.46], ["M9",  19.752,  57.46], ["M9",  19.752,  61.46],
  ["M9",  19.552, 103.46], ["M9",  19.752, 107.46], ["M9",  19.752, 111.46],
  ["M9",  19.552, 153.46], ["M9",  19.752, 157.46], ["M9",  19.752, 161.46],
  ["M9",  19.552, 203.46], ["M9",  19.752, 207.46], ["M9",  19.752, 211.46],
  ["M9",  67.936,   3.46], ["M9",  68.136,   7.46], ["M9",  68.136,  11.46],
  ["M9",  67.936,  53.46], ["M9",  68.136,  57.46], ["M9",  68.136,  61.46],
  ["M9",  67.936, 103.46], ["M9",  68.136, 107.46], ["M9",  68.136, 111.46],
  ["M9",  67.936, 153.46], ["M9",  68.136, 157.46], ["M9",  68.136, 161.46],
  ["M9",  67.936, 203.46], ["M9",  68.136, 207.46], ["M9",  68.136, 211.46],
  ["M9", 116.320,   3.46], ["M9", 116.520,   7.46], ["M9", 116.520,  11.46],
  ["M9", 116.320,  53.46], ["M9", 116.520,  57.46], ["M9", 116.520,  61.46],
  ["M9", 116.320, 103.46], ["M9", 116.520, 107.46], ["M9", 116.520, 111.46],
  ["M9", 116.320, 153.46], ["M9", 116.520, 157.46], ["M9", 116.520, 161.46],
  ["M9", 116.320, 203.46], ["M9", 116.520, 207.46], ["M9", 116.520, 211.46],
  ["M9", 164.704,   3.46], ["M9", 164.904,   7.46], ["M9", 164.904,  11.46],
  ["M9", 164.704,  53.46], ["M9", 164.904,  57.46], ["M9", 164.904,  61.46],
  ["M9", 164.704, 103.46], ["M9", 164.904, 107.46], ["M9", 164.904, 111.46],
  ["M9", 164.704, 153.46], ["M9", 164.904, 157.46], ["M9", 164.904, 161.46],
  ["M9", 164.704, 203.46], ["M9", 164.904, 207.46], ["M9", 164.904, 211.46],
  ["M9", 213.088,   3.46], ["M9", 213.288,   7.46], ["M9", 213.288,  11.46],
  ["M9", 213.088,  53.46], ["M9", 213.288,  57.46], ["M9", 213.288,  61.46],
  ["M9", 213.088, 103.46], ["M9", 213.288, 107.46], ["M9", 213.288, 111.46],
  ["M9", 213.088, 153.46], ["M9", 213.288, 157.46], ["M9", 213.288, 161.46],
  ["M9", 213.088, 203.46], ["M9", 213.288, 207.46], ["M9", 213.288, 211.46],
  ["M9", 261.472,   3.46], ["M9", 261.672,   7.46], ["M9", 261.672,  11.46],
  ["M9", 261.472,  53.46], ["M9", 261.672,  57.46], ["M9", 261.672,  61.46],
  ["M9", 261.472, 103.46], ["M9", 261.672, 107.46], ["M9", 261.672, 111.46],
  ["M9", 261.472, 153.46], ["M9", 261.672, 157.46], ["M9", 261.672, 161.46],
  ["M9", 261.472, 203.46], ["M9", 261.672, 207.46], ["M9", 261.672, 211.46],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every access completes with OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["clus_data[0]", "clus_data[1]", "clus_data[2]", "clus_data[3]", "clus_data[4]",
          "clus_data[5]", "clus_data[6]", "clus_data[7]", "clus_data[8]", "clus_data[9]",
          "clus_data[10]", "clus_data[11]", "clus_data[12]"]
reason = "bits 12 to 0 of the cluster word are spare and ignored by the specification's cluster word format"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
