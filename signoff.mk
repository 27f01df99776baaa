# ============================================================================
# signoff.mk
# Whole rebuild, sign-off runs and own checks of both levels
# ============================================================================
# make signoff runs every part even after one has failed, prints a line for
# each, and fails at the end if any did. It takes hours and is not part of
# make test.

SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_PARTS  := $(SIGNOFF_OUT)/parts
SIGNOFF_CHECKS := $(SIGNOFF_OUT)/checks
SIGNOFF_JOBS   ?= 4
# The top's run goes beside light checks alone, and takes more cores
SIGNOFF_TOP_JOBS ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv with the figures of the run
SIGNOFF_RECORD ?=
FLAT_THREADS   ?= 4

.PHONY: signoff

# Part NAME REPORT COMMAND: the command runs in a subshell with its output in
# the part's log, and its verdict goes to the summary whatever it is.
signoff_part = ( $(3) ) > $(SIGNOFF_PARTS)/$(1).log 2>&1 \
  && echo "PASS  $(1)  (report $(2))" >> $(SIGNOFF_PARTS)/summary \
  || echo "FAIL  $(1)  (report $(2))" >> $(SIGNOFF_PARTS)/summary; \
  tail -n 1 $(SIGNOFF_PARTS)/summary

# The configurations name their inputs under build/, so a run with another
# BUILD would judge other files than it built.
signoff_same_build = test "$$(cd build && pwd -P)" = "$$(cd $(BUILD) && pwd -P)" \
  || { echo "signoff: the configurations read build/ and this run builds $(BUILD)"; exit 1; }

# A whole run passes only with the verdict SIGNOFF PASS, its last line
signoff_run = $(signoff_same_build); signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1) \
  && tail -n 1 $(SIGNOFF_PARTS)/signoff-$(1).log | grep -q '^SIGNOFF PASS'

# An item of a floorplan report that must read ok
floorplan_item = grep -E '^ok +$(1) ' $(2)

signoff:
	@rm -rf $(SIGNOFF_PARTS)
	@mkdir -p $(SIGNOFF_PARTS) $(SIGNOFF_CHECKS)

# The slice to GDS with its views; then the top's layout, which reads only
# those views, side by side with the slice's sign-off run
	+@$(MAKE) --no-print-directory slice || touch $(SIGNOFF_PARTS)/flow.failed
	+@{ $(MAKE) --no-print-directory top > $(SIGNOFF_PARTS)/flow-top.log 2>&1 || touch $(SIGNOFF_PARTS)/flow.failed; } & \
	  $(call signoff_part,signoff-hje_slice,$(SIGNOFF_OUT)/hje_slice/report.json,$(call signoff_run,hje_slice,$(SIGNOFF_JOBS))); \
	  wait
	@{ test ! -e $(SIGNOFF_PARTS)/flow.failed \
	  && echo "PASS  flow  (logs $(SLICE)/*.log $(TOP)/*.log)" \
	  || echo "FAIL  flow  (logs $(SLICE)/*.log $(TOP)/*.log)"; } | tee -a $(SIGNOFF_PARTS)/summary

# The top's sign-off run, which reads the slice's verdict, side by side with
# the own checks that read only the layout databases and the RTL
	+@{ $(call signoff_part,signoff-hje_top,$(SIGNOFF_OUT)/hje_top/report.json,$(call signoff_run,hje_top,$(SIGNOFF_TOP_JOBS))); } & \
	  $(MAKE) --no-print-directory signoff-own-checks; \
	  wait

# Flat timing on the netlists and parasitics of the two sign-off runs
	@$(call signoff_part,flat-timing,$(SIGNOFF_CHECKS)/flat_timing/flat_timing.rpt,\
	  $(PYTHON) checks/flat_timing.py --out $(SIGNOFF_CHECKS)/flat_timing --threads $(FLAT_THREADS) \
	  --netlist $(SIGNOFF_OUT)/hje_top/layout/final.v --spef '$(SIGNOFF_OUT)/hje_top/parasitics/{corner}.spef' \
	  --block-netlist $(SIGNOFF_OUT)/hje_slice/layout/final.v \
	  --block-spef '$(SIGNOFF_OUT)/hje_slice/parasitics/{corner}.spef' \
	  --block-lib '$(SLICE)/hje_slice_{corner_lower}.lib')

	@echo "make signoff: every part, one line each"
	@cat $(SIGNOFF_PARTS)/summary
	@echo "make signoff: $$(grep -c '^PASS' $(SIGNOFF_PARTS)/summary) parts passed," \
	  "$$(grep -c '^FAIL' $(SIGNOFF_PARTS)/summary) failed"
	@! grep -q '^FAIL' $(SIGNOFF_PARTS)/summary

# Own checks of make signoff that read the layout databases or the RTL alone;
# each writes its line to the summary
.PHONY: signoff-own-checks
signoff-own-checks:
# Scan shift and reset
	@$(call signoff_part,scan-shift-hje_slice,$(SIGNOFF_CHECKS)/scan_shift/hje_slice/chains.rpt,\
	  $(PYTHON) checks/scan_shift.py hje_slice $(SLICE)/final.v --out $(SIGNOFF_CHECKS)/scan_shift/hje_slice)
	@$(call signoff_part,scan-shift-hje_top,$(SIGNOFF_CHECKS)/scan_shift/hje_top/chains.rpt,\
	  $(PYTHON) checks/scan_shift.py hje_top $(TOP)/final.v --slice-netlist $(SLICE)/final.v \
	  --out $(SIGNOFF_CHECKS)/scan_shift/hje_top)
	@$(call signoff_part,reset-x,$(SIGNOFF_CHECKS)/reset_x/simulation.log,\
	  $(PYTHON) checks/reset_x.py --out $(SIGNOFF_CHECKS)/reset_x)

# Testbench runs beyond the sign-off bench
	@$(call signoff_part,bench-long,$(BUILD)/bench_long,$(MAKE) --no-print-directory bench-long)

# Floorplan, with its utilization and channel items on lines of their own
	@$(call signoff_part,floorplan-hje_slice,$(SIGNOFF_CHECKS)/floorplan_hje_slice.rpt,\
	  $(PYTHON) checks/floorplan.py $(SLICE)/place.def --netlist $(SLICE)/synth.v \
	  --report $(SIGNOFF_CHECKS)/floorplan_hje_slice.rpt)
	@$(call signoff_part,floorplan-hje_top,$(SIGNOFF_CHECKS)/floorplan_hje_top.rpt,\
	  $(PYTHON) checks/floorplan.py $(TOP)/place.def --lef $(SLICE)/hje_slice.lef --slice-def $(SLICE)/place.def \
	  --report $(SIGNOFF_CHECKS)/floorplan_hje_top.rpt)
	@$(call signoff_part,utilization,$(SIGNOFF_CHECKS)/floorplan_hje_slice.rpt,\
	  $(call floorplan_item,utilization,$(SIGNOFF_CHECKS)/floorplan_hje_slice.rpt))
	@$(call signoff_part,channels,$(SIGNOFF_CHECKS)/floorplan_hje_top.rpt,\
	  $(call floorplan_item,channels,$(SIGNOFF_CHECKS)/floorplan_hje_top.rpt))

# Pin order and SLVT share of the routed levels
	@$(call signoff_part,pin-order,$(SIGNOFF_PARTS)/pin-order.log,\
	  $(PYTHON) checks/pin_order.py $(TOP)/final.def flow/top/south_pins.txt)
	@$(call signoff_part,slvt-hje_slice,$(SIGNOFF_PARTS)/slvt-hje_slice.log,\
	  $(PYTHON) checks/vt_share.py $(SLICE)/final.def)
	@$(call signoff_part,slvt-hje_top,$(SIGNOFF_PARTS)/slvt-hje_top.log,\
	  $(PYTHON) checks/vt_share.py $(TOP)/final.def)

