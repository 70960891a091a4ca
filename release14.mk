# ----------------------------------------------------------------------------
# release14.mk
# Release 1.4: the fix of defect K2 as a metal-only change of release 1.3
# ----------------------------------------------------------------------------

# make r14-TARGET runs TARGET of this Makefile for release 1.4, whose
# settings are flow/grade_1125_eco.mk and whose build folder is
# build/grade_1125_eco, for example make r14-eco-source.

r14-%:
	@$(MAKE) --no-print-directory GRADE=1125_eco $*
