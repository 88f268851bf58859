# ==============================================================================
# check_sdc.tcl : constraints read back on the routed block
# ==============================================================================

# setup.tcl reads the constraints with every query checked, so a constraint
# that names nothing stops the run here
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
check_setup -verbose
puts "check_sdc: $sdc_file names [llength [all_clocks]] clocks: [lmap clock [all_clocks] {get_name $clock}]"
