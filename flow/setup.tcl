# ==============================================================================
# setup.tcl : libraries, design and constraints for a stage
# ==============================================================================
#
# Each stage sources this file. RXB_IN is the netlist (first stage) or the
# previous stage's database, RXB_OUT the stem of the files that it writes.

source [file join [file dirname [info script]] settings.tcl]

# A release in its own outline overrides some settings, a later file an
# earlier one
if {[info exists env(RXB_SETTINGS)]} {
    foreach settings_file $env(RXB_SETTINGS) {
        source $settings_file
    }
}

set platform     $env(FLOW_HOME)/platforms/asap7
set stack        $env(RXB_STACK)
set stage_in     $env(RXB_IN)
set stage_out    $env(RXB_OUT)
set sdc_file     $env(RXB_SDC)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries: SS, and FF where a stage repairs hold
# ------------------------------------------------------------------------------

# A stage that times both corners sets timing_corners before it sources this
if {![info exists timing_corners]} {
    set timing_corners {SS}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty {*}$corner_option \
                [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $stage_in] eq ".odb"} {
    read_db $stage_in
} else {
    read_lef $stack/asap7_tech_m7.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $stage_in
    link_design rxb
}

# Every query in the constraints must find something, so a constraint that
# names nothing stops the stage.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args finds nothing"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}
source $stack/setRC_m7.tcl
set_dont_use $dont_use_cells

if {[file extension $stage_in] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

proc write_stage {} {
    write_db $::stage_out.odb
    write_def $::stage_out.def
}
