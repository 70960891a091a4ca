# ----------------------------------------------------------------------------
# grade.mk
# Fresh layouts of the release 1.1 function
# ----------------------------------------------------------------------------

# A grade is the release 1.1 RTL laid out afresh, in its own build folder
# (build/grade_GRADE) with its settings (flow/grade_GRADE.mk): 1250 is the
# 1.25 GHz speed grade of release 1.2, 1125 the 1.125 GHz layout of release
# 1.3 with spare cells. make gGRADE-TARGET runs TARGET of this Makefile for
# the grade, for example make g1250-place or make g1125-signoff-block.

.PHONY: signoff-block signoff-grades

GRADES := 1250 1125

# The layouts that make signoff builds and signs off: the grades, the
# five-tap derivative of release 2.0 (derivative.mk), and releases 1.5 and
# 2.1, the four-tap and five-tap layouts of the mended RTL (release15.mk)
LAYOUTS := $(GRADES) t5 r15 t21

$(foreach grade,$(GRADES),$(eval g$(grade)-%: ; @$$(MAKE) --no-print-directory GRADE=$(grade) $$*))

# The project's own checks of the routed layout of the build in hand, then
# the sign-off command with the configuration of the release or the grade
signoff-block: synth gds views check-domains check-domains-fault check-final-floorplan ir check-feed-points check-feed-points-fault \
               check-vt clock-figures \
               clock-slew clock-slew-fault port-registers port-registers-fault
	$(MAKE) --no-print-directory scan-sim-final xprop-sim-final verify-faults-final
	$(if $(CLAMP_DEFECTS),$(MAKE) --no-print-directory check-domains-strict)
	$(if $(filter 1,$(KEEP_CLAMP_NETS)),$(MAKE) --no-print-directory check-clamp-cells check-clamp-cells-fault)
	$(if $(filter 1,$(SPARE_CELLS)),$(MAKE) --no-print-directory check-spares check-spares-fault \
	    CHECK_DB=$(FLOW_RESULTS)/6_final.odb)
	$(if $(PLAN_TARGETS),$(MAKE) --no-print-directory check-clock-plan check-clock-plan-fault)
	$(if $(PLAN_MISSES),$(MAKE) --no-print-directory check-clock-plan-misses check-clock-plan-misses-fault check-clock-plan-fault)
	$(if $(METAL_ECO_BASE),$(MAKE) --no-print-directory metal-eco-fault metal-eco-spares-fault)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory timing-excerpts

signoff-grades:
	$(foreach grade,$(LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) signoff-block;)
