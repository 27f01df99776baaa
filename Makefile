# ============================================================================
# Makefile
# Slice and top builds, stage by stage
# ============================================================================

BUILD ?= build
export BUILD_DIR := $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow
# OpenROAD extracts the routed top as sign-off does, inside its ECO stage
export OPENROAD ?= openroad
export QT_QPA_PLATFORM := offscreen
PYTHON ?= python3

include tools/tools.mk

# ============================================================================
# Kit files for the GDS merge
# ============================================================================
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_GDS  := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DEF, GDS out, GDS of the cells and blocks, extra LEF. The kit's SRAM
# models ship no layout and stay empty cells.
GDS_MERGE = $(KLAYOUT_PYTHON) flow/common/gds_merge.py $(1) $(2) --technology $(KIT_DIR)/KLayout/asap7.lyt \
            --lef $(KIT_LEF) $(4) --gds $(3) --allow-empty 'fakeram.*'

SLICE := $(BUILD)/hje_slice
TOP   := $(BUILD)/hje_top

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE  := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(RTL_SLICE) $(sort $(wildcard rtl/top/*.sv))

FLOW_COMMON := flow/common/kit.tcl flow/common/session.tcl flow/common/report.tcl flow/common/pins.tcl \
               flow/common/scan.tcl flow/common/clock.tcl tools/layout.sh tools/tools.mk

# Thread counts are pinned for each level, so that a run repeats exactly:
# the slice's signed-off build ran its layout on 8 threads, the top's builds
# on 4.
export LAYOUT_THREADS ?= 8
SLICE_THREADS := 8
TOP_THREADS   := 4
$(SLICE)/%: LAYOUT_THREADS := $(SLICE_THREADS)
$(TOP)/%: LAYOUT_THREADS := $(TOP_THREADS)

.PHONY: all slice top \
        slice-synth slice-counts slice-floorplan slice-place slice-cts slice-route slice-final \
        slice-views slice-picture \
        top-synth top-counts top-floorplan top-place top-cts top-route top-eco top-final top-picture top-ir \
        top-groute top-bumps check-bumps clean-slice clean-top FORCE

all: slice top
slice: slice-final slice-views
top: top-final

# ============================================================================
# Content stamps
# ============================================================================
# A stage redoes when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the stage's inputs (and of STAMP_EXTRA) and
# is rewritten only when they differ, so its date moves with the content
# alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^) $(STAMP_EXTRA); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Slice
# ============================================================================
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb
slice-views: $(SLICE)/hje_slice.lef
slice-picture: runs/hje_slice_place.png runs/hje_slice_final.png

$(SLICE)/synth.stamp: $(RTL_SLICE) tools/synth.tcl flow/common/kit.tcl flow/constraints/hje_slice.sdc FORCE
	$(stamp)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call SYNTH,hje_slice,$(SLICE)) > $(SLICE)/synth.log 2>&1 || { tail -20 $(SLICE)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(SLICE)/synth.log

# Cells by module, from a synthesis that keeps the modules apart
slice-counts: $(SLICE)/synth.stamp
	$(call SYNTH,hje_slice,$(SLICE)/by_module,"",by_module) > $(SLICE)/by_module.log 2>&1 || { tail -20 $(SLICE)/by_module.log; exit 1; }
	$(PYTHON) flow/common/cell_counts.py $(SLICE)/by_module/synth.v hje_slice 2 | tee $(SLICE)/cell_counts.txt

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v flow/slice/floorplan.tcl flow/slice/power.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call LAYOUT,flow/slice/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb flow/slice/place.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call LAYOUT,flow/slice/place.tcl,$(SLICE)/place.log)

$(SLICE)/cts.stamp: $(SLICE)/place.odb flow/slice/cts.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call LAYOUT,flow/slice/cts.tcl,$(SLICE)/cts.log)

$(SLICE)/route.stamp: $(SLICE)/cts.odb flow/slice/route.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(call LAYOUT,flow/slice/route.tcl,$(SLICE)/route.log)

# Final database, netlist and parasitics, then the GDS with the cell layouts
$(SLICE)/final.stamp: $(SLICE)/route.odb flow/slice/final.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc flow/common/gds_merge.py $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/final.odb: $(SLICE)/final.stamp
	$(call LAYOUT,flow/slice/final.tcl,$(SLICE)/final.log)
	$(call GDS_MERGE,$(SLICE)/final.def,$(SLICE)/final.gds,$(KIT_GDS)) > $(SLICE)/gds.log 2>&1 || { tail $(SLICE)/gds.log; exit 1; }

# The GDS is written by the final stage's recipe
$(SLICE)/final.gds: $(SLICE)/final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Abstract and one timing view a corner, each corner in a session of its own
$(SLICE)/views.stamp: $(SLICE)/final.odb flow/slice/views.tcl flow/slice/settings.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/hje_slice.lef: $(SLICE)/views.stamp
	CORNER=SS $(call LAYOUT,flow/slice/views.tcl,$(SLICE)/views_ss.log)
	CORNER=TT $(call LAYOUT,flow/slice/views.tcl,$(SLICE)/views_tt.log)
	CORNER=FF $(call LAYOUT,flow/slice/views.tcl,$(SLICE)/views_ff.log)

runs/hje_slice_place.png: $(SLICE)/place.odb flow/common/picture.tcl
	LEVEL=hje_slice STAGE=place IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(SLICE)/picture.log 2>&1 || { tail $(SLICE)/picture.log; exit 1; }

runs/hje_slice_final.png: $(SLICE)/final.odb flow/common/picture.tcl
	LEVEL=hje_slice STAGE=final IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(SLICE)/picture_final.log 2>&1 || { tail $(SLICE)/picture_final.log; exit 1; }

clean-slice:
	rm -rf $(SLICE)

# ============================================================================
# Top
# ============================================================================
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-picture: runs/hje_top_place.png runs/hje_top_final.png
top-ir: $(TOP)/reports/ir_floorplan.rpt
top-groute: $(TOP)/reports/groute_floorplan.rpt

# The slice's timing view times the paths into the slices. With
# SLICE_VIEWS empty the top is synthesized against black boxes instead,
# before the slice has been placed.
SLICE_VIEWS ?= $(SLICE)/hje_slice.lef
SLICE_LIB   := $(if $(SLICE_VIEWS),$(SLICE)/hje_slice_ss.lib)

# The extra inputs are private, since a target-specific variable would also
# reach the slice's stamps among the prerequisites and redo the slice.
$(TOP)/synth.stamp: private STAMP_EXTRA = $(SLICE_LIB)
$(TOP)/synth.stamp: $(RTL_TOP) tools/synth.tcl flow/common/kit.tcl flow/constraints/hje_top.sdc $(SLICE_VIEWS) FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call SYNTH,hje_top,$(TOP),$(SLICE_LIB)) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	@grep -E '^(cells|area|worst slack)' $(TOP)/synth.log

top-counts: $(TOP)/synth.stamp
	$(call SYNTH,hje_top,$(TOP)/by_module,$(SLICE_LIB),by_module) > $(TOP)/by_module.log 2>&1 || { tail -20 $(TOP)/by_module.log; exit 1; }
	$(PYTHON) flow/common/cell_counts.py $(TOP)/by_module/synth.v hje_top 2 | tee $(TOP)/cell_counts.txt

flow/top/south_pins.txt: flow/top/south_pins.py rtl/top/hje_top.sv
	$(PYTHON) flow/top/south_pins.py rtl/top/hje_top.sv > $@

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE)/hje_slice.lef flow/top/south_pins.txt flow/top/floorplan.tcl flow/top/power.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call LAYOUT,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.odb flow/top/place.tcl flow/top/mouths.tcl flow/top/south_branches.tcl flow/top/strip_cones.tcl flow/top/pin_stages.tcl tools/layout_options.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call LAYOUT,flow/top/place.tcl,$(TOP)/place.log)

$(TOP)/cts.stamp: private STAMP_EXTRA = $(SLICE)/hje_slice_ss.lib $(SLICE)/hje_slice_ff.lib
$(TOP)/cts.stamp: $(TOP)/place.odb flow/top/cts.tcl flow/top/mouths.tcl flow/top/south_branches.tcl flow/top/strip_cones.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call LAYOUT,flow/top/cts.tcl,$(TOP)/cts.log)

$(TOP)/route.stamp: $(TOP)/cts.odb flow/top/route.tcl flow/top/mouths.tcl flow/top/south_branches.tcl flow/top/strip_cones.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call LAYOUT,flow/top/route.tcl,$(TOP)/route.log)

# Repair on the routed top's extracted parasitics
$(TOP)/eco.stamp: $(TOP)/route.odb flow/common/eco.tcl flow/top/extract.tcl tools/layout_options.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	LEVEL=hje_top $(call LAYOUT,flow/common/eco.tcl,$(TOP)/eco.log)

# Repair as sign-off times the routed top, one corner a session: setup at
# SS, then hold at FF
$(TOP)/view_ss.stamp: $(TOP)/eco.odb flow/top/view_repair.tcl flow/top/extract.tcl flow/common/outside.tcl flow/common/mean_arrival.tcl tools/timing_session.sh flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/view_ss.odb: $(TOP)/view_ss.stamp
	VIEW=ss CORNER=SS $(call LAYOUT,flow/top/view_repair.tcl,$(TOP)/view_ss.log)

$(TOP)/view_ff.stamp: $(TOP)/view_ss.odb flow/top/view_repair.tcl flow/top/extract.tcl flow/common/outside.tcl flow/common/mean_arrival.tcl tools/timing_session.sh flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/view_ff.odb: $(TOP)/view_ff.stamp
	VIEW=ff CORNER=FF $(call LAYOUT,flow/top/view_repair.tcl,$(TOP)/view_ff.log)

# The slices' GDS goes into the top's at the merge
$(TOP)/final.stamp: $(TOP)/view_ff.odb $(SLICE)/final.gds flow/top/final.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc flow/common/gds_merge.py $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call LAYOUT,flow/top/final.tcl,$(TOP)/final.log)
	$(call GDS_MERGE,$(TOP)/final.def,$(TOP)/final.gds,$(KIT_GDS) $(SLICE)/final.gds,$(SLICE)/hje_slice.lef) > $(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }

$(TOP)/ir.stamp: $(TOP)/floorplan.odb flow/top/ir.tcl flow/top/settings.tcl $(SLICE)/hje_slice.lef $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/reports/ir_floorplan.rpt: $(TOP)/ir.stamp
	$(call LAYOUT,flow/top/ir.tcl,$(TOP)/ir.log)

# The sign-off drop of the top is fed at the same bumps: the committed
# sources must be the floorplan's. make top-bumps writes them anew.
top-bumps: $(TOP)/reports/ir_floorplan.rpt
	cp $(TOP)/reports/bumps.toml signoff/hje_top_bumps.toml

check-bumps: $(TOP)/reports/ir_floorplan.rpt
	@cmp -s $(TOP)/reports/bumps.toml signoff/hje_top_bumps.toml || \
	  { echo "check-bumps: signoff/hje_top_bumps.toml is not the floorplan's bumps ($(TOP)/reports/bumps.toml); run make top-bumps"; exit 1; }
	@echo "check-bumps: the sign-off sources equal the floorplan's bumps ($$(grep -c M9 signoff/hje_top_bumps.toml) points)"

$(TOP)/groute.stamp: $(TOP)/floorplan.odb flow/top/groute.tcl flow/top/settings.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/reports/groute_floorplan.rpt: $(TOP)/groute.stamp
	$(call LAYOUT,flow/top/groute.tcl,$(TOP)/groute.log)

runs/hje_top_place.png: $(TOP)/place.odb flow/common/picture.tcl
	LEVEL=hje_top STAGE=place IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(TOP)/picture.log 2>&1 || { tail $(TOP)/picture.log; exit 1; }

runs/hje_top_final.png: $(TOP)/final.odb flow/common/picture.tcl
	LEVEL=hje_top STAGE=final IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(TOP)/picture_final.log 2>&1 || { tail $(TOP)/picture_final.log; exit 1; }

clean-top:
	rm -rf $(TOP)

# ============================================================================
# ECO on the routed database
# ============================================================================
# The top's ECO stage and its two stages of repair as sign-off times the
# top (view_ss, view_ff) run between routing and fill, in make's chain. The
# slice met sign-off without them.
.PHONY: top-eco
top-eco: $(TOP)/eco.odb

# ============================================================================
# Flow gate and equivalence
# ============================================================================
# The gate reads the figures that the routed stages of both levels wrote: the
# slice's route and final stages, and the top's ECO and final stages, since
# the top's ECO repairs its routed stage. The equivalence check proves each
# level's last netlist equal to its RTL.
.PHONY: flow-gate equiv-slice equiv-top

flow-gate:
	$(PYTHON) checks/flow_gate.py $(SLICE)/reports/route.gate $(SLICE)/reports/final.gate \
	  $(TOP)/reports/eco.gate $(TOP)/reports/final.gate

equiv-slice: $(SLICE)/final.odb
	$(call EQUIV,hje_slice,$(SLICE)/final.v,$(SLICE)/synth_stages,$(BUILD)/equiv/hje_slice)

equiv-top: $(TOP)/final.odb
	$(call EQUIV,hje_top,$(TOP)/final.v,$(TOP)/synth_stages,$(BUILD)/equiv/hje_top)

# ============================================================================
# Checks
# ============================================================================
include checks/checks.mk
include model/protocol/model.mk
include tests/ci.mk
include handoff.mk
include signoff.mk

# ============================================================================
# Testbench runs beyond the sign-off bench
# ============================================================================
# The sign-off bench takes twelve runs at most, and these are too long for
# the repeats of its gate-level and mutant checks.
.PHONY: bench-long
bench-long:
	@grep -v '^#' tb/long_runs.txt | grep . | while read -r args; do \
	  log=$(BUILD)/bench_long/$$(echo "$$args" | tr -c 'A-Za-z0-9\n' _).log; \
	  if tools/simulate.sh tb/files.f hje_tb $$log $$args +period_ns=0.709 \
	     && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "PASS  $$args  ($$log)"; \
	  else \
	    echo "FAIL  $$args  ($$log)"; exit 1; \
	  fi; \
	done
