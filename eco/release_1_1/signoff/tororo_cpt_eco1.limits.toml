# ==============================================================================
# tororo_cpt_eco1.limits.toml : specification limits of the macro after its first ECO
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the planned 50,000; synthesis settings move the count by half

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer        = "M7"             # signal and clock
top_supply_layer = "M9"             # M8 and M9 carry the power mesh

[power.macro_mw]
fakeram7_256x256 = 4.0              # each 256x256 at full activity
fakeram_256x64   = 1.5              # the 256x64 at full activity

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
period_ns      = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Pilot input, west
[[timing.port]]
name      = ["pilot_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Data input from the slot buffer, west
[[timing.port]]
name      = ["slot_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Data output to the combiner, east
[[timing.port]]
name      = ["comb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Register ring, north
[[timing.port]]
name       = ["ring_*"]
input_pct  = [0.0, 40.0]            # of the ring period
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Scan ports in functional mode, where they are static
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]            # of the shift period
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Drive and load of the remaining ports
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Throughput and latency, from the testbench's workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_rotate_cycles"      # a full 16-layer symbol, first to last accepted beat
max    = 26208

[[goal]]
figure = "bench_rotator_latency"    # input to output without stalls
max    = 8

[[goal]]
figure = "bench_kalman_multipliers"
min    = 4
max    = 8

[[goal]]
figure = "update_bound"             # 2,560 cycles at six multipliers, scaling inversely, worst over every run
value  = "bench_max_update_cycles * bench_kalman_multipliers"
max    = 15360

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 177.012 x 220.320 um, 4:5 core from 56% utilization of the frozen scan netlist
max    = 39000
