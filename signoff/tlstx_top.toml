# ==========================================================================
# tlstx_top.toml  Top-level sign-off configuration
# ==========================================================================

include = ["signoff/tlstx_top.limits.toml", "flow/tlstx_top/power_sources.toml"]
design  = "designs/tlstx_top.json"
patience = 4

[files]
synth = "build/tlstx_top/synth.v"
def   = "build/tlstx_top/final.def"
gds   = "build/tlstx_top/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tlstx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlstx_top.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# Resets and test pins at the south edge, with the descriptors' budget
[[timing.port]]
name      = ["rst_n", "presetn", "test_mode"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# Scan data pins in shift, where they carry data
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# Scan pins in functional mode, where they carry no data
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# Clock pins, driven like every other port
[[timing.port]]
name    = ["clk", "pclk"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "tlstx_engine"
lef  = "build/tlstx_engine/views/tlstx_engine.lef"
gds  = "build/tlstx_engine/final.gds"
lib  = { slow = "build/tlstx_engine/views/tlstx_engine_SS.lib", typical = "build/tlstx_engine/views/tlstx_engine_TT.lib", fast = "build/tlstx_engine/views/tlstx_engine_FF.lib" }

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "cfg_cdc"
text   = ["if (error_sum[32]) begin"]
reason = "the error counter saturates only after 2^32 rejected segments"

[[coverage.exclude]]
module = "gf128_digit_mul"
text   = ["end else if (partial_step) begin"]
reason = "load_window and partial_step together cover every cycle, so the last arm is never taken"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
