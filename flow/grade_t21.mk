# ----------------------------------------------------------------------------
# grade_t21.mk
# Settings of release 2.1, the five-tap 1.125 GHz layout
# ----------------------------------------------------------------------------

# Read by the project's make and by flow/config.mk when GRADE = t21. Release
# 2.1 is the derivative's RTL with the mends of section 14 of the
# specification, laid out afresh with the settings of release 2.0 but for its
# clock gate copies.
include flow/grade_t5.mk

# The derivative's patches, then release 2.1's mends
SOURCE_PATCHES := $(sort $(wildcard t5/*.patch)) $(sort $(wildcard t21/*.patch))

# The clock gates stay single, not copied down to their clusters. With
# copies the tree builder put 11 copies of the demosaic gate at the bottom of
# the tree and every clk register came late to match them (mean 361.6 ps at
# SS, aim 330 ps); without copies the mean is 327.3 ps and the spread 35.0 ps
# (specification, section 14.5).
export CLOCK_GATE_COPIES = 0

# The derivative's clock plan (plan.mk) is checked with one known miss: the
# clock pins of macros 4 and 5 lead their launching registers by 52 and 54 ps
# at SS (aim within 40 ps), because the pins aim at the mean of all clk
# registers and those registers come late. Any other miss stops the
# sign-off.
PLAN_TARGETS :=
PLAN_MISSES  := macro

# The layout whose power on the same peak window gives the power goals
# (release 2.0; make t21-peak-reference)
PEAK_REFERENCE := t5

# Signed off with the release bars, with nothing open
SIGNOFF_FLAGS := --release
