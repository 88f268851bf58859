# ==============================================================================
# grid.tcl : power grid on M1, M6 and M7
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# pdngen's strap offset, which places the strap's centre line
proc strap_offset {center core_edge pitch} {
    set offset [expr {fmod($center - $core_edge, $pitch)}]
    expr {$offset < 0 ? $offset + $pitch : $offset}
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid: M1 rails and M7 straps
# ------------------------------------------------------------------------------

# M7 straps are centred on M7 tracks
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_origin [microns [lindex [$m7_grid getGridX] 0]]
set m7_track [expr {[microns [lindex [$m7_grid getGridX] 1]] - $m7_origin}]
set m7_center [expr {$m7_origin + round(($core_x0 + $m7_offset - $m7_origin) / $m7_track) * $m7_track}]
set m7_offset [strap_offset $m7_center $core_x0 $m7_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -starts_with POWER

# A link macro spans one and a half strap pitches, so one of its nets meets a
# single M7 strap. Where the settings ask for them, straps of both nets stand
# midway between the regular ones across the link macros, full height.
if {$link_m7_pairs > 0} {
    set link_x0 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $link_master} {
            lappend link_x0 [microns [[$inst getBBox] xMin]]
        }
    }
    set half_pitch [expr {$m7_pitch / 2.0}]
    set steps [expr {floor(([tcl::mathfunc::min {*}$link_x0] - $m7_center) / $half_pitch)}]
    set extra_center [expr {$m7_center + ($steps + 0.5) * $half_pitch}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$extra_center - $core_x0}] \
        -number_of_straps $link_m7_pairs -starts_with GROUND
    puts [format "grid: %d extra M7 strap pairs from %.3f um over the link macros" $link_m7_pairs $extra_center]
}

# pdngen puts the stack's V6 cuts 34 nm apart, under the 45 nm that V6 needs
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch [list $m67_cut_pitch $m67_cut_pitch]
puts [format "grid: M7 straps from %.3f um at %.3f um" $m7_offset $m7_pitch]

# ------------------------------------------------------------------------------
# SRAM grids: M6 straps over the supply pins, M4 to M6 through V4 and V5
# ------------------------------------------------------------------------------

# M6 straps run over the macros alone, since over the rows a strap would cover
# rails of the other net and cut their via stacks to M7. Each VDD strap lies
# over a VDD pin, centred on the nearest M6 track; the VSS strap lies m6_gap
# above it, over a VSS pin, as the gap is an odd number of half pin pitches.
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_origin [microns [lindex [$m6_grid getGridY] 0]]
set m6_track [expr {[microns [lindex [$m6_grid getGridY] 1]] - $m6_origin}]

foreach master_name [list $pool_master $link_master] {
    set sample ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set sample $inst
            break
        }
    }
    set master [$sample getMaster]
    set bottom [microns [[$sample getBBox] yMin]]
    set flipped [expr {[$sample getOrient] in {MX R180}}]
    set box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
    set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {$flipped} {
        set middle [expr {[microns [$master getHeight]] - $middle}]
    }
    set middle [expr {$bottom + $middle}]
    set center [expr {$m6_origin + round(($middle - $m6_origin) / $m6_track) * $m6_track}]
    set offset [strap_offset $center $bottom $m6_pitch]

    define_pdn_grid -macro -name $master_name -cells $master_name -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid $master_name -layer M6 -width $m6_width -pitch $m6_pitch -offset $offset -nets VDD
    add_pdn_stripe -grid $master_name -layer M6 -width $m6_width -pitch $m6_pitch \
        -offset [expr {fmod($offset + $m6_gap, $m6_pitch)}] -nets VSS
    add_pdn_connect -grid $master_name -layers {M4 M6}

    # pdngen puts M6-M7 cuts 34 nm apart, under the 45 nm that V6 needs
    add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch [list $m67_cut_pitch $m67_cut_pitch]
    puts [format "grid: M6 straps over %s from %.3f um at %.3f um" $master_name $offset $m6_pitch]
}

pdngen -failed_via_report $stage_out.failed_vias.rpt

# ------------------------------------------------------------------------------
# M2 end caps of the rail vias
# ------------------------------------------------------------------------------

# The stack's M2 ends 5 nm past the outer V1 cuts, which leaves them without
# an end cap, so a signal V1 diagonally next to one needs 30 nm (V1.S.3, not
# in the LEF). M2 under the whole strap width gives those cuts an end cap.
set m2 [$tech findLayer M2]
set strap_half [expr {round($m7_width * $dbu / 2)}]
set end_caps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"
                || ![string match via1_2_* [[$sbox getBlockVia] getName]]} {
                continue
            }
            set box [$sbox getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
            odb::dbSBox_create $swire $m2 [expr {$x - $strap_half}] [expr {$y - $half_height}] \
                [expr {$x + $strap_half}] [expr {$y + $half_height}] STRIPE
            incr end_caps
        }
    }
}
puts "grid: $end_caps rail vias given M2 end caps"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

write_stage
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_out.$net.rpt
}
