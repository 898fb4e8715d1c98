# ==============================================================================
# config.mk : ORFS settings for the top level
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_1P_64x64_c2_bm_bist
PLL_VIEWS    := $(PROJECT_ROOT)/views/pll
ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/ldpc_engine/views

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ldpc_pool
export DESIGN_NICKNAME = ldpc_pool
export WORK_HOME      ?= $(PROJECT_ROOT)/build/ldpc_pool/orfs

export DESIGN_JSON    ?= $(PROJECT_ROOT)/designs/ldpc_pool.json
export VERILOG_FILES  ?= $(shell $(PYTHON_EXE) $(PROJECT_ROOT)/flow/rtl_files.py $(PROJECT_ROOT) $(DESIGN_JSON))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ldpc_pool.sdc

# The engines are hardened partitions and the PLL is a black box
export SYNTH_BLACKBOXES = ldpc_engine pll

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PLL_VIEWS)/pll.lef \
                         $(ENGINE_VIEWS)/ldpc_engine.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PLL_VIEWS)/pll_typ.lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PLL_VIEWS)/pll_slow.lib $(ENGINE_VIEWS)/ldpc_engine_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PLL_VIEWS)/pll_fast.lib $(ENGINE_VIEWS)/ldpc_engine_fast.lib
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/ldpc_engine_typ.lib

# ABC maps against the slow corner. The engine view is left out, so that the
# top synthesizes before the engine is placed. The engine's SRAMs are read
# because their wrappers are among the RTL files, though no top cell uses them.
ENGINE_SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PLL_VIEWS)/pll_slow.lib \
                    $(foreach m,$(ENGINE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND       = slang
export SYNTH_SCRIPT             = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL       = 1
export ABC_AREA                 = 1
export REMOVE_ABC_BUFFERS       = 1
export CLOCK_GATE_MIN_REGISTERS = 8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Rectangular die around the L, the northeast quarter is the notch
export DIE_AREA  = 0 0 3990 5066
export CORE_AREA = 4.80 7.56 3984.96 5053.86
export NOTCH     = 1995 2533 3990 5066

# Regions that hold the top's own rows (x1 y1 x2 y2, in um). Rows start 1 um
# above an engine's top edge and end 1 um below its bottom edge, or pdngen
# drops the rail's vias next to the engine. Where regions meet side by side,
# the boundary lies on the site grid (x = 4.80 + n * 0.48), so that their rows
# abut: at x = 1915 and 1995 the rows of the final top of the third pass left
# a gap of one site, and the cells' pSD on either side broke pSD.b (0.31 um)
# at seven places there. Beside the notch the lane's rows end two sites short
# of it (x = 1994.40), since a cell's NWell and pSD reach 0.24 um past its
# row: with rows to x = 1995.36 the fill cells of the fourth pass put 1,346
# shapes 0.12 um into the notch. The lane's rows change width on a row
# boundary below the notch (y = 2532.60). The hub's rows end at least 1 um
# below the notch too: in the third pass they reached y = 2532.60, 0.40 um
# below it, pdngen drew no VSS rail on the top row's edge, and that row's
# cells drew their supply through 2 mm of cell rails from the lane (VSS drop
# 3.05% at u_intake/place12801 in the top's sign-off run, against 1.5%).
export ROW_REGIONS = 4.80 1608 1915.20 1836 \
                     1915.20 1608 1995.36 2532.60 \
                     1915.20 2532.60 1994.40 5053.86 \
                     1915.20 7.56 2065 1607 \
                     1995.36 1608 3975 2532

# Macro places: instance or master, orientation, lower-left corner. The
# reorder buffer's SRAM stands clear of the lane's mouth (x 1915 to 2065): at
# x = 2000 its 784 um of blocked Metal2 to Metal4 left the lane 85 um to leave
# by, and global routing overflowed there and over the engines (GRT-0116).
export MACRO_PLAN = u_engine0:R0:15,3459 u_engine1:R0:15,1837 u_engine2:R0:15,15 \
                    u_engine3:MY:2065,15 u_pll:R0:15,1622 $(SRAM):MX:2150,1627
export MACRO_HALO = 5
export KEEPOUT    = u_pll:15

# Fences: instances, then the box (x1,y1,x2,y2 in um) that holds them. The
# decoded port FIFO stands at the foot of the lane beside the decoded pins,
# between the halos of u_engine2 and u_engine3 and on the site grid. In the
# second pass of release 2.0 the placer put it in the hub, 1.6 to 1.9 mm north
# of its pins, so dec_ready crossed about 1.8 mm to its logic and dec_clk left
# its port buffer on a 1,586 um net. The pins stage packs the FIFO's cells into
# the box's rows at an even fill, in the order that the first placement gave
# them, and holds them there through global placement; the anchor stage
# frees them for legalization and repair.
export FENCES = u_dec_port/*:1920.96,7.56,2060.16,615

# Utilization of the top's own cells over its rows, in percent. The rows
# follow the engines' outline, not the top's logic, so the plan is low.
export UTILIZATION_BASIS    = rows
export PLAN_UTILIZATION     = 21
export PLAN_UTILIZATION_MIN = 10
export PLAN_UTILIZATION_MAX = 60

# ------------------------------------------------------------------------------
# Pins and routing
# ------------------------------------------------------------------------------

# LLR pins sit on the notch's south-facing edge over the intake, the decoded
# pins at the foot of the lane, the rest on the west edge beside the PLL.
# The row starts 45 um east of the notch's corner, so that llr_valid and
# llr_ready lie over the dispatcher, which the placer keeps beside the lane.
# From x = 2,400 (to the fourth top of release 2.0's passes) the path from
# llr_valid through the intake's accept logic to u_dispatch/llr_ready and
# credit_q ran 833 um along the axes from the pin to the register, through
# six placement buffers, and read -1.16 ns at global route.
export LLR_PINS_X  = 2040
export DEC_PINS_X  = 1920 2060
export WEST_PINS_Y = 1799 1817 1818 1836
export PIN_SIDES   = llr_*:notch_south dec_*:south ring_*:west ref_clk:west scan_*:west \
                     core_rst_n:west pll_bypass:west test_mode:west
# The PLL's supply pins are on TopMetal1 in its abstract, and VDDPLL and
# VSSPLL reach them as TopMetal1 straps from pins on the same layer at the
# west edge (grid.tcl, specification section 8); the floorplan check tests
# each supply pin's layer
export SUPPLY_PIN_SIDES = VDDPLL:west:TopMetal1 VSSPLL:west:TopMetal1
export PIN_NEAR    = ring_*:u_pll:300 ref_clk:u_pll:300 scan_*:u_pll:300 core_rst_n:u_pll:300 \
                     pll_bypass:u_pll:300 test_mode:u_pll:300 VDDPLL:u_pll:300 VSSPLL:u_pll:300
export PIN_LAYERS  = Metal2 Metal3 Metal4 Metal5

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL     = $(PROJECT_ROOT)/flow/tcl/fastroute.tcl
export SUPPLY_PIN_LAYER  = TopMetal2
export BLOCKED_LAYERS    = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
export LAYER_ORDER       = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chain 8 holds the top's core registers, chain 9 the ring's. Chains 0 to 7
# pass straight through to the engines.
export SCAN_EXCLUDE      = */stage1$$*
export SCAN_BAND         = 40
export SCAN_CHAINS       = 8 9
export SCAN_DOMAINS      = 8:clk_core 9:clk_ring
export SCAN_BLOCK_CHAINS = 0:u_engine0:0 1:u_engine0:1 2:u_engine1:0 3:u_engine1:1 \
                           4:u_engine2:0 5:u_engine2:1 6:u_engine3:0 7:u_engine3:1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.65

# Clock muxes fixed beside the PLL output after global placement
export CLOCK_ROOT_CELLS = u_clkrst/u_mux_*
export GPL_ARGS      = -timing_driven

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Capacitance factors of each corner against the kit's nominal figures, as the
# sign-off command applies them: every stage's wire model (corner_rc.tcl) and
# the final stage's extracted files take them, so that the flow's slack reads
# like sign-off's
export CAP_FACTORS = slow 1.12 typ 1.00 fast 0.88
