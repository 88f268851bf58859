# ==============================================================================
# floorplan.tcl : outline, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------

suppress_message PPL 70

initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: core %.3f x %.3f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Pool macros: the two halves of a bank share their address nets, else they
# are paired by name. Pairs go west to east by name, low half west.
set pool [instances_of $pool_master]
if {[llength $pool] != 8} {
    error "floorplan: found [llength $pool] $pool_master macros, expected 8"
}
set by_address {}
foreach inst $pool {
    set address [[$inst findITerm {addr_in[0]}] getNet]
    set key [expr {$address eq "NULL" ? [$inst getName] : [$address getName]}]
    dict lappend by_address $key $inst
}
if {[dict size $by_address] == 4} {
    set pairs [dict values $by_address]
} else {
    set pairs {}
    foreach {first second} $pool {
        lappend pairs [list $first $second]
    }
}
proc low_first {a b} {
    set rank [expr {[regexp -nocase {low} [$b getName]] - [regexp -nocase {low} [$a getName]]}]
    expr {$rank != 0 ? $rank : [string compare [$a getName] [$b getName]]}
}
set pairs [lmap pair $pairs { lsort -command low_first $pair }]
set pairs [lsort -command {apply {{a b} {
    string compare [[lindex $a 0] getName] [[lindex $b 0] getName]
}}} $pairs]

set pool_master_db [[lindex $pool 0] getMaster]
set pool_width [expr {[$pool_master_db getWidth] / double($dbu)}]
set pool_height [expr {[$pool_master_db getHeight] / double($dbu)}]
set channel [expr {($core_x1 - $core_x0 - 8 * $pool_width - 4 * $pair_gap) / $pool_channels}]
# The row's bottom edge lies 0.024 um past a multiple of 0.048 um, so that the
# mirrored signal pins sit on M4 tracks. Where the north edge does not allow
# that, the row stands just below it.
set pool_y [expr {floor(($core_y1 - $pool_height - 0.024) / 0.048 + 1e-6) * 0.048 + 0.024}]
puts [format "floorplan: channels %.3f um, pool row from y %.3f um" $channel $pool_y]

set index 0
foreach pair $pairs {
    set x [expr {$core_x0 + ($index + 1) * $channel + $index * (2 * $pool_width + $pair_gap)}]
    set x [expr {round($x / 0.054) * 0.054}]
    place_fixed [lindex $pair 0] $x $pool_y MX
    place_fixed [lindex $pair 1] [expr {$x + $pool_width + $pair_gap}] $pool_y R180
    incr index
}

# Channels: the gaps that the pairs leave in the pool row
set edges [list $core_x0]
foreach pair $pairs {
    lappend edges [expr {[[[lindex $pair 0] getBBox] xMin] / double($dbu)}]
    lappend edges [expr {[[[lindex $pair 1] getBBox] xMax] / double($dbu)}]
}
lappend edges $core_x1
set channels {}
foreach {x0 x1} $edges {
    lappend channels [list $x0 $x1]
}

# Link macros, back to back in the middle of the logic band, pins outward
set link [instances_of $link_master]
if {[llength $link] != 2} {
    error "floorplan: found [llength $link] $link_master macros, expected 2"
}
set link_width [expr {[[[lindex $link 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {round(($core_x0 + $core_x1 - $pair_gap) / 2.0 / 0.054) * 0.054}]
place_fixed [lindex $link 0] [expr {$middle - $link_width}] $link_bottom R0
place_fixed [lindex $link 1] [expr {$middle + $pair_gap}] $link_bottom MY

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports of the given buses in the order given, each bus from bit 0 up
proc ports_in_order {buses} {
    set ordered {}
    foreach bus $buses {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {$name eq $bus} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]\$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port $bus"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

# Spreads the ports over a stretch of one edge, each on a track of the layer
proc place_edge {ports edge layer from to} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set horizontal [expr {$edge in {west east}}]
    if {$horizontal} {
        set origin [expr {[lindex [$grid getGridY] 0] / double($::dbu)}]
        set pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($::dbu)}]
    } else {
        set origin [expr {[lindex [$grid getGridX] 0] / double($::dbu)}]
        set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($::dbu)}]
    }
    if {$step < 2 * $pitch && $count > 1} {
        error "floorplan: $count pins do not fit on the $edge edge between $from and $to um"
    }
    set die [$::block getDieArea]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {[$die xMax] / double($::dbu)}] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [expr {[$die yMax] / double($::dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Groups of the pin table, each as {interface edge layer reference from to
# spacing ports}
proc read_pin_groups {path} {
    set groups {}
    set source [open $path]
    foreach line [split [read $source] \n] {
        set line [regsub {#.*} $line {}]
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string is space [string index $line 0]]} {
            if {![llength $groups]} {
                error "floorplan: $path begins with a continued line"
            }
            lset groups end 7 [concat [lindex $groups end 7] $line]
            continue
        }
        if {[llength $line] < 8} {
            error "floorplan: $path has a row without ports: $line"
        }
        lappend groups [concat [lrange $line 0 6] [list [lrange $line 7 end]]]
    }
    close $source
    return $groups
}

set middle_channel [lindex $channels [expr {[llength $channels] / 2}]]
set placed_ports {}
set pin_table [file join [file dirname [info script]] pins.tbl]
if {[info exists env(RXB_PINS)] && $env(RXB_PINS) ne ""} {
    set pin_table $env(RXB_PINS)
}
foreach group [read_pin_groups $pin_table] {
    lassign $group interface edge layer reference from to spacing buses
    if {$spacing ne "even"} {
        error "floorplan: pin group $interface has the spacing rule $spacing, not even"
    }
    switch $reference {
        core {
            set origin [expr {$edge in {west east} ? $core_y0 : $core_x0}]
            set from [expr {$origin + $from}]
            set to [expr {$origin + $to}]
        }
        channel {
            set from [expr {[lindex $middle_channel 0] + $from}]
            set to [expr {[lindex $middle_channel 1] - $to}]
        }
        default {
            error "floorplan: pin group $interface has the reference $reference, not core or channel"
        }
    }
    set ports [ports_in_order $buses]
    foreach port $ports {
        if {$port in $placed_ports} {
            error "floorplan: port $port is in two pin groups"
        }
    }
    lappend placed_ports {*}$ports
    place_edge $ports $edge $layer $from $to
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# No rows in the pool band: its channels carry the macros' pin wiring alone,
# and no rails or via stacks take their tracks.
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > round(($pool_y - $macro_halo) * $dbu)} {
        odb::dbRow_destroy $row
    }
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage
