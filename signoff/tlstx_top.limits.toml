# ==========================================================================
# tlstx_top.limits.toml  top-level sign-off limits
# ==========================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells, twice the planned 29,000
cells = 58000

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Core clock, 1.475 GHz at SS (0.63 V, 100 C)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.678
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz on the same pin
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# APB, 100 MHz, asynchronous to clk
[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Plaintext streams, west, from the abutting packet builder
[[timing.port]]
name      = ["pt*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Ciphertext streams, east, to the abutting packet builder
[[timing.port]]
name      = ["ct*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Record and segment descriptors, north, from the load balancer
[[timing.port]]
name      = ["rd_*", "sd*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# APB3, south, on pclk
[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# --------------------------------------------------------------------------
# Power and layers
# --------------------------------------------------------------------------

# 3% at 1.25 times peak power is 2.4% at peak, shared 0.5% engine, 1.9% top
[limits]
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Peak macro power, added to each macro's Liberty power
[power]
macro_mw = { fakeram_256x128 = 3.2, fakeram_256x64 = 1.8 }

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Four engines, AES-256, random payload, 1 KB segments, at 678 ps
[[goal]]
figure = "bench_throughput_gbps"
min    = 188.5

# Plaintext beat to ciphertext beat, keystream already in the FIFO
[[goal]]
figure = "bench_max_latency_cycles"
max    = 8
