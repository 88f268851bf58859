# ==============================================================================
# abstract.tcl : abstract, netlists and pin table of the block
# ==============================================================================

set stage_in  $env(RXB_IN)
set stage_out $env(RXB_OUT)

# A fixed count keeps the written views equal from run to run
set_thread_count 4

read_db $stage_in
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, since the top
# level shares the stack up to M7 and routes around the block
write_abstract_lef -bloat_occupied_layers $stage_out.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

write_verilog $stage_out.v
write_verilog -include_pwr_gnd $stage_out.pg.v

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "abstract: port [$bterm getName] has [llength $pins] pins, expected one of one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } else {
        error "abstract: port [$bterm getName] is on no edge of the die"
    }
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# West and east from south to north, south and north from west to east
set rows [lsort -command {apply {{a b} {
    set edges {west south east north}
    set rank [expr {[lsearch $edges [lindex $a 0]] - [lsearch $edges [lindex $b 0]]}]
    expr {$rank != 0 ? $rank : [lindex $a 1] - [lindex $b 1]}
}}} $rows]

set table [open $stage_out.pins w]
puts $table "# Pin centres of [$block getName] in um, from the routed database by flow/abstract.tcl (make handoff)"
puts $table [format "%-20s %-9s %-6s %-5s %10s %10s" pin direction edge layer x_um y_um]
foreach row $rows {
    lassign $row edge along name direction layer x y
    puts $table [format "%-20s %-9s %-6s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $table
puts "abstract: [llength $rows] signal pins, [llength [$block getInsts]] instances"
