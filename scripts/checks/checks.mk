# ==============================================================================
# checks.mk : timing, clocking, partition and IR checks of both levels
# ==============================================================================

CHECK_PYTHON       ?= python3
CHECK_OUT          ?= build/checks
CHECK_TOP_RUN      ?= build/signoff/ldpc_pool
CHECK_ENGINE_RUN   ?= build/signoff/ldpc_engine
CHECK_ENGINE_VIEWS ?= build/ldpc_engine/views
CHECK_JOBS         ?= 2
CHECK_TOP_ODB      ?= build/ldpc_pool/final.odb
CHECK_ENGINE_ODB   ?= build/ldpc_engine/final.odb
CHECK_IR_ODB       ?= $(CHECK_TOP_RUN)/layout/final.odb
CHECK_SDCS         := constraints/ldpc_pool.sdc constraints/ldpc_engine.sdc
CHECK_CORNERS      := slow_1p08V_125C fast_1p32V_m40C
CHECK_SCRIPTS      := scripts/checks
CHECK_FAULTS       := scripts/checks/faults

# Flags for a top that is not routed yet, such as --unrouted
CHECK_PARTITION_FLAGS ?=

.PHONY: check-flat-timing check-insertion check-partitions check-ir check-clock-slew \
        check-forwarded-clocks check-placed-inputs check-lock-bypass check-reset-release

# $(call check_must_fail,COMMAND,LOG,PATTERN)
# The bad-input run of a check must fail, and for the reason that it plants.
define check_must_fail
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "checks: a bad input passed: $(1)"; exit 1; fi
	@grep -q "$(3)" $(2) || { cat $(2); echo "checks: the bad input failed, but not on '$(3)'"; exit 1; }
	@echo "checks: the bad input fails as planted: $$(grep -m1 "$(3)" $(2))"
endef

# ------------------------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------------------------

CHECK_FLAT_INPUTS := $(foreach run,$(CHECK_TOP_RUN) $(CHECK_ENGINE_RUN),$(run)/layout/final.v \
                         $(foreach corner,$(CHECK_CORNERS),$(run)/parasitics/$(corner).spef)) \
                     $(CHECK_SDCS) $(CHECK_SCRIPTS)/flat_session.tcl $(CHECK_SCRIPTS)/session_procs.tcl \
                     $(CHECK_SCRIPTS)/flat_timing.py

$(CHECK_OUT)/flat/sessions.done: $(CHECK_FLAT_INPUTS)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py run --out $(CHECK_OUT)/flat --jobs $(CHECK_JOBS) \
	    --top $(CHECK_TOP_RUN) --engine $(CHECK_ENGINE_RUN)
	touch $@

# One session with a late clock tree and a sharp clock slew limit
$(CHECK_OUT)/flat_fault/sessions.done: $(CHECK_FLAT_INPUTS) $(CHECK_FAULTS)/clock_derate.sdc \
                                       $(CHECK_FAULTS)/clock_slew.sdc
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py run --out $(CHECK_OUT)/flat_fault \
	    --top $(CHECK_TOP_RUN) --engine $(CHECK_ENGINE_RUN) --modes func --corners slow_1p08V_125C \
	    --sdc constraints/ldpc_pool.sdc $(CHECK_FAULTS)/clock_derate.sdc $(CHECK_FAULTS)/clock_slew.sdc
	touch $@

# ------------------------------------------------------------------------------
# Sessions through the engines' timing views
# ------------------------------------------------------------------------------

CHECK_VIEW_INPUTS := $(CHECK_TOP_RUN)/layout/final.v \
                     $(foreach corner,$(CHECK_CORNERS),$(CHECK_TOP_RUN)/parasitics/$(corner).spef) \
                     $(CHECK_ENGINE_VIEWS)/ldpc_engine.lef \
                     $(foreach corner,slow fast,$(CHECK_ENGINE_VIEWS)/ldpc_engine_$(corner).lib) \
                     $(CHECK_SDCS) $(CHECK_SCRIPTS)/view_session.tcl $(CHECK_SCRIPTS)/session_procs.tcl \
                     $(CHECK_SCRIPTS)/flat_timing.py

$(CHECK_OUT)/views/sessions.done: $(CHECK_VIEW_INPUTS)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py run --kind view --out $(CHECK_OUT)/views --jobs $(CHECK_JOBS) \
	    --top $(CHECK_TOP_RUN) --engine-views $(CHECK_ENGINE_VIEWS)
	touch $@

# One session with a heavy load on both forwarded clock pins
$(CHECK_OUT)/views_fault/sessions.done: $(CHECK_VIEW_INPUTS) $(CHECK_FAULTS)/forwarded_load.sdc
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py run --kind view --out $(CHECK_OUT)/views_fault \
	    --top $(CHECK_TOP_RUN) --engine-views $(CHECK_ENGINE_VIEWS) --modes func --corners slow_1p08V_125C \
	    --sdc constraints/ldpc_pool.sdc $(CHECK_FAULTS)/forwarded_load.sdc
	touch $@

# ------------------------------------------------------------------------------
# Timing and clocking checks
# ------------------------------------------------------------------------------

check-flat-timing: $(CHECK_OUT)/flat/sessions.done $(CHECK_OUT)/flat_fault/sessions.done \
                   $(CHECK_OUT)/views/sessions.done
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py judge --out $(CHECK_OUT)/flat --views $(CHECK_OUT)/views
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py judge --out $(CHECK_OUT)/flat_fault,$(CHECK_OUT)/faults/flat_timing.log,FAIL setup slack)

check-insertion: $(CHECK_OUT)/flat/sessions.done $(CHECK_OUT)/flat_fault/sessions.done
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/insertion.py $(CHECK_OUT)/flat
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/insertion.py $(CHECK_OUT)/flat_fault,$(CHECK_OUT)/faults/insertion.log,FAIL insertion delay)

# The grep stands beside the script, so that a limit it misses still shows
check-clock-slew: $(CHECK_OUT)/flat/sessions.done $(CHECK_OUT)/flat_fault/sessions.done
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_slew.py --sdc $(CHECK_SDCS) --results $(CHECK_OUT)/flat
	@if grep -n -e "-clock_path" $(CHECK_SDCS); then \
	    echo "grep: an SDC names -clock_path, so clock slew was measured above"; \
	else \
	    echo "grep: neither $(CHECK_SDCS) sets set_max_transition -clock_path, so clock slew was not measured"; \
	fi
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_slew.py --sdc $(CHECK_SDCS) $(CHECK_FAULTS)/clock_slew.sdc --results $(CHECK_OUT)/flat_fault,$(CHECK_OUT)/faults/clock_slew.log,clock pins over)

check-forwarded-clocks: $(CHECK_OUT)/views/sessions.done $(CHECK_OUT)/views_fault/sessions.done
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/forwarded_clocks.py $(CHECK_OUT)/views
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/forwarded_clocks.py $(CHECK_OUT)/views_fault,$(CHECK_OUT)/faults/forwarded_clocks.log,llr_clk arrives)
	grep -q "dec_clk arrives" $(CHECK_OUT)/faults/forwarded_clocks.log

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

$(CHECK_OUT)/faults/pool_bad.odb: $(CHECK_TOP_ODB) $(CHECK_FAULTS)/partitions_bad.tcl
	mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_FAULT_ODB=$@ openroad -no_init -no_splash -exit -threads 1 \
	    $(CHECK_FAULTS)/partitions_bad.tcl > $(CHECK_OUT)/faults/pool_bad.log 2>&1 \
	    || { tail -n 20 $(CHECK_OUT)/faults/pool_bad.log; exit 1; }

check-partitions: $(CHECK_OUT)/faults/pool_bad.odb
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/partitions.py --engine $(CHECK_ENGINE_ODB) --top $(CHECK_TOP_ODB) \
	    $(CHECK_PARTITION_FLAGS)
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/partitions.py --engine $(CHECK_ENGINE_ODB) --top $< $(CHECK_PARTITION_FLAGS),$(CHECK_OUT)/faults/partitions.log,FAIL channel u_engine1 to u_engine0)
	grep -q "FAIL cells in the u_pll keep-out" $(CHECK_OUT)/faults/partitions.log
	grep -q "FAIL foreign signal wires in the u_pll keep-out" $(CHECK_OUT)/faults/partitions.log
	grep -q "FAIL cells in the notch" $(CHECK_OUT)/faults/partitions.log
	grep -q "FAIL wires in the notch" $(CHECK_OUT)/faults/partitions.log

# ------------------------------------------------------------------------------
# IR
# ------------------------------------------------------------------------------

check-ir:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_share.py --engine $(CHECK_ENGINE_RUN) --top $(CHECK_TOP_RUN) \
	    --odb $(CHECK_IR_ODB)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_share.py --write-fault $(CHECK_OUT)/faults/ir --odb $(CHECK_IR_ODB)
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_share.py --engine $(CHECK_OUT)/faults/ir/ldpc_engine --top $(CHECK_OUT)/faults/ir/ldpc_pool --odb $(CHECK_IR_ODB),$(CHECK_OUT)/faults/ir_share.log,mA/um on TopMetal1)
	grep -q "FAIL ldpc_engine VDD drops" $(CHECK_OUT)/faults/ir_share.log
	grep -q "FAIL ldpc_pool VDDPLL drops" $(CHECK_OUT)/faults/ir_share.log

# ------------------------------------------------------------------------------
# Stand-in inputs
# ------------------------------------------------------------------------------

# Netlists and estimated parasitics from the placed databases, in the layout
# of a sign-off run, for use as CHECK_TOP_RUN and CHECK_ENGINE_RUN before the
# final runs exist
check-placed-inputs:
	for level in ldpc_engine ldpc_pool; do \
	    views=""; \
	    if [ $$level = ldpc_pool ]; then views=CHECK_ENGINE_LIB=build/ldpc_engine/views/ldpc_engine_slow.lib; fi; \
	    mkdir -p $(CHECK_OUT)/placed/$$level; \
	    env CHECK_ROOT=$(CURDIR) CHECK_ODB=build/$$level/place.odb CHECK_OUT=$(CHECK_OUT)/placed/$$level $$views \
	        openroad -no_init -no_splash -exit -threads 1 $(CHECK_SCRIPTS)/placed_inputs.tcl \
	        > $(CHECK_OUT)/placed/$$level.log 2>&1 || { tail -n 20 $(CHECK_OUT)/placed/$$level.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Lock synchronizer in bypass
# ------------------------------------------------------------------------------

# The proof behind the SDC's LOCK exception in bypass. The bad input takes
# the bypass term out of the core reset release.
check-lock-bypass:
	@mkdir -p $(CHECK_OUT)/lock_bypass $(CHECK_OUT)/faults
	yosys -s $(CHECK_SCRIPTS)/lock_bypass.ys > $(CHECK_OUT)/lock_bypass/proof.log 2>&1 \
	    || { tail -20 $(CHECK_OUT)/lock_bypass/proof.log; exit 1; }
	grep "SAT proof finished - no model found: SUCCESS" $(CHECK_OUT)/lock_bypass/proof.log
	sed 's/(pll_ignored | lock_core)/(lock_core)/' rtl/top/clkrst.sv > $(CHECK_OUT)/lock_bypass/clkrst_bad.sv
	! cmp -s rtl/top/clkrst.sv $(CHECK_OUT)/lock_bypass/clkrst_bad.sv
	sed 's|rtl/top/clkrst.sv|$(CHECK_OUT)/lock_bypass/clkrst_bad.sv|' $(CHECK_SCRIPTS)/lock_bypass.ys \
	    > $(CHECK_OUT)/lock_bypass/bad.ys
	$(call check_must_fail,yosys -s $(CHECK_OUT)/lock_bypass/bad.ys,$(CHECK_OUT)/faults/lock_bypass.log,proof did fail)

# ------------------------------------------------------------------------------
# Reset synchronizer release
# ------------------------------------------------------------------------------

# The proof behind the engine reset exception of the flat sessions. The bad
# input loads a constant into the second stage.
check-reset-release:
	@mkdir -p $(CHECK_OUT)/reset_release $(CHECK_OUT)/faults
	yosys -s $(CHECK_SCRIPTS)/reset_release.ys > $(CHECK_OUT)/reset_release/proof.log 2>&1 \
	    || { tail -20 $(CHECK_OUT)/reset_release/proof.log; exit 1; }
	grep "SAT proof finished - no model found: SUCCESS" $(CHECK_OUT)/reset_release/proof.log
	sed "s/stage2 <= stage1;/stage2 <= 1'b1;/" rtl/common/reset_sync.sv > $(CHECK_OUT)/reset_release/reset_sync_bad.sv
	! cmp -s rtl/common/reset_sync.sv $(CHECK_OUT)/reset_release/reset_sync_bad.sv
	sed 's|rtl/common/reset_sync.sv|$(CHECK_OUT)/reset_release/reset_sync_bad.sv|' $(CHECK_SCRIPTS)/reset_release.ys \
	    > $(CHECK_OUT)/reset_release/bad.ys
	$(call check_must_fail,yosys -s $(CHECK_OUT)/reset_release/bad.ys,$(CHECK_OUT)/faults/reset_release.log,proof did fail)

# ------------------------------------------------------------------------------
# Antenna ratios on the GDS
# ------------------------------------------------------------------------------

# The kit's antenna deck, changed so that a driver or diode counts only from
# the metal that joins it, on each level's GDS with the macros' own metal and
# gates (antenna_gds.py). The deck is written at run time outside the
# repository. The bad input is a gate under a Metal4 plate with no diode.
CHECK_ENGINE_GDS     ?= build/ldpc_engine/final.gds
CHECK_TOP_GDS        ?= build/ldpc_pool/final.gds
CHECK_ANTENNA_JOBS   ?= 4
CHECK_ANTENNA_DECK   := $(CHECK_OUT)/antenna/strict.drc

.PHONY: check-antenna-gds check-antenna-fault check-antenna-engine-fault check-antenna-engine check-antenna-pool \
        check-antenna-deck

check-antenna-gds: check-antenna-fault check-antenna-engine-fault check-antenna-engine check-antenna-pool

check-antenna-deck:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/antenna_gds.py deck --out $(CHECK_ANTENNA_DECK)

check-antenna-fault: check-antenna-deck
	$(PYTHON_EXE) $(CHECK_FAULTS)/antenna_plate.py $(CHECK_OUT)/antenna/plate.gds
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/antenna_gds.py run --deck $(CHECK_ANTENNA_DECK) \
	    --gds $(CHECK_OUT)/antenna/plate.gds --top antenna_plate --out $(CHECK_OUT)/antenna/plate --threads 1,$(CHECK_OUT)/faults/antenna_plate.log,Ant.b_Metal4: 1 items)

# The routed engine without its diodes must fail as well
check-antenna-engine-fault: check-antenna-deck
	$(PYTHON_EXE) $(CHECK_FAULTS)/strip_diodes.py $(CHECK_ENGINE_GDS) ldpc_engine $(CHECK_OUT)/antenna/engine_no_diodes.gds
	$(call check_must_fail,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/antenna_gds.py run --deck $(CHECK_ANTENNA_DECK) \
	    --gds $(CHECK_OUT)/antenna/engine_no_diodes.gds --top ldpc_engine --out $(CHECK_OUT)/antenna/engine_no_diodes \
	    --threads $(CHECK_ANTENNA_JOBS),$(CHECK_OUT)/faults/antenna_engine_no_diodes.log,Ant.b_Metal4: [1-9])

check-antenna-engine: check-antenna-deck
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/antenna_gds.py run --deck $(CHECK_ANTENNA_DECK) --gds $(CHECK_ENGINE_GDS) \
	    --top ldpc_engine --out $(CHECK_OUT)/antenna/ldpc_engine --threads $(CHECK_ANTENNA_JOBS)

check-antenna-pool: check-antenna-deck
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/antenna_gds.py run --deck $(CHECK_ANTENNA_DECK) --gds $(CHECK_TOP_GDS) \
	    --top ldpc_pool --out $(CHECK_OUT)/antenna/ldpc_pool --threads $(CHECK_ANTENNA_JOBS)
