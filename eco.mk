# ----------------------------------------------------------------------------
# eco.mk
# Release 1.1 as a functional ECO on the released layout
# ----------------------------------------------------------------------------

.PHONY: eco-source eco-synth eco eco-views eco-checks eco-check-domains eco-check-domains-fault \
        eco-check-domains-strict eco-check-final-floorplan eco-check-vt eco-clock-figures eco-verify eco-ir eco-feed-points \
        eco-check-feed-points signoff-eco \
        ci-eco-bench

ECO           := $(BUILD)/eco
ECO_SOURCE    := $(ECO)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch)) $(SOURCE_PATCHES)
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_FINAL     := $(ECO)/final
ECO_CONFIG    := signoff/$(TOP)_eco.toml

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL, testbench and model are copied and patched under build,
# so that the committed ones stay equal to release 1.0.
ECO_APPLIED := $(ECO_SOURCE)/applied

$(STAMPS)/eco_source.sha: FORCE
	$(call content_stamp,eco_source,$(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard model/*) $(ECO_PATCHES))

$(ECO_APPLIED): $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; patch -p1 --forward --batch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	! find $(ECO_SOURCE) -name "*.rej" | grep .
	touch $@

eco-source: $(ECO_APPLIED)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's settings
# ----------------------------------------------------------------------------

ECO_NETLIST := $(ECO)/synth/$(TOP).v

$(STAMPS)/eco_synth.sha: $(ECO_APPLIED) $(MACRO_LIB) FORCE
	$(call content_stamp,eco_synth,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.v)) $(CONSTRAINTS) tools/synth.tcl $(MACRO_LIB))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO)/synth
	$(SYNTHESIZE) $(ECO_SOURCE)/rtl $(ECO)/synth $(MACRO_LIB) > $(ECO)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	cat $(ECO)/synth/results.txt

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# The patch changes the read data registers' cones and adds the counters.
# Every other register must keep its function, which the script checks, and
# only the scan outputs, which the layout stitched, may differ.
ECO_EDITS   := $(ECO)/edits.tsv
ECO_CHANGED := u_registers.axi_rdata*
KIT         := $(FLOW_HOME)/platforms/asap7
KIT_LEFS    := $(addprefix $(KIT)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   asap7sc7p5t_28_R_1x_220121a.lef fakeram7_2048x39.lef)
KIT_LOGIC   := $(addprefix $(KIT)/lib/NLDM/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz)

# The released side is the routed netlist, whose gates are the database's.
$(ECO_EDITS): $(FLOW_RESULTS)/6_final.odb $(ECO_NETLIST) flow/eco/cone_patch.py
	python3 flow/eco/cone_patch.py $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --liberty ,$(KIT_LOGIC)) \
	    --released $(FLOW_RESULTS)/6_final.v --released-def $(FLOW_RESULTS)/6_final.def \
	    --patched $(ECO_NETLIST) --changed '$(ECO_CHANGED)' --inserted 'scan_out*' --edits $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# eco_stage NAME, SCRIPT, INPUT DATABASE, OTHER INPUTS: one layout session on
# the database of the stage before, rerun when the content of its inputs
# changes
define eco_stage
$(STAMPS)/eco_$(1).sha: $(3) $(4) FORCE
	$$(call content_stamp,eco_$(1),$(3) $(4) flow/eco/$(2).tcl $(FLOW_COMMON))

$(ECO)/$(1).odb: $(STAMPS)/eco_$(1).sha
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco/$(2).tcl RUN_LOG_NAME_STEM=eco_$(1) \
	    ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_EDITS=$(ECO_EDITS) ECO_INPUT=$(3) ECO_DIR=$(ECO) \
	    ECO_DB=$$@ > $(ECO)/$(1).log 2>&1 || { tail -20 $(ECO)/$(1).log; exit 1; }
	grep -h "^ECO:" $(ECO)/$(1).log | grep -v " on clknet_" || true
endef

$(eval $(call eco_stage,1_netlist,netlist,$(FLOW_RESULTS)/6_final.odb,$(ECO_EDITS)))
$(eval $(call eco_stage,2_place,place,$(ECO)/1_netlist.odb,flow/domains.tcl flow/legalize.tcl))
$(eval $(call eco_stage,3_route,route,$(ECO)/2_place.odb,))
$(eval $(call eco_stage,4_repair,repair,$(ECO)/3_route.odb,flow/constraints.tcl $(CONSTRAINTS)))
$(eval $(call eco_stage,5_route,route,$(ECO)/4_repair.odb,))
$(eval $(call eco_stage,6_fill,fill,$(ECO)/5_route.odb,flow/domains.tcl))

# The flow's own final steps report, extract and stream the ECO database as
# a variant of the block.
$(ECO_RESULTS)/6_final.odb: $(ECO)/6_fill.odb $(FLOW_RESULTS)/5_route.sdc
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO)/6_fill.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO)/final.log 2>&1 \
	    || { tail -20 $(ECO)/final.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(FLOW) FLOW_VARIANT=eco do-gds > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_FINAL)
	cp $< $@

eco-views: eco
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.v    $(ECO_FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.def  $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(TOP).spef
	cp $(ECO_RESULTS)/6_final.gds  $(ECO_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------

ECO_DB        := $(ECO_RESULTS)/6_final.odb
ECO_FAULTS    := $(ECO)/verify/faults
ECO_SUBMAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

eco-check-domains: eco
	CHECK_DB=$(ECO_DB) $(DOMAIN_CHECK)

eco-check-domains-fault: eco
	@mkdir -p $(ECO_FAULTS)/domains
	CHECK_DB=$(ECO_DB) FAULT_DB=$(ECO_FAULTS)/domains/pixel_clamp.odb \
	    $(LAYOUT_SCRIPT) tests/faults/pixel_clamp.tcl > $(ECO_FAULTS)/domains/move.log 2>&1
	! CHECK_DB=$(ECO_FAULTS)/domains/pixel_clamp.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	    $(DOMAIN_CHECK) > $(ECO_FAULTS)/domains/check.log 2>&1
	grep "is on VDD and reads .* on VDD_PIX" $(ECO_FAULTS)/domains/check.log
	CHECK_DB=$(ECO_DB) FAULT_DB=$(ECO_FAULTS)/domains/split_clamp.odb \
	    $(LAYOUT_SCRIPT) tests/faults/split_clamp.tcl > $(ECO_FAULTS)/domains/split.log 2>&1
	! CHECK_DB=$(ECO_FAULTS)/domains/split_clamp.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	    $(DOMAIN_CHECK) > $(ECO_FAULTS)/domains/split_check.log 2>&1
	grep "^Domain check: split_clamp (AND2.*) .* follows the pixel net" $(ECO_FAULTS)/domains/split_check.log

# The strict rule fails on the known defects of the released layout alone
eco-check-domains-strict: eco
	@test -n "$(CLAMP_DEFECTS)" || { echo "This layout names no known clamp defect"; exit 1; }
	@mkdir -p $(ECO_FAULTS)/domains
	! CHECK_DB=$(ECO_DB) CLAMP_RULE=strict $(LAYOUT_SCRIPT) flow/check_domains.tcl \
	    > $(ECO_FAULTS)/domains/strict.log 2>&1
	$(foreach defect,$(CLAMP_DEFECTS),grep "^Domain check: $(call DEFECT_CELL,$(defect)) .* reads $(call DEFECT_NET,$(defect)) " \
	    $(ECO_FAULTS)/domains/strict.log;)
	grep "^Domain check FAILED: $(words $(CLAMP_DEFECTS)) faults" $(ECO_FAULTS)/domains/strict.log

eco-check-final-floorplan: eco
	CHECK_DB=$(ECO_DB) $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
	@mkdir -p $(ECO_FAULTS)/floorplan
	CHECK_DB=$(ECO_DB) FAULT_DB=$(ECO_FAULTS)/floorplan/long_chain.odb \
	    $(LAYOUT_SCRIPT) tests/faults/join_scan_chains.tcl > $(ECO_FAULTS)/floorplan/join.log 2>&1
	! CHECK_DB=$(ECO_FAULTS)/floorplan/long_chain.odb $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl \
	    > $(ECO_FAULTS)/floorplan/check.log 2>&1
	grep "scan: chain 0 holds [0-9]* flops, over 500" $(ECO_FAULTS)/floorplan/check.log

eco-check-vt: eco-views
	python3 scripts/check_vt_mix.py $(ECO_FINAL)/$(TOP).v $(SLVT_LIMIT)
	python3 tests/faults/slvt_heavy.py $(ECO_FINAL)/$(TOP).v $(ECO_FAULTS)/slvt_heavy.v
	! python3 scripts/check_vt_mix.py $(ECO_FAULTS)/slvt_heavy.v $(SLVT_LIMIT)

eco-clock-figures: eco
	$(ECO_SUBMAKE) clock-figures clock-figures-fault clock-slew clock-slew-fault port-registers port-registers-fault \
	    CLOCK_DB=$(ECO_DB) FIGURES=$(ECO)/figures

# Scan shift and isolation simulations of the routed ECO netlist, and the
# same checks on its broken copies
eco-verify: eco-views eco-source
	$(ECO_SUBMAKE) scan-sim SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_DIR=$(ECO)/verify/scan
	$(ECO_SUBMAKE) xprop-sim XPROP_RTL=$(ECO_SOURCE)/rtl XPROP_NETLIST=$(ECO_FINAL)/$(TOP).v \
	    XPROP_DEF=$(ECO_FINAL)/$(TOP).def XPROP_VIEWS=netlist XPROP_DIR=$(ECO)/verify/xprop
	$(ECO_SUBMAKE) verify-faults-final FINAL_NETLIST=$(ECO_FINAL)/$(TOP).v FINAL_DEF=$(ECO_FINAL)/$(TOP).def \
	    FINAL_VERIFY=$(ECO)/verify

eco-ir: eco
	@mkdir -p $(ECO)/ir
	$(FLOW) run RUN_SCRIPT=flow/ir_drop.tcl IR_DB=$(ECO_DB) IR_DIR=$(ECO)/ir > $(ECO)/ir/ir.log
	cat $(ECO)/ir/summary.txt

$(ECO)/ir/summary.txt: $(ECO_DB)
	$(ECO_SUBMAKE) eco-ir

# The ECO layout's feed points, held to its own drop run
ECO_FEED = FEED_CONFIG=$(ECO_CONFIG) FEED_IR=$(ECO)/ir FEED_FAULTS=$(ECO_FAULTS)/feed_points

eco-feed-points: eco
	$(ECO_SUBMAKE) feed-points $(ECO_FEED)

eco-check-feed-points: eco
	$(ECO_SUBMAKE) check-feed-points check-feed-points-fault $(ECO_FEED)

eco-checks: eco-check-domains eco-check-domains-fault eco-check-domains-strict eco-check-final-floorplan eco-check-vt \
            eco-clock-figures eco-verify eco-check-feed-points

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------

signoff-eco: eco-views eco-source
	$(ECO_SUBMAKE) eco-checks
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco
	$(ECO_SUBMAKE) timing-excerpts TIMING_REPORTS=$(BUILD)/signoff/$(TOP)_eco/timing FIGURES=$(ECO)/figures

# The testbench, coverage and mutants of the patched RTL
ci-eco-bench: eco-source lib
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco-bench
