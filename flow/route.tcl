# ==============================================================================
# route.tcl : global and detailed routing, fill and final views
# ==============================================================================

# The tree stands, so port budgets count from its mean arrival
set ::clock_tree_built 1
set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set_routing_layers -signal $signal_layers -clock $trunk_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Link macro pin columns
# ------------------------------------------------------------------------------

# The router enters the mirrored link macro's pins from M5, and the M4 pad of
# that via reaches past the pin toward the macro's own supply stripes. With M5
# blocked over the pin columns it enters them on M4, as it does the other
# macro's.
set blocked_layer [$tech findLayer $pin_column_layer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $link_master} {
        continue
    }
    set x0 {}
    set x1 {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend x0 [$box xMin]
            lappend x1 [$box xMax]
        }
    }
    set margin [expr {round($pin_margin * $dbu)}]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $blocked_layer [expr {[tcl::mathfunc::min {*}$x0] - $margin}] [$box yMin] \
        [expr {[tcl::mathfunc::max {*}$x1] + $margin}] [$box yMax]
}

# ------------------------------------------------------------------------------
# Global routing and repair
# ------------------------------------------------------------------------------

global_route -guide_file $stage_out.guide -congestion_report_file $stage_out.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $stage_out.global

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair can leave a small inverter driving a wide rebuffered net,
# such as in the scan_en tree behind its held port buffer, whose slew sign-off
# read at 370 ps. The func constraints hold scan_en at 0, which hides the
# tree's slews from repair, so it is set free while slews are repaired again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $stage_out.congestion.rpt
estimate_parasitics -global_routing
report_stage $stage_out.repaired

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $stage_out.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $stage_out.antenna.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
write_stage
write_verilog $stage_out.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $stack/rcx_m7.rules
write_spef $stage_out.spef
foreach corner $timing_corners {
    read_spef -corner $corner $stage_out.spef
}
report_stage $stage_out
report_clocks $stage_out
