# ----------------------------------------------------------------------------
# grade.mk
# Speed grades of the release 1.1 function
# ----------------------------------------------------------------------------

# A grade is the release 1.1 RTL laid out afresh for a faster clock, in its
# own build folder (build/grade_GRADE) with its settings (flow/grade_GRADE.mk).
# make gGRADE-TARGET runs TARGET of this Makefile for the grade, for example
# make g1250-place or make g1250-signoff-block.

.PHONY: signoff-block signoff-grades

GRADES := 1250

$(foreach grade,$(GRADES),$(eval g$(grade)-%: ; @$$(MAKE) --no-print-directory GRADE=$(grade) $$*))

# The project's own checks of the routed layout of the build in hand, then
# the sign-off command with the configuration of the release or the grade
signoff-block: gds views check-domains check-domains-fault check-final-floorplan ir check-vt clock-figures \
               clock-slew clock-slew-fault port-registers port-registers-fault
	$(MAKE) --no-print-directory scan-sim-final xprop-sim-final verify-faults-final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory timing-excerpts

signoff-grades:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) signoff-block;)
