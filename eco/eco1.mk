# ==============================================================================
# eco1.mk : functional ECO 1 on the released top (release 1.1)
# ==============================================================================

# The ECO takes u_lane0 from three register stages to two, so that dispatch
# reaches u_engine0's intrinsic store in 4 core cycles (specification,
# section 10). The frozen RTL and the release 1.0 flow stay as they
# are: the change is a patch, applied here to a copy of the RTL tree, and the
# layout is an ECO on release 1.0's final top database, in a build folder of
# its own.

ECO1_PATCH := $(FLOW_ROOT)/eco/ldpc_pool-eco1.patch
ECO1_RTL   := $(FLOW_ROOT)/build/eco1
ECO1       := $(FLOW_BUILD)/ldpc_pool_eco1
ECO1_JSON  := $(FLOW_ROOT)/designs/ldpc_pool-eco1.json
ECO1_RTL_FILES := $(shell find $(FLOW_ROOT)/rtl -type f | sort)

.PHONY: eco1-rtl eco1-synth eco1-edit eco1-route eco1-final eco1

# ------------------------------------------------------------------------------
# Patched copy of the RTL
# ------------------------------------------------------------------------------

# The copy is made again whenever the RTL tree or the patch changes in
# content. The design file of the ECO (designs/ldpc_pool-eco1.json) names
# the copy's files.
$(ECO1_RTL)/rtl.stamp: FORCE
	@$(FLOW_STAMP) $@ $(ECO1_PATCH) $(ECO1_RTL_FILES)

$(ECO1_RTL)/rtl/top/ldpc_pool.sv: $(ECO1_RTL)/rtl.stamp
	rm -rf $(ECO1_RTL)/rtl
	cp -r $(FLOW_ROOT)/rtl $(ECO1_RTL)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO1_RTL) < $(ECO1_PATCH)
	touch $@

eco1-rtl: $(ECO1_RTL)/rtl/top/ldpc_pool.sv

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same synthesis as the top's, on the patched copy. Its netlist is the
# sign-off configuration's files.synth, which the layout is proved equal to.
$(ECO1)/synth.stamp: FORCE | eco1-rtl
	@$(FLOW_STAMP) $@ $(ECO1_JSON) $(ECO1_PATCH) \
	    $(shell $(FLOW_PYTHON) $(FLOW_ROOT)/flow/rtl_files.py $(FLOW_ROOT) $(FLOW_ROOT)/designs/ldpc_pool.json) \
	    $(FLOW_ROOT)/flow/synth.tcl $(POOL_FLOW)/config.mk $(FLOW_ROOT)/constraints/ldpc_pool.sdc

$(ECO1)/synth.v: $(ECO1)/synth.stamp $(ECO1_RTL)/rtl/top/ldpc_pool.sv
	rm -rf $(ECO1)/synth_orfs
	$(ORFS) DESIGN_CONFIG=$(POOL_FLOW)/config.mk WORK_HOME=$(ECO1)/synth_orfs DESIGN_JSON=$(ECO1_JSON) \
	    $(ECO1)/synth_orfs/results/ihp-sg13g2/ldpc_pool/base/1_2_yosys.v \
	    > $(ECO1)/synth.log 2>&1 || (tail -40 $(ECO1)/synth.log; exit 1)
	cp $(ECO1)/synth_orfs/results/ihp-sg13g2/ldpc_pool/base/1_2_yosys.v $@

eco1-synth: $(ECO1)/synth.v

# ------------------------------------------------------------------------------
# Lane latency
# ------------------------------------------------------------------------------

.PHONY: eco1-latency eco1-latency-frozen

eco1-latency: eco1-rtl
	cd $(FLOW_ROOT) && RTL=$(ECO1_RTL)/rtl BUILD=$(ECO1_RTL)/latency tests/unit/top/latency.sh

# The frozen RTL is the bad input. The target passes only when the bench
# fails there with u_engine0's count to the intrinsic SRAM over the limit.
eco1-latency-frozen:
	cd $(FLOW_ROOT) && if RTL=rtl BUILD=$(ECO1_RTL)/latency_frozen tests/unit/top/latency.sh; then \
	    echo "eco1-latency-frozen: the bench passed the frozen RTL"; exit 1; fi
	grep "^engine 0 over the limit: [0-9]* cycles to the intrinsic SRAM" $(ECO1_RTL)/latency_frozen/run.log
	test "$$(tail -n 1 $(ECO1_RTL)/latency_frozen/run.log)" = "BENCH FAIL"

# ------------------------------------------------------------------------------
# Credit return
# ------------------------------------------------------------------------------

.PHONY: eco1-credit eco1-credit-frozen eco1-credit-late

eco1-credit: eco1-rtl
	cd $(FLOW_ROOT) && RTL=$(ECO1_RTL)/rtl BUILD=$(ECO1_RTL)/credit tests/unit/top/credit.sh

eco1-credit-frozen:
	cd $(FLOW_ROOT) && RTL=rtl BUILD=$(ECO1_RTL)/credit_frozen tests/unit/top/credit.sh

# With +late no first beat falls in a credit-return cycle, so the bench must
# fail on its count of those cases.
eco1-credit-late: eco1-rtl
	cd $(FLOW_ROOT) && if RTL=$(ECO1_RTL)/rtl BUILD=$(ECO1_RTL)/credit_late tests/unit/top/credit.sh +late; then \
	    echo "eco1-credit-late: the bench passed without the case"; exit 1; fi
	grep "^ERROR cycle [0-9]*: engine 0: no codeword started in the cycle its credit returned" $(ECO1_RTL)/credit_late/run.log
	test "$$(tail -n 1 $(ECO1_RTL)/credit_late/run.log)" = "BENCH FAIL"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Each round reads release 1.0's final top or the round before it, in the
# ECO's own build folder, and saves its database. Round eco removes the
# middle stage and repairs hold on release 1.0's extracted parasitics
# (eco_lane.tcl); round eco2 is a timing round on the first round's, and
# round eco3 moves dec_clk's port buffer beside its tap (eco_dec_clk.tcl).
ECO1_TCL := $(FLOW_ROOT)/flow/tcl
ECO1_ORFS = $(ORFS) WORK_HOME=$(ECO1)/orfs DESIGN_CONFIG=$(POOL_FLOW)/$(1)

# $(call eco1_stage,STAGE,INPUT,SCRIPT,SETTINGS,EXTRA)
define eco1_stage
$(ECO1)/$(1).stamp: FORCE
	@$(FLOW_STAMP) $$@ $(3) $(5) $(COMMON_TCL) $(POOL_FLOW)/config.mk $(POOL_FLOW)/backend.mk \
	    $(POOL_FLOW)/eco.mk $(POOL_FLOW)/$(4) $(FLOW_ROOT)/constraints/ldpc_pool.sdc

$(ECO1)/$(1).odb: $(ECO1)/$(1).stamp $(2)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ $$(call ECO1_ORFS,$(4)) run RUN_SCRIPT=$(3) \
	    RUN_LOG_NAME_STEM=$(1) > $(ECO1)/$(1).log 2>&1 || (tail -40 $(ECO1)/$(1).log; exit 1)
endef

ECO1_SETTINGS := $(POOL_FLOW)/eco2.mk $(POOL_FLOW)/eco3.mk $(POOL_FLOW)/eco4.mk

$(eval $(call eco1_stage,eco_parasitics,$(POOL)/final.odb,$(ECO1_TCL)/eco_parasitics.tcl,eco_lane.mk,$(ECO1_SETTINGS)))
$(eval $(call eco1_stage,eco,$(POOL)/final.odb,$(POOL_FLOW)/eco_lane.tcl,eco_lane.mk,$(ECO1_TCL)/eco.tcl $(POOL_FLOW)/fastroute.tcl $(ECO1_SETTINGS)))
$(eval $(call eco1_stage,eco_parasitics2,$(ECO1)/eco.odb,$(ECO1_TCL)/eco_parasitics.tcl,eco_lane2.mk,$(POOL_FLOW)/eco_lane.mk $(ECO1_SETTINGS)))
$(eval $(call eco1_stage,eco2,$(ECO1)/eco.odb,$(ECO1_TCL)/eco.tcl,eco_lane2.mk,$(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco_lane.mk $(ECO1_SETTINGS)))
$(eval $(call eco1_stage,eco_parasitics3,$(ECO1)/eco2.odb,$(ECO1_TCL)/eco_parasitics.tcl,eco_lane3.mk,$(POOL_FLOW)/eco_lane.mk $(POOL_FLOW)/eco_lane2.mk $(ECO1_SETTINGS)))
$(eval $(call eco1_stage,eco3,$(ECO1)/eco2.odb,$(POOL_FLOW)/eco_dec_clk.tcl,eco_lane3.mk,$(ECO1_TCL)/eco.tcl $(POOL_FLOW)/fastroute.tcl $(POOL_FLOW)/eco_lane.mk $(POOL_FLOW)/eco_lane2.mk $(ECO1_SETTINGS)))
$(eval $(call eco1_stage,final,$(ECO1)/eco3.odb,$(ECO1_TCL)/final.tcl,backend.mk))

$(ECO1)/eco.odb: $(ECO1)/eco_parasitics.odb
$(ECO1)/eco2.odb: $(ECO1)/eco_parasitics2.odb
$(ECO1)/eco3.odb: $(ECO1)/eco_parasitics3.odb

# The GDS as the release's, from the DEF that the final stage puts in the
# ECO's own results folder
$(ECO1)/final.gds: $(ECO1)/final.odb $(ENGINE_VIEWS)/ldpc_engine.gds
	$(call ECO1_ORFS,backend.mk) GDS_ALLOW_EMPTY='$(POOL_GDS_EMPTY)' do-gds > $(ECO1)/gds.log 2>&1 \
	    || (tail -40 $(ECO1)/gds.log; exit 1)
	! grep -i "warning.*via\|error" $(ECO1)/gds.log
	cp $(ECO1)/orfs/results/ihp-sg13g2/ldpc_pool/base/6_final.gds $@

eco1-edit:  $(ECO1)/eco.odb
eco1-route: $(ECO1)/eco3.odb
eco1-final: $(ECO1)/final.gds $(ECO1)/synth.v
eco1: eco1-final
