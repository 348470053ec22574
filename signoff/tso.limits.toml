# ----------------------------------------------------------------------------
# tso.limits.toml
# Specification limits of the sublette-tso block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.150

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 0.943

[[timing.clock]]
name      = ["cfg_clk"]
modes     = ["func"]
period_ns = 1.886

[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.005, 0.028]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["cipher_*"]
modes     = ["func"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name      = ["axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x256  = 3.0
fakeram7_256x256 = 3.0
fakeram_256x64   = 3.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die of a core 1.3 times as wide as high at 53% utilisation, within one
# point of utilisation either way
[[goal]]
figure = "die_area_um2"
min    = 54600
max    = 55650

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_large_send_cycles"
max    = 1200

[[goal]]
figure = "bench_header_latency_cycles"
max    = 10
