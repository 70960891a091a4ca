# ----------------------------------------------------------------------------
# grade_1250.mk
# Settings of the 1.25 GHz speed grade of the release 1.1 function
# ----------------------------------------------------------------------------

# Read by the project's make and by flow/config.mk when GRADE = 1250. What is
# not set here is the release's setting (specification, section 9).

# Core clock of 800 ps; the register clock is its division by two, 1600 ps.
CORE_PERIOD_PS := 800

# The line-buffer macro has no power model. The specification counts 1.5 mW a
# macro at full rate at 1.125 GHz, so 1.5 * 1.25 / 1.125 = 1.67 mW at the
# grade's clock for the grade's own drop run (make ir). Sign-off keeps the
# locked 1.5 mW.
export MACRO_POWER_MW := 1.67

# The placer's routability mode inflated the band's logic and spread it over
# the die (582 mm of placed wire against 338 mm in release 1.0), while global
# routing of the packed placement overflows nowhere: the grade places without
# it (specification, section 10.5; run records r10 and r11).
export GPL_ROUTABILITY_DRIVEN = 0

# The grade keeps the outline of releases 1.0 and 1.1 (347.895 x 231.930 um,
# 839 core rows), though its synthesized area would give a die 0.4 um larger.
# Pins, macros, grid and bumps then stand where they stand in the releases.
export FLOORPLAN_CORE_ROWS = 839

# Repair of the grade's first packed layout rebuilt the clamp of the output
# registers' enable behind an always-on AND of the reset and a pixel signal,
# which the isolation simulation of the routed netlist caught. The clamps
# are kept out of repair (flow/clamps.tcl).
export KEEP_CLAMPS = 1

# Sign-off read the isolation-enable path to the output registers 11 ps
# worse than the flow's final timing (-0.6 against +10.4 ps), because it
# counts the port budget from its own reference register. Repair aims 20 ps
# above zero in the grade.
export SETUP_SLACK_MARGIN = 20
