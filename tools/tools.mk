# ----------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis and layout tools
# ----------------------------------------------------------------------------

SYNTHESIS_EXE := gatesyn
LAYOUT_EXE    := /usr/local/bin/laypnr

# synthesize RTL_DIR OUT_DIR MACRO_LIB, from the project's root
SYNTHESIZE     = $(SYNTHESIS_EXE) tools/synth.tcl

# A Tcl script of OpenROAD commands in a session that exits at its end
LAYOUT_SCRIPT  = $(LAYOUT_EXE) -no_splash -exit

# The flow scripts run on the layout tool in place of OpenROAD
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

TOOL_VERSIONS  = $(SYNTHESIS_EXE) --version; $(LAYOUT_EXE) -version

# The layout tool's tree builder spends skew on timing unless it is bounded,
# and its leaves aim at a slew of their own. Skew stays within 40 ps and the
# register clock pins within 75 ps at the slow corner, which keeps them
# under 60 ps at the typical one.
export CTS_ARGS = -max_skew 40 -max_sink_slew 75 $(CLOCK_TREE_OPTIONS)

# A layout's settings may name the tree's cells (CTS_BUF_LIST, CTS_ROOT_BUF),
# let clock gates be copied down to their clusters (CLOCK_GATE_COPIES = 1)
# and scale the leaves' slew aim (CLOCK_LEAF_LOAD, 0.6 the tool's own).
CLOCK_TREE_OPTIONS = $(if $(CTS_BUF_LIST),-buf_list "$(CTS_BUF_LIST)") \
                     $(if $(CTS_ROOT_BUF),-root_buf $(CTS_ROOT_BUF)) \
                     $(if $(filter 1,$(CLOCK_GATE_COPIES)),-clone_clock_gates) \
                     $(if $(CLOCK_LEAF_LOAD),-load_ratio $(CLOCK_LEAF_LOAD))

# Hold repair pads only the ends that miss its margin when a layout sets
# HOLD_REPAIR_MISSED_ONLY = 1 (flow/repair_options.tcl).
export REPAIR_TIMING_OPTIONS = $(if $(filter 1,$(HOLD_REPAIR_MISSED_ONLY)),-hold_missed_only)
