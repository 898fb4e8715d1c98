# ==============================================================================
# ldpc_engine.toml : engine partition sign-off configuration
# ==============================================================================

include = "signoff/ldpc_engine.limits.toml"
design  = "designs/ldpc_engine.json"
patience = 2

[files]
synth = "build/ldpc_engine/synth.v"
odb   = "build/ldpc_engine/final.odb"
gds   = "build/ldpc_engine/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldpc_engine.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/ldpc_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_engine.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Macros of the rest of the pool, which the top's testbench needs around the
# engine
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name  = "pll"
model = ["views/pll/pll_model.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every engine port is registered inside the partition, and the lane adds
# registers at the top, so each side takes half of the period.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 25.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow after synthesis"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "engine_ctrl"
text   = ["default: begin"]
reason = "the decode state register has three codes in two bits and is only ever loaded with those three, so the fourth code and its recovery item cannot be reached"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the engine reset is asserted asynchronously and released through the engine's own two-stage reset synchronizer"
