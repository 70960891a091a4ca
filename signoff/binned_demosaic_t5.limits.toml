# ----------------------------------------------------------------------------
# binned_demosaic_t5.limits.toml
# Specification limits of the five-tap derivative of the binned demosaic block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size: twice an estimate of 64,000 cells at five taps, which is the
# block's estimate of 54,000 at four taps with the resamplers' 36,000 grown
# by five to four and the line-buffer controller's 3,000 by twelve macros to ten
cells = 128000

# Static drop of 3% at 1.25 times peak power, so 2.4% at the peak workload
[limits]
ir_drop_pct = 2.4

[power]
macro_mw.fakeram7_2048x39 = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "iso"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func", "iso"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["pix_in_*"]
modes    = ["func", "iso"]
input_ns = [0.0, 0.355]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

[[timing.port]]
name      = ["pix_out_*"]
modes     = ["func", "iso"]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "iso"]
input_ns  = [0.0, 0.980]
output_ns = [0.0, 0.980]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["pwr_*"]
modes     = ["func", "iso"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func", "iso"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One pixel a cycle through every output line of the workload
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

# Latency beyond the line delay, in cycles
[[goal]]
figure = "bench_max_latency_extra_cycles"
min    = 0
max    = 36

# Outline from 54% starting utilization: the derivative's first synthesized
# netlist (50,218 cells) at 3:2, snapped to 911 core rows, gives a die of
# 377.1 by 251.4 um, 94,782 um2 (specification, section 12.5); within 1%
[[goal]]
figure = "die_area_um2"
min    = 93834
max    = 95729
