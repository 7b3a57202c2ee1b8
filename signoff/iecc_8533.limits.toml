# =============================================================================
# iecc_8533.limits.toml: specification limits of the iecc block, LPDDR5X-8533
# =============================================================================

# The faster speed grade of the same block: ck_hi at 8533 MT/s / 8, ck_lo at
# half of it, hclk and scan_clk unchanged. Uncertainties, budgets as fractions
# of the period, the outline and the bench goals are those of the base grade.

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power scaled from the base grade's 937.5 MHz by 1066.667 / 937.5, rounded up
[power]
macro_mw.fakeregfile_128x64 = 1.83
macro_mw.fakeregfile_64x64  = 1.03

[timing]
max_delay_ns = 0.9              # longest bound on a crossing or an asynchronous port, under one ck_hi period

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["ck_hi", "ctl_clk"]
modes          = ["FUNC_HI"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["ck_lo"]
modes          = ["FUNC_HI"]
period_ns      = 1.875
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["ck_lo", "ctl_clk"]
modes          = ["FUNC_LO"]
period_ns      = 1.875
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name           = ["ck_hi"]
modes          = ["FUNC_LO"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name           = ["hclk"]
modes          = ["FUNC_HI"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["hclk"]
modes          = ["FUNC_LO"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["SCAN_SHIFT"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["*"]
modes          = ["FUNC_HI"]
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["*"]
modes          = ["FUNC_LO"]
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name           = ["*"]
modes          = ["SCAN_SHIFT"]
uncertainty_ns = [0.008, 0.300]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# upstream, 421.875 ps each way at 937.5 ps
[[timing.port]]
name       = ["us_*"]
modes      = ["FUNC_HI", "FUNC_LO"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# downstream, 465.8 ps in and 377.9 ps out at 937.5 ps
[[timing.port]]
name       = ["ds_*"]
modes      = ["FUNC_HI", "FUNC_LO"]
input_pct  = [0.0, 49.6875]
output_pct = [0.0, 40.3125]

# AHB-Lite on hclk
[[timing.port]]
name      = ["h*"]
modes     = ["FUNC_HI", "FUNC_LO"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# tester drive and strobe in shift
[[timing.port]]
name       = ["*"]
modes      = ["SCAN_SHIFT"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Goals from the bench
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_min_seq_read_beats_per_18"
min    = 16.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 6

[[goal]]
figure = "bench_max_fc_handshake_ck_lo_cycles"
max    = 24

[[goal]]
figure = "bench_min_rate_switch_round_trips"
min    = 10

# whole-granule writes back to back with ds_cmd_ready at 1, one beat per
# cycle each way: the lesser of the upstream and downstream write beats per
# ctl_clk cycle, from the first beat to the last
[[goal]]
figure = "bench_min_write_beats_per_cycle"
min    = 0.95

# -----------------------------------------------------------------------------
# Outline of the base grade
# -----------------------------------------------------------------------------

# 214.436 x 97.470 um, so the faster grade drops into the same SoC floorplan
[[goal]]
figure = "die_area_um2"
max    = 20902
