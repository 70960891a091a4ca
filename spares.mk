# ----------------------------------------------------------------------------
# spares.mk
# Spare-cell checks of the placed design
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-fault

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

# Spare clusters held to their share, ties, supplies and reach
check-spares: place
	CHECK_DB=$(CHECK_DB) $(LAYOUT_SCRIPT) scripts/check_spares.tcl

# The same check on a copy with one spare input open, and on a copy with
# one pixel spare on VDD, must fail
SPARE_FAULTS := $(BUILD)/verify/faults/spares

check-spares-fault: place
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
