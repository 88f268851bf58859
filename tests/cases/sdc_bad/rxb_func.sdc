# ==============================================================================
# rxb_func.sdc : constraints that the integration view cannot split
# ==============================================================================
#
# scripts/handoff_sdc.py must refuse them: a derate shares a paragraph with a
# port load, so leaving the chip settings out would drop the load too.

create_clock -name clk_core -period 1000 [get_ports clk_core]

set_timing_derate -late -cell_delay 1.05
set_load 4 [all_outputs]
