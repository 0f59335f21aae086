# ------------------------------------------------------------------
# efu_wide.limits.toml : Tamarack-EFU wide-table derivative limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Table macros. The 256x128 estimate is two 256x64 macros' worth, since
# each access reads or writes twice the bits at the same depth.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 0.9

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Operand and result ports
[[timing.port]]
name      = ["op_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.72]
output_ns = [0.0, 0.72]

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, three multiply-add units
[[goal]]
figure = "bench_cycles_per_result"
max    = 3.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 32

# The compact derivative's outline, 60% utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max    = 21700
