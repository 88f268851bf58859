# ==============================================================================
# eco.tcl : functional ECO on the routed database
# ==============================================================================

# The tree stands, so port budgets count from its mean arrival
set ::clock_tree_built 1
set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

source $env(RXB_PATCH)
set db [ord::get_db]
set prefix eco1_

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Every net's pins and their places, to find the nets that a step changed
proc net_shapes {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Start: the routed release database without its fill
# ------------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set shapes_before [net_shapes]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Old cones: cut the changed registers' data inputs, sweep the dead gates
# ------------------------------------------------------------------------------

set sweep {}
foreach name $eco_changed {
    set data [[find_inst $name] findITerm D]
    set net [$data getNet]
    $data disconnect
    if {$net ne "NULL"} {
        lappend sweep [$net getName]
    }
}

set removed {}
while {[llength $sweep]} {
    set net [$block findNet [lindex $sweep end]]
    set sweep [lrange $sweep 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$driver isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE"
            || [llength [$driver getITerms]] == 0} {
            continue
        }
        set outputs_loaded 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set outputs_loaded 1
            }
        }
        if {$outputs_loaded} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                lappend sweep [$input_net getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells of the old cones removed"

# ------------------------------------------------------------------------------
# New registers, ungated, with their outputs' nets
# ------------------------------------------------------------------------------

set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set net_of [dict create]
foreach {net kind object pin} $eco_boundary {
    switch $kind {
        register {
            if {$object in $eco_new} {
                continue
            }
            set driver [[find_inst $object] findITerm $pin]
        }
        macro {
            set driver [[find_inst $object] findITerm $pin]
        }
        default {
            error "eco: boundary of kind $kind ($object) is not handled"
        }
    }
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
        error "eco: $object/$pin has no net"
    }
    dict set net_of $net [$driver getNet]
}

set new_flops {}
foreach name $eco_new {
    set inst [odb::dbInst_create $block $flop_master $name]
    set output [odb::dbNet_create $block ${prefix}[string map {\\[ _ \\] _ $ _ . _} $name]_q]
    [$inst findITerm QN] connect $output
    lappend new_flops $inst
}
foreach {net kind object pin} $eco_boundary {
    if {$kind eq "register" && $object in $eco_new} {
        dict set net_of $net [[[$block findInst $object] findITerm QN] getNet]
    }
}

# ------------------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------------------

proc eco_net {reference} {
    global net_of block
    if {![dict exists $net_of $reference]} {
        if {[string match boundary:* $reference]} {
            error "eco: boundary net $reference has no mapping"
        }
        dict set net_of $reference [odb::dbNet_create $block $reference]
    }
    return [dict get $net_of $reference]
}

set new_cells {}
foreach {name master_name pins} $eco_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend new_cells $inst
}
foreach {name reference} $eco_d_nets {
    [[find_inst $name] findITerm D] connect [eco_net $reference]
}
puts "eco: [llength $new_cells] cells and [llength $new_flops] flip-flops added"

# ------------------------------------------------------------------------------
# First places: each new cell at the mean of its placed neighbours
# ------------------------------------------------------------------------------

set placed_new {}
set unplaced [concat $new_flops $new_cells]
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    set located {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}
                || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            if {[llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            lappend located [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            lappend waiting $inst
        }
    }
    foreach entry $located {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# ------------------------------------------------------------------------------
# Clock and scan enable from the nearest changed register
# ------------------------------------------------------------------------------

set anchors {}
foreach name $eco_changed {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    lappend anchors [list $x $y $inst]
}
proc nearest_anchor {inst} {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance inf
    foreach anchor $::anchors {
        lassign $anchor ax ay other
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    return $best
}
foreach inst $new_flops {
    set anchor [nearest_anchor $inst]
    [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
}

# ------------------------------------------------------------------------------
# Legal places: only new cells move
# ------------------------------------------------------------------------------

set new_names [dict create]
foreach inst [concat $new_flops $new_cells] {
    dict set new_names [$inst getName] 1
}
proc hold_old_cells {status} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst isPlaced]
            && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
            $inst setPlacementStatus $status
        }
    }
}
# The new cells sit at their neighbours' means, far denser than their rows
# can route: global placement spreads them with every old cell fixed.
hold_old_cells FIRM
global_placement -incremental -density $place_density -random_seed $place_seed
hold_old_cells LOCKED
detailed_placement
hold_old_cells PLACED

# ------------------------------------------------------------------------------
# Scan: the new flip-flops as one segment after the nearest chain flip-flop
# ------------------------------------------------------------------------------

# The next scan flip-flop from a net, through buffers: the load on the net
# that leads to it, and the flip-flop
proc scan_next {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm [$iterm getInst]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {[llength $found]} {
            return [list $iterm [lindex $found 1]]
        }
    }
    return {}
}

proc chain_order {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {[llength $order] < 4000} {
        set found [scan_next $net 6]
        if {![llength $found]} {
            return $order
        }
        set inst [lindex $found 1]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "eco: chain $index does not end"
}

set segment {}
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    lappend segment [list $x $y $inst]
}
set segment [lsort -integer -index 1 [lsort -integer -index 0 $segment]]

lassign [lindex $segment 0] first_x first_y
set best_chain -1
set best_position -1
set best_distance inf
for {set index 0} {$index < $scan_chains} {incr index} {
    set order [chain_order $index]
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
        lassign [[lindex $order $position] getLocation] x y
        set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_chain $index
            set best_position $position
        }
    }
}
set order [chain_order $best_chain]
set before [lindex $order $best_position]
set after [lindex $order [expr {$best_position + 1}]]
set link_net [[$before findITerm QN] getNet]

# The link from the chain flip-flop onwards: the next flip-flop's SI, or the
# first buffer on the way to it
lassign [scan_next $link_net 6] link_load next_flop
if {$link_load eq "" || $next_flop ne $after} {
    error "eco: no scan link from [$before getName] to [$after getName]"
}
$link_load disconnect
set previous $link_net
foreach entry $segment {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
}
$link_load connect $previous
puts "eco: [llength $segment] flip-flops stitched into chain $best_chain after [$before getName]"
for {set index 0} {$index < $scan_chains} {incr index} {
    set order [chain_order $index]
    puts "stitch: chain $index of [llength $order] flip-flops, last [[lindex $order end] getName]"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set touched [changed_nets $shapes_before]
puts "eco: [llength $touched] nets changed, [destroy_wires $touched] of them had wires"
global_connect
global_route -end_incremental -congestion_report_file $stage_out.congestion.rpt
estimate_parasitics -global_routing
report_stage $stage_out.global

# ------------------------------------------------------------------------------
# Timing repair of the new logic
# ------------------------------------------------------------------------------

# Global-route estimates read old paths slower than their extraction did, so
# the repair may not resize or remove old cells: every cell that the ECO did
# not add is marked do-not-touch for it, except the drivers of nets that the
# ECO changed. Buffers may still go on any net.
set touched_names [dict create]
foreach name $touched {
    dict set touched_names $name 1
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set drives_touched 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $touched_names [[$iterm getNet] getName]]} {
            set drives_touched 1
        }
    }
    if {!$drives_touched} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
puts "eco: repair holds [llength $held_insts] cells"

set shapes_before [net_shapes]
global_route -start_incremental
repair_design

# Hold first, so that setup repair starts with every hold check met; it
# takes back a repair that costs hold slack where hold already misses.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        dict set new_names [$inst getName] 1
    } elseif {[dict get $start_insts [$inst getName]] ne [[$inst getMaster] getName]} {
        dict set new_names [$inst getName] 1
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
hold_old_cells LOCKED
detailed_placement
hold_old_cells PLACED
set repaired [changed_nets $shapes_before]
puts "eco: repair changed [llength $repaired] nets, [destroy_wires $repaired] of them had wires"
global_connect
global_route -end_incremental -congestion_report_file $stage_out.congestion.rpt
estimate_parasitics -global_routing
report_stage $stage_out.repaired

# ------------------------------------------------------------------------------
# Detailed routing, fill and final views
# ------------------------------------------------------------------------------

# A second call goes on from the first one's wires where it stopped short
foreach round {1 2} {
    detailed_route -output_drc $stage_out.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
    set markers 0
    set report [open $stage_out.drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match violation* $line]} {
            incr markers
        }
    }
    close $report
    puts "eco: detailed routing round $round leaves $markers violations"
    if {$markers == 0} {
        break
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $stage_out.antenna.rpt

set added 0
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    if {![dict exists $start_insts [$inst getName]]} {
        incr added
    } elseif {[dict get $start_insts [$inst getName]] ne $master} {
        incr resized
    }
}
set kept 0
dict for {name master} $start_insts {
    if {[$block findInst $name] ne "NULL"} {
        incr kept
    }
}
puts "eco: cells added $added, removed [expr {[dict size $start_insts] - $kept}], resized $resized"

write_stage
write_verilog $stage_out.v

extract_parasitics -ext_model_file $stack/rcx_m7.rules
write_spef $stage_out.spef
foreach corner $timing_corners {
    read_spef -corner $corner $stage_out.spef
}
report_stage $stage_out
report_clocks $stage_out
