# ==============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build
ENGINE_VIEWS ?= $(FLOW_BUILD)/ldpc_engine/views
FLOW_THREADS := 8
FLOW_PYTHON  ?= python3
FLOW_STAMP    = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/stamp.py

# Threads are pinned so that a run repeats exactly. ORFS works inside the
# level's build folder, so that FLOW_BUILD can name a clean one (CI).
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
       PROJECT_ROOT=$(FLOW_ROOT) ENGINE_VIEWS=$(ENGINE_VIEWS)
orfs_level = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/$(or $(2),config.mk) WORK_HOME=$(FLOW_BUILD)/$(1)/orfs

COMMON_TCL := $(FLOW_ROOT)/flow/tcl/load.tcl $(FLOW_ROOT)/flow/tcl/tracks.tcl \
              $(FLOW_ROOT)/flow/tcl/ties.tcl $(FLOW_ROOT)/flow/tcl/corner_rc.tcl

.PHONY: engine-synth engine-gpl engine-place engine-cts engine-grt engine-route engine-final \
        engine-views engine-check engine-abstract-check \
        pool-synth pool-place pool-cts pool-grt pool-route pool-final pool-check pool-check-faults handoff \
        flow-pictures FORCE

# ------------------------------------------------------------------------------
# Stage rule
# ------------------------------------------------------------------------------

# $(call flow_stage,LEVEL,STAGE,INPUT,SCRIPT,EXTRA)
# A stage is redone when the content of its script, the level's settings, its
# constraints or EXTRA change (the stamp), or when its input is rebuilt.
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: FORCE
	@$(FLOW_STAMP) $$@ $(4) $(5) $(COMMON_TCL) $(FLOW_ROOT)/flow/$(1)/config.mk \
	    $(FLOW_ROOT)/constraints/$(1).sdc

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp $(FLOW_BUILD)/$(1)/$(3)
	STAGE_INPUT=$(FLOW_BUILD)/$(1)/$(3) STAGE_OUTPUT=$$@ \
	    $(call orfs_level,$(1)) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(2) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
	    || (tail -40 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
endef

# $(call flow_late_stage,LEVEL,STAGE,INPUT,SCRIPT,EXTRA)
# A stage from the clock tree on, which reads backend.mk (and through it
# config.mk) as its settings.
define flow_late_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: FORCE
	@$(FLOW_STAMP) $$@ $(4) $(5) $(COMMON_TCL) $(FLOW_ROOT)/flow/$(1)/config.mk \
	    $(FLOW_ROOT)/flow/$(1)/backend.mk $(FLOW_ROOT)/constraints/$(1).sdc

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp $(FLOW_BUILD)/$(1)/$(3)
	STAGE_INPUT=$(FLOW_BUILD)/$(1)/$(3) STAGE_OUTPUT=$$@ \
	    $(call orfs_level,$(1),backend.mk) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(2) \
	    > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
endef

# $(call flow_eco_stage,LEVEL,STAGE,INPUT,SCRIPT,EXTRA[,SETTINGS])
# A timing ECO round on the routed database, which reads SETTINGS (eco.mk
# unless named; it reads backend.mk and config.mk in turn) as its settings.
define flow_eco_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: FORCE
	@$(FLOW_STAMP) $$@ $(4) $(5) $(COMMON_TCL) $(FLOW_ROOT)/flow/$(1)/config.mk \
	    $(FLOW_ROOT)/flow/$(1)/backend.mk $(FLOW_ROOT)/flow/$(1)/eco.mk \
	    $(FLOW_ROOT)/flow/$(1)/$(or $(6),eco.mk) $(FLOW_ROOT)/constraints/$(1).sdc

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp $(FLOW_BUILD)/$(1)/$(3)
	STAGE_INPUT=$(FLOW_BUILD)/$(1)/$(3) STAGE_OUTPUT=$$@ \
	    $(call orfs_level,$(1),$(or $(6),eco.mk)) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=$(2) \
	    > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
endef

# $(call flow_synth,LEVEL)
# ORFS compares dates, so its results are removed before each synthesis that
# the stamp calls for. Only the netlist is made, because ORFS would read the
# engine views into its database, and the top must synthesize without them.
# A netlist equal to the last one is not copied, and the stamp takes the
# netlist's date, so that an RTL change which leaves the netlist as it was
# (an assertion, a comment) redoes no later stage.
define flow_synth
$(FLOW_BUILD)/$(1)/synth.stamp: FORCE
	@$(FLOW_STAMP) $$@ $(FLOW_ROOT)/designs/$(1).json \
	    $$(shell $(FLOW_PYTHON) $(FLOW_ROOT)/flow/rtl_files.py $(FLOW_ROOT) $(FLOW_ROOT)/designs/$(1).json) \
	    $(FLOW_ROOT)/flow/synth.tcl $(FLOW_ROOT)/flow/$(1)/config.mk \
	    $(FLOW_ROOT)/constraints/$(1).sdc

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.stamp
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	$(call orfs_level,$(1)) $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	    > $(FLOW_BUILD)/$(1)/synth.log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/synth.log; exit 1)
	if cmp -s $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@; then \
	    echo "flow.mk: $(1) netlist unchanged"; touch -r $$@ $$<; \
	else \
	    cp $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@; \
	fi
endef

# $(call flow_gds,LEVEL)
# The flow's own merge streams the final DEF with the cells' and macros' GDS.
# Its layer file finds the LEFs from the DEF's folder, so the DEF is the copy
# in the flow's results folder that final.tcl writes.
define flow_gds
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb
	$(call orfs_level,$(1),backend.mk) $(2) do-gds > $(FLOW_BUILD)/$(1)/gds.log 2>&1 \
	    || (tail -40 $(FLOW_BUILD)/$(1)/gds.log; exit 1)
	! grep -i "warning.*via\|error" $(FLOW_BUILD)/$(1)/gds.log
	cp $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/6_final.gds $$@
endef

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

ENGINE       := $(FLOW_BUILD)/ldpc_engine
ENGINE_FLOW  := $(FLOW_ROOT)/flow/ldpc_engine
SCAN_TCL     := $(FLOW_ROOT)/flow/tcl/scan_chains.tcl
REPORT_TCL   := $(FLOW_ROOT)/flow/tcl/report_timing.tcl
READ_TCL     := $(FLOW_ROOT)/flow/tcl/read_registers.tcl

$(eval $(call flow_synth,ldpc_engine))
$(eval $(call flow_stage,ldpc_engine,floorplan,synth.v,$(ENGINE_FLOW)/floorplan.tcl))
$(eval $(call flow_stage,ldpc_engine,macros,floorplan.odb,$(ENGINE_FLOW)/macros.tcl))
$(eval $(call flow_stage,ldpc_engine,scan,macros.odb,$(FLOW_ROOT)/flow/tcl/scan_replace.tcl))
$(eval $(call flow_stage,ldpc_engine,grid,scan.odb,$(ENGINE_FLOW)/grid.tcl))
$(eval $(call flow_stage,ldpc_engine,pins,grid.odb,$(ENGINE_FLOW)/pins.tcl,$(SCAN_TCL) $(READ_TCL)))
$(eval $(call flow_stage,ldpc_engine,gpl,pins.odb,$(FLOW_ROOT)/flow/tcl/global_place.tcl))
$(eval $(call flow_stage,ldpc_engine,place,gpl.odb,$(FLOW_ROOT)/flow/tcl/detail_place.tcl,$(REPORT_TCL) $(READ_TCL)))

$(eval $(call flow_late_stage,ldpc_engine,cts,place.odb,$(FLOW_ROOT)/flow/tcl/cts.tcl,$(REPORT_TCL) $(FLOW_ROOT)/flow/tcl/clock_fanout.tcl))
$(eval $(call flow_late_stage,ldpc_engine,diodes,cts.odb,$(ENGINE_FLOW)/diodes.tcl,$(FLOW_ROOT)/flow/tcl/macro_diodes.tcl))
$(eval $(call flow_late_stage,ldpc_engine,grt,diodes.odb,$(FLOW_ROOT)/flow/tcl/grt.tcl,$(FLOW_ROOT)/flow/tcl/fastroute.tcl))
$(eval $(call flow_late_stage,ldpc_engine,route,grt.odb,$(FLOW_ROOT)/flow/tcl/route.tcl))
$(eval $(call flow_late_stage,ldpc_engine,final,route.odb,$(FLOW_ROOT)/flow/tcl/final.tcl))
$(eval $(call flow_gds,ldpc_engine))

engine-synth: $(ENGINE)/synth.v
engine-gpl:   $(ENGINE)/gpl.odb
engine-place: $(ENGINE)/place.odb
engine-cts:   $(ENGINE)/cts.odb
engine-grt:   $(ENGINE)/grt.odb
engine-route: $(ENGINE)/route.odb
engine-final: $(ENGINE)/final.gds

# The checks read what was last built and build nothing themselves
engine-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --config $(ENGINE_FLOW)/config.mk $(ENGINE)/gpl.odb

# Views
# Timing views come from the routed engine with its extracted parasitics, one
# corner a session, because with several corners loaded every view gets the
# slow corner's clock-to-output. ENGINE_VIEWS may name a folder of views
# written elsewhere, which the top then takes as they are.
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/ldpc_engine.lef \
                     $(foreach corner,slow typ fast,$(ENGINE_VIEWS)/ldpc_engine_$(corner).lib)

ifeq ($(ENGINE_VIEWS),$(ENGINE)/views)
$(ENGINE)/views.stamp: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/flow/tcl/views.tcl $(FLOW_ROOT)/flow/tcl/derated_checks.tcl $(COMMON_TCL) \
	    $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/backend.mk $(FLOW_ROOT)/constraints/ldpc_engine.sdc

ENGINE_LIB_FILES := $(foreach corner,slow typ fast,$(ENGINE_VIEWS)/ldpc_engine_$(corner).lib)

$(ENGINE_LIB_FILES) &: $(ENGINE)/views.stamp $(ENGINE)/final.odb
	mkdir -p $(ENGINE_VIEWS)
	for corner in slow typ fast; do \
	    STAGE_INPUT=$(ENGINE)/final.odb VIEW_SPEF=$(ENGINE)/final_$$corner.spef VIEW_CORNER=$$corner \
	    VIEW_DIR=$(ENGINE_VIEWS) VIEW_SDC=1 \
	    $(call orfs_level,ldpc_engine,backend.mk) CORNERS=$$corner run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/tcl/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(ENGINE)/views_$$corner.log 2>&1 || { tail -40 $(ENGINE)/views_$$corner.log; exit 1; }; \
	done

# The abstract is the project's own: the routed metal on Metal1 to Metal5 as
# obstructions, TopMetal1 open between the supply straps
TECH_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ENGINE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# The script is stamped by content, since a fresh checkout dates it anew and
# a newer LEF would rebuild the whole top.
$(ENGINE)/abstract.stamp: FORCE
	@$(FLOW_STAMP) $@ $(FLOW_ROOT)/scripts/abstract_lef.py

$(ENGINE_VIEWS)/ldpc_engine.lef: $(ENGINE)/final.odb $(ENGINE)/abstract.stamp
	mkdir -p $(ENGINE_VIEWS)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/abstract_lef.py $(ENGINE)/final.def --tech $(TECH_LEF) \
	    $(addprefix --lef ,$(ENGINE_LEFS)) --output $@ > $(ENGINE)/abstract.log 2>&1 \
	    || (tail -20 $(ENGINE)/abstract.log; exit 1)

$(ENGINE_VIEWS)/ldpc_engine.gds: $(ENGINE)/final.gds
	mkdir -p $(ENGINE_VIEWS)
	cp $< $@
endif

engine-views: $(ENGINE_VIEW_FILES) $(ENGINE_VIEWS)/ldpc_engine.gds

# The abstract must match the database: every pin, and every routed shape on
# Metal1 to Metal5 under an obstruction
engine-abstract-check:
	openroad -python -no_init -exit $(FLOW_ROOT)/scripts/check_abstract.py \
	    $(ENGINE)/final.odb $(ENGINE_VIEWS)/ldpc_engine.lef --tech $(TECH_LEF)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

POOL      := $(FLOW_BUILD)/ldpc_pool
POOL_FLOW := $(FLOW_ROOT)/flow/ldpc_pool

# The PLL is a black box with no layout of its own, beside the SRAM's empty
# bit-cell kit cells that the platform already allows
POOL_GDS_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|pll

$(eval $(call flow_synth,ldpc_pool))
$(eval $(call flow_stage,ldpc_pool,floorplan,synth.v,$(POOL_FLOW)/floorplan.tcl,$(ENGINE_VIEW_FILES)))
$(eval $(call flow_stage,ldpc_pool,macros,floorplan.odb,$(POOL_FLOW)/macros.tcl))
$(eval $(call flow_stage,ldpc_pool,scan,macros.odb,$(FLOW_ROOT)/flow/tcl/scan_replace.tcl))
$(eval $(call flow_stage,ldpc_pool,grid,scan.odb,$(POOL_FLOW)/grid.tcl))
$(eval $(call flow_stage,ldpc_pool,pins,grid.odb,$(POOL_FLOW)/pins.tcl,$(SCAN_TCL) $(READ_TCL)))
$(eval $(call flow_stage,ldpc_pool,gpl,pins.odb,$(FLOW_ROOT)/flow/tcl/global_place.tcl))
$(eval $(call flow_stage,ldpc_pool,anchor,gpl.odb,$(POOL_FLOW)/anchor.tcl))
$(eval $(call flow_stage,ldpc_pool,place,anchor.odb,$(FLOW_ROOT)/flow/tcl/detail_place.tcl,$(REPORT_TCL) $(READ_TCL)))

$(eval $(call flow_late_stage,ldpc_pool,cts,place.odb,$(POOL_FLOW)/cts.tcl,$(REPORT_TCL) $(FLOW_ROOT)/flow/tcl/clock_fanout.tcl $(POOL_FLOW)/engine_clock.tcl $(POOL_FLOW)/gate_balance.tcl $(POOL_FLOW)/forward_tap.tcl))
$(eval $(call flow_late_stage,ldpc_pool,shift,cts.odb,$(POOL_FLOW)/shift_hold.tcl,$(FLOW_ROOT)/flow/tcl/load.tcl))
$(eval $(call flow_late_stage,ldpc_pool,diodes,shift.odb,$(POOL_FLOW)/diodes.tcl,$(FLOW_ROOT)/flow/tcl/macro_diodes.tcl))
$(eval $(call flow_late_stage,ldpc_pool,grt,diodes.odb,$(POOL_FLOW)/grt.tcl,$(FLOW_ROOT)/flow/tcl/grt.tcl $(POOL_FLOW)/fastroute.tcl))
$(eval $(call flow_late_stage,ldpc_pool,route,grt.odb,$(FLOW_ROOT)/flow/tcl/route.tcl))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics,route.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl))
$(eval $(call flow_eco_stage,ldpc_pool,eco,route.odb,$(FLOW_ROOT)/flow/tcl/eco.tcl,$(POOL_FLOW)/fastroute.tcl))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics2,eco.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco2.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco2,eco.odb,$(FLOW_ROOT)/flow/tcl/eco.tcl,$(POOL_FLOW)/fastroute.tcl,eco2.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics3,eco2.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco3.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco3,eco2.odb,$(POOL_FLOW)/eco_skew.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk,eco3.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics4,eco3.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco4.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco4,eco3.odb,$(POOL_FLOW)/eco_forward.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk,eco4.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics5,eco4.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco5.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco5,eco4.odb,$(POOL_FLOW)/eco_slew.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk,eco5.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics6,eco5.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco6.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco6,eco5.odb,$(POOL_FLOW)/eco_shift.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk $(POOL_FLOW)/eco5.mk,eco6.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics7,eco6.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco7.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco7,eco6.odb,$(POOL_FLOW)/eco_antenna.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk $(POOL_FLOW)/eco5.mk $(POOL_FLOW)/eco6.mk,eco7.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics8,eco7.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco8.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco8,eco7.odb,$(POOL_FLOW)/eco_port_clock.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk $(POOL_FLOW)/eco5.mk $(POOL_FLOW)/eco6.mk $(POOL_FLOW)/eco7.mk,eco8.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco_parasitics9,eco8.odb,$(FLOW_ROOT)/flow/tcl/eco_parasitics.tcl,,eco9.mk))
$(eval $(call flow_eco_stage,ldpc_pool,eco9,eco8.odb,$(POOL_FLOW)/eco_diode.tcl,$(FLOW_ROOT)/flow/tcl/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk $(POOL_FLOW)/eco5.mk $(POOL_FLOW)/eco6.mk $(POOL_FLOW)/eco7.mk $(POOL_FLOW)/eco8.mk,eco9.mk))
$(eval $(call flow_late_stage,ldpc_pool,straps,eco9.odb,$(POOL_FLOW)/strap_clear.tcl))
$(eval $(call flow_late_stage,ldpc_pool,final,straps.odb,$(FLOW_ROOT)/flow/tcl/final.tcl))
$(eval $(call flow_gds,ldpc_pool,GDS_ALLOW_EMPTY='$(POOL_GDS_EMPTY)'))

$(POOL)/floorplan.odb: $(ENGINE_VIEW_FILES)
$(POOL)/eco.odb: $(POOL)/eco_parasitics.odb
$(POOL)/eco2.odb: $(POOL)/eco_parasitics2.odb
$(POOL)/eco3.odb: $(POOL)/eco_parasitics3.odb
$(POOL)/eco4.odb: $(POOL)/eco_parasitics4.odb
$(POOL)/eco5.odb: $(POOL)/eco_parasitics5.odb
$(POOL)/eco6.odb: $(POOL)/eco_parasitics6.odb
$(POOL)/eco7.odb: $(POOL)/eco_parasitics7.odb
$(POOL)/eco8.odb: $(POOL)/eco_parasitics8.odb
$(POOL)/eco9.odb: $(POOL)/eco_parasitics9.odb
$(POOL)/final.gds: $(ENGINE_VIEWS)/ldpc_engine.gds

pool-synth: $(POOL)/synth.v
pool-place: $(POOL)/place.odb
pool-cts:   $(POOL)/cts.odb
pool-grt:   $(POOL)/grt.odb
pool-route: $(POOL)/route.odb
pool-final: $(POOL)/final.gds

# Hand-off views of the routed top for chip integration
include $(FLOW_ROOT)/flow/handoff.mk

pool-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --config $(POOL_FLOW)/config.mk $(POOL)/place.odb

# The floorplan check must fail on each deliberately wrong plan of the placed
# top, and name the planned item that the plan gets wrong
POOL_FAULTS := pool_llr_pins_west:pin.llr_ pool_fence_hub:outside.the.fence \
               pool_pll_supply_tm2:supply.pin.VDDPLL
pool-check-faults: $(POOL)/place.odb
	@for fault in $(POOL_FAULTS); do \
	    name=$${fault%%:*}; pattern=$${fault#*:}; \
	    if $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --config $(FLOW_ROOT)/tests/faults/$$name.mk \
	        $(POOL)/place.odb > $(POOL)/check_$$name.log 2>&1; then \
	        echo "pool-check-faults: the floorplan check passed $$name"; exit 1; fi; \
	    grep -q "$$pattern" $(POOL)/check_$$name.log || { cat $(POOL)/check_$$name.log; \
	        echo "pool-check-faults: $$name failed on something else"; exit 1; }; \
	    echo "pool-check-faults: $$name fails as it must"; \
	done

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The cells' pin shapes make a noisy picture, so it is drawn large, then
# scaled down and reduced to a small palette to stay near 100 kB.
$(FLOW_ROOT)/runs/%_placed.png: $(FLOW_BUILD)/%/place.odb $(FLOW_ROOT)/flow/tcl/picture.tcl
	STAGE_INPUT=$< PICTURE=$(FLOW_BUILD)/$*/picture.png PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(FLOW_ROOT)/flow/tcl/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1
	convert $(FLOW_BUILD)/$*/picture.png -resize 700x700 -colors 32 -strip PNG8:$@

$(FLOW_ROOT)/runs/%_routed.png: $(FLOW_BUILD)/%/final.odb $(FLOW_ROOT)/flow/tcl/picture.tcl
	STAGE_INPUT=$< PICTURE=$(FLOW_BUILD)/$*/picture_routed.png PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(FLOW_ROOT)/flow/tcl/picture.tcl > $(FLOW_BUILD)/$*/picture_routed.log 2>&1
	convert $(FLOW_BUILD)/$*/picture_routed.png -resize 700x700 -colors 32 -strip PNG8:$@

flow-pictures: $(FLOW_ROOT)/runs/ldpc_engine_placed.png $(FLOW_ROOT)/runs/ldpc_pool_placed.png

FORCE:
