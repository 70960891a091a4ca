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
