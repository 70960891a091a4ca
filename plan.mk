# ----------------------------------------------------------------------------
# plan.mk
# Clock, hold and flavour targets of the routed layout
# ----------------------------------------------------------------------------

.PHONY: check-clock-plan check-clock-plan-fault check-clock-plan-misses check-clock-plan-misses-fault

HOLD_BUFFER_LIMIT     ?= 1200
CLOCK_MEAN_LIMIT_PS   ?= 330
CLOCK_SPREAD_LIMIT_PS ?= 40
MACRO_LEAD_LIMIT_PS   ?= 40
PLAN_SLVT_LIMIT       ?= 12
CLOCK_FLAVOUR         ?= L

PLAN_FIGURES ?= $(FIGURES)/clock_slow.tsv
PLAN_NETLIST ?= $(FINAL)/$(TOP).v
PLAN_FAULTS  := $(FIGURES)/faults/plan

clock_plan    = python3 scripts/check_clock_plan.py $(1) --mean-limit $(CLOCK_MEAN_LIMIT_PS) \
                --spread-limit $(CLOCK_SPREAD_LIMIT_PS) --macro-limit $(MACRO_LEAD_LIMIT_PS)
hold_count    = python3 scripts/count_hold_buffers.py $(1) --limit $(HOLD_BUFFER_LIMIT)
clock_flavour = python3 scripts/check_vt_mix.py $(1) $(PLAN_SLVT_LIMIT) --clock-flavour $(CLOCK_FLAVOUR)

# ----------------------------------------------------------------------------
# Targets of the final layout
# ----------------------------------------------------------------------------

# The figures come from make clock-figures and the netlist from make views.
# Every check runs even after a miss, so that one run shows all of them.
check-clock-plan:
	status=0; \
	$(call clock_plan,$(PLAN_FIGURES)) || status=1; \
	$(call hold_count,$(PLAN_NETLIST)) || status=1; \
	$(call clock_flavour,$(PLAN_NETLIST)) 2>&1 || status=1; \
	exit $$status

# A layout that misses some of the targets lists each miss by the start of
# its FAIL line (PLAN_MISSES). The check must then fail with those misses
# and no other, so that a new miss still stops the sign-off.
PLAN_MISS_LOG := $(FIGURES)/clock_plan_misses.log
PLAN_UNLISTED := $(FIGURES)/clock_plan_unlisted.txt

check-clock-plan-misses:
	! $(MAKE) --no-print-directory check-clock-plan > $(PLAN_MISS_LOG) 2>&1
	grep "^FAIL: " $(PLAN_MISS_LOG)
	for miss in $(PLAN_MISSES); do \
	    grep -q "^FAIL: $$(echo $$miss | tr _ ' ')" $(PLAN_MISS_LOG) \
	        || { echo "check-clock-plan-misses: the listed miss $$miss is gone"; exit 1; }; \
	done
	grep "^FAIL: " $(PLAN_MISS_LOG) | grep -v -e "^FAIL: listed$$" $(foreach miss,$(PLAN_MISSES),-e "^FAIL: $(subst _, ,$(miss))") \
	    > $(PLAN_UNLISTED) || true
	@if test -s $(PLAN_UNLISTED); then echo "check-clock-plan-misses: misses not listed:"; cat $(PLAN_UNLISTED); exit 1; fi
	@echo "check-clock-plan-misses: only the listed misses: $(PLAN_MISSES)"

# The same check must fail with one listed miss left out, and with a miss
# listed that the layout does not have.
check-clock-plan-misses-fault:
	! $(MAKE) --no-print-directory check-clock-plan-misses PLAN_MISSES="$(wordlist 2,99,$(PLAN_MISSES))" \
	    > $(FIGURES)/clock_plan_misses_short.log 2>&1
	grep "^FAIL: $(subst _, ,$(firstword $(PLAN_MISSES)))" $(PLAN_UNLISTED)
	! $(MAKE) --no-print-directory check-clock-plan-misses PLAN_MISSES="$(PLAN_MISSES) hold_buffers" \
	    > $(FIGURES)/clock_plan_misses_long.log 2>&1
	grep "the listed miss hold_buffers is gone" $(FIGURES)/clock_plan_misses_long.log
	@echo "check-clock-plan-misses-fault: a short and a long list of misses were refused"

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# Each check must refuse its broken copy with its own message, and refuse
# an input cut short.
check-clock-plan-fault:
	rm -rf $(PLAN_FAULTS)
	mkdir -p $(PLAN_FAULTS)

	python3 tests/faults/skew_clock_figures.py $(PLAN_FIGURES) $(PLAN_FAULTS)/skewed.tsv --shift 60 \
	    | tee $(PLAN_FAULTS)/skewed.log
	! $(call clock_plan,$(PLAN_FAULTS)/skewed.tsv) > $(PLAN_FAULTS)/skewed_check.log 2>&1
	grep "^FAIL: clk register mean arrival .* over $(CLOCK_MEAN_LIMIT_PS) ps" $(PLAN_FAULTS)/skewed_check.log
	macro=$$(sed -n "s/^Skewed clock figures: .* macro \(.*\) [0-9.]* ps earlier$$/\1/p" $(PLAN_FAULTS)/skewed.log); \
	grep -F "FAIL: macro $$macro clock pin" $(PLAN_FAULTS)/skewed_check.log

	awk -F '\t' '$$2 != "clk"' $(PLAN_FIGURES) > $(PLAN_FAULTS)/no_clk.tsv
	! $(call clock_plan,$(PLAN_FAULTS)/no_clk.tsv) > $(PLAN_FAULTS)/no_clk.log 2>&1
	grep "^FAIL: clock plan: .*: row clk missing" $(PLAN_FAULTS)/no_clk.log

	sed 's/^corner\tslow$$/corner\tfast/' $(PLAN_FIGURES) > $(PLAN_FAULTS)/fast.tsv
	! $(call clock_plan,$(PLAN_FAULTS)/fast.tsv) > $(PLAN_FAULTS)/fast.log 2>&1
	grep "^FAIL: clock plan: .*: corner is fast, not slow" $(PLAN_FAULTS)/fast.log

	python3 tests/faults/extra_hold_buffers.py $(PLAN_NETLIST) $(PLAN_FAULTS)/extra_hold.v \
	    --add $$(($(HOLD_BUFFER_LIMIT) + 1))
	! $(call hold_count,$(PLAN_FAULTS)/extra_hold.v) > $(PLAN_FAULTS)/extra_hold.log 2>&1
	grep "^FAIL: [0-9]* hold buffers in [0-9]* cells, over $(HOLD_BUFFER_LIMIT)$$" $(PLAN_FAULTS)/extra_hold.log

	python3 tests/faults/slvt_clock_buffer.py $(PLAN_NETLIST) $(PLAN_FAULTS)/slvt_clock.v \
	    | tee $(PLAN_FAULTS)/slvt_clock.log
	! $(call clock_flavour,$(PLAN_FAULTS)/slvt_clock.v) > $(PLAN_FAULTS)/slvt_clock_check.log 2>&1
	buffer=$$(sed -n "s/^SLVT clock buffer: \(.*\) is now .*$$/\1/p" $(PLAN_FAULTS)/slvt_clock.log); \
	grep -F "FAIL: clock buffer $$buffer is " $(PLAN_FAULTS)/slvt_clock_check.log | grep "_SL, not of flavour $(CLOCK_FLAVOUR)$$"

	head -c 1000000 $(PLAN_NETLIST) > $(PLAN_FAULTS)/cut.v
	! $(call hold_count,$(PLAN_FAULTS)/cut.v) > $(PLAN_FAULTS)/cut_hold.log 2>&1
	grep "^FAIL: hold buffers: .*: no complete module" $(PLAN_FAULTS)/cut_hold.log
	! $(call clock_flavour,$(PLAN_FAULTS)/cut.v) > $(PLAN_FAULTS)/cut_flavour.log 2>&1
	grep "^FAIL: clock flavour: .*: 0 complete modules" $(PLAN_FAULTS)/cut_flavour.log
	@echo "check-clock-plan-fault: every broken copy was refused"
