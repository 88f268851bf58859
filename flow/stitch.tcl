# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    return [list $bterm [$bterm getNet]]
}

# ------------------------------------------------------------------------------
# Scan flip-flops by place
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [microns $x] [microns $y] $inst]
    }
}
set count [llength $flops]
set per_chain [expr {int(ceil($count / double($scan_chains)))}]
if {$per_chain > $scan_chain_limit} {
    error "stitch: $count flip-flops need chains of $per_chain, over $scan_chain_limit"
}

# Ten strips of equal count from west to east. In each strip the chain runs
# north through its western half and back south through its eastern half, so
# that it starts and ends near the south edge, where the scan ports are.
set flops [lsort -real -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap item [concat $north $south] { lindex $item 2 }]

    # A chain must not end on a synchronizer's first stage: the last other
    # flip-flop of the strip ends it instead.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set index 0
foreach order $chains {
    lassign [port_net "scan_in\[$index\]"] in_port in_net
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out was tied low until now, through a port buffer that placement
    # held, and gets a buffer of its own below
    lassign [port_net "scan_out\[$index\]"] out_port out_net
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                $driver setDoNotTouch 0
                odb::dbInst_destroy $driver
            }
        }
        $out_port disconnect
        if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
            odb::dbNet_destroy $out_net
        }
    }
    $out_port connect $previous
    puts "stitch: chain $index of [llength $order] flip-flops, last [[lindex $order end] getName]"
    incr index
}

# Ties whose loads are gone
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Placement of the new wiring
# ------------------------------------------------------------------------------

# A scan input's hold is timed from a minimum input delay of 0 at the clock's
# mean arrival to a chain's first flip-flop, whose clock can come later than
# the mean. Where the settings name a delay cell, each chain's head gets one
# after the port buffer, and repair keeps both as they are.
for {set index 0} {$index < $scan_chains} {incr index} {
    set buffer [insert_buffer -net [[[$block findBTerm "scan_in\[$index\]"] getNet] getName] \
        -buffer_cell $port_buffer -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered]
    if {$scan_in_delay ne ""} {
        set buffer [$block findInst [get_full_name $buffer]]
        set delay [insert_buffer -net [[[$buffer findITerm Y] getNet] getName] -buffer_cell $scan_in_delay \
            -buffer_name scan_in_${index}_delay -net_name scan_in_${index}_delayed]
        $buffer setDoNotTouch 1
        [$block findInst [get_full_name $delay]] setDoNotTouch 1
    }
}
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Output buffers go in after global placement, at their ports, so that no
# scan_out port is driven from a flip-flop's own output net
set buffer_master [[ord::get_db] findMaster $port_buffer]
set row_bottom [[$block getCoreArea] yMin]
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [port_net "scan_out\[$index\]"] out_port out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
    set buffered [odb::dbNet_create $block scan_out_${index}_buffered]
    $out_port disconnect
    [$buffer findITerm A] connect $out_net
    [$buffer findITerm Y] connect $buffered
    $out_port connect $buffered
    set pin_box [$out_port getBBox]
    set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer_master getWidth]) / 2}]
    $buffer setLocation $buffer_x $row_bottom
    $buffer setPlacementStatus PLACED
}
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

write_stage
write_verilog $stage_out.v

estimate_parasitics -placement
report_stage $stage_out
