# ----------------------------------------------------------------------------
# Makefile
# Build of the binned demosaic block
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

TOP     := binned_demosaic

# Releases 1.0 and 1.1 run the core clock at 889 ps. A fresh layout of the
# release 1.1 function (make g1250-TARGET for the 1.25 GHz grade, make
# g1125-TARGET for release 1.3, grade.mk) sets GRADE: its settings in
# flow/grade_GRADE.mk, its own build folder, and the patched RTL, which the
# ECO's patches make in a copy under that folder. The five-tap derivative
# (make t5-TARGET, derivative.mk) is such a layout whose settings add patches
# of its own (SOURCE_PATCHES).
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
BUILD     := build/grade_$(GRADE)
RTL_DIR   := $(BUILD)/eco/src/rtl
RTL_READY := $(BUILD)/eco/src/applied
else
CORE_PERIOD_PS := 889
BUILD     := build
RTL_DIR   ?= rtl
RTL_READY :=
# Releases 1.0 and 1.1 keep the clamp rule that they were signed off with,
# and their one always-on inverter behind a pixel output is named as their
# known defect (flow/check_domains.tcl). Every other layout takes the strict
# rule.
CLAMP_RULE    := released
CLAMP_DEFECTS := _7881_:_4568_
endif
# The constraints read the core period from here (constraints/period.sdc).
export CORE_PERIOD_PS

STAMPS  := $(BUILD)/stamps

.PHONY: all lib synth floorplan place cts grt route final gds views ir picture check-domains timing \
        ci-flow check-floorplan check-floorplan-fault check-final-floorplan check-domains-fault \
        check-domains-strict check-clamp-cells check-clamp-cells-fault FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so a touched but unchanged file rebuilds nothing.
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha
	@rm -f $(STAMPS)/$(1).new
endef

# ----------------------------------------------------------------------------
# Macro view
# ----------------------------------------------------------------------------

KIT_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
MACRO_LIB     := $(BUILD)/lib/fakeram7_2048x39.lib

lib: $(MACRO_LIB)

$(STAMPS)/lib.sha: FORCE
	$(call content_stamp,lib,flow/macro_liberty.tcl $(KIT_MACRO_LIB))

$(MACRO_LIB): $(STAMPS)/lib.sha
	tclsh flow/macro_liberty.tcl $(KIT_MACRO_LIB) $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

NETLIST      := $(BUILD)/synth/$(TOP).v
CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
# A layout that keeps its clamps in synthesis (KEEP_CLAMP_NETS) takes its
# settings file into the synthesis inputs, where the setting is read. A
# layout may also map its logic for a shorter clock than it runs at
# (SYNTH_PERIOD_PS), which the same settings file gives.
SYNTH_INPUTS  = $(sort $(wildcard $(RTL_DIR)/*.v)) $(CONSTRAINTS) tools/synth.tcl $(MACRO_LIB) \
                $(if $(KEEP_CLAMP_NETS),flow/grade_$(GRADE).mk)

synth: $(NETLIST)

$(STAMPS)/synth.sha: $(MACRO_LIB) $(RTL_READY) FORCE
	$(call content_stamp,synth,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth
	CORE_PERIOD_PS=$(or $(SYNTH_PERIOD_PS),$(CORE_PERIOD_PS)) \
	    $(SYNTHESIZE) $(RTL_DIR) $(BUILD)/synth $(MACRO_LIB) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/results.txt

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) BLOCK_BUILD=$(BUILD) $(FLOW_TOOL_VARS)
FLOW_COMMON  := flow/config.mk tools/tools.mk $(if $(GRADE),flow/grade_$(GRADE).mk)

# flow_stage RESULT, INPUTS, FLOW TARGETS: the stage reruns when the content
# of its inputs, the earlier stage's database among them, changes.
define flow_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$(1),$(2) $(FLOW_COMMON))

$(FLOW_RESULTS)/$(1).odb: $(STAMPS)/$(1).sha
	$(FLOW) $(3)
endef

$(eval $(call flow_stage,1_synth,\
    $(NETLIST) $(CONSTRAINTS),\
    do-yosys do-1_synth))

$(eval $(call flow_stage,2_1_floorplan,\
    $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/post_floorplan.tcl \
    flow/scan_swap.tcl flow/pixel_region.tcl flow/pins.tcl,\
    do-2_1_floorplan))

$(eval $(call flow_stage,2_2_floorplan_macro,\
    $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl,\
    do-2_2_floorplan_macro))

$(eval $(call flow_stage,2_3_floorplan_tapcell,\
    $(FLOW_RESULTS)/2_2_floorplan_macro.odb flow/taps.tcl flow/domains.tcl,\
    do-2_3_floorplan_tapcell))

$(eval $(call flow_stage,2_floorplan,\
    $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/pdn_seam.tcl flow/domains.tcl,\
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))

$(eval $(call flow_stage,3_1_place_gp_skip_io,\
    $(FLOW_RESULTS)/2_floorplan.odb,\
    do-3_1_place_gp_skip_io))

$(eval $(call flow_stage,3_2_place_iop,\
    $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb,\
    do-3_2_place_iop))

$(eval $(call flow_stage,3_3_place_gp,\
    $(FLOW_RESULTS)/3_2_place_iop.odb flow/place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
    $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl),\
    do-3_3_place_gp))

$(eval $(call flow_stage,3_4_place_resized,\
    $(FLOW_RESULTS)/3_3_place_gp.odb,\
    do-3_4_place_resized))

$(eval $(call flow_stage,3_place,\
    $(FLOW_RESULTS)/3_4_place_resized.odb flow/pixel_cells.tcl flow/channels.tcl flow/domains.tcl,\
    do-3_5_place_dp do-3_place do-3_place.sdc))

CLOCK_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/macro_clocks.tcl flow/legalize.tcl \
                 flow/repair_options.tcl \
                 flow/scan_order.tcl flow/clamps.tcl \
                 flow/domains.tcl flow/constraints.tcl flow/ports.tcl
ROUTE_SCRIPTS := flow/pre_global_route.tcl flow/post_global_route.tcl flow/legalize.tcl flow/domains.tcl flow/clamps.tcl \
                 flow/repair_options.tcl \
                 flow/constraints.tcl flow/ports.tcl

$(eval $(call flow_stage,4_cts,\
    $(FLOW_RESULTS)/3_place.odb $(CLOCK_SCRIPTS) $(CONSTRAINTS),\
    do-4_1_cts do-4_cts))

$(eval $(call flow_stage,5_1_grt,\
    $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS),\
    do-5_1_grt))

$(eval $(call flow_stage,5_2_route,\
    $(FLOW_RESULTS)/5_1_grt.odb flow/constraints.tcl flow/route_repair.tcl flow/legalize.tcl flow/domains.tcl \
    flow/repair_options.tcl \
    flow/clamps.tcl,\
    do-5_2_route))

$(eval $(call flow_stage,5_route,\
    $(FLOW_RESULTS)/5_2_route.odb,\
    do-5_3_fillcell do-5_route do-5_route.sdc))

# A metal-only fix (METAL_ECO_BASE set) makes its final database from the
# routed database of another layout instead (metal_eco.mk).
ifeq ($(METAL_ECO_BASE),)
$(eval $(call flow_stage,6_final,\
    $(FLOW_RESULTS)/5_route.odb flow/pre_final_report.tcl flow/domains.tcl flow/constraints.tcl,\
    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
endif

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb
cts:       $(FLOW_RESULTS)/4_cts.odb
grt:       $(FLOW_RESULTS)/5_1_grt.odb
route:     $(FLOW_RESULTS)/5_route.odb
final:     $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

FINAL     := $(BUILD)/final
FINAL_GDS := $(FINAL)/$(TOP).gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW) do-gds

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(FINAL)
	cp $< $@

gds: $(FINAL_GDS)

# The netlist, DEF and SPEF of the final step, and the layout constraints
views: final
	@mkdir -p $(FINAL)
	cp $(FLOW_RESULTS)/6_final.v    $(FINAL)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.def  $(FINAL)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL)/$(TOP).spef
	cp constraints/*.sdc $(FINAL)/

# Every cell on the supply of its region and of the logic around it
DOMAIN_CHECK = CLAMP_RULE=$(CLAMP_RULE) CLAMP_DEFECTS="$(CLAMP_DEFECTS)" USED_SPARES="$(USED_SPARES)" \
               $(LAYOUT_SCRIPT) flow/check_domains.tcl

check-domains: final
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(DOMAIN_CHECK)

# The same check must fail on a copy with one clamp on the pixel rail and on
# one with the valid clamp split ahead of the clamp enable
DOMAIN_FAULTS := $(BUILD)/verify/faults/domains

check-domains-fault: final
	@mkdir -p $(DOMAIN_FAULTS)
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb FAULT_DB=$(DOMAIN_FAULTS)/pixel_clamp.odb \
	    $(LAYOUT_SCRIPT) tests/faults/pixel_clamp.tcl > $(DOMAIN_FAULTS)/move.log 2>&1
	! CHECK_DB=$(DOMAIN_FAULTS)/pixel_clamp.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	    $(DOMAIN_CHECK) > $(DOMAIN_FAULTS)/check.log 2>&1
	grep "is on VDD and reads .* on VDD_PIX" $(DOMAIN_FAULTS)/check.log
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb FAULT_DB=$(DOMAIN_FAULTS)/split_clamp.odb \
	    $(LAYOUT_SCRIPT) tests/faults/split_clamp.tcl > $(DOMAIN_FAULTS)/split.log 2>&1
	! CHECK_DB=$(DOMAIN_FAULTS)/split_clamp.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	    $(DOMAIN_CHECK) > $(DOMAIN_FAULTS)/split_check.log 2>&1
	grep "^Domain check: split_clamp (AND2.*) .* follows the pixel net" $(DOMAIN_FAULTS)/split_check.log

# A layout with known clamp defects must fail the strict rule on exactly
# those cells.
DEFECT_CELL = $(word 1,$(subst :, ,$(1)))
DEFECT_NET  = $(word 2,$(subst :, ,$(1)))

check-domains-strict: final
	@test -n "$(CLAMP_DEFECTS)" || { echo "This layout names no known clamp defect"; exit 1; }
	@mkdir -p $(DOMAIN_FAULTS)
	! CHECK_DB=$(FLOW_RESULTS)/6_final.odb CLAMP_RULE=strict USED_SPARES="$(USED_SPARES)" \
	    $(LAYOUT_SCRIPT) flow/check_domains.tcl > $(DOMAIN_FAULTS)/strict.log 2>&1
	$(foreach defect,$(CLAMP_DEFECTS),grep "^Domain check: $(call DEFECT_CELL,$(defect)) .* reads $(call DEFECT_NET,$(defect)) " \
	    $(DOMAIN_FAULTS)/strict.log;)
	grep "^Domain check FAILED: $(words $(CLAMP_DEFECTS)) faults" $(DOMAIN_FAULTS)/strict.log

# Every always-on reader of the pixel domain in the synthesized netlist is an
# AND clamp with an input held low while pwr_iso_en is high. A layout that
# keeps its clamps in synthesis (KEEP_CLAMP_NETS = 1) runs it, and a copy of
# its netlist with one clamp read through an inverter must fail.
CLAMP_LIBS    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) $(MACRO_LIB)
CLAMP_FAULTS := $(BUILD)/verify/faults/clamps

check-clamp-cells: $(NETLIST)
	python3 scripts/check_clamp_cells.py $(NETLIST) $(CLAMP_LIBS)

check-clamp-cells-fault: $(NETLIST)
	@mkdir -p $(CLAMP_FAULTS)
	python3 tests/faults/clamp_inverter.py $(NETLIST) $(CLAMP_FAULTS)/clamp_inverter.v
	! python3 scripts/check_clamp_cells.py $(CLAMP_FAULTS)/clamp_inverter.v $(CLAMP_LIBS) \
	    > $(CLAMP_FAULTS)/check.log 2>&1
	grep "^Clamp cells: clamp_fault_inverter (INV.*) reads .* no AND cell" $(CLAMP_FAULTS)/check.log

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

IR_DB ?= $(FLOW_RESULTS)/6_final.odb

ir: final
	@mkdir -p $(BUILD)/ir
	$(FLOW) run RUN_SCRIPT=flow/ir_drop.tcl IR_DB=$(IR_DB) IR_DIR=$(BUILD)/ir > $(BUILD)/ir/ir.log
	cat $(BUILD)/ir/summary.txt

# The sign-off configuration's feed points are the drop run's list for the
# same layout (flow/bumps.tcl). feed-points writes them into the
# configuration, and check-feed-points fails on any difference.
FEED_CONFIG ?= $(SIGNOFF_CONFIG)
FEED_IR     ?= $(BUILD)/ir
FEED_FAULTS := $(BUILD)/verify/faults/feed_points

.PHONY: feed-points check-feed-points check-feed-points-fault

feed-points: $(FEED_IR)/summary.txt
	python3 scripts/feed_points.py write $(FEED_CONFIG) $(FEED_IR)/power_sources.toml

check-feed-points: $(FEED_IR)/summary.txt
	python3 scripts/feed_points.py check $(FEED_CONFIG) $(FEED_IR)/power_sources.toml

# A copy of the configuration with one pixel feed point moved 4 um along its
# strap must fail
check-feed-points-fault: $(FEED_IR)/summary.txt
	@mkdir -p $(FEED_FAULTS)
	python3 tests/faults/move_feed_point.py $(FEED_CONFIG) $(FEED_FAULTS)/moved_point.toml \
	    --net VDD_PIX --index 8 --shift 4.0
	! python3 scripts/feed_points.py check $(FEED_FAULTS)/moved_point.toml $(FEED_IR)/power_sources.toml \
	    > $(FEED_FAULTS)/check.log
	grep "^Feed points: VDD_PIX point 8 at .* differs from the drop run's" $(FEED_FAULTS)/check.log
	grep "^Feed points FAILED: 1 differences" $(FEED_FAULTS)/check.log


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
MODES    := func iso shift

check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	CHECK_DB=$(CHECK_DB) $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

timing: place
	@mkdir -p $(FLOW_WORK)/timing
	for mode in $(MODES); do \
	    $(FLOW) run RUN_SCRIPT=flow/report_timing.tcl CHECK_MODE=$$mode CHECK_DB=$(CHECK_DB) \
	        REPORT=$(FLOW_WORK)/timing/$$mode.txt > /dev/null; \
	done
	cat $(foreach mode,$(MODES),$(FLOW_WORK)/timing/$(mode).txt)

# The same check on a database whose first two chains are joined must fail
FLOORPLAN_FAULTS := $(BUILD)/verify/faults/floorplan

check-floorplan-fault: place
	@mkdir -p $(FLOORPLAN_FAULTS)
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb FAULT_DB=$(FLOORPLAN_FAULTS)/long_chain.odb \
	    $(LAYOUT_SCRIPT) tests/faults/join_scan_chains.tcl > $(FLOORPLAN_FAULTS)/join.log 2>&1
	! CHECK_DB=$(FLOORPLAN_FAULTS)/long_chain.odb $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_FAULTS)/check.log 2>&1
	grep "scan: chain 0 holds [0-9]* flops, over 500" $(FLOORPLAN_FAULTS)/check.log

# Chains and domains of the routed design, after the chains were reordered
check-final-floorplan: final
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb USED_SPARES="$(USED_SPARES)" $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

ci-flow: place
	for mode in $(MODES); do \
	    $(FLOW) run RUN_SCRIPT=flow/check_placed.tcl CHECK_MODE=$$mode CHECK_DB=$(CHECK_DB); \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fault

FORCE:

# ----------------------------------------------------------------------------
# Netlist checks and CI
# ----------------------------------------------------------------------------

include tools/equivalence.mk
include tests/tests.mk
include tests/release15_bench.mk
include ci.mk
include eco.mk
include figures.mk
include picture.mk
include handoff.mk
include grade.mk
include spares.mk
include plan.mk
include derivative.mk
include release15.mk
include layout_records.mk
include mutants.mk
