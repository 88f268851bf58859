# ==============================================================================
# place.tcl : port buffers, global placement and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port keeps a buffer of its own, which sign-off asks for
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out clock inputs and inputs under case analysis, and
# scan_en fans out to every scan flip-flop, so these get their buffer here.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}
global_connect

# Port buffers whose wire must cross the pool row
foreach {pattern cell} $strong_ports {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                replace_cell $inst $cell
            }
        }
    }
}

# Timing repair remaps the logic behind a port together with its buffer, which
# -keep_port_buffers does not stop, so the buffers are held as they are.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement

write_stage
write_verilog $stage_out.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $stage_out

# Congestion, for the record: the routes are not kept
global_route -allow_congestion -verbose
