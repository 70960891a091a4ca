# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the signed-off block and the integrator's check
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-sdc handoff-faults

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF)-work
# The views are those of release 1.1, the ECO layout. Release 1.0's come
# from HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_GDS=$(FINAL_GDS)
# HANDOFF_IR=$(BUILD)/ir.
# A speed grade (GRADE set) hands off its own routed layout, in its own
# build folder. Without GRADE, handoff, handoff-check and handoff-faults do
# release 1.1 first and then every grade.
ifneq ($(GRADE),)
HANDOFF_DB      ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(FINAL_GDS)
HANDOFF_IR      ?= $(BUILD)/ir
else
HANDOFF_DB      ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(ECO_FINAL)/$(TOP).gds
HANDOFF_IR      ?= $(ECO)/ir
endif
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func iso shift

# Sessions run in the flow's environment, with their logs kept out of the
# flow's own folder.
HANDOFF_ENV = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(HANDOFF)

# session NAME, SCRIPT, VARIABLES[, WORK]: one layout-tool session with its
# own log in the work folder
define handoff_session
echo "handoff: $(1)"; $(HANDOFF_ENV) HANDOFF_WORK=$(or $(4),$(HANDOFF_WORK)) $(3) $(FLOW) WORK_HOME=$(or $(4),$(HANDOFF_WORK))/flow NUM_CORES=4 run RUN_SCRIPT=$(2) > $(or $(4),$(HANDOFF_WORK))/$(1).log 2>&1 || { tail -20 $(or $(4),$(HANDOFF_WORK))/$(1).log; exit 1; }; \
! grep "^\[ERROR\|^Error" $(or $(4),$(HANDOFF_WORK))/$(1).log || exit 1
endef

$(BUILD)/ir/summary.txt: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_IR)/summary.txt
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/upf $(HANDOFF)/lef $(HANDOFF)/reports/ir $(HANDOFF_WORK)
	date -u +%Y-%m-%dT%H:%M:%SZ > $(HANDOFF_WORK)/started
	cp $(HANDOFF_GDS) $(HANDOFF)/gds/$(TOP).gds

	@$(call handoff_session,netlist,flow/handoff/netlist.tcl)
	python3 flow/handoff/supplies.py $(HANDOFF)/netlist/$(TOP).pg.v $(HANDOFF_WORK)/supplies.txt \
	    | tee $(HANDOFF)/reports/supplies.txt

# The RTL power intent places u_pixel, which the flat netlist does not hold,
# so the hand-off's domains are listed from the layout's supply connections.
	python3 flow/handoff/power_intent.py upf/$(TOP).upf $(HANDOFF_WORK)/supply_nets.txt \
	    --database $(HANDOFF_DB) --output $(HANDOFF)/upf/$(TOP).upf

	@$(call handoff_session,abstract,flow/handoff/abstract.tcl)
	python3 flow/handoff/lef.py $(HANDOFF_WORK)/abstract.txt $(HANDOFF)/lef/$(TOP).lef

	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,corner_$(corner),flow/handoff/corner.tcl,HANDOFF_CORNER=$(corner));)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,sdc_$(mode)_$(corner),flow/handoff/sdc.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner));))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,timing_$(mode)_$(corner),flow/handoff/timing.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner));))
	python3 flow/handoff/timing_summary.py $(HANDOFF)/reports/timing

	python3 flow/handoff/ir_report.py $(HANDOFF_IR) $(HANDOFF)/reports/ir
	{ $(TOOL_VERSIONS); } > $(HANDOFF_WORK)/versions 2>&1
	python3 flow/handoff/manifest.py $(HANDOFF) --database $(HANDOFF_DB) --gds $(HANDOFF_GDS) \
	    --ir $(HANDOFF_IR) --started $(HANDOFF_WORK)/started --versions $(HANDOFF_WORK)/versions
ifeq ($(GRADE),)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff;)
endif

# ----------------------------------------------------------------------------
# Integrator's check
# ----------------------------------------------------------------------------

# A model arc may differ from the routed design's own timing by this much,
# in ps.
BUDGET_TOLERANCE := 1.0

CHECK_LEF ?= $(HANDOFF)/lef/$(TOP).lef
CHECK_DIR ?= $(HANDOFF)-check

# integrate CORNER, LEF, FOLDER: the block's abstract and model in a test top
integrate = $(call handoff_session,check_$(1),flow/handoff/integrate.tcl,\
                HANDOFF_CORNER=$(1) CHECK_LEF=$(2) CHECK_TOP=$(3)/top.v CHECK_DIR=$(3),$(3)/work)

handoff-check: handoff-sdc
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)/work
	python3 flow/handoff/check_power_intent.py $(HANDOFF)/upf/$(TOP).upf $(HANDOFF)/netlist/$(TOP).pg.v
	python3 flow/handoff/top.py $(HANDOFF)/netlist/$(TOP).v $(CHECK_DIR)/top.v
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call integrate,$(corner),$(CHECK_LEF),$(CHECK_DIR)); grep "^Pin check" $(CHECK_DIR)/work/check_$(corner).log;)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,routed_$(corner),flow/handoff/routed.tcl,\
	        HANDOFF_CORNER=$(corner) CHECK_DIR=$(CHECK_DIR),$(CHECK_DIR)/work);)
	python3 flow/handoff/compare_budgets.py $(CHECK_DIR) --corners $(HANDOFF_CORNERS) \
	    --tolerance $(BUDGET_TOLERANCE)
ifeq ($(GRADE),)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff-check;)
endif

# ----------------------------------------------------------------------------
# Stand-alone SDC files
# ----------------------------------------------------------------------------

# Each mode's SDC of each corner is read alone with that corner's netlist
# and SPEF and compared with the summary of the views, which holds slack to
# 0.1 ps. In ps.
SDC_TOLERANCE := 0.5

SDC_CHECK_DIR ?= $(HANDOFF)-sdc

# check_sdc MODE, CORNER, FOLDER[, SDC]: one mode's SDC alone on the netlist
check_sdc = $(call handoff_session,sdc_$(1)_$(2),flow/handoff/sdc_check.tcl,\
                HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) CHECK_DIR=$(3) CHECK_SDC=$(4),$(3)/work)

handoff-sdc:
	rm -rf $(SDC_CHECK_DIR)
	mkdir -p $(SDC_CHECK_DIR)/work
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call check_sdc,$(mode),$(corner),$(SDC_CHECK_DIR));))
	python3 flow/handoff/compare_sdc.py $(SDC_CHECK_DIR) $(HANDOFF)/reports/timing/summary.txt \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance $(SDC_TOLERANCE)

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

HANDOFF_FAULTS := $(HANDOFF)-faults

ARC_FAULT   := $(HANDOFF_FAULTS)/arc
HANDOFF_CLOCK_FAULT := $(HANDOFF_FAULTS)/clock
PORT_FAULT  := $(HANDOFF_FAULTS)/port

# A scalar output on clk, whose model arc the budget check must catch
FAULT_ARC_PIN := pix_out_valid

# integrate_model CORNER, LIBERTY, FOLDER: the integrator's session on another model
integrate_model = $(call handoff_session,check_$(1),flow/handoff/integrate.tcl,\
                      HANDOFF_CORNER=$(1) CHECK_LEF=$(CHECK_LEF) CHECK_LIB=$(2) \
                      CHECK_TOP=$(HANDOFF_FAULTS)/top.v CHECK_DIR=$(3),$(3)/work)

# Each check must reject its broken input, and for the expected reason.
handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/work
	python3 flow/handoff/top.py $(HANDOFF)/netlist/$(TOP).v $(HANDOFF_FAULTS)/top.v
	python3 tests/faults/move_pin.py $(HANDOFF)/lef/$(TOP).lef $(HANDOFF_FAULTS)/moved_pin.lef
	! ( $(call integrate,TT,$(HANDOFF_FAULTS)/moved_pin.lef,$(HANDOFF_FAULTS)) )
	grep "is not on the west edge" $(HANDOFF_FAULTS)/pins_TT.txt
	python3 tests/faults/swap_supply.py $(HANDOFF)/netlist/$(TOP).pg.v $(HANDOFF_FAULTS)/swapped_supply.pg.v
	! python3 flow/handoff/supplies.py $(HANDOFF_FAULTS)/swapped_supply.pg.v $(HANDOFF_WORK)/supplies.txt \
	    > $(HANDOFF_FAULTS)/supplies.txt
	grep "has VDD on 'VDD', expected VDD_PIX" $(HANDOFF_FAULTS)/supplies.txt

	! python3 flow/handoff/check_power_intent.py upf/$(TOP).upf $(HANDOFF)/netlist/$(TOP).pg.v \
	    > $(HANDOFF_FAULTS)/rtl_power_intent.txt
	grep "element u_pixel of PD_PIX (line [0-9]*) is not an instance of the netlist" \
	    $(HANDOFF_FAULTS)/rtl_power_intent.txt
	python3 tests/faults/move_element.py $(HANDOFF)/upf/$(TOP).upf $(HANDOFF)/netlist/$(TOP).pg.v \
	    $(HANDOFF_FAULTS)/moved_element.upf --domain PD_PIX --prefix u_registers.
	! python3 flow/handoff/check_power_intent.py $(HANDOFF_FAULTS)/moved_element.upf \
	    $(HANDOFF)/netlist/$(TOP).pg.v > $(HANDOFF_FAULTS)/moved_element.txt
	grep "u_registers\..* is on VDD in the netlist, but its domain PD_PIX is on VDD_PIX" \
	    $(HANDOFF_FAULTS)/moved_element.txt
	grep "FAILED: instances off their domain's power: 1 (" $(HANDOFF_FAULTS)/moved_element.txt

	mkdir -p $(ARC_FAULT)/work
	python3 tests/faults/shift_arc.py $(HANDOFF)/lib/$(TOP)_tt.lib $(ARC_FAULT)/shifted_arc.lib \
	    --pin $(FAULT_ARC_PIN) --related-pin clk --shift 10
	@$(call integrate_model,TT,$(ARC_FAULT)/shifted_arc.lib,$(ARC_FAULT))
	@$(call handoff_session,routed_TT,flow/handoff/routed.tcl,HANDOFF_CORNER=TT CHECK_DIR=$(ARC_FAULT),$(ARC_FAULT)/work)
	! python3 flow/handoff/compare_budgets.py $(ARC_FAULT) --corners TT --tolerance $(BUDGET_TOLERANCE) \
	    > $(ARC_FAULT)/budgets.out
	grep "TT: $(FAULT_ARC_PIN) clock to output, late on clk is" $(ARC_FAULT)/budgets.out
	! grep " ps in the model" $(ARC_FAULT)/budgets.out | grep -v "TT: $(FAULT_ARC_PIN) "

	mkdir -p $(HANDOFF_CLOCK_FAULT)/work
	python3 tests/faults/shorten_clock.py $(HANDOFF)/sdc/func_SS.sdc $(HANDOFF_CLOCK_FAULT)/func.sdc --clock clk --shorten 20
	@$(call check_sdc,func,SS,$(HANDOFF_CLOCK_FAULT),$(HANDOFF_CLOCK_FAULT)/func.sdc)
	! python3 flow/handoff/compare_sdc.py $(HANDOFF_CLOCK_FAULT) $(HANDOFF)/reports/timing/summary.txt \
	    --modes func --corners SS --tolerance $(SDC_TOLERANCE) > $(HANDOFF_CLOCK_FAULT)/sdc.out
	grep "func at SS (.*): worst setup slack is" $(HANDOFF_CLOCK_FAULT)/sdc.out

	mkdir -p $(PORT_FAULT)/work
	python3 tests/faults/rename_port.py $(HANDOFF)/sdc/func_SS.sdc $(PORT_FAULT)/func.sdc --command set_load --suffix _renamed
	@$(call check_sdc,func,SS,$(PORT_FAULT),$(PORT_FAULT)/func.sdc)
	! python3 flow/handoff/compare_sdc.py $(PORT_FAULT) $(HANDOFF)/reports/timing/summary.txt \
	    --modes func --corners SS --tolerance $(SDC_TOLERANCE) > $(PORT_FAULT)/sdc.out
	grep "query found nothing: get_ports .*_renamed" $(PORT_FAULT)/sdc.out
	@echo "handoff-faults: every check rejected its broken input"
ifeq ($(GRADE),)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff-faults;)
endif
