# ==============================================================================
# cts.tcl : clock trunk, clock trees and timing repair
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "cts: [$inst getName] has no output net"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts: [$net getName] drives no cell"
}

# Nets of a tree from its root net through buffers, the given ones aside
proc tree_nets {root skip} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [$inst getName] ni $skip} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $nets
}

# Registers on a net: scan flip-flops and clock gates
proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Clock cells at the corner
# ------------------------------------------------------------------------------

# clk_core and scan_clk pass their port buffers into the clock mux, whose
# output is the root of the core clock.
set clock_buffer [first_load [[$block findBTerm clk_core] getNet]]
set scan_buffer [first_load [[$block findBTerm scan_clk] getNet]]
set clock_mux [first_load [output_net $clock_buffer]]
set root_net [output_net $clock_mux]
set cfg_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" $cfg_gate_pattern]
if {[llength $cfg_gate] != 1} {
    error "cts: found [llength $cfg_gate] clk_cfg gates"
}
set cfg_gate_cell $cfg_gate
set cfg_gate [$block findInst [get_full_name $cfg_gate]]
puts "cts: root [$root_net getName] from [$clock_mux getName], clk_cfg from [$cfg_gate getName]"

# The clock mux, its port buffers and the clk_cfg gate keep their cells and
# places. The tree builder would otherwise draw the mux to the middle of the
# loads, leave scan_clk a long bare wire to it, and resize the gate that the
# constraints name.
set corner_cells [list $clock_buffer $scan_buffer $clock_mux $cfg_gate]
foreach inst $corner_cells {
    $inst setPlacementStatus FIRM
}

# The port buffers and the mux take the fastest threshold of their cells
foreach inst [list $clock_buffer $scan_buffer $clock_mux] {
    set fast [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $fast]
    $inst setDoNotTouch $held
}

# ------------------------------------------------------------------------------
# Macro clock pins and the forwarded clock
# ------------------------------------------------------------------------------

# The SRAMs leave the tree while it is built, as the builder would give them a
# tree of their own, clocked well before the registers. They are hung on
# leaves of the register tree afterwards.
set macro_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# A clock gate from synthesis serves registers that placement may spread far
# apart, and its long output net then gives the slowest and the earliest edges
# of the tree. Such a gate is copied, each copy with the same inputs and the
# registers of one stretch of the net.
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $cfg_gate} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    set loads [lmap iterm [[$gclk getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set places [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
    set xs [lsort -real [lmap place $places { lindex $place 0 }]]
    set ys [lsort -real [lmap place $places { lindex $place 1 }]]
    set span_x [microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set span_y [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set parts [expr {int(ceil(($span_x + $span_y) / $gate_span))}]
    if {$parts < 2} {
        continue
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set order [lsort -real -indices [lmap place $places { lindex $place $axis }]]
    set per_part [expr {int(ceil([llength $loads] / double($parts)))}]
    for {set part 1} {$part < $parts} {incr part} {
        set members [lrange $order [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
        if {![llength $members]} {
            continue
        }
        set name "[string map {$ _ . _} [$inst getName]]_copy$part"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach index $members {
            set iterm [lindex $loads $index]
            $iterm disconnect
            $iterm connect $net
            lassign [lindex $places $index] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
    # the first stretch keeps the gate, moved to its middle
    set members [lrange $order 0 [expr {$per_part - 1}]]
    set sum_x 0
    set sum_y 0
    foreach index $members {
        lassign [lindex $places $index] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
puts "cts: $gate_copies clock gate copies for long gated nets"

# cfg_clk leaves through its port buffer, which is tapped at the gate's output
# once the clk_cfg tree stands.
set cfg_gclk [$cfg_gate findITerm GCLK]
set cfg_port_buffer ""
foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set cfg_port_buffer [$iterm getInst]
    }
}
if {$cfg_port_buffer eq "" || [[input_pin $cfg_port_buffer] getNet] ne [$cfg_gclk getNet]} {
    error "cts: cfg_clk has no port buffer on the clk_cfg gate's output"
}
set cfg_port_input [input_pin $cfg_port_buffer]
$cfg_port_buffer setDoNotTouch 0
$cfg_port_input disconnect
$cfg_port_buffer setPlacementStatus FIRM

# The clk_cfg gate is fed from the trunk near the corner, so that its own
# tree, which the builder does not balance against the register tree, starts
# early enough to end with it. It stands two rows above the cfg_clk port
# buffer, wherever placement put it, since a gate placed near its registers
# at the east end left a long, slow wire from the trunk.
set cfg_clock_pin [$cfg_gate findITerm CLK]
$cfg_clock_pin disconnect
lassign [$cfg_port_buffer getLocation] port_x port_y
$cfg_gate setPlacementStatus PLACED
$cfg_gate setLocation $port_x [expr {$port_y + int(0.54 * $dbu)}]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk runs from a driver beside the clock mux at the corner to the
# tree's root buffer at the mean place of the clock pins.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
}
set center_x [microns [expr {$sum_x / $sinks}]]
set center_y [microns [expr {$sum_y / $sinks}]]

# Where the mean place falls on a macro, the tap stands on the rows below it
# rather than wherever legalizing pushes it, which was beside the link
# macros' pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$center_x > [microns [$box xMin]] - $tap_clearance && $center_x < [microns [$box xMax]] + $tap_clearance
        && $center_y > [microns [$box yMin]] - $tap_clearance && $center_y < [microns [$box yMax]] + $tap_clearance} {
        set center_y [expr {[microns [$box yMin]] - $tap_clearance}]
    }
}
lassign [$clock_mux getLocation] mux_x mux_y

# A repeater halfway keeps the trunk's edge sharp at the tap
set driver [insert_buffer -net [$root_net getName] -buffer_cell $trunk_driver \
    -location [list [microns $mux_x] [expr {[microns $mux_y] + 0.27}]] \
    -buffer_name clock_trunk_driver -net_name clock_mux_out]
set driver [$block findInst [get_full_name $driver]]
set repeater [insert_buffer -net [[output_net $driver] getName] -buffer_cell $trunk_driver \
    -location [list [expr {([microns $mux_x] + $center_x) / 2}] [expr {([microns $mux_y] + $center_y) / 2}]] \
    -buffer_name clock_trunk_repeater -net_name clock_trunk_near]
set repeater [$block findInst [get_full_name $repeater]]
set tap [insert_buffer -net [[output_net $repeater] getName] -buffer_cell $trunk_tap \
    -location [list $center_x $center_y] -buffer_name clock_trunk_tap -net_name clock_trunk_far]
set tap [$block findInst [get_full_name $tap]]
set trunk_nets [list [output_net $driver] [output_net $repeater]]
set tree_root [output_net $tap]
$cfg_clock_pin connect [lindex $trunk_nets 0]
detailed_placement
foreach inst [concat $corner_cells [list $driver $repeater $tap]] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
puts [format "cts: trunk from the corner to %.1f, %.1f um" $center_x $center_y]

# Repair would buffer the trunk by the estimate of a minimum-width wire
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Wires of the tree are priced as on M5, which its lower levels use: the
# platform's value has nearly three times M5's resistance.
set_wire_rc -clock -layer M5

clock_tree_synthesis -clk_nets [list [$tree_root getName] [[$cfg_gclk getNet] getName]] \
    -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew -apply_ndr none

# Leaves of the register tree, reached from the root through buffers alone,
# so that no clock gate lies between
set core_tree [tree_nets $tree_root {}]
set leaves [lmap net $core_tree { expr {[register_loads $net] ? $net : [continue]} }]

# The builder leaves a few wide leaves on small buffers, with slow edges at
# their registers: those drivers take the strongest leaf buffer.
set strong [[ord::get_db] findMaster $leaf_buffer]
set upsized 0
foreach net $leaves {
    if {[register_loads $net] < $leaf_min_loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getMaster] ne $strong && ![[$inst getMaster] isBlock]} {
            $inst swapMaster $strong
            incr upsized
        }
    }
}
puts "cts: $upsized leaf drivers upsized to $leaf_buffer"

# ------------------------------------------------------------------------------
# Macros and the forwarded clock back on the tree
# ------------------------------------------------------------------------------

# Clock arrivals from here on are those of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# The median late arrival at clk_core's registers is the aim for the SRAMs'
# clock pins and for clk_cfg's registers.
foreach pin [all_registers -clock clk_cfg -edge_triggered -clock_pins] {
    set on_cfg([get_full_name $pin]) 1
}
set core_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![info exists on_cfg([get_full_name $pin])]} {
        lappend core_arrivals [late_arrival $pin]
    }
}
set core_arrivals [lsort -real $core_arrivals]
set aim [lindex $core_arrivals [expr {[llength $core_arrivals] / 2}]]
puts [format "cts: median clk_core register arrival %.1f ps" $aim]

# Each SRAM clock pin gets a buffer of its own beside it. Its input is the net
# of the nearest leaf buffer or the net above, and its size and input are those
# that clock the pin nearest the aim.
foreach iterm $macro_pins {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $leaves {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [$pin getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$pin getInst]
                    set best_distance $distance
                }
            }
        }
    }
    set parent [[input_pin $best] getNet]
    set feeds [list [output_net $best] $parent]
    foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            lappend feeds [[input_pin [$pin getInst]] getNet]
        }
    }
    $iterm connect [lindex $feeds 1]
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set name [string trim [regsub -all {[^A-Za-z0-9]+} $pin_name _] _]
    set buffer [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [lindex $clock_buffers 0] \
        -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    set buffer_input [input_pin $buffer]
    set choice ""
    foreach feed $feeds {
        $buffer_input disconnect
        $buffer_input connect $feed
        foreach cell $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs([late_arrival [get_pins $pin_name]] - $aim)}]
            if {$choice eq "" || $error < $choice_error} {
                set choice [list $feed $cell]
                set choice_error $error
            }
        }
    }
    lassign $choice feed cell
    $buffer_input disconnect
    $buffer_input connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %s clocked by %s from %s, %.1f ps from the aim" $pin_name $cell [$feed getName] $choice_error]
}
estimate_parasitics -placement

# clk_cfg's tree is short, so delay buffers ahead of its gate bring its
# registers to the aim. Paths between the two clocks then see no more skew
# than those within one, and scan_clk reaches all registers alike.
set cfg_clock_pin_name "[get_full_name $cfg_gate_cell]/CLK"
set cfg_pins [all_registers -clock clk_cfg -edge_triggered -clock_pins]
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}
set gate_pin [$cfg_gate findITerm CLK]
set trunk_net [$gate_pin getNet]
$trunk_net setDoNotTouch 0
$cfg_gate setDoNotTouch 0
set delays 0
set cfg_mean [mean_arrival $cfg_pins]
while {$delays < 8} {
    set feed [$gate_pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cfg_delay_cell] clk_cfg_delay$delays]
    set delayed [odb::dbNet_create $block clk_cfg_delayed$delays]
    $delayed setSigType CLOCK
    [input_pin $delay] connect $feed
    [$delay findITerm Y] connect $delayed
    $gate_pin disconnect
    $gate_pin connect $delayed
    lassign [$cfg_gate getLocation] gate_x gate_y
    $delay setLocation $gate_x [expr {$gate_y + int(0.27 * ($delays + 1) * $dbu)}]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [mean_arrival $cfg_pins]
    if {abs($later - $aim) >= abs($cfg_mean - $aim)} {
        $gate_pin disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        $gate_pin connect $feed
        estimate_parasitics -placement
        break
    }
    set cfg_mean $later
    incr delays
}
$trunk_net setDoNotTouch 1
$cfg_gate setDoNotTouch 1
puts [format "cts: %d delay buffers ahead of the clk_cfg gate, its registers at %.1f ps" $delays $cfg_mean]
detailed_placement

$cfg_port_input connect [$cfg_gclk getNet]
set_dont_touch [get_cells [$cfg_port_buffer getName]]

# ------------------------------------------------------------------------------
# Routing rules of the trunk
# ------------------------------------------------------------------------------

# The trunk takes the wide rule. The router keeps every clock net that
# reaches no register, the trunk and the tree's upper levels, on M6 and M7.
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set cfg_tree [tree_nets [$cfg_gclk getNet] [list [$cfg_port_buffer getName]]]
puts "cts: [llength $core_tree] nets in the clk_core tree, [llength $cfg_tree] in clk_cfg's"
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ------------------------------------------------------------------------------
# Timing repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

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
check_placement

write_stage
write_verilog $stage_out.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $stage_out
report_clocks $stage_out
