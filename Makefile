# ==============================================================================
# Makefile : build, test and sign-off of the decoder pool
# ==============================================================================

PYTHON   ?= python3
SIGNOFF  ?= env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
JOBS     ?= 8
export TMPDIR ?= /tmp

.PHONY: all cases check-code fer model selftest ci ci-function ci-function-pool ci-function-engine ci-flow \
        ci-early ci-early-engine ci-early-pool engine-gate clean \
        signoff signoff-engine signoff-pool signoff-own

all: cases handoff

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

check-code:
	$(PYTHON) model/check_code.py

selftest:
	$(PYTHON) model/selftest.py

fer:
	$(PYTHON) model/fer.py

model:
	$(MAKE) -C model/murphi

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

-include flow/flow.mk
include scripts/checks/checks.mk
include tests/gates/gates.mk
include tests/unit/top/top.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The two levels' function checks and the engine flow run side by side, on
# 6, 3 and 8 threads: the top's mutants and the engine's global placement
# were each most of a 26-minute run when the levels ran one after the other.
# The top's lane latency and credit return benches follow the engine's
# checks on the same 3 threads, which are otherwise idle while the top's
# mutants finish. The sign-off command runs its own make, so it gets no make
# flags from this one.
.PHONY: ci-function-engine-benches ci-function-benches

ci:
	$(MAKE) check-lock-bypass check-reset-release check-antenna-fault
	$(MAKE) -j3 ci-function-pool ci-function-engine-benches ci-flow

ci-function: ci-function-pool ci-function-engine

ci-function-engine-benches:
	$(MAKE) ci-function-engine
	$(MAKE) ci-function-benches

# Bench and mutants, then line and branch coverage of every bench run
ci-function-pool:
	$(SIGNOFF) run signoff/ldpc_pool.toml --only lock,design,bench,mutants -j 6 \
	    --out build/signoff/ci_pool_function
	$(SIGNOFF) run signoff/ldpc_pool.toml --only coverage -j 6 \
	    --out build/signoff/ci_pool_coverage

ci-function-engine:
	$(SIGNOFF) run signoff/ldpc_engine.toml --only lock,design,bench,mutants -j 3 \
	    --out build/signoff/ci_engine_function
	$(SIGNOFF) run signoff/ldpc_engine.toml --only coverage -j 3 \
	    --out build/signoff/ci_engine_coverage

# The lane latency bench must pass on the RTL and fail with u_lane0 at three
# stages. The credit return bench must pass, and fail when its case is held
# off.
ci-function-benches:
	$(MAKE) latency
	$(MAKE) latency-fault
	$(MAKE) credit
	$(MAKE) credit-late
	$(MAKE) ring
	$(MAKE) ring-fault

# Flow gate: no unconstrained endpoint, no unmatched constraint, no illegal
# macro and no unconnected supply on the placed engine
engine-gate: engine-place
	STAGE_INPUT=$(CURDIR)/build/ldpc_engine/place.odb \
	    $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ldpc_engine/config.mk run \
	    RUN_SCRIPT=$(CURDIR)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=gate \
	    > build/ldpc_engine/gate.log 2>&1 || { tail -n 30 build/ldpc_engine/gate.log; exit 1; }
	! grep -E "\[WARNING (STA|ORD)-[0-9]+\].*(not found|no match|matches nothing)" build/ldpc_engine/gate.log
	grep -q "FLOW GATE PASS" build/ldpc_engine/gate.log

# The floorplan check must pass on the placed engine and fail on the settings
# with the pins planned on the wrong edge.
ci-flow:
	$(MAKE) engine-gpl
	$(MAKE) engine-check
	if $(PYTHON) scripts/check_floorplan.py --config tests/faults/engine_pins_west.mk \
	    build/ldpc_engine/gpl.odb > build/ldpc_engine/check_fault.log 2>&1; then \
	    echo "ci: the floorplan check passed a bad input"; exit 1; fi
	grep -q "pin" build/ldpc_engine/check_fault.log
	$(MAKE) -j2 engine-gate pool-synth
	$(MAKE) -j2 ci-early-engine ci-early-pool

ci-early: ci-early-engine ci-early-pool

ci-early-engine:
	$(SIGNOFF) run signoff/ldpc_engine.toml --early build/ldpc_engine/gpl.odb -j 4 \
	    --out build/signoff/ci_engine_early

ci-early-pool:
	$(SIGNOFF) run signoff/ldpc_pool.toml --early build/ldpc_pool/synth.v -j 4 \
	    --out build/signoff/ci_pool_early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Each level is built to GDS and run whole by the sign-off command. The top is
# synthesized beside the engine's flow, placed and routed beside the engine's
# sign-off run once the engine's views exist (the top's floorplan stage
# stamps them, so they must be there before that make starts), and signed
# off after the engine, because the top's levels check reads the engine's
# run. The hand-off views are made beside the top's sign-off run. A level
# that fails still lets the next one run, and the target fails at the end.
signoff:
	$(MAKE) -k -j 2 engine-final engine-views pool-synth; built=$$?; \
	$(MAKE) -k -j 2 signoff-engine pool-final; engine=$$?; \
	$(MAKE) -k -j 2 signoff-pool handoff; pool=$$?; \
	$(MAKE) -k signoff-own; own=$$?; \
	test $$built -eq 0 -a $$engine -eq 0 -a $$pool -eq 0 -a $$own -eq 0

# The project's own checks of what the sign-off command does not judge, each
# also run on a bad input that must fail
signoff-own: check-flat-timing check-insertion check-partitions check-ir check-clock-slew \
             check-forwarded-clocks check-reset-release gates-scan gates-xprop engine-abstract-check \
             check-lock-bypass handoff-check check-antenna-gds

signoff-engine: engine-final engine-views
	$(SIGNOFF) run signoff/ldpc_engine.toml -j $(JOBS)

signoff-pool: pool-final
	$(SIGNOFF) run signoff/ldpc_pool.toml -j $(JOBS)

clean:
	rm -rf build/*
