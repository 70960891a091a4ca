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
export CTS_ARGS = -max_skew 40 -max_sink_slew 75
