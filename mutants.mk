# ----------------------------------------------------------------------------
# mutants.mk
# Surviving mutants of the derivative and their checks
# ----------------------------------------------------------------------------

# The mutants come from the table of the layout's grade, so these targets
# serve the derivative alone (make t5-mutant-checks).

.PHONY: mutant-copies-fault mutant-ports mutant-ports-fault mutant-bench mutant-m1-bound mutant-m1-bound-fault \
        mutant-m3-proof mutant-m3-proof-fault mutant-m4-proof mutant-m4-proof-fault mutant-checks

MUTANTS      := $(BUILD)/mutants
MUTANT_TABLE := tests/mutants/$(GRADE)_mutants.toml
SURVIVORS    := M1 M2 M3 M4
DESIGN_JSON  := designs/$(TOP)_$(GRADE).json

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

# MUTANT/rtl keeps the module names, for the bench. MUTANT/renamed appends
# _mutant to them, so that a property check can read it beside the RTL.
$(MUTANTS)/%/rtl/applied: $(RTL_READY) $(MUTANT_TABLE) scripts/apply_mutant.py
	python3 scripts/apply_mutant.py --table $(MUTANT_TABLE) --mutant $* $(RTL_DIR) $(MUTANTS)/$*/rtl
	touch $@

$(MUTANTS)/%/renamed/applied: $(RTL_READY) $(MUTANT_TABLE) scripts/apply_mutant.py
	python3 scripts/apply_mutant.py --table $(MUTANT_TABLE) --mutant $* --suffix _mutant $(RTL_DIR) \
	    $(MUTANTS)/$*/renamed
	touch $@

# A table whose line no longer reads as the RTL does must stop the copy
mutant-copies-fault: $(RTL_READY)
	@mkdir -p $(MUTANTS)/faults
	sed 's/^expect = "if (chip_enable & write_enable) begin"/expect = "if (chip_enable) begin"/' $(MUTANT_TABLE) \
	    > $(MUTANTS)/faults/stale_table.toml
	! python3 scripts/apply_mutant.py --table $(MUTANTS)/faults/stale_table.toml --mutant M1 $(RTL_DIR) \
	    $(MUTANTS)/faults/stale > $(MUTANTS)/faults/stale.log 2>&1
	grep "line_memory.v:42 reads 'if (chip_enable & write_enable) begin', not 'if (chip_enable) begin'" \
	    $(MUTANTS)/faults/stale.log
	test ! -e $(MUTANTS)/faults/stale

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# Every run of the derivative's bench, as its design description lists them
BENCH_RUNS := $(MUTANTS)/runs.txt

$(BENCH_RUNS): $(DESIGN_JSON)
	@mkdir -p $(MUTANTS)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

BENCH_MODELS := sim/fakeram7_2048x39.v sim/ICGx1_ASAP7_75t_L.v
BENCH_FILES   = $(ECO_SOURCE)/model/$(TOP)_model.sv $(ECO_SOURCE)/tb/$(TOP)_tb.sv

# bench_runs RTL, EXTRA FILES, FOLDER: every run of the bench, one log and
# exit status each, numbered as the runs are listed
bench_runs = echo "bench runs of $(1) with $(2)" && rm -rf $(3) && mkdir -p $(3) && index=0 && \
             while IFS= read -r run; do \
                 index=$$((index + 1)); status=0; \
                 $(call simulate,$(TOP)_tb,$(ECO_SOURCE)/tb,$(sort $(wildcard $(1)/*.v)) $(BENCH_MODELS) \
                     $(BENCH_FILES) $(2) $$run,$(3)/$$index.log) || status=$$?; \
                 echo $$status > $(3)/$$index.status; \
             done < $(BENCH_RUNS)

# ----------------------------------------------------------------------------
# Port monitor
# ----------------------------------------------------------------------------

# Each survivor must leave every output port, scan and AXI outputs included,
# as the unmutated RTL drives it at every rising clk edge of every run, and
# pass the bench.
PORT_RUNS := $(MUTANTS)/ports

mutant-ports: $(RTL_READY) $(BENCH_RUNS) $(foreach mutant,$(SURVIVORS),$(MUTANTS)/$(mutant)/rtl/applied)
	@start=$$EPOCHREALTIME; \
	$(call bench_runs,$(RTL_DIR),tests/mutants/port_monitor.sv,$(PORT_RUNS)/none) && \
	$(foreach mutant,$(SURVIVORS),$(call bench_runs,$(MUTANTS)/$(mutant)/rtl,tests/mutants/port_monitor.sv,$(PORT_RUNS)/$(mutant)) &&) \
	python3 scripts/judge_mutant_runs.py --runs $(BENCH_RUNS) --reference $(PORT_RUNS)/none --expect same \
	    $(foreach mutant,$(SURVIVORS),--mutant $(mutant)=$(PORT_RUNS)/$(mutant)) \
	    || { $(call elapsed,mutant-ports,$$start); exit 1; }; \
	$(call elapsed,mutant-ports,$$start)

# The monitor must see a caught mutant: mutant 101 of the draw
mutant-ports-fault: $(RTL_READY) $(BENCH_RUNS) $(MUTANTS)/C1/rtl/applied
	@start=$$EPOCHREALTIME; \
	$(call bench_runs,$(RTL_DIR),tests/mutants/port_monitor.sv,$(PORT_RUNS)/none) && \
	$(call bench_runs,$(MUTANTS)/C1/rtl,tests/mutants/port_monitor.sv,$(PORT_RUNS)/C1) && \
	python3 scripts/judge_mutant_runs.py --runs $(BENCH_RUNS) --reference $(PORT_RUNS)/none --expect differ \
	    --mutant C1=$(PORT_RUNS)/C1 || { $(call elapsed,mutant-ports-fault,$$start); exit 1; }; \
	$(call elapsed,mutant-ports-fault,$$start)

# ----------------------------------------------------------------------------
# Pin checks
# ----------------------------------------------------------------------------

# The bench with the checks of the macro write data and the clock gates
# bound in passes every run on the RTL, and catches M1 and M2.
PIN_RUNS := $(MUTANTS)/pins

mutant-bench: $(RTL_READY) $(BENCH_RUNS) $(MUTANTS)/M1/rtl/applied $(MUTANTS)/M2/rtl/applied
	@start=$$EPOCHREALTIME; \
	$(call bench_runs,$(RTL_DIR),tests/mutants/pin_checks.sv,$(PIN_RUNS)/none) && \
	$(call bench_runs,$(MUTANTS)/M1/rtl,tests/mutants/pin_checks.sv,$(PIN_RUNS)/M1) && \
	$(call bench_runs,$(MUTANTS)/M2/rtl,tests/mutants/pin_checks.sv,$(PIN_RUNS)/M2) && \
	python3 scripts/judge_mutant_runs.py --runs $(BENCH_RUNS) --reference $(PIN_RUNS)/none --expect caught \
	    --mutant M1=$(PIN_RUNS)/M1 --message "M1=u_memory[9].u_macro.u_pin_check: write data changed" \
	    --mutant M2=$(PIN_RUNS)/M2 --message "M2=u_gate_vertical.u_cell.u_gate_check: the gate passed" \
	    || { $(call elapsed,mutant-bench,$$start); exit 1; }; \
	$(call elapsed,mutant-bench,$$start)

# ----------------------------------------------------------------------------
# Property checks
# ----------------------------------------------------------------------------

PROPERTY_CHECK = python3 scripts/property_check.py --harness tests/formal/formal_reset.sv \
                 --file tests/formal/formal_clock.v \
                 $(addprefix --file ,$(BENCH_MODELS))
PROPERTIES    := $(MUTANTS)/formal

# M1 against the RTL for 40 cycles from reset, and the macros that the
# bound reaches
mutant-m1-bound: $(RTL_READY) $(MUTANTS)/M1/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m1_bound.sby --task bound --harness tests/formal/m1_bound.sv \
	    --design original=$(RTL_DIR) --design mutant=$(MUTANTS)/M1/renamed --depth 80 \
	    --work $(PROPERTIES)/m1_bound
	$(PROPERTY_CHECK) --job tests/formal/m1_bound.sby --task cover --harness tests/formal/m1_bound.sv \
	    --design original=$(RTL_DIR) --design mutant=$(MUTANTS)/M1/renamed \
	    --work $(PROPERTIES)/m1_cover --expect cover

mutant-m1-bound-fault: $(RTL_READY) $(MUTANTS)/C2/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m1_bound.sby --task bound --harness tests/formal/m1_bound.sv \
	    --design original=$(RTL_DIR) --design mutant=$(MUTANTS)/C2/renamed --expect fail \
	    --property "assert (!enabled || address == other_address);" --work $(PROPERTIES)/m1_bound_fault

mutant-m3-proof: $(RTL_READY) $(MUTANTS)/M3/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m3_proof.sby --task proof --harness tests/formal/m3_proof.sv \
	    --design mutant=$(MUTANTS)/M3/renamed --work $(PROPERTIES)/m3_proof

mutant-m3-proof-fault: $(RTL_READY) $(MUTANTS)/M3/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m3_proof.sby --task fault --harness tests/formal/m3_proof.sv \
	    --design mutant=$(MUTANTS)/M3/renamed --expect fail \
	    --property "assert (dut.u_line_buffer.tail_next == tail_kept);" --work $(PROPERTIES)/m3_proof_fault

mutant-m4-proof: $(RTL_READY) $(MUTANTS)/M4/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m4_proof.sby --task proof --harness tests/formal/m4_proof.sv \
	    --design mutant=$(MUTANTS)/M4/renamed --work $(PROPERTIES)/m4_proof

mutant-m4-proof-fault: $(RTL_READY) $(MUTANTS)/C1/renamed/applied
	$(PROPERTY_CHECK) --job tests/formal/m4_proof.sby --task fault --harness tests/formal/m4_proof.sv \
	    --design mutant=$(MUTANTS)/C1/renamed --expect fail \
	    --property "assert (dut.u_line_buffer.g_slot[SLOT].source_memory == source_kept);" \
	    --work $(PROPERTIES)/m4_proof_fault

mutant-checks: mutant-copies-fault mutant-ports mutant-ports-fault mutant-bench mutant-m1-bound mutant-m1-bound-fault \
               mutant-m3-proof mutant-m3-proof-fault mutant-m4-proof mutant-m4-proof-fault
