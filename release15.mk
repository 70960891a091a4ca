# ----------------------------------------------------------------------------
# release15.mk
# Releases 1.5 and 2.1, the mended 1.125 GHz layouts
# ----------------------------------------------------------------------------

# make r15-TARGET runs TARGET of this Makefile for release 1.5, the four-tap
# layout (flow/grade_r15.mk, build/grade_r15), and make t21-TARGET for
# release 2.1, the five-tap layout (flow/grade_t21.mk, build/grade_t21).

r15-%:
	@$(MAKE) --no-print-directory GRADE=r15 $*

t21-%:
	@$(MAKE) --no-print-directory GRADE=t21 $*

# ----------------------------------------------------------------------------
# Power of the replaced layout
# ----------------------------------------------------------------------------

# The power goals of releases 1.5 and 2.1 are the figures of the layouts
# they replace (PEAK_REFERENCE: release 1.3, whose power release 1.4 keeps,
# and release 2.0), run through the same peak window of the release's own
# workload. The run takes the release's configuration with the other
# layout's netlist, parasitics and GDS.
.PHONY: peak-reference

peak-reference:
	@test -n "$(PEAK_REFERENCE)" || { echo "peak-reference: this layout names no PEAK_REFERENCE"; exit 1; }
	$(MAKE) --no-print-directory GRADE=$(PEAK_REFERENCE) views
	$(MAKE) --no-print-directory lib eco-source
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power -D layout=grade_$(PEAK_REFERENCE) \
	    --out $(BUILD)/signoff/peak_reference
