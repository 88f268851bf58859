# RXB receive buffer, release 3.0: release 2.0 at 1.2 GHz in the same outline

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of 50,000

[limits]
ir_drop_pct = 3.0                  # static drop per rail, flat block

[routing]
top_layer = "M7"                   # M8, M9 and their vias are not on this stack
top_supply_layer = "M7"

# The figures for 1.0 GHz, scaled with the clock
[power.macro_mw]
fakeram_256x128 = 9.6
fakeregfile_128x64 = 4.8

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Ports: drivers and loads

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "backoff_*"
load_ff = 10.0

# Ports: functional budgets, outside delay

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "backoff_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Ports: scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Throughput and latency from the testbench

[[goal]]
figure = "bench_in_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_out_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_flit_latency_cycles"
max = 9

# Lock-step turns of two and three VCs, closed by the credit loans of release 1.1

[[goal]]
figure = "bench_lockstep_in_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lockstep_out_flits_per_kcycle"
min = 1000

# Outline: release 2.0's (die 231.012 x 155.520 um), a drop-in replacement

[[goal]]
figure = "die_area_um2"
max = 36000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53

# Release 2.0's footprint

[[goal]]
figure = "die_width_um"
min = 231.0
max = 231.1

[[goal]]
figure = "die_height_um"
min = 155.5
max = 155.6
