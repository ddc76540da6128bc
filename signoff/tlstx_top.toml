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
# Power
# --------------------------------------------------------------------------

# Activity of the top's workload run, whose window make workload-window
# holds to the full-rate span that the run prints
[power]
workload = "test=workload"
from_ns  = 2424
to_ns    = 6491

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Toggles between clk and pclk, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_toggle", "u_cfg_cdc.acknowledge_toggle", "u_cfg_cdc.mirror_toggle", "u_cfg_cdc.mirror_seen"]
reason = "command request and acknowledge, and status mirror request and seen flags, each a toggle into a two-flop synchronizer (specification section 7.2)"

# Raw resets into the reset synchronizers of both domains
[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage1_q", "u_core_apb_reset.stage1_q"]
modes  = ["func"]
reason = "presetn asserts asynchronously and reaches only reset_sync chains (specification section 7.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb_core_reset.stage1_q", "u_core_reset.stage1_q"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and reaches only reset_sync chains (specification section 7.3)"

# Raw resets through the synchronizers' test bypass
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
to     = ["u_cfg_cdc.pclk_side_rst_n", "u_apb_regs.rst_q", "u_apb_regs.prdata_q", "u_apb_regs.pslverr_q"]
modes  = ["func"]
reason = "only through the test_mode bypass of the pclk reset synchronizers (u_apb_core_reset, u_apb_reset), which test_mode = 0 closes in this mode; synthesis builds each bypass into a complex gate (OA222), whose test_mode input the structural search does not resolve (specification section 7.3)"

# Scan inputs into the engines' chains, unread in functional mode
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_engine*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches only SI pins of flops whose SE follows scan_en, held low in this mode, so no register captures it (make scan-isolation, specification section 8); its setup is checked in shift mode"

# Held command words, loaded in clk when the synchronized request toggle changes
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_session", "u_apb_regs.request_enable", "u_apb_regs.request_bist",
          "u_apb_regs.request_aes256", "u_apb_regs.held_key", "u_apb_regs.held_hash_key", "u_apb_regs.held_salt"]
to     = ["command_session", "command_enable", "command_bist", "command_aes256", "command_key",
          "command_hash_key", "command_salt"]
reason = "the APB side holds the command still from the request toggle until the acknowledge returns, and clk loads it only on the synchronized toggle's change (specification section 7.2)"

# Held status word, loaded in pclk when the synchronized mirror toggle changes
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.status_hold"]
to     = ["u_cfg_cdc.status_mirror"]
reason = "status_hold stays still from the mirror toggle until the seen flag returns, and pclk loads it only on the synchronized toggle's change (specification section 7.2)"

# --------------------------------------------------------------------------
# Unread inputs
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole words, so the byte-address bits [1:0] are ignored (doc/interface.rst, section 2)"

[[allow]]
what   = "unread_input"
names  = ["rd_data[31]"]
reason = "bit 31 of the record descriptor is reserved and ignored (doc/interface.rst, section 3.1)"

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
