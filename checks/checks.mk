# ============================================================================
# checks.mk
# Targets of the project's own checks, included by the Makefile
# ============================================================================
# Every target reads what the flow or the sign-off runs left, and fails when
# it is missing. CHECK_STAGE is the placed stage that the layout checks read,
# FINAL_STAGE the stitched final netlist of the scan shift.

BUILD       ?= build
PYTHON      ?= python3
CHECKS_OUT  ?= $(BUILD)/checks
CHECK_STAGE ?= place
FINAL_STAGE ?= final

CHECK_SLICE := $(BUILD)/hje_slice
CHECK_TOP   := $(BUILD)/hje_top

.PHONY: check-floorplan-slice check-floorplan-top check-pins check-vt check-flat-timing \
        check-reset-x check-scan checks-selftest

check-floorplan-slice:
	$(PYTHON) checks/floorplan.py $(CHECK_SLICE)/$(CHECK_STAGE).def --netlist $(CHECK_SLICE)/synth.v \
	  --report $(CHECKS_OUT)/floorplan_hje_slice.rpt

check-floorplan-top:
	$(PYTHON) checks/floorplan.py $(CHECK_TOP)/$(CHECK_STAGE).def --lef $(CHECK_SLICE)/hje_slice.lef \
	  --slice-def $(CHECK_SLICE)/$(CHECK_STAGE).def --report $(CHECKS_OUT)/floorplan_hje_top.rpt

check-pins:
	$(PYTHON) checks/pin_order.py $(CHECK_TOP)/$(CHECK_STAGE).def flow/top/south_pins.txt

# Each level holds its own share; the top's count leaves the slices out
check-vt:
	$(PYTHON) checks/vt_share.py $(CHECK_SLICE)/$(CHECK_STAGE).def
	$(PYTHON) checks/vt_share.py $(CHECK_TOP)/$(CHECK_STAGE).def

# Final netlists and parasitics of both levels, as the sign-off runs leave them
check-flat-timing:
	$(PYTHON) checks/flat_timing.py --out $(CHECKS_OUT)/flat_timing --threads 4

check-reset-x:
	$(PYTHON) checks/reset_x.py --out $(CHECKS_OUT)/reset_x

check-scan:
	$(PYTHON) checks/scan_shift.py hje_slice $(CHECK_SLICE)/$(FINAL_STAGE).v \
	  --out $(CHECKS_OUT)/scan_shift/hje_slice
	$(PYTHON) checks/scan_shift.py hje_top $(CHECK_TOP)/$(FINAL_STAGE).v \
	  --slice-netlist $(CHECK_SLICE)/$(FINAL_STAGE).v --out $(CHECKS_OUT)/scan_shift/hje_top

checks-selftest:
	BUILD=$(BUILD) PYTHON=$(PYTHON) tests/run_checks_selftest.sh
