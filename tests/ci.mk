# ============================================================================
# ci.mk
# Test targets run on every landing
# ============================================================================
# make test runs the function checks of both levels beside the flow, then
# the early constraint checks and the project's own checks on the placed
# layouts. Each part writes to its own folder under build/ci.

CI_OUT      := $(BUILD)/ci
CI_SIGNOFF  := signoff run
CI_JOBS     ?= 6

.PHONY: test test-quick test-function test-flow test-early test-checks \
        test-function-slice test-function-top

# Each part stops make on its first failure, so the closing line lists the
# parts that ran and passed.
test:
	$(MAKE) --no-print-directory test-quick
	$(MAKE) --no-print-directory -j2 test-function test-flow
	$(MAKE) --no-print-directory test-early
	$(MAKE) --no-print-directory test-checks
	@echo "make test passed: sources and models (generated files, model tests, lock, check self-tests);" \
	  "function of both levels (lock, design, bench, coverage, mutants); flow of both levels through the ECO and fill" \
	  "(bumps, flow gate, equivalence); early constraint checks of both levels; floorplan, pin order and SLVT checks"

# ============================================================================
# Sources and models
# ============================================================================
test-quick:
	$(PYTHON) designs/generate.py --check
	$(PYTHON) -m pytest -q model
	signoff lock
	$(MAKE) --no-print-directory checks-selftest

# ============================================================================
# Function: lock, design, bench, coverage and mutants at both levels
# ============================================================================
test-function: test-function-slice test-function-top

test-function-slice:
	$(CI_SIGNOFF) signoff/hje_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/hje_slice.function

test-function-top: test-function-slice
	$(CI_SIGNOFF) signoff/hje_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	  --out $(CI_OUT)/hje_top.function

# ============================================================================
# Flow at full size through routing, its gate and equivalence
# ============================================================================
test-flow:
	$(MAKE) --no-print-directory slice top
	$(MAKE) --no-print-directory check-bumps
	$(MAKE) --no-print-directory flow-gate
	$(MAKE) --no-print-directory equiv-slice equiv-top

# ============================================================================
# Early constraint checks on the placed layouts
# ============================================================================
test-early:
	$(CI_SIGNOFF) signoff/hje_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/hje_slice.early
	$(CI_SIGNOFF) signoff/hje_top.toml --early $(TOP)/place.def --out $(CI_OUT)/hje_top.early

# ============================================================================
# Own checks on the placed layouts
# ============================================================================
test-checks:
	$(MAKE) --no-print-directory check-floorplan-slice check-floorplan-top check-pins check-vt
