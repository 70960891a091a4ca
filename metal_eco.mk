# ----------------------------------------------------------------------------
# metal_eco.mk
# Metal-only fix on the routed database of another layout
# ----------------------------------------------------------------------------

# A layout whose settings name METAL_ECO_BASE takes that layout's routed
# database, wires in the spares of METAL_ECO_EDITS by metal and vias alone
# and runs the flow's final steps on the result. Every later target (gds,
# views, the own checks, sign-off, hand-off) then serves it as any layout.
# Nothing is written into the base layout's build folder but by its own make.

.PHONY: metal-eco-base metal-eco metal-eco-fault metal-eco-spares-fault metal-eco-paths

ifneq ($(METAL_ECO_BASE),)

BASE_BUILD   := build/grade_$(METAL_ECO_BASE)
BASE_RESULTS := $(BASE_BUILD)/flow/results/asap7/$(TOP)/base
BASE_DB      := $(BASE_RESULTS)/6_final.odb
BASE_DEF     := $(BASE_BUILD)/final/$(TOP).def
METAL_ECO    := $(BUILD)/metal_eco

# Fixed, so that the routes repeat
METAL_ECO_THREADS := 8

METAL_ECO_ENV = NUM_CORES=$(METAL_ECO_THREADS) METAL_ECO_START=$(BASE_DB) METAL_ECO_EDITS=$(METAL_ECO_EDITS)

metal-eco-base:
	$(MAKE) --no-print-directory GRADE=$(METAL_ECO_BASE) views

# ----------------------------------------------------------------------------
# New wires
# ----------------------------------------------------------------------------

$(STAMPS)/metal_eco_route.sha: metal-eco-base FORCE
	$(call content_stamp,metal_eco_route,$(BASE_DB) $(METAL_ECO_EDITS) flow/metal_eco_edits.tcl \
	    flow/metal_eco_route.tcl flow/grade_$(GRADE).mk)

$(METAL_ECO)/routes.def: $(STAMPS)/metal_eco_route.sha
	@mkdir -p $(METAL_ECO)
	$(METAL_ECO_ENV) METAL_ECO_LAYERS="$(METAL_ECO_LAYERS)" METAL_ECO_REPORT=$(METAL_ECO)/route.txt \
	    METAL_ECO_PINS=$(METAL_ECO)/pins.txt METAL_ECO_ROUTES=$@ \
	    $(LAYOUT_SCRIPT) flow/metal_eco_route.tcl > $(METAL_ECO)/route.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/route.log; exit 1; }
	cat $(METAL_ECO)/route.txt

# ----------------------------------------------------------------------------
# Wiring of the touched nets
# ----------------------------------------------------------------------------

$(STAMPS)/metal_eco_splice.sha: $(METAL_ECO)/routes.def FORCE
	$(call content_stamp,metal_eco_splice,$(METAL_ECO)/routes.def $(METAL_ECO)/pins.txt $(BASE_DEF) \
	    flow/metal_eco_splice.py)

$(METAL_ECO)/wiring.txt: $(STAMPS)/metal_eco_splice.sha
	python3 flow/metal_eco_splice.py --start $(BASE_DEF) --routes $(METAL_ECO)/routes.def \
	    --links $(METAL_ECO)/routes.nets --pins $(METAL_ECO)/pins.txt --out $@ | tee $(METAL_ECO)/splice.log

$(STAMPS)/metal_eco_apply.sha: $(METAL_ECO)/wiring.txt FORCE
	$(call content_stamp,metal_eco_apply,$(METAL_ECO)/wiring.txt $(BASE_DB) $(METAL_ECO_EDITS) \
	    flow/metal_eco_edits.tcl flow/metal_eco_apply.tcl)

$(METAL_ECO)/$(TOP).odb: $(STAMPS)/metal_eco_apply.sha
	$(METAL_ECO_ENV) METAL_ECO_WIRING=$(METAL_ECO)/wiring.txt METAL_ECO_REPORT=$(METAL_ECO)/apply.txt \
	    METAL_ECO_DB=$@ $(LAYOUT_SCRIPT) flow/metal_eco_apply.tcl > $(METAL_ECO)/apply.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/apply.log; exit 1; }
	cat $(METAL_ECO)/apply.txt

metal-eco: $(METAL_ECO)/$(TOP).odb

# The same stage with one new wire copied onto a held net must fail
METAL_ECO_FAULTS := $(METAL_ECO)/faults

metal-eco-fault: $(METAL_ECO)/$(TOP).odb
	@mkdir -p $(METAL_ECO_FAULTS)
	python3 tests/faults/short_eco_wire.py $(METAL_ECO)/wiring.txt $(METAL_ECO_FAULTS)/shorted.txt \
	    --from-net $(METAL_ECO_FAULT_FROM) --to-net $(METAL_ECO_FAULT_TO)
	! $(METAL_ECO_ENV) METAL_ECO_WIRING=$(METAL_ECO_FAULTS)/shorted.txt METAL_ECO_REPORT=$(METAL_ECO_FAULTS)/apply.txt \
	    METAL_ECO_DB=$(METAL_ECO_FAULTS)/shorted.odb $(LAYOUT_SCRIPT) flow/metal_eco_apply.tcl \
	    > $(METAL_ECO_FAULTS)/apply.log 2>&1
	grep "^Metal ECO FAILED: [1-9][0-9]* routing violations" $(METAL_ECO_FAULTS)/apply.log

# ----------------------------------------------------------------------------
# Paths through the spares
# ----------------------------------------------------------------------------

# Worst setup slack at the slow corner and hold slack at the fast one of the
# paths through each pin of the spares in use, from the flow's own timing of
# the final database
metal-eco-paths: final
	@mkdir -p $(METAL_ECO)
	$(FLOW) run RUN_SCRIPT=flow/metal_eco_paths.tcl CHECK_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	    USED_SPARES="$(USED_SPARES)" REPORT=$(abspath $(METAL_ECO)/paths.txt) > $(METAL_ECO)/paths.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/paths.log; exit 1; }
	cat $(METAL_ECO)/paths.txt

# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

# The spare, chain and strict domain checks of the final layout pass with
# USED_SPARES (signoff-block) and must each fail without it, naming every
# spare that the fix wires.
METAL_ECO_FINAL_DB := $(FLOW_RESULTS)/6_final.odb

metal-eco-spares-fault: final
	@mkdir -p $(METAL_ECO_FAULTS)
	! CHECK_DB=$(METAL_ECO_FINAL_DB) USED_SPARES= $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
	    > $(METAL_ECO_FAULTS)/unlisted_spares.log 2>&1
	! CHECK_DB=$(METAL_ECO_FINAL_DB) USED_SPARES= $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl \
	    > $(METAL_ECO_FAULTS)/unlisted_floorplan.log 2>&1
	! CHECK_DB=$(METAL_ECO_FINAL_DB) CLAMP_RULE=strict USED_SPARES= $(LAYOUT_SCRIPT) flow/check_domains.tcl \
	    > $(METAL_ECO_FAULTS)/unlisted_domains.log 2>&1
	$(foreach spare,$(USED_SPARES),\
	    grep "^Spare cells: $(spare) is wired to .* not listed" $(METAL_ECO_FAULTS)/unlisted_spares.log; \
	    grep "^  spares: $(spare) is wired to .* not listed" $(METAL_ECO_FAULTS)/unlisted_floorplan.log; \
	    grep "^Domain check: $(spare) is wired to .* not listed" $(METAL_ECO_FAULTS)/unlisted_domains.log;)

# ----------------------------------------------------------------------------
# Final steps
# ----------------------------------------------------------------------------

# The flow's own final steps report, extract and stream the changed
# database, with the base layout's constraints. The base's synthesized
# netlist stands beside it for the checks that read one.
$(FLOW_RESULTS)/6_final.odb: $(METAL_ECO)/$(TOP).odb $(MACRO_LIB)
	@mkdir -p $(FLOW_RESULTS)
	cp $(METAL_ECO)/$(TOP).odb $(FLOW_RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(METAL_ECO)/final.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/final.log; exit 1; }

endif
