# ==============================================================================
# timing_model.tcl : parasitics and timing model at one corner
# ==============================================================================

# Each corner has a session of its own, as a second corner loaded beside it
# would lend its clock-to-output times to this one. The constraints are the
# func mode's without the ports' driving cell, which the model would
# otherwise count into every arc.
set ::clock_tree_built 1
set timing_corners [list $env(RXB_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

# A fixed count keeps the written views equal from run to run
set_thread_count 4

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner's file holds the
# same extraction
extract_parasitics -ext_model_file $stack/rcx_m7.rules
write_spef $stage_out.spef
read_spef $stage_out.spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name rxb_$env(RXB_CORNER) -cell_name [$block getName] $stage_out.lib
puts [format "timing_model: %s, mean register arrival clk_core %.1f ps, clk_cfg %.1f ps" \
    $env(RXB_CORNER) [mean_clock_arrival clk_core] [mean_clock_arrival clk_cfg]]
