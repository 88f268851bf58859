# ==============================================================================
# rxb_func.sdc : func mode constraints of rxb for integration
# ==============================================================================
#
# Written by scripts/handoff_sdc.py (make handoff) from constraints/rxb3/rxb_func.sdc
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

create_clock -name clk_core -period 833 [get_ports clk_core]

# clk_cfg is made on the output of the divider's clock gate, not on the
# divider register, and is high in the first half of every other clk_core cycle.
set cfg_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *cfg_gate*]
set cfg_root [get_pins -of_objects $cfg_gate -filter "direction == output"]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $cfg_root

# clk_cfg forwarded to the AXI4-Lite master
create_generated_clock -name cfg_clk -source $cfg_root -divide_by 1 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock mux passes clk_core and the scan muxes pass data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low in functional mode, which also cuts it at a clock
# mux that synthesis builds without a plain select
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports backoff_level*]

# ------------------------------------------------------------------------------
# West edge: router
# ------------------------------------------------------------------------------

set core [list -clock clk_core]
set west_in [get_ports -filter "direction == input" in_*]
set west_out [get_ports -filter "direction == output" in_*]
set_input_delay {*}$core -max 400 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# ------------------------------------------------------------------------------
# East edge: host stream
# ------------------------------------------------------------------------------

set east_in [get_ports -filter "direction == input" host_*]
set east_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 450 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 450 $east_out
set_output_delay {*}$core -min 0 $east_out

# ------------------------------------------------------------------------------
# North edge: back-off levels
# ------------------------------------------------------------------------------

set north_out [get_ports backoff_level*]
set_output_delay {*}$core -max 550 $north_out
set_output_delay {*}$core -min 0 $north_out

# ------------------------------------------------------------------------------
# South edge: AXI4-Lite on clk_cfg
# ------------------------------------------------------------------------------

set cfg [list -clock clk_cfg]
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg -max 1000 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max 1000 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# ------------------------------------------------------------------------------
# South edge: scan ports, idle in this mode
# ------------------------------------------------------------------------------

set scan_in_ports [get_ports {scan_en scan_in*}]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$core -max 500 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 500 $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_core_n and rst_cfg_n are asynchronous and enter two-stage synchronizers.
# Each is bounded to one period of the clock that it resets, to the first
# stage and to the outputs that it holds low itself (host_valid and in_credit
# by rst_core_n, the AXI4-Lite ready and valid outputs by rst_cfg_n), and
# neither has a hold requirement. The bound ignores clock latency, so the
# input delay names the clock alone: from the mean arrival it would count
# the tree's latency at the start and not at the end.
set core_reset [get_ports rst_core_n]
set cfg_reset [get_ports rst_cfg_n]
set_input_delay -clock clk_core 0 $core_reset
set_input_delay -clock clk_cfg 0 $cfg_reset
set_max_delay -ignore_clock_latency 833 -from $core_reset
set_max_delay -ignore_clock_latency 1666 -from $cfg_reset
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
