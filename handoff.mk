# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the signed-off block and the integrator's check
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-sdc handoff-faults handoff-test-top

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF)-work
# The views are those of release 1.1, the ECO layout. Release 1.0's come
# from HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_GDS=$(FINAL_GDS)
# HANDOFF_IR=$(BUILD)/ir.
# A speed grade (GRADE set) hands off its own routed layout, in its own
# build folder. Without GRADE, handoff, handoff-check and handoff-faults do
# release 1.1 first and then every grade and the derivative.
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

# A layout with spare cells (SPARE_CELLS = 1) reports them as the spare
# check finds them in the routed database.
handoff_spares = CHECK_DB=$(HANDOFF_DB) USED_SPARES="$(USED_SPARES)" $(LAYOUT_SCRIPT) scripts/check_spares.tcl \
                     > $(HANDOFF_WORK)/spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spares.log; exit 1; }; \
                 grep "^Spare cells\|^  " $(HANDOFF_WORK)/spares.log | tee $(HANDOFF)/reports/spares.txt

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
	python3 flow/handoff/chains.py $(HANDOFF)/netlist/$(TOP).pg.v $(HANDOFF)/reports/scan_chains.txt

# The RTL power intent places u_pixel, which the flat netlist does not hold,
# so the hand-off's domains are listed from the layout's supply connections,
# and each input takes the supply of the cells it drives.
	python3 flow/handoff/power_intent.py upf/$(TOP).upf $(HANDOFF_WORK)/supply_nets.txt \
	    --inputs $(HANDOFF_WORK)/input_loads.txt --database $(HANDOFF_DB) --output $(HANDOFF)/upf/$(TOP).upf

	@$(call handoff_session,abstract,flow/handoff/abstract.tcl)
	python3 flow/handoff/lef.py $(HANDOFF_WORK)/abstract.txt $(HANDOFF)/lef/$(TOP).lef

# The func model of each corner is written in the session that extracts the
# corner, as for releases 1.1 to 1.3, and the other modes' models read the
# SPEF that it wrote.
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,corner_$(corner),flow/handoff/corner.tcl,HANDOFF_CORNER=$(corner));)
	@$(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,model_$(mode)_$(corner),flow/handoff/model.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner));))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,sdc_$(mode)_$(corner),flow/handoff/sdc.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner));))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,timing_$(mode)_$(corner),flow/handoff/timing.tcl,HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner));))
	python3 flow/handoff/timing_summary.py $(HANDOFF)/reports/timing

	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,clocks_$(corner),flow/handoff/clocks.tcl,HANDOFF_CORNER=$(corner));)
	python3 flow/handoff/clock_summary.py $(HANDOFF_WORK) $(HANDOFF)/reports/clocks.txt --corners $(HANDOFF_CORNERS) \
	    --outputs $(HANDOFF)/reports/clock_to_output.txt
	$(if $(filter 1,$(SPARE_CELLS)),$(handoff_spares))

	python3 flow/handoff/ir_report.py $(HANDOFF_IR) $(HANDOFF)/reports/ir
	{ $(TOOL_VERSIONS); } > $(HANDOFF_WORK)/versions 2>&1
	python3 flow/handoff/manifest.py $(HANDOFF) --database $(HANDOFF_DB) --gds $(HANDOFF_GDS) \
	    --ir $(HANDOFF_IR) --started $(HANDOFF_WORK)/started --versions $(HANDOFF_WORK)/versions
ifeq ($(GRADE),)
	$(foreach grade,$(LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) handoff;)
endif

# ----------------------------------------------------------------------------
# Integrator's check
# ----------------------------------------------------------------------------

# A model arc may differ from the routed design's own timing by this much,
# in ps.
BUDGET_TOLERANCE := 1.0

CHECK_LEF ?= $(HANDOFF)/lef/$(TOP).lef
CHECK_DIR ?= $(HANDOFF)-check

# integrate MODE, CORNER, LEF, FOLDER: the block's abstract and model in a
# test top
integrate = $(call handoff_session,check_$(1)_$(2),flow/handoff/integrate.tcl,\
                HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) CHECK_LEF=$(3) CHECK_TOP=$(4)/top.v CHECK_DIR=$(4),$(4)/work)

# routed MODE, CORNER, FOLDER: the same budgets on the routed netlist
routed = $(call handoff_session,routed_$(1)_$(2),flow/handoff/routed.tcl,\
             HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) CHECK_DIR=$(3),$(3)/work)

handoff-check: handoff-sdc
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)/work
	python3 flow/handoff/check_power_intent.py $(HANDOFF)/upf/$(TOP).upf $(HANDOFF)/netlist/$(TOP).pg.v
	python3 flow/handoff/check_abstract.py $(CHECK_LEF)
	python3 flow/handoff/top.py $(HANDOFF)/netlist/$(TOP).v $(CHECK_DIR)/top.v
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call integrate,$(mode),$(corner),$(CHECK_LEF),$(CHECK_DIR)); \
	    grep "^Pin check" $(CHECK_DIR)/work/check_$(mode)_$(corner).log;))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call routed,$(mode),$(corner),$(CHECK_DIR));))
	python3 flow/handoff/compare_budgets.py $(CHECK_DIR) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    --tolerance $(BUDGET_TOLERANCE)
ifeq ($(GRADE),)
	$(foreach grade,$(LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) handoff-check;)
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
# Test top with registers on the pixel outputs
# ----------------------------------------------------------------------------

# Kit registers capture pix_out_* from the func model of each corner, clocked
# at the balance point of the views' clock report, once with propagated and
# once with ideal clocks. Each corner is timed in a session of its own.
TEST_TOP_DIR     ?= $(HANDOFF)-test-top
TEST_TOP_CORNERS := SS FF
TEST_TOP_FLOP    := DFFHQNx1_ASAP7_75t_L

handoff-test-top:
	rm -rf $(TEST_TOP_DIR)
	mkdir -p $(TEST_TOP_DIR)/work
	python3 flow/handoff/top.py $(HANDOFF)/netlist/$(TOP).v $(TEST_TOP_DIR)/top.v \
	    --capture 'pix_out_*' --flop $(TEST_TOP_FLOP) --capture-clock capture_clk
	@$(foreach corner,$(TEST_TOP_CORNERS),\
	    $(call handoff_session,test_top_$(corner),flow/handoff/test_top.tcl,\
	        HANDOFF_CORNER=$(corner) CHECK_TOP=$(TEST_TOP_DIR)/top.v CHECK_DIR=$(TEST_TOP_DIR),$(TEST_TOP_DIR)/work);)
	python3 flow/handoff/test_top_summary.py $(TEST_TOP_DIR) $(HANDOFF)/MANIFEST.txt --corners $(TEST_TOP_CORNERS) \
	    --flop $(TEST_TOP_FLOP) | tee $(TEST_TOP_DIR)/figures.txt
ifeq ($(GRADE),)
	$(foreach grade,$(LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) handoff-test-top;)
endif

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------

HANDOFF_FAULTS := $(HANDOFF)-faults

ARC_FAULT           := $(HANDOFF_FAULTS)/arc
SHIFT_ARC_FAULT     := $(HANDOFF_FAULTS)/shift_arc
HANDOFF_CLOCK_FAULT := $(HANDOFF_FAULTS)/clock
PORT_FAULT          := $(HANDOFF_FAULTS)/port
CHAIN_FAULT         := $(HANDOFF_FAULTS)/chain
ARRIVAL_FAULT       := $(HANDOFF_FAULTS)/arrivals
OUTPUT_FAULT        := $(HANDOFF_FAULTS)/outputs
RAIL_POWER_FAULT    := $(HANDOFF_FAULTS)/rail_power

# A scalar output on clk, whose model arc the budget check must catch, and
# the input that only the shift model times
FAULT_ARC_PIN   := pix_out_valid
FAULT_SHIFT_PIN := scan_en

# integrate_model MODE, CORNER, LIBERTY, FOLDER: the integrator's session on
# another model
integrate_model = $(call handoff_session,check_$(1)_$(2),flow/handoff/integrate.tcl,\
                      HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) CHECK_LEF=$(CHECK_LEF) CHECK_LIB=$(3) \
                      CHECK_TOP=$(HANDOFF_FAULTS)/top.v CHECK_DIR=$(4),$(4)/work)

# Each check must reject its broken input, and for the expected reason.
handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/work
	python3 flow/handoff/top.py $(HANDOFF)/netlist/$(TOP).v $(HANDOFF_FAULTS)/top.v
	python3 tests/faults/move_pin.py $(HANDOFF)/lef/$(TOP).lef $(HANDOFF_FAULTS)/moved_pin.lef
	! ( $(call integrate,func,TT,$(HANDOFF_FAULTS)/moved_pin.lef,$(HANDOFF_FAULTS)) )
	grep "is not on the west edge" $(HANDOFF_FAULTS)/pins_TT.txt
	python3 tests/faults/swap_supply.py $(HANDOFF)/netlist/$(TOP).pg.v $(HANDOFF_FAULTS)/swapped_supply.pg.v
	! python3 flow/handoff/supplies.py $(HANDOFF_FAULTS)/swapped_supply.pg.v $(HANDOFF_WORK)/supplies.txt \
	    > $(HANDOFF_FAULTS)/supplies.txt
	grep "has VDD on 'VDD', expected VDD_PIX" $(HANDOFF_FAULTS)/supplies.txt

	mkdir -p $(CHAIN_FAULT)
	python3 tests/faults/cut_scan_chain.py $(HANDOFF)/netlist/$(TOP).pg.v $(CHAIN_FAULT)/cut_chain.pg.v
	! python3 flow/handoff/chains.py $(CHAIN_FAULT)/cut_chain.pg.v $(CHAIN_FAULT)/scan_chains.txt \
	    > $(CHAIN_FAULT)/chains.out
	grep "chain 7 ends after [0-9]* flops at .*, short of scan_out\[7\]" $(CHAIN_FAULT)/chains.out
	test ! -e $(CHAIN_FAULT)/scan_chains.txt

	mkdir -p $(ARRIVAL_FAULT)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).tsv) $(ARRIVAL_FAULT)
	grep -v "^axi_clk" $(HANDOFF_WORK)/clocks_FF.tsv > $(ARRIVAL_FAULT)/clocks_FF.tsv
	! python3 flow/handoff/clock_summary.py $(ARRIVAL_FAULT) $(ARRIVAL_FAULT)/clocks.txt \
	    --corners $(HANDOFF_CORNERS) > $(ARRIVAL_FAULT)/summary.out 2>&1
	grep "clocks_FF.tsv gives no registers or no reference register of axi_clk" $(ARRIVAL_FAULT)/summary.out

	mkdir -p $(OUTPUT_FAULT)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).tsv) $(OUTPUT_FAULT)
	grep -v -P "^output\tpix_out_valid\t" $(HANDOFF_WORK)/clocks_TT.tsv > $(OUTPUT_FAULT)/clocks_TT.tsv
	! python3 flow/handoff/clock_summary.py $(OUTPUT_FAULT) $(OUTPUT_FAULT)/clocks.txt --corners $(HANDOFF_CORNERS) \
	    --outputs $(OUTPUT_FAULT)/clock_to_output.txt > $(OUTPUT_FAULT)/summary.out 2>&1
	grep "corner TT lacks the outputs pix_out_valid$$" $(OUTPUT_FAULT)/summary.out

	python3 tests/faults/drop_obstruction.py $(HANDOFF)/lef/$(TOP).lef $(HANDOFF_FAULTS)/open_m9.lef --layer M9
	! python3 flow/handoff/check_abstract.py $(HANDOFF_FAULTS)/open_m9.lef > $(HANDOFF_FAULTS)/abstract.txt
	grep "Abstract check: M9 is open over (" $(HANDOFF_FAULTS)/abstract.txt
	grep "Abstract check FAILED" $(HANDOFF_FAULTS)/abstract.txt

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
	python3 tests/faults/receiver_supply.py $(HANDOFF)/upf/$(TOP).upf $(HANDOFF_FAULTS)/no_receiver.upf --drop pix_in_valid
	! python3 flow/handoff/check_power_intent.py $(HANDOFF_FAULTS)/no_receiver.upf \
	    $(HANDOFF)/netlist/$(TOP).pg.v > $(HANDOFF_FAULTS)/no_receiver.txt
	grep "input pix_in_valid drives cells on VDD_PIX but has no receiving supply" $(HANDOFF_FAULTS)/no_receiver.txt
	grep "FAILED: inputs without their receiving supply: 1 (" $(HANDOFF_FAULTS)/no_receiver.txt
	python3 tests/faults/receiver_supply.py $(HANDOFF)/upf/$(TOP).upf $(HANDOFF_FAULTS)/other_receiver.upf \
	    --supply PD_TOP.primary
	! python3 flow/handoff/check_power_intent.py $(HANDOFF_FAULTS)/other_receiver.upf \
	    $(HANDOFF)/netlist/$(TOP).pg.v > $(HANDOFF_FAULTS)/other_receiver.txt
	grep "input pix_in_valid is received on VDD (PD_TOP.primary), but it drives cells on VDD_PIX" \
	    $(HANDOFF_FAULTS)/other_receiver.txt
	grep "FAILED: inputs on another receiving supply: 15 (" $(HANDOFF_FAULTS)/other_receiver.txt

	python3 tests/faults/drop_rail_power.py $(HANDOFF_IR) $(RAIL_POWER_FAULT)/ir --net VDD_PIX
	! python3 flow/handoff/ir_report.py $(RAIL_POWER_FAULT)/ir $(RAIL_POWER_FAULT)/reports \
	    > $(RAIL_POWER_FAULT)/report.out 2>&1
	grep "ir report: .*ir.log gives no power for VDD_PIX$$" $(RAIL_POWER_FAULT)/report.out
	test ! -e $(RAIL_POWER_FAULT)/reports/rail_power.txt

	mkdir -p $(ARC_FAULT)/work
	python3 tests/faults/shift_arc.py $(HANDOFF)/lib/$(TOP)_tt.lib $(ARC_FAULT)/shifted_arc.lib \
	    --pin $(FAULT_ARC_PIN) --related-pin clk --shift 10
	@$(call integrate_model,func,TT,$(ARC_FAULT)/shifted_arc.lib,$(ARC_FAULT))
	@$(call routed,func,TT,$(ARC_FAULT))
	! python3 flow/handoff/compare_budgets.py $(ARC_FAULT) --modes func --corners TT --tolerance $(BUDGET_TOLERANCE) \
	    > $(ARC_FAULT)/budgets.out
	grep "func at TT: $(FAULT_ARC_PIN) clock to output, late on clk is" $(ARC_FAULT)/budgets.out
	! grep " ps in the model" $(ARC_FAULT)/budgets.out | grep -v "func at TT: $(FAULT_ARC_PIN) "

	mkdir -p $(SHIFT_ARC_FAULT)/work
	python3 tests/faults/shift_arc.py $(HANDOFF)/lib/$(TOP)_shift_tt.lib $(SHIFT_ARC_FAULT)/shifted_arc.lib \
	    --pin $(FAULT_SHIFT_PIN) --related-pin clk --shift 10
	@$(call integrate_model,shift,TT,$(SHIFT_ARC_FAULT)/shifted_arc.lib,$(SHIFT_ARC_FAULT))
	@$(call routed,shift,TT,$(SHIFT_ARC_FAULT))
	! python3 flow/handoff/compare_budgets.py $(SHIFT_ARC_FAULT) --modes shift --corners TT \
	    --tolerance $(BUDGET_TOLERANCE) > $(SHIFT_ARC_FAULT)/budgets.out
	grep "shift at TT: $(FAULT_SHIFT_PIN) setup on clk is" $(SHIFT_ARC_FAULT)/budgets.out
	! grep " ps in the model" $(SHIFT_ARC_FAULT)/budgets.out | grep -v "shift at TT: $(FAULT_SHIFT_PIN) "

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
	$(foreach grade,$(LAYOUTS),$(MAKE) --no-print-directory GRADE=$(grade) handoff-faults;)
endif
