# ------------------------------------------------------------------
# whinchat_hdr.limits.toml: sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.340
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 16.680
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["func"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

# pixel input
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_4"
load_ff  = 10

# frame buffer write master
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

# control on cfg_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# clocks, resets and test ports
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# merged pixels reaching memory, per two short-line input pixels
[[goal]]
figure = "bench_merge_rate_pct"
min    = 100

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 4:1 die of 3,794.88 x 948.78 um from 52% core utilization of the
# frozen RTL's cells and SRAMs
[[goal]]
figure = "die_area_um2"
min    = 3600505
max    = 3600507

# ------------------------------------------------------------------
# Power at full load
# ------------------------------------------------------------------

# power recovery of release 1.2: the workload's power at the typical
# corner, 10% below release 1.1's 12.06 mW
[[goal]]
figure = "power_mw"
max    = 10.85
