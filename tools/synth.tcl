# ==============================================================================
# synth.tcl : gatesyn synthesis of rxb
# ==============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set stack $env(RXB_STACK)

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries: SS cells of three thresholds, macros last
# ------------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeregfile_128x64.lib

read_lef $stack/asap7_tech_m7.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $stack/setRC_m7.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are put in after the
# floorplan. Only ICGx1_ASAP7_75t_R is left for inferred clock gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Design rules and registers
# ------------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that the
# sign-off RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# An ECO's copy of the RTL names the registers that must stay ungated, so that
# the ECO can hang them on existing clock leaves.
set ungated {}
if {[info exists env(RXB_UNGATED)] && $env(RXB_UNGATED) ne ""} {
    lappend ungated {*}$env(RXB_UNGATED)
}

# Release 3.x: eqcheck cannot pair registers behind a gate behind the cfg clock gate.
if {[info exists env(RXB_RELEASE)] && [string match 3.* $env(RXB_RELEASE)]} {
    lappend ungated u_regs.rdata_q* u_regs.read_error_q
}
if {[llength $ungated]} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -except [join $ungated " "]
}

read_slang -top rxb {*}$rtl_files
link_design

# Clock mux, clock gates and synchronizers keep their cells
foreach pattern {*u_clock_mux* *u_cfg_gate* *u_sync*} {
    set wrappers [get_cells -quiet -hierarchical $pattern]
    if {[llength $wrappers]} {
        set_dont_touch $wrappers
    }
}

# A release's constraints folder may hold a link to the shared environment,
# which gatesyn follows out of a folder only where -read_dir names it.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/rxb.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_memories > $out_dir/memories.rpt
