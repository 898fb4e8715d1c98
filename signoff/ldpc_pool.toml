# ==============================================================================
# ldpc_pool.toml : decoder pool top-level sign-off configuration
# ==============================================================================

include = "signoff/ldpc_pool.limits.toml"
design  = "designs/ldpc_pool.json"
patience = 4

[files]
synth = "build/ldpc_pool/synth.v"
odb   = "build/ldpc_pool/final.odb"
gds   = "build/ldpc_pool/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldpc_pool.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/ldpc_pool.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_pool.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "pll"
lef   = "views/pll/pll.lef"
lib   = { slow = "views/pll/pll_slow.lib", typical = "views/pll/pll_typ.lib", fast = "views/pll/pll_fast.lib" }
model = ["views/pll/pll_model.sv"]

[[macro]]
name = "ldpc_engine"
lef  = "build/ldpc_engine/views/ldpc_engine.lef"
gds  = "build/ldpc_engine/final.gds"
lib  = { slow = "build/ldpc_engine/views/ldpc_engine_slow.lib", typical = "build/ldpc_engine/views/ldpc_engine_typ.lib", fast = "build/ldpc_engine/views/ldpc_engine_fast.lib" }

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
# Power
# ------------------------------------------------------------------------------

# The PLL's view gives leakage only; it draws 4 mA from its own 1.2 V supply.
[power]
macro_mw.pll = 4.8
