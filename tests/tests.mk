# ----------------------------------------------------------------------------
# tests.mk
# Netlist checks: equivalence, scan shift and isolation
# ----------------------------------------------------------------------------

.PHONY: equiv scan-sim xprop-sim scan-sim-final xprop-sim-final verify-faults verify-faults-final

VERIFY := $(BUILD)/verify
FAULTS := $(VERIFY)/faults

# elapsed STEP, START: wall time since START, an EPOCHREALTIME value
elapsed = awk -v label="$(1)" -v start=$(2) -v end=$$EPOCHREALTIME 'BEGIN { printf "%s: %.1f s\n", label, end - start }'

KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                       AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
OWN_CELL_MODELS := tests/sequential_cells.sv sim/ICGx1_ASAP7_75t_L.v sim/clock_gate_cells.v sim/fakeram7_2048x39.v

# cell_flavours NETLIST, OUTPUT: LVT and SLVT wrappers of the kit's RVT models
cell_flavours = python3 tests/cases/cell_flavours.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
                $(addprefix --own ,$(filter-out %fakeram7_2048x39.v,$(OWN_CELL_MODELS))) --output $(2) $(1)

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------

PLACED_NETLIST    := $(VERIFY)/placed/binned_demosaic.v
PLACED_FUNCTIONAL := $(VERIFY)/placed/functional.v

$(PLACED_NETLIST) $(PLACED_FUNCTIONAL) &: $(FLOW_RESULTS)/3_place.odb tests/cases/placed_netlist.tcl
	@mkdir -p $(VERIFY)/placed
	PLACED_DB=$< NETLIST_DIR=$(VERIFY)/placed $(LAYOUT_SCRIPT) tests/cases/placed_netlist.tcl \
	    > $(VERIFY)/placed/netlist.log 2>&1 || { tail -20 $(VERIFY)/placed/netlist.log; exit 1; }
	tail -1 $(VERIFY)/placed/netlist.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

EQUIV_RTL     ?= $(RTL_DIR)
EQUIV_NETLIST ?= $(PLACED_FUNCTIONAL)
EQUIV_DIR     ?= $(VERIFY)/equiv

equiv: $(EQUIV_NETLIST) $(MACRO_LIB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_stages,$(EQUIV_RTL),$(EQUIV_DIR)/synthesis,$(EQUIV_DIR)/in/stages) \
	    > $(EQUIV_DIR)/stages.log 2>&1 || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }
	$(call equivalence_reference,$(EQUIV_RTL),$(EQUIV_DIR)/in/reference.v) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(call check_equivalence,$(EQUIV_DIR))

# ----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST  ?= $(PLACED_NETLIST)
SCAN_DIR      ?= $(VERIFY)/scan
SCAN_PLUSARGS ?=

scan-sim: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 tests/cases/chain_groups.py $(SCAN_NETLIST) $(SCAN_DIR)/chain_groups.svh
	$(call cell_flavours,$(SCAN_NETLIST),$(SCAN_DIR)/flavours.v)
	status=0; start=$$EPOCHREALTIME; $(call simulate_netlist,scan_shift_tb,$(SCAN_DIR),\
	    $(KIT_CELL_MODELS) $(SCAN_DIR)/flavours.v $(OWN_CELL_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	    $(SCAN_PLUSARGS),$(SCAN_DIR)/sim.log) || status=$$?; \
	$(call elapsed,scan shift simulation,$$start); \
	sed -n '/^chain/,$$p' $(SCAN_DIR)/sim.log; \
	[ $$status -eq 0 ] && grep -Eq "^scan shift: all [0-9]+ chains pass" $(SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Unknown values after resets and around pixel power-down
# ----------------------------------------------------------------------------

XPROP_RTL      ?= $(RTL_DIR)
XPROP_NETLIST  ?= $(NETLIST)
XPROP_DEF      ?=
XPROP_VIEWS    ?= rtl netlist
XPROP_DIR      ?= $(VERIFY)/xprop
XPROP_MODEL    ?= model/binned_demosaic_model.sv
XPROP_BENCH    := $(XPROP_MODEL) tests/isolation_tb.sv
XPROP_PLUSARGS ?=

# The RTL view takes its pixel flops from the equivalence reference, the
# netlist view from the cell names, or from the DEF's groups where one is
# given. Every view runs before the verdict.
xprop-sim: $(RTL_READY) $(XPROP_RTL)/output_stage.v $(XPROP_NETLIST) $(XPROP_DEF) $(MACRO_LIB)
	rm -rf $(XPROP_DIR)
	mkdir -p $(addprefix $(XPROP_DIR)/,$(XPROP_VIEWS))
ifneq ($(filter rtl,$(XPROP_VIEWS)),)
	$(call equivalence_reference,$(XPROP_RTL),$(XPROP_DIR)/rtl/reference.v) \
	    > $(XPROP_DIR)/rtl/reference.log 2>&1 || { tail -20 $(XPROP_DIR)/rtl/reference.log; exit 1; }
	python3 tests/cases/power_domain.py --reference $(XPROP_DIR)/rtl/reference.v --output-stage $(XPROP_RTL)/output_stage.v \
	    $(XPROP_DIR)/rtl/power_domain.svh
endif
ifneq ($(filter netlist,$(XPROP_VIEWS)),)
	python3 tests/cases/power_domain.py --netlist $(XPROP_NETLIST) $(if $(XPROP_DEF),--def $(XPROP_DEF)) \
	    --simulated $(XPROP_DIR)/netlist/binned_demosaic.v $(XPROP_DIR)/netlist/power_domain.svh
	$(call cell_flavours,$(XPROP_NETLIST),$(XPROP_DIR)/netlist/flavours.v)
endif
	status=0; \
	for view in $(XPROP_VIEWS); do \
	    start=$$EPOCHREALTIME; \
	    case $$view in \
	    rtl) $(call simulate,isolation_tb,$(XPROP_DIR)/rtl,\
	             $(sort $(wildcard $(XPROP_RTL)/*.v)) $(filter sim/%,$(OWN_CELL_MODELS)) $(XPROP_BENCH) $(XPROP_PLUSARGS),\
	             $(XPROP_DIR)/rtl/sim.log) || status=1;; \
	    netlist) $(call simulate_netlist,isolation_tb,$(XPROP_DIR)/netlist,\
	                 $(KIT_CELL_MODELS) $(XPROP_DIR)/netlist/flavours.v $(OWN_CELL_MODELS) \
	                 $(XPROP_DIR)/netlist/binned_demosaic.v $(XPROP_BENCH) $(XPROP_PLUSARGS),\
	                 $(XPROP_DIR)/netlist/sim.log) || status=1;; \
	    *) echo "xprop-sim: no view $$view" > $(XPROP_DIR)/$$view/sim.log; status=1;; \
	    esac; \
	    $(call elapsed,isolation simulation of the $$view view,$$start); \
	done; \
	for view in $(XPROP_VIEWS); do \
	    echo "== $$view"; { grep -h "^ERROR" $(XPROP_DIR)/$$view/sim.log || true; } | head -8; \
	    grep -h "^isolation" $(XPROP_DIR)/$$view/sim.log; \
	    grep -q "^isolation: pass" $(XPROP_DIR)/$$view/sim.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# The same on the routed netlist
# ----------------------------------------------------------------------------

FINAL_NETLIST ?= $(FINAL)/$(TOP).v
FINAL_DEF     ?= $(FINAL)/$(TOP).def
FINAL_VERIFY  ?= $(VERIFY)/final
SUBMAKE       := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

scan-sim-final: $(FINAL_NETLIST)
	$(SUBMAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(FINAL_VERIFY)/scan

xprop-sim-final: $(FINAL_NETLIST) $(FINAL_DEF)
	$(SUBMAKE) xprop-sim \
	    XPROP_NETLIST=$(FINAL_NETLIST) XPROP_DEF=$(FINAL_DEF) XPROP_VIEWS=netlist XPROP_DIR=$(FINAL_VERIFY)/xprop

# ----------------------------------------------------------------------------
# Deliberately broken inputs
# ----------------------------------------------------------------------------

$(FAULTS)/flipped_gate.v: $(PLACED_FUNCTIONAL) tests/faults/flip_gate.py
	python3 tests/faults/flip_gate.py $< $@

$(FAULTS)/cut_chain.v: $(PLACED_NETLIST) tests/faults/cut_scan_chain.py
	python3 tests/faults/cut_scan_chain.py $< $@

$(FAULTS)/unclamped/output_stage.v: $(wildcard $(RTL_DIR)/*.v) tests/faults/remove_clamp.py
	python3 tests/faults/remove_clamp.py $(RTL_DIR) $(FAULTS)/unclamped

$(FAULTS)/late_close/output_stage.v: $(wildcard $(RTL_DIR)/*.v) tests/faults/move_clamp_edge.py
	python3 tests/faults/move_clamp_edge.py $(RTL_DIR) $(FAULTS)/late_close --edge close

$(FAULTS)/early_open/output_stage.v: $(wildcard $(RTL_DIR)/*.v) tests/faults/move_clamp_edge.py
	python3 tests/faults/move_clamp_edge.py $(RTL_DIR) $(FAULTS)/early_open --edge open

$(FAULTS)/stuck_bit.v: $(NETLIST) tests/faults/stuck_pixel_bit.py
	python3 tests/faults/stuck_pixel_bit.py $< $@

$(FINAL_VERIFY)/faults/cut_chain.v: $(FINAL_NETLIST) tests/faults/cut_scan_chain.py
	python3 tests/faults/cut_scan_chain.py $< $@

$(FINAL_VERIFY)/faults/stuck_bit.v: $(FINAL_NETLIST) tests/faults/stuck_pixel_bit.py
	python3 tests/faults/stuck_pixel_bit.py $< $@

# Each check must reject its broken input, and for the expected reason.
verify-faults: $(FAULTS)/flipped_gate.v $(FAULTS)/cut_chain.v $(FAULTS)/unclamped/output_stage.v $(FAULTS)/stuck_bit.v \
               $(FAULTS)/late_close/output_stage.v $(FAULTS)/early_open/output_stage.v
	! $(SUBMAKE) equiv EQUIV_NETLIST=$(FAULTS)/flipped_gate.v EQUIV_DIR=$(FAULTS)/equiv
	$(call EQUIV_REJECTED,$(FAULTS)/equiv)
	! $(SUBMAKE) scan-sim SCAN_NETLIST=$(FAULTS)/cut_chain.v SCAN_DIR=$(FAULTS)/scan
	grep -Eq "scan shift: 1 of [0-9]+ chains failed" $(FAULTS)/scan/sim.log
	! $(SUBMAKE) scan-sim SCAN_PLUSARGS=+strobe_after_scan_en SCAN_DIR=$(FAULTS)/strobe
	grep -q "scan shift: scan_out strobed .* after scan_en changed" $(FAULTS)/strobe/sim.log
	! $(SUBMAKE) xprop-sim XPROP_RTL=$(FAULTS)/unclamped XPROP_DIR=$(FAULTS)/xprop
	grep -q "always-on signals unknown during isolation" $(FAULTS)/xprop/rtl/sim.log
	! $(SUBMAKE) xprop-sim XPROP_RTL=$(FAULTS)/late_close XPROP_VIEWS=rtl XPROP_DIR=$(FAULTS)/late_close_xprop
	grep -q "isolation alone: pixel scan outputs fell to 0 in cycle [0-9]*, pwr_iso_en rose in cycle [0-9]*, expected cycle" \
	    $(FAULTS)/late_close_xprop/rtl/sim.log
	! $(SUBMAKE) xprop-sim XPROP_RTL=$(FAULTS)/early_open XPROP_VIEWS=rtl XPROP_DIR=$(FAULTS)/early_open_xprop
	grep -q "isolation alone: clamps opened at the 12th clk edge that sampled pwr_iso_en low, expected at the 13th" \
	    $(FAULTS)/early_open_xprop/rtl/sim.log
	grep -q "isolation with pixel reset: clamps opened at the 5th clk edge that sampled pwr_pix_rst_n high, expected at the 6th" \
	    $(FAULTS)/early_open_xprop/rtl/sim.log
	! $(SUBMAKE) xprop-sim XPROP_NETLIST=$(FAULTS)/stuck_bit.v XPROP_VIEWS=netlist XPROP_DIR=$(FAULTS)/stuck
	grep -Eq "^isolation: [0-9]+ pixels compared .*, [1-9][0-9]* mismatches" $(FAULTS)/stuck/netlist/sim.log
	@echo "verify-faults: every check rejected its broken input"

# The scan and isolation checks of the routed netlist, on its broken copies
verify-faults-final: $(FINAL_VERIFY)/faults/cut_chain.v $(FINAL_VERIFY)/faults/stuck_bit.v $(FINAL_DEF)
	! $(SUBMAKE) scan-sim SCAN_NETLIST=$(FINAL_VERIFY)/faults/cut_chain.v SCAN_DIR=$(FINAL_VERIFY)/faults/scan
	grep -Eq "scan shift: 1 of [0-9]+ chains failed" $(FINAL_VERIFY)/faults/scan/sim.log
	! $(SUBMAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_PLUSARGS=+strobe_after_scan_en \
	    SCAN_DIR=$(FINAL_VERIFY)/faults/strobe
	grep -q "scan shift: scan_out strobed .* after scan_en changed" $(FINAL_VERIFY)/faults/strobe/sim.log
	! $(SUBMAKE) xprop-sim XPROP_NETLIST=$(FINAL_VERIFY)/faults/stuck_bit.v XPROP_DEF=$(FINAL_DEF) \
	    XPROP_VIEWS=netlist XPROP_DIR=$(FINAL_VERIFY)/faults/stuck
	grep -Eq "^isolation: [0-9]+ pixels compared .*, [1-9][0-9]* mismatches" $(FINAL_VERIFY)/faults/stuck/netlist/sim.log

# The bench expects each clamp edge one cycle later than the design gives it.
	! $(SUBMAKE) xprop-sim XPROP_NETLIST=$(FINAL_NETLIST) XPROP_DEF=$(FINAL_DEF) XPROP_VIEWS=netlist \
	    XPROP_PLUSARGS=+clamp_close_offset=1 XPROP_DIR=$(FINAL_VERIFY)/faults/close
	grep -q "isolation alone: pixel scan outputs fell to 0 in cycle [0-9]*, pwr_iso_en rose in cycle [0-9]*, expected cycle" \
	    $(FINAL_VERIFY)/faults/close/netlist/sim.log
	! $(SUBMAKE) xprop-sim XPROP_NETLIST=$(FINAL_NETLIST) XPROP_DEF=$(FINAL_DEF) XPROP_VIEWS=netlist \
	    XPROP_PLUSARGS=+clamp_open_offset=1 XPROP_DIR=$(FINAL_VERIFY)/faults/open
	grep -q "isolation alone: clamps opened at the 13th clk edge that sampled pwr_iso_en low, expected at the 14th" \
	    $(FINAL_VERIFY)/faults/open/netlist/sim.log
	grep -q "isolation with pixel reset: clamps opened at the 6th clk edge that sampled pwr_pix_rst_n high, expected at the 7th" \
	    $(FINAL_VERIFY)/faults/open/netlist/sim.log
	@echo "verify-faults-final: every check rejected its broken input"
