# ----------------------------------------------------------------------------
# release15_bench.mk
# Bench runs of releases 1.5 and 2.1 on the RTL before their mends
# ----------------------------------------------------------------------------

.PHONY: mend-sources k2-check version-check mend-checks

R15_SOURCE := build/grade_r15/eco/src
T21_SOURCE := build/grade_t21/eco/src
MEND_RUNS  := build/mends

# r15_bench, t21_bench RTL_DIR, PLUSARGS, LOG: the bench and model of the
# release on the RTL given
r15_bench = $(call simulate,$(TOP)_tb,$(R15_SOURCE)/tb,$(sort $(wildcard $(1)/*.v)) $(BENCH_MODELS) \
                $(R15_SOURCE)/model/$(TOP)_model.sv $(R15_SOURCE)/tb/$(TOP)_tb.sv $(2),$(3))
t21_bench = $(call simulate,$(TOP)_tb,$(T21_SOURCE)/tb,$(sort $(wildcard $(1)/*.v)) $(BENCH_MODELS) \
                $(T21_SOURCE)/model/$(TOP)_model.sv $(T21_SOURCE)/tb/$(TOP)_tb.sv $(2),$(3))

PIXEL_MISMATCH := ^ERROR cycle [0-9]*: frame [0-9]* pixel ([0-9]*,[0-9]*): data [0-9a-f]* sof [01] eol [01], expected

# ----------------------------------------------------------------------------
# RTL before the mends
# ----------------------------------------------------------------------------

# Release 1.4's RTL is release 1.5's with r15/rtl.patch taken back, release
# 1.3's also without r14/rtl.patch, and release 2.0's is release 2.1's with
# t21/rtl.patch taken back.
mend-sources:
	$(MAKE) --no-print-directory GRADE=r15 eco-source
	$(MAKE) --no-print-directory GRADE=t21 eco-source
	rm -rf $(MEND_RUNS)/release_1_4 $(MEND_RUNS)/release_1_3 $(MEND_RUNS)/release_2_0
	mkdir -p $(MEND_RUNS)/release_1_4 $(MEND_RUNS)/release_1_3 $(MEND_RUNS)/release_2_0
	cp -r $(R15_SOURCE)/rtl $(MEND_RUNS)/release_1_4/
	patch -R -E -p1 --batch -d $(MEND_RUNS)/release_1_4 < r15/rtl.patch
	cp -r $(MEND_RUNS)/release_1_4/rtl $(MEND_RUNS)/release_1_3/
	patch -R -E -p1 --batch -d $(MEND_RUNS)/release_1_3 < r14/rtl.patch
	cp -r $(T21_SOURCE)/rtl $(MEND_RUNS)/release_2_0/
	patch -R -E -p1 --batch -d $(MEND_RUNS)/release_2_0 < t21/rtl.patch
	! find $(MEND_RUNS) -name "*.rej" | grep .

# ----------------------------------------------------------------------------
# Defect K2
# ----------------------------------------------------------------------------

# The frames of width 4096 must differ from the model on release 1.3's RTL,
# with no other error, and pass on release 1.5's.
k2-check: mend-sources
	@rm -rf $(MEND_RUNS)/k2 && mkdir -p $(MEND_RUNS)/k2
	! $(call r15_bench,$(MEND_RUNS)/release_1_3/rtl,+test=wide,$(MEND_RUNS)/k2/release13.log)
	grep "$(PIXEL_MISMATCH)" $(MEND_RUNS)/k2/release13.log
	! grep "^ERROR" $(MEND_RUNS)/k2/release13.log | grep -v "$(PIXEL_MISMATCH)"
	grep -q "^BENCH FAIL" $(MEND_RUNS)/k2/release13.log
	$(call r15_bench,$(R15_SOURCE)/rtl,+test=wide,$(MEND_RUNS)/k2/release15.log) \
	    || { tail -20 $(MEND_RUNS)/k2/release15.log; exit 1; }
	! grep "^ERROR" $(MEND_RUNS)/k2/release15.log
	grep -x "BENCH PASS" $(MEND_RUNS)/k2/release15.log

# ----------------------------------------------------------------------------
# INFO.VERSION
# ----------------------------------------------------------------------------

# The frames test, whose only reads of INFO check the version, must fail on
# the RTL before the mends for the version alone.
VERSION_ERROR := ^ERROR cycle [0-9]*: .*register 018 reads 000[23]0[ac]0[45], expected 00040[ac]0[45]

version-check: mend-sources
	@rm -rf $(MEND_RUNS)/version && mkdir -p $(MEND_RUNS)/version
	! $(call r15_bench,$(MEND_RUNS)/release_1_4/rtl,+test=frames,$(MEND_RUNS)/version/release14.log)
	grep "$(VERSION_ERROR)" $(MEND_RUNS)/version/release14.log
	grep "register 018 reads 00030a04, expected 00040a04" $(MEND_RUNS)/version/release14.log
	! grep "^ERROR" $(MEND_RUNS)/version/release14.log | grep -v "$(VERSION_ERROR)\|read data 00030a04, expected 00040a04"
	! $(call t21_bench,$(MEND_RUNS)/release_2_0/rtl,+test=taps,$(MEND_RUNS)/version/release20.log)
	grep "register 018 reads 00020c05, expected 00040c05" $(MEND_RUNS)/version/release20.log
	! grep "^ERROR" $(MEND_RUNS)/version/release20.log | grep -v "$(VERSION_ERROR)\|read data 00020c05, expected 00040c05"

# ----------------------------------------------------------------------------
# Dropped frames and the AXI reset
# ----------------------------------------------------------------------------

# On the RTL before the mends, the errors test must fail with pixels of
# dropped frames alone, and the axi and resets tests with the reset checks
# and the version alone. On the mended RTL all three pass.
DROPPED_PIXEL := ^ERROR cycle [0-9]*: dropped frame pixel ([0-9]*, [0-9]*) of frame [0-9]*:
AXI_RESET     := ^ERROR cycle [0-9]*: axi reset
OLD_VERSION   := $(VERSION_ERROR)\|read data 000[23]0[ac]0[45], expected 00040[ac]0[45]\|INFO.VERSION reads 000[23], expected 0004

# mend_check BENCH, OLD_RTL, NEW_RTL, TEST, PATTERN, LOG_STEM
define mend_check
	! $(call $(1),$(2),+test=$(4),$(6)_before.log)
	grep "$(5)" $(6)_before.log
	! grep "^ERROR" $(6)_before.log | grep -v "$(5)\|$(OLD_VERSION)"
	grep -q "^BENCH FAIL" $(6)_before.log
	$(call $(1),$(3),+test=$(4),$(6)_after.log) || { tail -20 $(6)_after.log; exit 1; }
	! grep "^ERROR" $(6)_after.log
	grep -x "BENCH PASS" $(6)_after.log
endef

mend-checks: mend-sources
	@rm -rf $(MEND_RUNS)/checks && mkdir -p $(MEND_RUNS)/checks
	$(call mend_check,r15_bench,$(MEND_RUNS)/release_1_4/rtl,$(R15_SOURCE)/rtl,errors,$(DROPPED_PIXEL),$(MEND_RUNS)/checks/r15_errors)
	$(call mend_check,r15_bench,$(MEND_RUNS)/release_1_4/rtl,$(R15_SOURCE)/rtl,axi,$(AXI_RESET),$(MEND_RUNS)/checks/r15_axi)
	$(call mend_check,r15_bench,$(MEND_RUNS)/release_1_4/rtl,$(R15_SOURCE)/rtl,resets,$(AXI_RESET),$(MEND_RUNS)/checks/r15_resets)
	$(call mend_check,t21_bench,$(MEND_RUNS)/release_2_0/rtl,$(T21_SOURCE)/rtl,errors,$(DROPPED_PIXEL),$(MEND_RUNS)/checks/t21_errors)
	$(call mend_check,t21_bench,$(MEND_RUNS)/release_2_0/rtl,$(T21_SOURCE)/rtl,axi,$(AXI_RESET),$(MEND_RUNS)/checks/t21_axi)
	$(call mend_check,t21_bench,$(MEND_RUNS)/release_2_0/rtl,$(T21_SOURCE)/rtl,resets,$(AXI_RESET),$(MEND_RUNS)/checks/t21_resets)
	@echo "mend-checks: the dropped-frame and reset checks fail before the mends and pass after them"
