# ----------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(TOP)$(if $(GRADE),_$(GRADE)).toml
PLACED_DEF     := $(BUILD)/place/$(TOP).def

.PHONY: ci ci-bench ci-early ci-1.0

# The bench of the patched RTL (about as long as all the rest) runs beside
# the flow checks of release 1.0. Its inputs are made first, and it is
# started as the sign-off command alone, not as a second make, so that the
# two never write the same stamp. Its log is shown when both have ended.
CI_ECO_BENCH_LOG := $(BUILD)/ci-eco-bench.log

# The bench, coverage and mutants of release 2.1, the five-tap RTL, run the
# same way on its own patched sources.
CI_T21_BENCH_LOG := $(BUILD)/ci-t21-bench.log
T21_CONFIG       := signoff/$(TOP)_t21.toml

# The placement checks of the speed grades, the derivative and releases 1.5
# and 2.1 run beside them too, each layout in its own build folder.
CI_GRADES_LOG := $(BUILD)/ci-grades.log
CI_LAYOUTS    := $(GRADES) t5 r15 t21

# The checks of the derivative's surviving mutants (mutants.mk) run in a
# lane of their own. They take the patched sources made before the lanes
# start as they are (-o), so that they never rewrite a stamp that the grades
# lane reads at the same time.
CI_MUTANTS_LOG := $(BUILD)/ci-mutants.log
T5_SOURCE      := build/grade_t5/eco/src/applied

# Release 1.5's bench, coverage and mutants run in a lane of their own too.
# The bench runs of both releases on the RTL before their mends (the
# width-4096, version, dropped-frame and reset checks) run once the lanes
# have ended, since they read the patched sources that the grades lane also
# makes.
CI_R15_BENCH_LOG := $(BUILD)/ci-r15-bench.log
R15_CONFIG       := signoff/$(TOP)_r15.toml

ci: lib eco-source
	@mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory GRADE=t5 eco-source
	$(MAKE) --no-print-directory GRADE=t21 lib eco-source
	$(MAKE) --no-print-directory GRADE=r15 lib eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci-eco-bench > $(CI_ECO_BENCH_LOG) 2>&1 & bench=$$!; \
	$(SIGNOFF) run $(T21_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci-t21-bench > $(CI_T21_BENCH_LOG) 2>&1 & derivative=$$!; \
	$(SIGNOFF) run $(R15_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci-r15-bench > $(CI_R15_BENCH_LOG) 2>&1 & fixed=$$!; \
	$(MAKE) --no-print-directory ci-grades > $(CI_GRADES_LOG) 2>&1 & grades=$$!; \
	$(MAKE) --no-print-directory GRADE=t5 -o $(T5_SOURCE) mutant-checks > $(CI_MUTANTS_LOG) 2>&1 & mutants=$$!; \
	flow=0; $(MAKE) --no-print-directory ci-1.0 || flow=$$?; \
	rc=0; wait $$bench || rc=$$?; \
	derived=0; wait $$derivative || derived=$$?; \
	graded=0; wait $$grades || graded=$$?; \
	argued=0; wait $$mutants || argued=$$?; \
	corrected=0; wait $$fixed || corrected=$$?; \
	echo "== bench of the patched RTL (ci-eco-bench)"; cat $(CI_ECO_BENCH_LOG); \
	echo "== bench of release 2.1 (ci-t21-bench)"; cat $(CI_T21_BENCH_LOG); \
	echo "== bench of release 1.5 (ci-r15-bench)"; cat $(CI_R15_BENCH_LOG); \
	echo "== speed grades, derivative and releases 1.5 and 2.1 (ci-grades)"; cat $(CI_GRADES_LOG); \
	echo "== surviving mutants of the derivative (mutant-checks)"; cat $(CI_MUTANTS_LOG); \
	test $$flow -eq 0 && test $$rc -eq 0 && test $$derived -eq 0 && test $$graded -eq 0 && test $$argued -eq 0 \
	    && test $$corrected -eq 0
	$(MAKE) --no-print-directory k2-check version-check mend-checks

# A grade's flow through placement with its floorplan and scan checks, the
# scan shift simulation and the equivalence of its placed netlist with the
# patched RTL, and the sign-off command's early checks on its placed design;
# for release 1.3 and the derivative also the spare-cell check and its broken
# inputs, and for a layout that keeps its clamps in synthesis the clamp cell
# check and its broken input
.PHONY: ci-grade ci-grades
ci-grade: ci-flow scan-sim equiv ci-early $(if $(filter 1,$(SPARE_CELLS)),check-spares check-spares-fault) \
          $(if $(filter 1,$(KEEP_CLAMP_NETS)),check-clamp-cells check-clamp-cells-fault)

ci-grades:
	$(foreach grade,$(CI_LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) ci-grade;)

ci-1.0: check-docs ci-bench ci-flow equiv scan-sim xprop-sim verify-faults ci-early

# Every reStructuredText file of the repository parses without an error, and
# a file with a malformed table fails the same check.
DOCS := $(shell find . -path ./build -prune -o -name '*.rst' -print | sort)

.PHONY: check-docs
check-docs:
	@mkdir -p $(BUILD)
	python3 scripts/check_docs.py $(DOCS)
	! python3 scripts/check_docs.py tests/cases/malformed_table.txt > $(BUILD)/check-docs-fault.log 2>&1
	grep -q "malformed_table.txt:11: (ERROR/3) Malformed table" $(BUILD)/check-docs-fault.log

# The released RTL, testbench and model are locked, so their bench,
# coverage and mutant runs stand as in the release run. CI checks the lock
# and the design description here, and runs the bench on the patched RTL
# (ci-eco-bench), which differs in the register bank alone.
ci-bench: lib
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff/ci-bench

# Constraints and taps of the placed design
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb scripts/write_def.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< DEF_OUT=$@ $(LAYOUT_SCRIPT) scripts/write_def.tcl > $(BUILD)/place/write_def.log

ci-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SLVT_LIMIT    := 28
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.0 check-vt

# SLVT share of the final netlist, and the same check on a netlist made bad
check-vt: views
	python3 scripts/check_vt_mix.py $(FINAL)/$(TOP).v $(SLVT_LIMIT)
	python3 tests/faults/slvt_heavy.py $(FINAL)/$(TOP).v $(BUILD)/final/slvt_heavy.v
	! python3 scripts/check_vt_mix.py $(BUILD)/final/slvt_heavy.v $(SLVT_LIMIT)

# The project's own checks of the final layout run first, so that a miss
# there shows before the long sign-off run.
# (signoff-block, in grade.mk, serves the grades too.)
signoff-1.0: signoff-block

# The layouts are built first in two lanes, release 1.0 and its ECO beside
# the grades and the derivative, each in its own build folder. Then release
# 1.0, its ECO, each grade and the derivative are signed off, one sign-off
# run at a time.
SIGNOFF_LAYOUTS_LOG := $(BUILD)/signoff-layouts

.PHONY: signoff-layouts
signoff-layouts:
	@mkdir -p $(SIGNOFF_LAYOUTS_LOG)
	{ $(MAKE) --no-print-directory gds views && $(MAKE) --no-print-directory eco-views; } \
	    > $(SIGNOFF_LAYOUTS_LOG)/releases.log 2>&1 & releases=$$!; \
	grades=0; for grade in $(LAYOUTS); do \
	    $(MAKE) --no-print-directory GRADE=$$grade gds views > $(SIGNOFF_LAYOUTS_LOG)/grade_$$grade.log 2>&1 \
	        || { grades=$$?; break; }; \
	done; \
	rc=0; wait $$releases || rc=$$?; \
	tail -n 3 $(SIGNOFF_LAYOUTS_LOG)/*.log; \
	test $$rc -eq 0 && test $$grades -eq 0

signoff:
	$(MAKE) --no-print-directory signoff-layouts
	$(MAKE) --no-print-directory check-layout-records check-layout-records-fault
	$(MAKE) --no-print-directory signoff-1.0
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-grades
