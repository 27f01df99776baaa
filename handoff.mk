# ============================================================================
# handoff.mk
# Hand-off views of both levels, included by the Makefile
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_SLICE   := $(HANDOFF)/hje_slice
HANDOFF_TOP     := $(HANDOFF)/hje_top
SLICE_LIBS      := $(foreach corner,ss tt ff,$(SLICE)/hje_slice_$(corner).lib)

.PHONY: handoff handoff-slice handoff-top top-views

handoff: handoff-slice handoff-top
handoff-slice: $(HANDOFF_SLICE)/SHA256SUMS
handoff-top: $(HANDOFF_TOP)/SHA256SUMS
top-views: $(TOP)/hje_top.lef

# ============================================================================
# Top abstract and timing views
# ============================================================================
# One corner a session, from the routed top and the slice's view of the
# same corner
$(TOP)/views.stamp: private STAMP_EXTRA = $(SLICE_LIBS)
$(TOP)/views.stamp: $(TOP)/final.odb $(SLICE)/hje_slice.lef flow/top/views.tcl flow/top/settings.tcl \
                    flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/hje_top.lef: $(TOP)/views.stamp
	CORNER=SS $(call LAYOUT,flow/top/views.tcl,$(TOP)/views_ss.log)
	CORNER=TT $(call LAYOUT,flow/top/views.tcl,$(TOP)/views_tt.log)
	CORNER=FF $(call LAYOUT,flow/top/views.tcl,$(TOP)/views_ff.log)

# ============================================================================
# Netlists and mode constraints
# ============================================================================
# One mode a session. The netlist leaves out fill and tap cells.
$(SLICE)/handoff.stamp: $(SLICE)/final.odb flow/common/handoff.tcl flow/slice/settings.tcl \
                        flow/constraints/hje_slice.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(SLICE)/hje_slice.v: $(SLICE)/handoff.stamp
	LEVEL=hje_slice SIGNOFF_MODE=func $(call LAYOUT,flow/common/handoff.tcl,$(SLICE)/handoff_func.log)
	LEVEL=hje_slice SIGNOFF_MODE=shift $(call LAYOUT,flow/common/handoff.tcl,$(SLICE)/handoff_shift.log)

$(TOP)/handoff.stamp: private STAMP_EXTRA = $(SLICE_LIBS)
$(TOP)/handoff.stamp: $(TOP)/final.odb $(SLICE)/hje_slice.lef flow/common/handoff.tcl flow/top/settings.tcl \
                      flow/constraints/hje_top.sdc $(FLOW_COMMON) FORCE
	$(stamp)
$(TOP)/hje_top.v: $(TOP)/handoff.stamp
	LEVEL=hje_top SIGNOFF_MODE=func $(call LAYOUT,flow/common/handoff.tcl,$(TOP)/handoff_func.log)
	LEVEL=hje_top SIGNOFF_MODE=shift $(call LAYOUT,flow/common/handoff.tcl,$(TOP)/handoff_shift.log)

# ============================================================================
# Hand-off folders
# ============================================================================
# The flow extracts one set of parasitics with the kit's only rules, so the
# SPEF of each corner is that file under the corner's name (hard links).
# The folder is written afresh each time, with the checksums last.
define handoff_spef
cp $(1) $(2)_ss.spef
ln -f $(2)_ss.spef $(2)_tt.spef
ln -f $(2)_ss.spef $(2)_ff.spef
endef

$(HANDOFF_SLICE)/SHA256SUMS: $(SLICE)/final.gds $(SLICE)/hje_slice.lef $(SLICE)/hje_slice.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SLICE)/final.gds $(@D)/hje_slice.gds
	cp $(SLICE)/hje_slice.lef $(SLICE_LIBS) $(SLICE)/hje_slice.v $(@D)/
	cp $(SLICE)/hje_slice_func.sdc $(SLICE)/hje_slice_shift.sdc $(@D)/
	$(call handoff_spef,$(SLICE)/final.spef,$(@D)/hje_slice)
	cd $(@D) && sha256sum hje_slice* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@du -sh --apparent-size $(@D)

# The south pin list is checked against the routed top before it is handed
# off, since chip integration places its neighbours by it.
$(HANDOFF_TOP)/SHA256SUMS: $(TOP)/final.gds $(TOP)/hje_top.lef $(TOP)/hje_top.v flow/top/south_pins.txt
	$(PYTHON) checks/pin_order.py $(TOP)/final.def flow/top/south_pins.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP)/final.gds $(@D)/hje_top.gds
	cp $(TOP)/hje_top.lef $(foreach corner,ss tt ff,$(TOP)/hje_top_$(corner).lib) $(TOP)/hje_top.v $(@D)/
	cp $(TOP)/hje_top_func.sdc $(TOP)/hje_top_shift.sdc $(@D)/
	$(call handoff_spef,$(TOP)/final.spef,$(@D)/hje_top)
	cp flow/top/south_pins.txt $(@D)/south_pins.txt
	cd $(@D) && sha256sum hje_top* south_pins.txt > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@du -sh --apparent-size $(@D)
