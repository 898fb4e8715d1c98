# ==============================================================================
# gates.mk : scan shift and four-state netlist simulations
# ==============================================================================

GATES_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GATES_TESTS  := $(GATES_ROOT)/tests/gates
GATES_BUILD  ?= $(GATES_ROOT)/build/gates
GATES_PYTHON ?= python3
GATES_ENGINE ?= $(GATES_ROOT)/build/ldpc_engine/final.v
GATES_POOL   ?= $(GATES_ROOT)/build/ldpc_pool/final.v

.PHONY: gates-scan gates-xprop \
        gates-scan-engine gates-scan-pool gates-scan-fault-engine gates-scan-fault-pool \
        gates-xprop-engine gates-xprop-pool gates-xprop-fault-engine gates-xprop-fault-pool

# Each target runs both levels and a bad input at each; make -j2 runs two at once
gates-scan:  gates-scan-engine gates-scan-pool gates-scan-fault-engine gates-scan-fault-pool
gates-xprop: gates-xprop-engine gates-xprop-pool gates-xprop-fault-engine gates-xprop-fault-pool

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(call gates_run,CHECK,LEVEL,NETLIST,RUN)
gates_run = mkdir -p $(GATES_BUILD)/$(4) && \
    PYTHONDONTWRITEBYTECODE=1 $(GATES_PYTHON) $(GATES_TESTS)/$(1).py --level $(2) --netlist $(3) \
        --engine-netlist $(GATES_ENGINE) --work $(GATES_BUILD)/$(4) > $(GATES_BUILD)/$(4)/run.log 2>&1

gates-scan-engine:
	$(call gates_run,scan,engine,$(GATES_ENGINE),scan_engine); \
	    status=$$?; cat $(GATES_BUILD)/scan_engine/run.log; exit $$status

gates-scan-pool:
	$(call gates_run,scan,pool,$(GATES_POOL),scan_pool); \
	    status=$$?; cat $(GATES_BUILD)/scan_pool/run.log; exit $$status

gates-xprop-engine:
	$(call gates_run,xprop,engine,$(GATES_ENGINE),xprop_engine); \
	    status=$$?; cat $(GATES_BUILD)/xprop_engine/run.log; exit $$status

gates-xprop-pool:
	$(call gates_run,xprop,pool,$(GATES_POOL),xprop_pool); \
	    status=$$?; cat $(GATES_BUILD)/xprop_pool/run.log; exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# $(call gates_fault,CHECK,LEVEL,NETLIST,FAULT,MESSAGE)
# The fault's sed script must change exactly one line of the netlist, and the
# check must fail with the given message, which names the faulty chain or port.
define gates_fault
gates-$(1)-fault-$(2):
	mkdir -p $(GATES_BUILD)/$(1)_fault_$(2)
	sed -f $(GATES_TESTS)/faults/$(4).sed $(3) > $(GATES_BUILD)/$(1)_fault_$(2)/$(4).v
	diff $(3) $(GATES_BUILD)/$(1)_fault_$(2)/$(4).v | grep -c '^>' | grep -qx 1
	if $(call gates_run,$(1),$(2),$(GATES_BUILD)/$(1)_fault_$(2)/$(4).v,$(1)_fault_$(2)); then \
	    cat $(GATES_BUILD)/$(1)_fault_$(2)/run.log; echo "gates: $(1) passed the bad input $(4)"; exit 1; fi
	cat $(GATES_BUILD)/$(1)_fault_$(2)/run.log
	grep -qE "$(5)" $(GATES_BUILD)/$(1)_fault_$(2)/run.log
endef

$(eval $(call gates_fault,scan,engine,$(GATES_ENGINE),engine_chain_tie,scan: chain [01]: [0-9]+ of 80 bits wrong))
$(eval $(call gates_fault,scan,pool,$(GATES_POOL),pool_chain_tie,scan: chain 8: [0-9]+ of 80 bits wrong))
$(eval $(call gates_fault,xprop,engine,$(GATES_ENGINE),engine_reset_tie,xprop: out_req is unknown))
$(eval $(call gates_fault,xprop,pool,$(GATES_POOL),pool_reset_tie,xprop: dec_valid is unknown))
