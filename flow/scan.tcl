# ==============================================================================
# scan.tcl : every flip-flop swapped for its scan twin
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# DFFHQN and DFFLQN have scan twins of the same drive and threshold (SDFH,
# SDFL) whose QN holds the same value while SE is low. Each new cell takes the
# old one's name. Until the chains are stitched, SI reads the cell's own QN.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_qn]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
if {[llength $refused]} {
    error "scan: no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Clock gates that synthesis inferred have SE tied low. In shift they must be
# open, so SE takes scan_en. Gates whose SE the RTL drives keep it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
        set tied 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 0
            }
        }
        foreach bterm [$net getBTerms] {
            set tied 0
        }
    }
    if {$tied} {
        if {$net ne "NULL"} {
            $test_enable disconnect
        }
        $test_enable connect $scan_enable
        incr opened
    }
}
puts "scan: $opened inferred clock gates opened by scan_en"

# Tie cells left with nothing to drive
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

write_stage
