# ----------------------------------------------------------------------------
# grade_t5.mk
# Settings of the five-tap derivative at 1.125 GHz
# ----------------------------------------------------------------------------

# Read by the project's make and by flow/config.mk when GRADE = t5. The
# derivative starts from the settings of release 1.3 (specification,
# section 12).

CORE_PERIOD_PS := 889

# The release 1.1 RTL at TAPS = 5, with the derivative's own patches applied
# after the ECO's (eco.mk)
SOURCE_PATCHES := $(sort $(wildcard t5/*.patch))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Each clamp of the output stage stays one AND gate of its pixel net and the
# clamp enable (tools/synth.tcl), so that no always-on inverter reads a pixel
# net as in releases 1.0 and 1.1.
export KEEP_CLAMP_NETS = 1

# The logic is mapped for 720 ps. Mapped for the 889 ps clock, the placed
# design missed by up to 115 ps on the demosaic's deviation adders, and 31
# register paths by more than 5% of the period; mapped for 720 ps, the worst
# register path read -38.5 ps at placement, for 3,081 more cells (run r21).
SYNTH_PERIOD_PS := 720

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# The outline that 54% gave for the first synthesized netlist (50,218
# cells, specification section 12.5) is kept from the RTL freeze on, as 911
# core rows, so that the bumps and the power grid stay where they are.
export FLOORPLAN_CORE_ROWS = 911

# Six facing pairs in the macro row (scripts/check_floorplan.tcl). At 54%
# the row leaves a pocket of 18.5 um before the seam, under the release's
# floor of 20 um, which would widen the die to 53.5% (specification,
# section 12.5).
export LINE_MEMORIES = 12
export MACRO_POCKET  = 15

# The pocket above the band takes only buffers, so that the address, enable
# and write registers of the eastern macros stand at their channel mouths
# (flow/macros.tcl). In the first placement they stood at the top of the
# pocket, and the issue registers missed them by up to 761 ps.
export POCKET_KEEPOUT = 1

# The band is placed packed, without the placer's routability mode, as in
# the 1.25 GHz grade (specification, section 10.5).
export GPL_ROUTABILITY_DRIVEN = 0

# Spare-cell clusters after global placement (flow/spares.tcl)
export SPARE_CELLS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only, a small root beside the clock pin, clock gates copied
# down to their clusters and leaves that drive more registers
export CTS_BUF_LIST      = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                           BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ROOT_BUF      = BUFx8_ASAP7_75t_L
export CLOCK_GATE_COPIES = 1
export CLOCK_LEAF_LOAD   = 1.0

# Each macro clock pair hangs on its tree net through a small tap buffer and
# aims 20 ps ahead of the registers (flow/macro_clocks.tcl).
export MACRO_CLOCK_TAP     = BUFx4f_ASAP7_75t_L
export MACRO_CLOCK_LEAD_PS = 20

# axi_clk arrives after clk at FF, which covers the hold of the configuration
# paths into the shadow (flow/clock_balance.tcl).
export AXI_CLOCK_DELAY_PS     = 25
export AXI_CLOCK_DELAY_CORNER = fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired mostly on the routed design, only where an end misses its
# margin. Repaired on the estimates of the tree and the global routes and
# left to keep slack in hand, it put 766 of its 1,044 buffers on the global
# routes onto ends that already met the margin, and 646 of the first
# layout's 1,193 hold buffers were not needed on the routed wires. Before
# routing it mends only misses beyond 15 ps (specification, section 11.3).
export HOLD_REPAIR_MISSED_ONLY = 1
export HOLD_SLACK_MARGIN       = -15

# Two rounds on the routed design, aiming at 8 ps, with the port budgets
# counted from sign-off's reference registers. Sign-off's fast corner takes
# its wires at minimum RC, which reads the macro inputs about 3 ps below the
# flow's extraction.
export ROUTE_HOLD_ROUNDS  = 2
export ROUTE_HOLD_MARGIN  = 8
export REFERENCE_ON_WIRES = 1

# Sign-off read the macro inputs at FF 9 ps, and the pixel inputs 4 ps,
# below the flow's routed timing (run r15), so their repair aims further.
export MACRO_HOLD_MARGIN_PS = 10
export PORT_HOLD_MARGIN_PS  = 6

# The clamps are kept out of every repair (flow/clamps.tcl).
export KEEP_CLAMPS = 1

# Sign-off reads the isolation-enable paths about 11 ps worse than the
# flow, and the release aims at 20 ps of setup slack.
export SETUP_SLACK_MARGIN = 20

# Repair keeps every cell's threshold voltage. Behind the tree of the first
# full pass it resized 17,779 cells for 429 failing ends, 10,488 of them to
# another Vt, and the routed layout held 21.9% SLVT against the limit of
# 12%. Keeping the Vt, it met the same ends by size and buffers with 6.7%
# SLVT. Changing only the cells of failing paths instead ended at +7 ps on
# the global routes.
export REPAIR_KEEP_VT = 1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Hold buffers, clock arrivals, macro clocks and Vt of the routed layout
# (plan.mk, specification section 11)
PLAN_TARGETS := 1

# The isolation simulation reads the derivative's model at five taps.
XPROP_MODEL = $(BUILD)/eco/src/model/binned_demosaic_model.sv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 2.0 is this layout, so its sign-off in make signoff is the release
# run, with nothing left open.
SIGNOFF_FLAGS := --release
