# ============================================================================
# tools.mk
# Tool commands of the flow, included by the Makefile
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Tool versions go into every stage's input stamp, so a new tool redoes it
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) -version 2>/dev/null | head -1)

# Synthesis: LEVEL OUT_DIR [SLICE_LIB] [by_module]
SYNTH = $(GATESYN) --run-record $(2)/synth.record.json tools/synth.tcl $(1) $(2) $(3) $(4)

# Layout stage: SCRIPT LOG
LAYOUT = tools/layout.sh $(LAYPNR) $(1) $(2)

# Equivalence of a level's last netlist with its RTL: LEVEL NETLIST STAGES WORK_DIR
EQUIV = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $(1) $(2) $(3) $(4)
