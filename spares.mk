# ----------------------------------------------------------------------------
# spares.mk
# Spare-cell checks of the placed design
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-fault spare-trial spare-trial-fault spare-trial-checks spare-trial-checks-fault

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

# Spares that a metal-only fix wires into the design. The spare, chain and
# domain checks take them as ordinary cells of their domain and hold every
# other spare idle (scripts/used_spares.tcl). Every release leaves it empty.
USED_SPARES ?=

# Spare clusters held to their share, ties, supplies and reach
check-spares: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) USED_SPARES="$(USED_SPARES)" $(LAYOUT_SCRIPT) scripts/check_spares.tcl

# The same check on a copy with one spare input open, and on a copy with
# one pixel spare on VDD, must fail
SPARE_FAULTS := $(BUILD)/verify/faults/spares

check-spares-fault: $(CHECK_DB)
	@mkdir -p $(SPARE_FAULTS)
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(SPARE_FAULTS)/floating_input.odb \
	    $(LAYOUT_SCRIPT) tests/faults/spare_floating_input.tcl > $(SPARE_FAULTS)/floating_input.log 2>&1
	! CHECK_DB=$(SPARE_FAULTS)/floating_input.odb $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(SPARE_FAULTS)/floating_input_check.log 2>&1
	grep "^Spare cells: spare_[0-9]*_[a-z0-9_]*/[A-Z0-9]* is floating" $(SPARE_FAULTS)/floating_input_check.log
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(SPARE_FAULTS)/wrong_supply.odb \
	    $(LAYOUT_SCRIPT) tests/faults/spare_wrong_supply.tcl > $(SPARE_FAULTS)/wrong_supply.log 2>&1
	! CHECK_DB=$(SPARE_FAULTS)/wrong_supply.odb $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(SPARE_FAULTS)/wrong_supply_check.log 2>&1
	grep "^Spare cells: spare_[0-9]*_[a-z0-9_]* is on VDD, not VDD_PIX of its region" $(SPARE_FAULTS)/wrong_supply_check.log

# ----------------------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------------------

SPARE_TRIAL := $(BUILD)/spare_trial

# Each layout with a trial names its sign-off configuration (TRIAL_CONFIG)
# and the spares that the trial wires (TRIAL_SPARES) in its trial settings.
# They stay out of the layout's own settings, which every stage reads.
include $(wildcard flow/grade_$(GRADE)_trial.mk)

ifneq ($(filter spare-trial spare-trial-fault,$(MAKECMDGOALS)),)
ifeq ($(TRIAL_CONFIG),)
$(error This layout has no trial configuration (TRIAL_CONFIG in flow/grade_$(or $(GRADE),GRADE)_trial.mk))
endif
endif

# Without the list, the checks on the trial's copy have nothing to hold.
ifneq ($(filter spare-trial-checks spare-trial-checks-fault,$(MAKECMDGOALS)),)
ifeq ($(TRIAL_SPARES),)
$(error This layout lists no spare of its trial (TRIAL_SPARES in flow/grade_$(or $(GRADE),GRADE)_trial.mk))
endif
endif

# Slow-corner views, from which the trial picks loads with setup slack
TRIAL_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
                  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
              $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIB)

# One spare buffer of each domain wired into a net of its own domain on a
# copy of the routed design, then held to the layout's base layers
spare-trial: views $(MACRO_LIB)
	@mkdir -p $(SPARE_TRIAL) $(BUILD)/signoff
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb TRIAL_DB=$(SPARE_TRIAL)/$(TOP).odb TRIAL_DEF=$(SPARE_TRIAL)/$(TOP).def \
	    TRIAL_LIBS="$(TRIAL_LIBS)" $(LAYOUT_SCRIPT) flow/spare_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1 \
	    || { grep "^Spare trial\|^Error" $(SPARE_TRIAL)/trial.log; exit 1; }
	grep "^Spare trial" $(SPARE_TRIAL)/trial.log
	$(SIGNOFF) run $(TRIAL_CONFIG) --only frozen --out $(BUILD)/signoff/spare_trial

# The same trial with its pixel spare one site off must fail
TRIAL_FAULTS := $(SPARE_TRIAL)/faults

spare-trial-fault: spare-trial
	@mkdir -p $(TRIAL_FAULTS)
	TRIAL_DB=$(SPARE_TRIAL)/$(TOP).odb FAULT_DEF=$(TRIAL_FAULTS)/moved_spare.def \
	    $(LAYOUT_SCRIPT) tests/faults/spare_trial_moved.tcl > $(TRIAL_FAULTS)/moved_spare.log 2>&1
	grep "^Moved spare" $(TRIAL_FAULTS)/moved_spare.log
	! $(SIGNOFF) run $(TRIAL_CONFIG) --only frozen --out $(BUILD)/signoff/spare_trial_fault \
	    -D trial_def=$(TRIAL_FAULTS)/moved_spare.def > $(TRIAL_FAULTS)/moved_spare_check.log 2>&1
	grep "^ *fail base_layers: .*spare_[0-9]*_buf_1" $(TRIAL_FAULTS)/moved_spare_check.log

# The spare, chain and domain checks pass on the trial's copy with the list
# of the spares it wires, and each fails without the list. Both read the
# copy that spare-trial left and do not run the trial again.
TRIAL_COPY := $(SPARE_TRIAL)/$(TOP).odb

spare-trial-checks: $(TRIAL_COPY)
	CHECK_DB=$(TRIAL_COPY) USED_SPARES="$(TRIAL_SPARES)" $(LAYOUT_SCRIPT) scripts/check_spares.tcl
	CHECK_DB=$(TRIAL_COPY) USED_SPARES="$(TRIAL_SPARES)" $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	CHECK_DB=$(TRIAL_COPY) CLAMP_RULE=$(CLAMP_RULE) CLAMP_DEFECTS="$(CLAMP_DEFECTS)" USED_SPARES="$(TRIAL_SPARES)" \
	    $(LAYOUT_SCRIPT) flow/check_domains.tcl

spare-trial-checks-fault: $(TRIAL_COPY)
	@mkdir -p $(TRIAL_FAULTS)
	! CHECK_DB=$(TRIAL_COPY) USED_SPARES= $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(TRIAL_FAULTS)/unlisted_spares.log 2>&1
	! CHECK_DB=$(TRIAL_COPY) USED_SPARES= $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl \
	    > $(TRIAL_FAULTS)/unlisted_floorplan.log 2>&1
	! CHECK_DB=$(TRIAL_COPY) CLAMP_RULE=$(CLAMP_RULE) CLAMP_DEFECTS="$(CLAMP_DEFECTS)" USED_SPARES= \
	    $(LAYOUT_SCRIPT) flow/check_domains.tcl > $(TRIAL_FAULTS)/unlisted_domains.log 2>&1
	$(foreach spare,$(TRIAL_SPARES),\
	    grep "^Spare cells: $(spare) is wired to .* not listed" $(TRIAL_FAULTS)/unlisted_spares.log; \
	    grep "^  spares: $(spare) is wired to .* not listed" $(TRIAL_FAULTS)/unlisted_floorplan.log; \
	    grep "^Domain check: $(spare) is wired to .* not listed" $(TRIAL_FAULTS)/unlisted_domains.log;)
