# ==============================================================================
# rxb_shift.sdc : scan shift mode constraints of release 3.0
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# scan_clk reaches cfg_clk through the open clk_cfg gate, and the port is a
# forwarded clock in shift as in func, not a data output
create_generated_clock -name cfg_clk -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the clock mux passes scan_clk, every clock gate is open and the
# scan muxes pass the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_core is held low while scan_clk shifts, which also cuts it at a clock
# mux that synthesis builds without a plain select
set_case_analysis 0 [get_ports clk_core]

source [file join [file dirname [info script]] rxb_environment.sdc]

# ------------------------------------------------------------------------------
# Every port against scan_clk
# ------------------------------------------------------------------------------

set test [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {in_* host_* axi_* scan_in*}]
set outputs [get_ports -filter "direction == output" {in_* host_* backoff_* axi_* scan_out*}]
set_input_delay {*}$test -max 3000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 3000 $outputs
set_output_delay {*}$test -min 0 $outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_core_n and rst_cfg_n are asynchronous and enter two-stage synchronizers.
# Each is bounded to the port budget and one period of the clock that it
# resets in func mode (833 and 1,666 ps), and neither has a hold requirement.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_input_delay {*}$test -max 3000 $resets
set_input_delay {*}$test -min 0 $resets
set_max_delay -ignore_clock_latency 3833 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 4666 -from [get_ports rst_cfg_n]
set_false_path -hold -from $resets
