# p0f_top-window.frozen.toml: written by flow/window_place.tcl, do not edit
