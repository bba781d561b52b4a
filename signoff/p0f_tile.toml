# ============================================================================
# p0f_tile.toml: sign-off configuration of the pair-mass tile
# ============================================================================

include = "signoff/p0f_tile.limits.toml"
design  = "designs/p0f_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/6_final.odb"
gds   = "build/tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/p0f_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/p0f_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is registered at the edge, so 500 ps outside leaves 441 ps
# inside for the register's own path.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros of the surrounding top, for the testbench
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["list_data[36]", "list_data[41]", "list_data[79]", "list_data[84]",
          "list_data[122]", "list_data[127]", "list_data[165]", "list_data[170]"]
reason = "bit 4 of the j and i fields of every entry is 0, because slot numbers stay below 16 at 16 photons while the list format has room for 32"

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "p0f_tile_tb"
files     = ["tb/p0f_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=1", "+test=corners", "+test=reset +seed=2", "+test=sparse +seed=3",
             "+test=near +seed=4", "+test=roots +seed=5"]
