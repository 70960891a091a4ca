# ----------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
PLACED_DEF     := $(BUILD)/place/$(TOP).def

.PHONY: ci ci-bench ci-early

ci: ci-bench ci-flow equiv scan-sim xprop-sim ci-early

# Testbench, coverage, mutants and the locked limits
ci-bench: lib
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

# Constraints and taps of the placed design
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb scripts/write_def.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< DEF_OUT=$@ $(LAYOUT_SCRIPT) scripts/write_def.tcl > $(BUILD)/place/write_def.log

ci-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SLVT_LIMIT := 28

.PHONY: signoff check-vt

# SLVT share of the final netlist, and the same check on a netlist made bad
check-vt: views
	python3 scripts/check_vt_mix.py $(FINAL)/$(TOP).v $(SLVT_LIMIT)
	python3 tests/faults/slvt_heavy.py $(FINAL)/$(TOP).v $(BUILD)/final/slvt_heavy.v
	! python3 scripts/check_vt_mix.py $(BUILD)/final/slvt_heavy.v $(SLVT_LIMIT)

signoff: gds views check-domains ir check-vt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory scan-sim xprop-sim
