# ==============================================================================
# rxb_shift.sdc : shift mode constraints of rxb for integration
# ==============================================================================
#
# Written by scripts/handoff_sdc.py (make handoff) from constraints/rxb3/rxb_shift.sdc
# and constraints/rxb3/rxb_environment.sdc. Rebuild it rather than edit it.
#
# The block's clocks, mode, port budgets, drivers, loads and exceptions stand
# as they were signed off. Two parts of the flow's constraints are left out.
#
# The sign-off helper is not sourced, and each port budget names its clock
# alone, where the flow gave it a reference pin at the register nearest the
# clock's mean arrival. The budgets count from that mean arrival at the
# block's registers, so the chip's registers that face the block must clock
# at the same time (RXB Receive Buffer Integration Notes, section 4).
#
# Clock uncertainty and on-chip variation derates are set by the chip for all
# its blocks. The block was signed off with these:
#
#   set_clock_uncertainty -setup 30 [all_clocks]
#   set_clock_uncertainty -hold 8 [all_clocks]
#   set_timing_derate -early -cell_delay 0.95
#   set_timing_derate -late -cell_delay 1.05
#   set_timing_derate -early -net_delay 0.95
#   set_timing_derate -late -net_delay 1.05
#   foreach sram {fakeram_256x128 fakeregfile_128x64} {
#       set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
#       set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
#   }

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

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports backoff_level*]

# ------------------------------------------------------------------------------
# Every port against scan_clk
# ------------------------------------------------------------------------------

set test [list -clock scan_clk]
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
