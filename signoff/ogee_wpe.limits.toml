# ------------------------------------------------------------------
# ogee_wpe.limits.toml : Ogee-WPE targets from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                       # the planned size

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis, in mW
[power.macro_mw]
fakeram_256x64  = 3.0
fakeram_256x128 = 5.0
fakeram7_64x256 = 5.0
fakeram7_64x28  = 1.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_ahb"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["clk_core", "clk_ahb"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name      = "rc_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "rc_*"
load_ff = 20.0                      # the cache sits one block away

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_strip_cycles"       # FIGURE strip_cycles, sustained workload
max    = 75000

# ------------------------------------------------------------------
# Outline, from the clock-gated netlist
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # 1.25:1 at 52% start utilization: die 284.256 x 226.800 um
max    = 64470
