# ==============================================================================
# config.mk : ORFS settings for the engine partition
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = ldpc_engine
export DESIGN_NICKNAME = ldpc_engine
export WORK_HOME      ?= $(PROJECT_ROOT)/build/ldpc_engine/orfs

export DESIGN_JSON    ?= $(PROJECT_ROOT)/designs/ldpc_engine.json
export VERILOG_FILES  ?= $(shell $(PYTHON_EXE) $(PROJECT_ROOT)/flow/rtl_files.py $(PROJECT_ROOT) $(DESIGN_JSON))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/ldpc_engine.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(ADDITIONAL_LIBS)

# ABC maps against the slow corner, where the core clock is closed.
export LIB_FILES      = $(SLOW_LIB_FILES)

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

# Outline sized from the measured area at NM = 12, with the core on the site
# (0.48 um) and row (3.78 um) grid. The core reaches to within five sites and
# one row of the die edge. The row count is the routed area of cells and
# SRAMs over 52% of one row, rounded up, plus one row for growth
# (specification, section 8): the second flow pass routed 1,550,346 um2 on
# 415 rows (52.15%), so the core has 418 rows, 51.77% at that area.
export DIE_AREA   = 0 0 1900 1592
export CORE_AREA  = 2.40 3.78 1897.44 1583.82
export MACRO_HALO = 10

# Intrinsic store in the north strip, message store in the south strip, both
# with their pins toward the logic band
export MACRO_PLAN = RM_IHPSG13_1P_256x64_c2_bm_bist:R0 RM_IHPSG13_2P_512x32_c2_bm_bist:MX

# Utilization of cells and SRAMs over the core, in percent, at placement
export PLAN_UTILIZATION     = 52
export PLAN_UTILIZATION_MIN = 45
export PLAN_UTILIZATION_MAX = 60

# ------------------------------------------------------------------------------
# Pins and routing
# ------------------------------------------------------------------------------

export PIN_SIDES         = *:east
export PIN_BAND          = logic
export PIN_LAYERS        = Metal3 Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(PROJECT_ROOT)/flow/tcl/fastroute.tcl
export SUPPLY_PIN_LAYER  = TopMetal1
export LAYER_ORDER       = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# First stages of sync_2ff and reset_sync stay plain flops
export SCAN_EXCLUDE = */stage1$$*
export SCAN_BAND    = 40
export SCAN_CHAINS  = 0 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# At 0.60 the placer packed the logic into the middle of the outline and
# left its west and east corners empty (release 1.x and release 2.0's first
# engine, runs/ldpc_engine_routed.png). A trial at 0.48 on the first pass's
# outline spread it to the corners, read 0.12 ns more setup slack at global
# route and needed 460 hold buffers against 614, but missed hold by 0.02 ns
# at two message SRAM B_DIN pins after routing, which the flow SDC now
# repairs with more margin (constraints/ldpc_engine.sdc).
export PLACE_DENSITY = 0.48
export GPL_ARGS      = -timing_driven

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Capacitance factors of each corner against the kit's nominal figures, as the
# sign-off command applies them: every stage's wire model (corner_rc.tcl) and
# the final stage's extracted files take them, so that the flow's slack reads
# like sign-off's
export CAP_FACTORS = slow 1.12 typ 1.00 fast 0.88
