# ==============================================================================
# ir.tcl : static drop of the placed grid at the feed points
# ==============================================================================

set timing_corners {TT}
source [file join [file dirname [info script]] setup.tcl]

set feeds_file $env(RXB_FEEDS)
set limit_pct  3.0
set supply     0.70
set activity   0.1

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The SRAMs draw the figures of the specification; the cells draw what their
# Liberty gives at the clock's period with one toggle in ten cycles.
set_power_activity -global -activity $activity
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}

# Before the tree is built, one clock net reaches every register, and its
# switching would all be drawn at the clock mux in the corner. That power is
# left out there.
foreach net [$block getNets] {
    if {[llength [$net getITerms]] < 1000} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_pdnsim_inst_power -inst [[$iterm getInst] getName] -power 0.0
            puts "ir: no clock tree yet, power of [[$iterm getInst] getName] on [$net getName] left out"
        }
    }
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Each net's points from the sign-off feeds file, as ["M7", x, y] entries
proc feed_points {path net_name} {
    set points {}
    set current ""
    set source [open $path]
    foreach line [split [read $source] \n] {
        if {[regexp {^(\w+)\s*=\s*\[} $line -> name]} {
            set current $name
        } elseif {$current eq $net_name && [regexp {\["M7",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
            lappend points [list $x $y]
        }
    }
    close $source
    return $points
}

# ------------------------------------------------------------------------------
# Drop on each rail
# ------------------------------------------------------------------------------

set failed 0
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
    set points [feed_points $feeds_file $net_name]
    if {![llength $points]} {
        error "ir: no feed point of $net_name in $feeds_file"
    }
    # Each source: x, y, size and voltage
    set sources $stage_out.$net_name.sources
    set output [open $sources w]
    foreach point $points {
        puts $output [format "%.3f,%.3f,%.3f,%.3f" {*}$point $m7_width $voltage]
    }
    close $output

    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $stage_out.$net_name.voltage.rpt
    set worst 0.0
    set report [open $stage_out.$net_name.voltage.rpt]
    while {[gets $report line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] >= 4 && [string is double -strict [lindex $fields end]]} {
            set drop [expr {abs([lindex $fields end] - $voltage)}]
            set worst [expr {max($worst, $drop)}]
        }
    }
    close $report
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "ir: %s %s worst drop %.1f mV, %.2f%% of %.2f V, %d feed points (limit %.1f%%)" \
        $verdict $net_name [expr {$worst * 1e3}] $pct $supply [llength $points] $limit_pct]
}
if {$failed} {
    error "ir: $failed rails over $limit_pct%"
}
