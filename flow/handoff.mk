# ==============================================================================
# handoff.mk : hand-off views of the routed top for chip integration
# ==============================================================================

HANDOFF_TOP     ?= $(FLOW_BUILD)/ldpc_pool
HANDOFF         := $(FLOW_BUILD)/handoff
HANDOFF_RUN     := $(FLOW_BUILD)/handoff_run
HANDOFF_SCRIPTS := $(FLOW_ROOT)/scripts/handoff
HANDOFF_TCL     := $(FLOW_ROOT)/flow/tcl/handoff_views.tcl
HANDOFF_CONFIG  := $(POOL_FLOW)/config.mk
HANDOFF_SDC     := $(FLOW_ROOT)/constraints/ldpc_pool.sdc
HANDOFF_TECH    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_MAP     := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_PLL_DIR := $(FLOW_ROOT)/views/pll

HANDOFF_CORNERS     := slow typ fast
HANDOFF_MODES       := func bypass shift
HANDOFF_SDC_CORNERS := slow fast

HANDOFF_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ldpc_pool_$(corner).lib)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ldpc_pool_$(corner).spef)
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ldpc_pool_$(mode).sdc)
HANDOFF_ENGINE := $(addprefix $(HANDOFF)/,ldpc_engine.lef $(foreach corner,$(HANDOFF_CORNERS),ldpc_engine_$(corner).lib))
HANDOFF_PLL    := $(addprefix $(HANDOFF)/,pll_model.sv pll.lef $(foreach corner,$(HANDOFF_CORNERS),pll_$(corner).lib))
HANDOFF_FILES  := $(HANDOFF)/ldpc_pool.gds $(HANDOFF)/ldpc_pool.lef $(HANDOFF_LIBS) $(HANDOFF)/ldpc_pool.v \
                  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_ENGINE) $(HANDOFF_PLL)

.PHONY: handoff handoff-check

# $(call handoff_fresh,FILE)
# The final stage writes its DEF, netlist and parasitics after its database,
# and make knows none of them as a target, so each rule tests its own.
handoff_fresh = test -f $(1) -a ! $(1) -ot $(HANDOFF_TOP)/final.odb \
                || { echo "handoff.mk: $(1) is missing or older than $(HANDOFF_TOP)/final.odb"; exit 1; }

# $(call handoff_session,LOG,VARIABLES,CORNERS,TARGET)
# One OpenROAD session of handoff_views.tcl on the final database
define handoff_session
	STAGE_INPUT=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/final $(2) \
	    $(call orfs_level,ldpc_pool,backend.mk) CORNERS="$(3)" run \
	    RUN_SCRIPT=$(HANDOFF_TCL) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) > $(1) 2>&1 \
	    || { tail -40 $(1); rm -f $(4); exit 1; }
	grep -q "handoff_views.tcl: done" $(1) || { tail -40 $(1); rm -f $(4); exit 1; }
endef

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

$(HANDOFF_RUN)/abstract.stamp: FORCE
	@$(FLOW_STAMP) $@ $(HANDOFF_SCRIPTS)/l_abstract.py $(HANDOFF_SCRIPTS)/outline.py $(HANDOFF_CONFIG) \
	    $(HANDOFF_TECH)

$(HANDOFF_RUN)/stream.stamp: FORCE
	@$(FLOW_STAMP) $@ $(HANDOFF_SCRIPTS)/l_stream.py $(HANDOFF_SCRIPTS)/outline.py $(HANDOFF_CONFIG) \
	    $(HANDOFF_MAP)

$(HANDOFF_RUN)/views.stamp: FORCE
	@$(FLOW_STAMP) $@ $(HANDOFF_TCL) $(FLOW_ROOT)/flow/tcl/derated_checks.tcl $(HANDOFF_CONFIG) $(POOL_FLOW)/backend.mk $(HANDOFF_SDC) \
	    HANDOFF_SDC_CORNERS="$(HANDOFF_SDC_CORNERS)"

$(HANDOFF_RUN)/readme.stamp: FORCE
	@$(FLOW_STAMP) $@ $(HANDOFF_SCRIPTS)/readme.py

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

$(HANDOFF)/ldpc_pool.lef: $(HANDOFF_RUN)/abstract.stamp $(HANDOFF_TOP)/final.odb
	mkdir -p $(HANDOFF) $(HANDOFF_RUN)
	openroad -python -no_init -threads 1 -exit $(HANDOFF_SCRIPTS)/l_abstract.py $(HANDOFF_TOP)/final.odb \
	    --config $(HANDOFF_CONFIG) --tech $(HANDOFF_TECH) --output $@ > $(HANDOFF_RUN)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF)/ldpc_pool.gds: $(HANDOFF_RUN)/stream.stamp $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.odb
	@$(call handoff_fresh,$(HANDOFF_TOP)/final.def)
	mkdir -p $(HANDOFF) $(HANDOFF_RUN)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/l_stream.py $(HANDOFF_TOP)/final.gds --def $(HANDOFF_TOP)/final.def \
	    --config $(HANDOFF_CONFIG) --map $(HANDOFF_MAP) --output $@ > $(HANDOFF_RUN)/stream.log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/stream.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Timing views and constraints
# ------------------------------------------------------------------------------

# One corner a session, because with several corners loaded every view gets
# the slow corner's clock-to-output
$(HANDOFF_LIBS): $(HANDOFF)/ldpc_pool_%.lib: $(HANDOFF_RUN)/views.stamp $(HANDOFF_TOP)/final.odb $(ENGINE_VIEW_FILES)
	@$(call handoff_fresh,$(HANDOFF_TOP)/final_$*.spef)
	mkdir -p $(HANDOFF) $(HANDOFF_RUN)
	$(call handoff_session,$(HANDOFF_RUN)/lib_$*.log,SIGNOFF_MODE=func HANDOFF_LIB=$@,$*,$@)

# Each mode is written from a session of its own and read back in another,
# and both sessions must report the same slack
$(HANDOFF_SDCS): $(HANDOFF)/ldpc_pool_%.sdc: $(HANDOFF_RUN)/views.stamp $(HANDOFF_TOP)/final.odb $(ENGINE_VIEW_FILES)
	@$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_fresh,$(HANDOFF_TOP)/final_$(corner).spef);)
	mkdir -p $(HANDOFF) $(HANDOFF_RUN)
	$(call handoff_session,$(HANDOFF_RUN)/sdc_$*.log,SIGNOFF_MODE=$* HANDOFF_SDC=$@,$(HANDOFF_SDC_CORNERS),$@)
	$(call handoff_session,$(HANDOFF_RUN)/sdc_$*_read.log,SIGNOFF_MODE=$* HANDOFF_SDC_READ=$@,$(HANDOFF_SDC_CORNERS),$@)
	for log in sdc_$* sdc_$*_read; do \
	    grep -E "^(worst slack|tns) (max|min) " $(HANDOFF_RUN)/$$log.log > $(HANDOFF_RUN)/$$log.figures; \
	done
	test $$(wc -l < $(HANDOFF_RUN)/sdc_$*.figures) -eq 4 \
	    || { echo "handoff.mk: sdc_$*.log lacks its slack figures"; rm -f $@; exit 1; }
	diff $(HANDOFF_RUN)/sdc_$*.figures $(HANDOFF_RUN)/sdc_$*_read.figures \
	    || { echo "handoff.mk: $@ does not time the top as its source does"; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(HANDOFF)/ldpc_pool.v: $(HANDOFF_TOP)/final.odb
	@$(call handoff_fresh,$(HANDOFF_TOP)/final.v)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final.v $@

$(HANDOFF_SPEFS): $(HANDOFF)/ldpc_pool_%.spef: $(HANDOFF_TOP)/final.odb
	@$(call handoff_fresh,$(HANDOFF_TOP)/final_$*.spef)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/final_$*.spef $@

$(HANDOFF_ENGINE): $(HANDOFF)/%: $(ENGINE_VIEWS)/%
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_PLL): $(HANDOFF)/%: $(HANDOFF_PLL_DIR)/%
	mkdir -p $(HANDOFF)
	cp $< $@

# ------------------------------------------------------------------------------
# Folder
# ------------------------------------------------------------------------------

# Each file with what it was made from; files of earlier hand-offs that are
# no longer made are removed
HANDOFF_COMMA       := ,
HANDOFF_SPACE       := $() $()
HANDOFF_SDC_SOURCES := $(subst $(HANDOFF_SPACE),$(HANDOFF_COMMA),$(HANDOFF_SDC) $(HANDOFF_TOP)/final.odb \
                           $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_TOP)/final_$(corner).spef))
HANDOFF_SOURCES     := \
    ldpc_pool.gds=$(HANDOFF_TOP)/final.gds$(HANDOFF_COMMA)$(HANDOFF_TOP)/final.def \
    ldpc_pool.lef=$(HANDOFF_TOP)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),ldpc_pool_$(corner).lib=$(HANDOFF_TOP)/final.odb$(HANDOFF_COMMA)$(HANDOFF_TOP)/final_$(corner).spef) \
    ldpc_pool.v=$(HANDOFF_TOP)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),ldpc_pool_$(corner).spef=$(HANDOFF_TOP)/final_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),ldpc_pool_$(mode).sdc=$(HANDOFF_SDC_SOURCES)) \
    $(foreach file,$(HANDOFF_ENGINE),$(notdir $(file))=$(ENGINE_VIEWS)/$(notdir $(file))) \
    $(foreach file,$(HANDOFF_PLL),$(notdir $(file))=$(HANDOFF_PLL_DIR)/$(notdir $(file)))

$(HANDOFF)/README.rst: $(HANDOFF_RUN)/readme.stamp $(HANDOFF_FILES)
	$(FLOW_PYTHON) $(HANDOFF_SCRIPTS)/readme.py $(HANDOFF) --root $(FLOW_ROOT) --prune $(HANDOFF_SOURCES)

handoff: $(HANDOFF_FILES) $(HANDOFF)/README.rst

# ------------------------------------------------------------------------------
# Notch check
# ------------------------------------------------------------------------------

# $(call handoff_must_fail,COMMAND,LOG,PATTERN)
# The bad-input run of the check must fail, and for the reason that it plants.
define handoff_must_fail
	@if $(1) > $(2) 2>&1; then cat $(2); echo "handoff.mk: a bad input passed: $(1)"; exit 1; fi
	@grep -q "$(3)" $(2) || { cat $(2); echo "handoff.mk: the bad input failed, but not on '$(3)'"; exit 1; }
	@echo "handoff.mk: the bad input fails as planted: $$(grep -m1 "$(3)" $(2))"
endef

HANDOFF_CHECK  := $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_notch.py --config $(HANDOFF_CONFIG)
HANDOFF_FAULTS := $(HANDOFF_RUN)/faults

# Nothing of the top in the notch, on the hand-off views and on copies with
# one obstruction (LEF) or one cell (GDS) planted there
handoff-check: $(HANDOFF)/ldpc_pool.lef $(HANDOFF)/ldpc_pool.gds
	$(HANDOFF_CHECK) --lef $(HANDOFF)/ldpc_pool.lef --gds $(HANDOFF)/ldpc_pool.gds --map $(HANDOFF_MAP)
	mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/faults/notch_handoff.py --config $(HANDOFF_CONFIG) \
	    --lef $(HANDOFF)/ldpc_pool.lef $(HANDOFF_FAULTS)/notch.lef \
	    --gds $(HANDOFF)/ldpc_pool.gds $(HANDOFF_FAULTS)/notch.gds
	$(call handoff_must_fail,$(HANDOFF_CHECK) --lef $(HANDOFF_FAULTS)/notch.lef,$(HANDOFF_FAULTS)/notch_lef.log,FAIL lef obstruction on Metal3 in the notch)
	$(call handoff_must_fail,$(HANDOFF_CHECK) --gds $(HANDOFF_FAULTS)/notch.gds --map $(HANDOFF_MAP),$(HANDOFF_FAULTS)/notch_gds.log,FAIL gds 1 shape of notch_fault)
