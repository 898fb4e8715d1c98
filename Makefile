# ==============================================================================
# Makefile : build, test and sign-off of the decoder pool
# ==============================================================================

PYTHON   ?= python3
SIGNOFF  ?= signoff
JOBS     ?= 8
export TMPDIR ?= /tmp

.PHONY: all cases check-code fer model selftest ci ci-function ci-flow ci-early signoff clean

all: cases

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

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/ldpc_pool.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_pool_function
	$(SIGNOFF) run signoff/ldpc_engine.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_engine_function

clean:
	rm -rf build/*
