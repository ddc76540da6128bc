# ==========================================================================
# tlstx_engine.toml  Segment engine sign-off configuration
# ==========================================================================

include = "signoff/tlstx_engine.limits.toml"
design  = "designs/tlstx_engine.json"
patience = 3

[files]
synth = "build/tlstx_engine/synth.v"
def   = "build/tlstx_engine/final.def"
gds   = "build/tlstx_engine/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tlstx_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlstx_engine.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets, derived from the top's in doc/spec.rst
# --------------------------------------------------------------------------

# Plaintext side, behind the top's west port buffers and column wire
[[timing.port]]
name      = ["pt_*"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Ciphertext side, a channel from the east port buffers
[[timing.port]]
name      = ["ct_*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Context, messages, tags, BIST and test pins from top flops
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.339]
output_ns = [0.0, 0.339]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Used by the top level around the engine in its bench
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
# Unread inputs
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pt_tkeep", "pt_tlast"]
reason = "the engine counts beats from the descriptor's length, so tkeep and tlast on the plaintext stream are not checked (doc/interface.rst, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "rst_n comes from a top flop and is registered once, so the engine has no reset synchronizer for test_mode to bypass. The port is kept with the other test pins."

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
