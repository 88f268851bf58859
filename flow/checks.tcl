# ==============================================================================
# checks.tcl : placed design against constraints, macros and supplies
# ==============================================================================
#
# setup.tcl has already stopped on a constraint that names nothing.

source [file join [file dirname [info script]] setup.tcl]

set failures {}
set report [open $stage_out.rpt w]

proc fail {text} {
    lappend ::failures $text
    puts $::report "FAIL $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# cfg_clk carries a clock out and has no data check; the ports on which a
# clock is made are therefore left out of the unconstrained endpoints.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints > $stage_out.endpoints.rpt
set source [open $stage_out.endpoints.rpt]
set unconstrained {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_ports} {
        lappend unconstrained $endpoint
    }
}
close $source
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
} else {
    puts $report "pass no unconstrained endpoint (clock outputs aside: [lsearch -all -inline -not $clock_ports clk_core])"
}

check_setup -verbose -no_clock -generated_clocks -loops > $stage_out.setup.rpt
set source [open $stage_out.setup.rpt]
set lines [lsearch -all -inline -regexp [split [read $source] \n] {^Warning: There (is|are) \d+}]
close $source
if {[llength $lines]} {
    foreach line $lines {
        fail "check_setup: [string range $line 9 end] (see $stage_out.setup.rpt)"
    }
} else {
    puts $report "pass check_setup: no unclocked register, lost generated clock or loop"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set orientations [dict create $pool_master {MX R180} $link_master {R0 MY}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set grid [expr {max(1, [$tech getManufacturingGrid])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set allowed [expr {[dict exists $orientations [$master getName]] ? [dict get $orientations [$master getName]] : {}}]
    if {[$inst getOrient] ni $allowed} {
        fail "macro $name is [$inst getOrient], not one of $allowed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "macro $name: supply pin [[$iterm getMTerm] getName] has no net"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] < 0} {
            set one [$first getBBox]
            set two [$second getBBox]
            if {min([$one xMax], [$two xMax]) > max([$one xMin], [$two xMin])
                && min([$one yMax], [$two yMax]) > max([$one yMin], [$two yMin])} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}
puts $report "checked [llength $macros] macros: place, grid, orientation, overlap"

if {[catch {check_placement -verbose -report_file_name $stage_out.placement.rpt} message]} {
    fail "check_placement: $message"
} else {
    puts $report "pass check_placement"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
                }
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $stage_out.$net.rpt} message]} {
        fail "check_power_grid $net: $message"
    } else {
        puts $report "pass check_power_grid $net"
    }
}

close $report
if {[llength $failures]} {
    puts "checks: [llength $failures] failures"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "checks: all passed"
