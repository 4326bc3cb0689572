# ------------------------------------------------------------------
# ogee_wpe_1ghz.limits.toml : Ogee-WPE, 1,000 MHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                       # the planned size

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis, in mW: the 850 MHz figures
# scaled by 1,000 / 850 and rounded up
[power.macro_mw]
fakeram_256x64  = 3.53
fakeram_256x128 = 5.89
fakeram7_64x256 = 5.89
fakeram7_64x28  = 1.18

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.000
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

# The chip's budgets keep their share of the core period: 45% of it
# outside the block on the reference cache ports, 40% on the result
# stream.  AHB-Lite keeps its own 400 MHz clock and budget.
[[timing.port]]
name      = "rc_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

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
