# ----------------------------------------------------------------------------
# grade_r15.mk
# Settings of release 1.5, the four-tap 1.125 GHz layout
# ----------------------------------------------------------------------------

# Read by the project's make and by flow/config.mk when GRADE = r15. Release
# 1.5 is release 1.4's RTL with the mends of section 14 of the specification,
# laid out afresh with every setting of release 1.3.
include flow/grade_1125.mk

# The release 1.1 RTL with release 1.4's fix and release 1.5's mends,
# applied after the ECO's patches (eco.mk)
SOURCE_PATCHES := $(sort $(wildcard r14/*.patch)) $(sort $(wildcard r15/*.patch))

# Release 1.3's clock plan (plan.mk) is checked with two known misses, the
# spread of the clk registers at SS (42.9 ps, aim 40 ps) and the SLVT share
# (12.03%, aim 12%), and any other miss stops the sign-off (specification,
# section 14.5). The repair behind the tree moves both with small changes of
# the netlist. A tree bound to 30 ps of skew moved the mean to 372 ps and
# the SLVT share to 13.8%, and the derivative's repair, which keeps every
# threshold voltage, gave 4.28% SLVT but 58.34 mW on the peak window, over
# release 1.3's 55.57 mW, and +4.96 ps of hold.
PLAN_TARGETS :=
PLAN_MISSES  := clk_register_spread SLVT

# The layout whose power on the same peak window gives the power goals
# (release 1.3, whose layout and power release 1.4 keeps; make r15-peak-reference)
PEAK_REFERENCE := 1125

# Signed off with the release bars, with nothing open
SIGNOFF_FLAGS := --release
