# ----------------------------------------------------------------------------
# grade_1125_eco.mk
# Settings of release 1.4: release 1.3's routed layout with a metal-only fix
# ----------------------------------------------------------------------------

# Read by the project's make and by flow/config.mk when GRADE = 1125_eco.
# Release 1.4 is no new layout: it starts from the routed database of release
# 1.3 (METAL_ECO_BASE) and connects spare cells by metal and vias alone
# (specification, section 13). Every setting of release 1.3 holds for its
# final steps and checks.
include flow/grade_1125.mk

# The release 1.1 RTL with the fix of defect K2 and INFO.VERSION 0x0003,
# applied after the ECO's patches (eco.mk)
SOURCE_PATCHES := $(sort $(wildcard r14/*.patch))

# The layout whose routed database the change starts from, the edits
# (flow/metal_eco_edits.tcl) and the layers on which the new wires run
METAL_ECO_BASE   := 1125
METAL_ECO_EDITS  := flow/grade_1125_eco.edits
METAL_ECO_LAYERS := M2 M3

# The spares that the edits wire in, for the spare, chain and domain checks
USED_SPARES := spare_11_xnor2_1 spare_20_ao21_1

# The fault test of the stage copies a wire of the first net onto the second
METAL_ECO_FAULT_FROM := eco_read_total_11
METAL_ECO_FAULT_TO   := u_pixel._00013_

# Release 1.4 is signed off with the release bars, with nothing open
SIGNOFF_FLAGS := --release
