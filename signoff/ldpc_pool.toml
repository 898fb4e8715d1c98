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
# Crossings
# ------------------------------------------------------------------------------

# The core and ring clocks are asynchronous, and the PLL's LOCK, RESET and
# divider pins are asynchronous to both (specification, Clocks and resets).
# The first entry that matches a crossing takes it, so the narrow ones come
# first.

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.LOCK"]
to     = ["u_clkrst.u_sync_lock.stage1", "u_ring.u_sync_lock.stage1"]
reason = "LOCK is asynchronous to every clock and enters the core and the ring each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["u_ring.u_sync_divider_clear.stage1"]
reason = "the divider reset is the ring reset delayed through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine*.stat_busy", "u_ring.cap_ack_q", "u_ring.cap_request_q", "u_ring.frame_request_q", "u_ring.frame_ack_q"]
reason = "the BUSY levels and the requests and acknowledges of the cap and frame error handshakes each cross between the core and ring clocks through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n", "u_pll.LOCK", "u_ring.pll_rst_q", "u_clkrst.u_sync_ring_reset.stage2"]
to     = ["u_clkrst.u_sync_core_reset.*", "u_clkrst.u_sync_lock.*", "u_clkrst.u_sync_ring_reset.*", "u_ring.u_sync_frame_reset.*"]
reason = "the core reset source (core_rst_n, a PLL reset request from the ring or a lost lock) and the ring reset are asserted asynchronously and released through the reset synchronizers of their domains; the lock synchronizer takes the core reset source too, and the core side of the frame error handshake takes the ring reset, and in func mode LOCK low, through a reset synchronizer on the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cap_hold_q"]
to     = ["u_ring.iter_cap"]
reason = "the ring loads the holding register only in the ring_clk cycle in which it toggles its acknowledge, and again only after it has seen the core's next request; the core loads iter_cap only in the cycle in which the synchronized acknowledge matches its request, at least two core cycles after the load, and toggles its request in that same cycle, so the register is stable whenever the core loads it; the first match after a core reset, which clears both sides, only sends a request"

[[crossing]]
scheme = "other"
from   = ["u_clkrst.u_sync_core_reset.stage2"]
to     = ["u_ring.cap_ack_q", "u_ring.u_sync_cap_request.*"]
reason = "the core reset clears the ring side of the cap handshake together with the core side, so no request from before the reset is answered after it; the core's request stays 0 for a core cycle after the release, so the ring-side registers leave reset with their data inputs at the reset value and the release cannot change them; a holding register load that the clear's arrival may cause is replaced by the answer to the first request after the reset, before the core reads the register"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n", "u_ring.pll_rst_q", "u_clkrst.u_sync_ring_reset.stage2"]
to     = ["u_pll.RESET"]
reason = "the PLL's RESET is asynchronous; the PLL counts its lock time from the first reference edge after release (PLL datasheet figures in the specification)"

[[crossing]]
scheme = "static"
from   = ["u_ring.pll_refdiv", "u_ring.pll_fbdiv", "u_ring.pll_postdiv"]
to     = ["u_pll.REFDIV", "u_pll.FBDIV", "u_pll.POSTDIV"]
reason = "the divider registers load only while the PLL is held in reset and are static while it runs"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The PLL's view gives leakage only; it draws 4 mA from its own 1.2 V supply.
[power]
macro_mw.pll = 4.8
