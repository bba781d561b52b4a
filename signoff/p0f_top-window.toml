# ============================================================================
# p0f_top-window.toml: sign-off of the mass window ECO on the top
# ============================================================================

include = ["signoff/p0f_top.limits.toml", "signoff/p0f_top.common.toml",
           "signoff/p0f_top-window.frozen.toml"]
name    = "p0f_top-window"
design  = "eco/window/design.json"

# The synthesized netlist is the patched RTL's, with the release's register
# names, which equiv compares with the final netlist.
[files]
synth = "build/eco/window/1_synth_named.v"
odb   = "build/eco/window/7_window.odb"
gds   = "build/eco/window/7_window.gds"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# The frozen table is in the included file, which the ECO writes. No
# released cell moves, and the ECO adds at most twice the cells that the
# patch synthesizes to (1,023 cone cells and registers, without the
# synthesis buffers).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2046

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Mutants are drawn from the modules that the patch changes or adds. The
# others are the release's, whose own sign-off draws them, and a module kept
# here keeps the modules below it too.
[[mutants.keep]]
module = "p0f_axi_slave"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_broadcaster"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_clock_gate"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_front"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_merge_join"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_reset_tree"
reason = "unchanged by the window patch"

[[mutants.keep]]
module = "p0f_tile"
reason = "unchanged by the window patch"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# The release's twelve runs fill design.json, so the mass window runs stand
# here, on the same patched bench.
[[extra_bench]]
top      = "p0f_tb"
files    = ["build/eco/window/src/tb/p0f_tb_source.sv",
            "build/eco/window/src/tb/p0f_tb_axi_master.sv",
            "build/eco/window/src/tb/p0f_tb.sv"]
plusargs = ["+test=window_reset +seed=13",
            "+test=window_cuts +seed=14",
            "+test=window_axi +seed=15",
            "+test=window_rst +seed=16",
            "+test=window_axi_rst +seed=17"]
