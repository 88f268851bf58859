# ==============================================================================
# clock_report.tcl : clock insertion and skew at one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets in ps
# ------------------------------------------------------------------------------

set skew_limit       80.0
set insertion_limits {clk_core 350.0 clk_cfg 420.0}
set mode_clocks      {func {clk_core clk_cfg} shift {scan_clk}}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# make gives the layout, its parasitics (none for placement estimates), the
# corner, the mode, the report file, the stack's folder and the folder of the
# release's constraints (constraints by default).
proc stop {text} {
    puts "FAIL  clock_report: $text"
    exit 2
}

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_MODE CLOCK_REPORT RXB_STACK} {
    if {![info exists env($name)] || $env($name) eq ""} {
        stop "$name is not set"
    }
}
set def_file $env(CLOCK_DEF)
set spef_file [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : ""}]
set corner $env(CLOCK_CORNER)
set mode $env(CLOCK_MODE)
set stack $env(RXB_STACK)
set platform $env(FLOW_HOME)/platforms/asap7

if {$corner ni {SS TT FF}} {
    stop "corner $corner is not SS, TT or FF"
}
if {![dict exists $mode_clocks $mode]} {
    stop "mode $mode is not func or shift"
}
set sdc_dir [expr {[info exists env(CLOCK_SDC_DIR)] && $env(CLOCK_SDC_DIR) ne "" ? $env(CLOCK_SDC_DIR) : "constraints"}]
set sdc_file $sdc_dir/rxb_$mode.sdc
foreach file [list $def_file $sdc_file $stack/asap7_tech_m7.lef $stack/setRC_m7.tcl] {
    if {![file isfile $file]} {
        stop "missing file $file"
    }
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
    stop "missing file $spef_file"
}

# ------------------------------------------------------------------------------
# Libraries of the corner and the layout
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} {
            stop "no $corner Liberty for $group $vt"
        }
        read_liberty [lindex $found 0]
    }
}

# The SRAMs have a typical view only, which serves every corner
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $stack/asap7_tech_m7.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file

# The flow's writer escapes the underscores that stand for brackets in some
# net names (g_bank\_1\_), and the SPEF reader refuses that escape. The nets
# drop it here, as the copy of the parasitics that make hands over does.
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string first "\\_" $name] >= 0} {
        $net rename [string map {"\\_" "_"} $name]
    }
}

# The port delays that the constraints set from the mean clock arrival do not
# change clock arrivals, so the constraints are read as before the tree,
# which spares the timer that measurement.
read_sdc $sdc_file

# The timer passes no edge through a clock gate whose test enable is held at
# 1, which leaves every gated register without a scan_clk arrival in shift.
# scan_en is set free here: it changes no clock arrival.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
source $stack/setRC_m7.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"

    # Every net with a load must carry parasitics; an output left open may
    # have a net of its own alone
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach text [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $text -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        stop "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Insertion and skew of each clock of the mode
# ------------------------------------------------------------------------------

# A clock's sinks are the clock pins of its edge-triggered registers and
# SRAMs. The timer also lists clk_cfg's registers under clk_core, whose
# clock reaches them through the gate, so they are taken from clk_core's.
set sinks {}
foreach clock_name [dict get $mode_clocks $mode] {
    if {![llength [get_clocks -quiet $clock_name]]} {
        stop "the constraints of $mode make no clock $clock_name"
    }
    dict set sinks $clock_name [all_registers -clock $clock_name -edge_triggered -clock_pins]
}
if {$mode eq "func"} {
    foreach pin [dict get $sinks clk_cfg] {
        set on_cfg([get_full_name $pin]) 1
    }
    set core_sinks {}
    foreach pin [dict get $sinks clk_core] {
        if {![info exists on_cfg([get_full_name $pin])]} {
            lappend core_sinks $pin
        }
    }
    dict set sinks clk_core $core_sinks
}

# Insertion is the latest late arrival at a sink, counted from the clock
# port. Skew is that less the earliest early arrival. Both are judged with
# the constraints' derates, which the specification's skew budget holds,
# and are shown without them beside.
proc measure {clock_name pins} {
    set latest ""
    set earliest ""
    set sum 0.0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e9 || abs($early) > 1e9} {
            stop "no arrival of $clock_name at [get_full_name $pin]"
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        set sum [expr {$sum + ($late + $early) / 2.0}]
    }
    dict create insertion $latest skew [expr {$latest - $earliest}] mean [expr {$sum / [llength $pins]}] \
        latest_pin $latest_pin earliest_pin $earliest_pin
}

set derated {}
foreach clock_name [dict get $mode_clocks $mode] {
    if {![llength [dict get $sinks $clock_name]]} {
        stop "$clock_name reaches no register"
    }
    dict set derated $clock_name [measure $clock_name [dict get $sinks $clock_name]]
}

# The AXI4-Lite master's tree must make up the difference between the mean
# clk_cfg register arrival and cfg_clk's arrival at its port.
if {$mode eq "func"} {
    with_output_to_variable arrival {report_arrival [get_ports cfg_clk]}
    if {![regexp {\(cfg_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $arrival -> port_early port_late]} {
        stop "no clock arrival at the cfg_clk port"
    }
}

foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $side $kind 1.0
    }
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        set_timing_derate $side -cell_delay 1.0 [get_lib_cells */$sram]
    }
}
set plain {}
foreach clock_name [dict get $mode_clocks $mode] {
    dict set plain $clock_name [measure $clock_name [dict get $sinks $clock_name]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $env(CLOCK_REPORT) w]
set failures 0

proc line {text} {
    puts $::report $text
    puts $text
}

proc verdict {value limit} {
    if {$limit eq ""} {
        return "no limit"
    }
    if {$value > $limit} {
        incr ::failures
        return [format "FAIL (limit %.0f)" $limit]
    }
    return [format "pass (limit %.0f)" $limit]
}

line "clock_report: mode $mode, corner $corner, [file tail $def_file], parasitics $parasitics"
line [format "  %-9s %6s  %-10s %8s %8s  %s" clock sinks figure ps "plain ps" verdict]
foreach clock_name [dict get $mode_clocks $mode] {
    set with [dict get $derated $clock_name]
    set without [dict get $plain $clock_name]
    set insertion_limit [expr {[dict exists $insertion_limits $clock_name] ? [dict get $insertion_limits $clock_name] : ""}]
    line [format "  %-9s %6d  %-10s %8.1f %8.1f  %s" $clock_name [llength [dict get $sinks $clock_name]] insertion \
        [dict get $with insertion] [dict get $without insertion] [verdict [dict get $with insertion] $insertion_limit]]
    line [format "  %-9s %6s  %-10s %8.1f %8.1f  %s" "" "" skew [dict get $with skew] [dict get $without skew] \
        [verdict [dict get $with skew] $skew_limit]]
    line [format "  %-9s %6s  %-10s %8.1f %8.1f" "" "" "mean" [dict get $with mean] [dict get $without mean]]
    line "                     latest at [dict get $with latest_pin]"
    line "                     earliest at [dict get $with earliest_pin]"
}
if {$mode eq "func"} {
    set port_arrival [expr {($port_early + $port_late) / 2.0}]
    line [format "  %-9s %6s  %-10s %8.1f %8s  (early %.1f, late %.1f)" cfg_clk port arrival $port_arrival "" \
        $port_early $port_late]
    line [format "  %-9s %6s  %-10s %8.1f %8s  (mean clk_cfg register arrival less port arrival)" "" "" "master" \
        [expr {[dict get $derated clk_cfg mean] - $port_arrival}] ""]
}
line "  ps: with the constraints' derates, judged; plain ps: without derates"

close $report
if {$failures} {
    puts "clock_report: $failures targets missed at $corner in $mode"
    exit 1
}
puts "clock_report: targets met at $corner in $mode"
exit 0
