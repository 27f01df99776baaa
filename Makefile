# ============================================================================
# Makefile
# Slice and top builds, stage by stage
# ============================================================================

BUILD ?= build
export BUILD_DIR := $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen
PYTHON ?= python3

include tools/tools.mk

SLICE := $(BUILD)/hje_slice
TOP   := $(BUILD)/hje_top

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE  := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(RTL_SLICE) $(sort $(wildcard rtl/top/*.sv))

FLOW_COMMON := flow/common/kit.tcl flow/common/session.tcl flow/common/pins.tcl flow/common/scan.tcl tools/layout.sh tools/tools.mk

.PHONY: all slice top \
        slice-synth slice-counts slice-floorplan slice-place slice-abstract slice-picture \
        top-synth top-counts top-floorplan top-place top-picture top-ir top-groute \
        clean-slice clean-top FORCE

all: slice top
slice: slice-place
top: top-place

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
slice-abstract: $(SLICE)/hje_slice.lef
slice-picture: runs/hje_slice_place.png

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

$(SLICE)/abstract.stamp: $(SLICE)/place.odb flow/slice/abstract.tcl flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/hje_slice.lef: $(SLICE)/abstract.stamp
	CORNER=SS $(call LAYOUT,flow/slice/abstract.tcl,$(SLICE)/abstract_ss.log)
	CORNER=TT $(call LAYOUT,flow/slice/abstract.tcl,$(SLICE)/abstract_tt.log)
	CORNER=FF $(call LAYOUT,flow/slice/abstract.tcl,$(SLICE)/abstract_ff.log)

runs/hje_slice_place.png: $(SLICE)/place.odb flow/common/picture.tcl
	LEVEL=hje_slice STAGE=place IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(SLICE)/picture.log 2>&1 || { tail $(SLICE)/picture.log; exit 1; }

clean-slice:
	rm -rf $(SLICE)

# ============================================================================
# Top
# ============================================================================
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-picture: runs/hje_top_place.png
top-ir: $(TOP)/reports/ir_floorplan.rpt
top-groute: $(TOP)/reports/groute_floorplan.rpt

# The slice's timing view times the paths into the slices. With
# SLICE_VIEWS empty the top is synthesized against black boxes instead,
# before the slice has been placed.
SLICE_VIEWS ?= $(SLICE)/hje_slice.lef
SLICE_LIB   := $(if $(SLICE_VIEWS),$(SLICE)/hje_slice_ss.lib)

$(TOP)/synth.stamp: STAMP_EXTRA = $(SLICE_LIB)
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

$(TOP)/place.stamp: $(TOP)/floorplan.odb flow/top/place.tcl flow/top/settings.tcl flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call LAYOUT,flow/top/place.tcl,$(TOP)/place.log)

$(TOP)/ir.stamp: $(TOP)/floorplan.odb flow/top/ir.tcl flow/top/settings.tcl $(SLICE)/hje_slice.lef $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/reports/ir_floorplan.rpt: $(TOP)/ir.stamp
	$(call LAYOUT,flow/top/ir.tcl,$(TOP)/ir.log)

$(TOP)/groute.stamp: $(TOP)/floorplan.odb flow/top/groute.tcl flow/top/settings.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/reports/groute_floorplan.rpt: $(TOP)/groute.stamp
	$(call LAYOUT,flow/top/groute.tcl,$(TOP)/groute.log)

runs/hje_top_place.png: $(TOP)/place.odb flow/common/picture.tcl
	LEVEL=hje_top STAGE=place IMAGE=$@ openroad -exit -no_init flow/common/picture.tcl > $(TOP)/picture.log 2>&1 || { tail $(TOP)/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)

# ============================================================================
# Checks
# ============================================================================
include checks/checks.mk
include model/protocol/model.mk
include tests/ci.mk
