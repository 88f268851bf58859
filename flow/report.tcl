# ==============================================================================
# report.tcl : timing, area and worst paths by unit
# ==============================================================================

# The unit of a pin: its first level of hierarchy, or "ports" and "top"
proc unit_of {pin_name} {
    if {[regexp {^([^./]+)\.} $pin_name -> unit]} {
        return $unit
    }
    if {[string first / $pin_name] < 0} {
        return ports
    }
    return top
}

proc report_stage {stem} {
    set block [ord::get_db_block]

    # Worst setup slack of every endpoint, grouped by unit
    report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
        -no_line_splits > $stem.ends.rpt
    set worst {}
    set source [open $stem.ends.rpt]
    while {[gets $source line] >= 0} {
        if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> endpoint required arrival slack]} {
            continue
        }
        set unit [unit_of $endpoint]
        if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
            dict set worst $unit [list $endpoint $slack]
        }
    }
    close $source

    # Cells, taps aside, by kind and threshold
    set cells 0
    set registers 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *DF* [$master getName]]} {
            incr registers
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $::dbu / $::dbu}]
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]

    set report [open $stem.timing.rpt w]
    puts $report [format "%-24s %12s" figure value]
    puts $report [format "%-24s %12.1f" setup_wns_ps $setup_wns]
    puts $report [format "%-24s %12.1f" setup_tns_ps $setup_tns]
    puts $report [format "%-24s %12.1f" hold_wns_ps $hold_wns]
    puts $report [format "%-24s %12d" cells $cells]
    puts $report [format "%-24s %12d" registers $registers]
    puts $report [format "%-24s %12.1f" slvt_pct [expr {100.0 * $slvt / max(1, $cells)}]]
    puts $report [format "%-24s %12.1f" cell_area_um2 $cell_area]
    puts $report [format "%-24s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $report ""
    puts $report [format "%-24s %12s  %s" unit slack_ps endpoint]
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] endpoint slack
        puts $report [format "%-24s %12.1f  %s" $unit $slack $endpoint]
    }
    close $report

    foreach unit [lsort [dict keys $worst]] {
        set endpoint [lindex [dict get $worst $unit] 0]
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
            set pin [get_ports -quiet $endpoint]
        }
        report_checks -path_delay max -to $pin -fields {fanout capacitance slew} -no_line_splits \
            >> $stem.paths.rpt
    }
    report_checks -path_delay min -group_path_count 5 -no_line_splits >> $stem.paths.rpt

    set source [open $stem.timing.rpt]
    puts [read $source]
    close $source
}

# Insertion and skew of each clock at each corner: the earliest and latest
# arrival of a rising edge at the register clock pins, first without the
# derates and then with them. The derates are left off afterwards, so this
# report comes last in a stage.
proc clock_figures {clock corner} {
    with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner]
    set rise [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $rise -> earliest latest]
        || ![regexp {\n\s*(-?[\d.]+)\s+skew} $rise -> skew]} {
        error "report_clocks: no latency of $clock at $corner"
    }
    list $earliest $latest $skew
}

proc report_clocks {stem} {
    set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {SS}}]
    set clocks {clk_core clk_cfg}
    foreach clock $clocks {
        foreach corner $corners {
            set derated($clock,$corner) [clock_figures $clock $corner]
        }
    }
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $side $kind 1.0
        }
    }
    foreach sram {fakeram_256x128 fakeregfile_128x64} {
        foreach side {-early -late} {
            set_timing_derate $side -cell_delay 1.0 [get_lib_cells */$sram]
        }
    }
    set report [open $stem.clocks.rpt w]
    puts $report [format "%-10s %-6s %12s %12s %10s %14s %12s" clock corner earliest_ps insertion_ps skew_ps \
        ocv_latest_ps ocv_skew_ps]
    foreach clock $clocks {
        foreach corner $corners {
            lassign [clock_figures $clock $corner] earliest latest skew
            lassign $derated($clock,$corner) ocv_earliest ocv_latest ocv_skew
            puts $report [format "%-10s %-6s %12.1f %12.1f %10.1f %14.1f %12.1f" $clock $corner $earliest $latest \
                $skew $ocv_latest $ocv_skew]
        }
    }
    close $report
    set source [open $stem.clocks.rpt]
    puts [read $source]
    close $source
}
