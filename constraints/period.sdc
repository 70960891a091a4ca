# ----------------------------------------------------------------------------
# period.sdc
# Clock periods of the grade being timed
# ----------------------------------------------------------------------------

# Releases 1.0 and 1.1 run the core clock at 889 ps. A speed grade sets
# CORE_PERIOD_PS in the environment: the build of the grade exports it, and
# the grade's sign-off modes set it among their variables. The register clock
# is the core clock divided by two outside the block, in phase with it.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 889
}
set register_period [expr {2 * $core_period}]

# The reset ports' bound is one core period in every mode, shift included.
set reset_bound $core_period
