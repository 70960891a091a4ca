# ----------------------------------------------------------------------------
# release14_bench.mk
# Release 1.4 bench runs on release 1.3's RTL
# ----------------------------------------------------------------------------

.PHONY: k2-sources k2-check version-check

R14_SOURCE := build/grade_1125_eco/eco/src
R13_SOURCE := build/grade_1125/eco/src
R14_RUNS   := build/grade_1125_eco/verify/bench

# r14_bench RTL_DIR, PLUSARGS, LOG: release 1.4's bench and model on the RTL
r14_bench = $(call simulate,$(TOP)_tb,$(R14_SOURCE)/tb,$(sort $(wildcard $(1)/*.v)) $(BENCH_MODELS) \
                $(R14_SOURCE)/model/$(TOP)_model.sv $(R14_SOURCE)/tb/$(TOP)_tb.sv $(2),$(3))

PIXEL_MISMATCH := ^ERROR cycle [0-9]*: frame [0-9]* pixel ([0-9]*,[0-9]*): data [0-9a-f]* sof [01] eol [01], expected

k2-sources:
	$(MAKE) --no-print-directory GRADE=1125_eco eco-source
	$(MAKE) --no-print-directory GRADE=1125 eco-source

# ----------------------------------------------------------------------------
# Defect K2
# ----------------------------------------------------------------------------

# The frames of width 4096 must differ from the model on release 1.3, with
# no other error, and pass on release 1.4.
k2-check: k2-sources
	@rm -rf $(R14_RUNS)/k2 && mkdir -p $(R14_RUNS)/k2
	! $(call r14_bench,$(R13_SOURCE)/rtl,+test=wide,$(R14_RUNS)/k2/release13.log)
	grep "$(PIXEL_MISMATCH)" $(R14_RUNS)/k2/release13.log
	! grep "^ERROR" $(R14_RUNS)/k2/release13.log | grep -v "$(PIXEL_MISMATCH)"
	grep -q "^BENCH FAIL" $(R14_RUNS)/k2/release13.log
	$(call r14_bench,$(R14_SOURCE)/rtl,+test=wide,$(R14_RUNS)/k2/release14.log) \
	    || { tail -20 $(R14_RUNS)/k2/release14.log; exit 1; }
	! grep "^ERROR" $(R14_RUNS)/k2/release14.log
	grep -x "BENCH PASS" $(R14_RUNS)/k2/release14.log

# ----------------------------------------------------------------------------
# INFO.VERSION
# ----------------------------------------------------------------------------

# The register test must report release 1.3's version field.
version-check: k2-sources
	@rm -rf $(R14_RUNS)/version && mkdir -p $(R14_RUNS)/version
	! $(call r14_bench,$(R13_SOURCE)/rtl,+test=axi,$(R14_RUNS)/version/release13.log)
	grep "^ERROR cycle [0-9]*: INFO.VERSION reads 0002, expected 0003" $(R14_RUNS)/version/release13.log
