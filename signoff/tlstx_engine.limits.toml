# ==========================================================================
# tlstx_engine.limits.toml  segment engine sign-off limits
# ==========================================================================

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells, twice the planned 72,000
cells = 144000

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

# --------------------------------------------------------------------------
# Power and layers
# --------------------------------------------------------------------------

# 3% at 1.25 times peak power is 2.4% at peak, shared 0.5% engine, 1.9% top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Peak macro power, added to each macro's Liberty power
[power]
macro_mw = { fakeram_256x128 = 3.2, fakeregfile_64x64 = 1.4 }
