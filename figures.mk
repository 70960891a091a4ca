# ----------------------------------------------------------------------------
# figures.mk
# Clock figures and timing excerpts of the final layout
# ----------------------------------------------------------------------------

.PHONY: clock-figures clock-figures-fault timing-excerpts timing-excerpts-fault

FIGURES := $(BUILD)/figures

# ----------------------------------------------------------------------------
# Clock trees, macro clocks and utilization
# ----------------------------------------------------------------------------

CLOCK_DB      ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CORNERS := slow fast

# clock_session DATABASE, CORNER, OUTPUT: one corner in a session of its own
clock_session = $(FLOW) run RUN_SCRIPT=scripts/clock_figures.tcl WORK_HOME=$(FIGURES)/flow NUM_CORES=4 \
                RUN_LOG_NAME_STEM=clock_$(2) CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$(3)

clock-figures: $(CLOCK_DB) $(MACRO_LIB)
	@mkdir -p $(FIGURES)
	for corner in $(CLOCK_CORNERS); do \
	    $(call clock_session,$(CLOCK_DB),$$corner,$(FIGURES)/clock_$$corner.tsv) > $(FIGURES)/clock_$$corner.log 2>&1 \
	        || { grep "^Clock figures\|^Error" $(FIGURES)/clock_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_table.py $(foreach corner,$(CLOCK_CORNERS),$(FIGURES)/clock_$(corner).tsv) \
	    --output $(FIGURES)/clock_figures.txt
	cat $(FIGURES)/clock_figures.txt

CLOCK_FAULT := $(FIGURES)/faults/cut_clock.odb

$(CLOCK_FAULT): $(CLOCK_DB) tests/faults/cut_clock_net.tcl
	@mkdir -p $(dir $@)
	SOURCE_DB=$< FAULT_DB=$@ $(LAYOUT_SCRIPT) tests/faults/cut_clock_net.tcl > $(FIGURES)/faults/cut_clock.log 2>&1 \
	    || { tail -5 $(FIGURES)/faults/cut_clock.log; exit 1; }
	grep "^Cut clock" $(FIGURES)/faults/cut_clock.log

# The figures must refuse a layout whose registers lose their clock.
clock-figures-fault: $(CLOCK_FAULT) $(MACRO_LIB)
	rm -f $(FIGURES)/faults/clock_slow.tsv
	! $(call clock_session,$(CLOCK_FAULT),slow,$(FIGURES)/faults/clock_slow.tsv) > $(FIGURES)/faults/clock_slow.log 2>&1
	grep "^Clock figures: .* reach no clock" $(FIGURES)/faults/clock_slow.log
	test ! -e $(FIGURES)/faults/clock_slow.tsv
	@echo "clock-figures-fault: the cut clock net was refused"

# ----------------------------------------------------------------------------
# Worst paths of the sign-off timing reports
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The slew at every clock-tree pin in each mode and corner, against the
# library's limit, and at the register and macro clock pins against the
# specification's 60 ps at TT. The final database's own SPEF is read.
CLOCK_SPEF        ?= $(basename $(CLOCK_DB)).spef
CLOCK_SLEW_MODES  := func iso shift
CLOCK_SLEW_CORNER := slow typical fast

slew_session = $(FLOW) run RUN_SCRIPT=scripts/clock_slew.tcl WORK_HOME=$(FIGURES)/flow NUM_CORES=4 \
               RUN_LOG_NAME_STEM=slew_$(2)_$(3) CLOCK_DB=$(1) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$(2) \
               CLOCK_CORNER=$(3) CLOCK_OUT=$(4)

.PHONY: clock-slew clock-slew-fault

clock-slew: $(CLOCK_DB) $(MACRO_LIB)
	@mkdir -p $(FIGURES)
	for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_SLEW_CORNER); do \
	    $(call slew_session,$(CLOCK_DB),$$mode,$$corner,$(FIGURES)/slew_$${mode}_$${corner}.tsv) \
	        > $(FIGURES)/slew_$${mode}_$${corner}.log 2>&1 \
	        || { grep "^Clock slew\|^Error" $(FIGURES)/slew_$${mode}_$${corner}.log; exit 1; }; \
	    grep "^Clock slew" $(FIGURES)/slew_$${mode}_$${corner}.log; \
	done; done

# A leaf clock buffer swapped for the weakest buffer must fail at TT.
SLEW_FAULT := $(FIGURES)/faults/weak_clock.odb

$(SLEW_FAULT): $(CLOCK_DB) tests/faults/weak_clock_buffer.tcl
	@mkdir -p $(dir $@)
	SOURCE_DB=$< FAULT_DB=$@ $(LAYOUT_SCRIPT) tests/faults/weak_clock_buffer.tcl > $(FIGURES)/faults/weak_clock.log 2>&1 \
	    || { tail -5 $(FIGURES)/faults/weak_clock.log; exit 1; }
	grep "^Weak clock buffer" $(FIGURES)/faults/weak_clock.log

clock-slew-fault: $(SLEW_FAULT) $(MACRO_LIB)
	! $(call slew_session,$(SLEW_FAULT),func,typical,$(FIGURES)/faults/slew.tsv) > $(FIGURES)/faults/slew.log 2>&1
	grep "^Clock slew: .* at a clock sink, over 60.0 ps" $(FIGURES)/faults/slew.log
	test ! -e $(FIGURES)/faults/slew.tsv
	@echo "clock-slew-fault: the weak clock buffer was refused"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Every register on a port path within 30 ps of its clock's mean arrival, in
# func at each corner
port_session = $(FLOW) run RUN_SCRIPT=scripts/port_registers.tcl WORK_HOME=$(FIGURES)/flow NUM_CORES=4 \
               RUN_LOG_NAME_STEM=ports_$(2) CLOCK_DB=$(1) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(2) \
               CLOCK_OUT=$(3)

.PHONY: port-registers port-registers-fault

port-registers: $(CLOCK_DB) $(MACRO_LIB)
	@mkdir -p $(FIGURES)
	for corner in $(CLOCK_SLEW_CORNER); do \
	    $(call port_session,$(CLOCK_DB),$$corner,$(FIGURES)/ports_$$corner.tsv) > $(FIGURES)/ports_$$corner.log 2>&1 \
	        || { grep "^Port registers\|^Error" $(FIGURES)/ports_$$corner.log; exit 1; }; \
	    grep "^Port registers" $(FIGURES)/ports_$$corner.log; \
	done

# The register of pix_out_valid clocked through four more buffers must fail.
PORT_FAULT_DB := $(FIGURES)/faults/late_port_register.odb

$(PORT_FAULT_DB): $(CLOCK_DB) tests/faults/late_port_register.tcl
	@mkdir -p $(dir $@)
	SOURCE_DB=$< FAULT_DB=$@ $(LAYOUT_SCRIPT) tests/faults/late_port_register.tcl \
	    > $(FIGURES)/faults/late_port_register.log 2>&1 || { tail -5 $(FIGURES)/faults/late_port_register.log; exit 1; }
	grep "^Late port register" $(FIGURES)/faults/late_port_register.log

port-registers-fault: $(PORT_FAULT_DB) $(MACRO_LIB)
	! $(call port_session,$(PORT_FAULT_DB),slow,$(FIGURES)/faults/ports.tsv) > $(FIGURES)/faults/ports.log 2>&1
	grep "^Port registers: u_output.pix_out_valid.* on clk is clocked +[0-9.]* ps from the mean" $(FIGURES)/faults/ports.log
	test ! -e $(FIGURES)/faults/ports.tsv
	@echo "port-registers-fault: the late port register was refused"

TIMING_REPORTS ?= $(BUILD)/signoff/$(TOP)/timing

timing-excerpts:
	@mkdir -p $(FIGURES)
	python3 scripts/timing_excerpts.py $(TIMING_REPORTS) --modes $(MODES) --output $(FIGURES)/timing_excerpts.rst
	cat $(FIGURES)/timing_excerpts.rst

# One copy of the reports lacks a mode, another has a setup report cut off
# in the middle of a path. Both must be refused.
TIMING_FAULTS := $(FIGURES)/faults/timing

timing-excerpts-fault:
	rm -rf $(TIMING_FAULTS)
	mkdir -p $(TIMING_FAULTS)/reports
	cd $(TIMING_REPORTS) && for report in */*/*.rpt; do \
	    mkdir -p $(abspath $(TIMING_FAULTS))/reports/$$(dirname $$report); \
	    cp $$report $(abspath $(TIMING_FAULTS))/reports/$$report; \
	done
	cp -r $(TIMING_FAULTS)/reports $(TIMING_FAULTS)/no_mode
	rm -r $(TIMING_FAULTS)/no_mode/shift
	cp -r $(TIMING_FAULTS)/reports $(TIMING_FAULTS)/cut_report
	head -c 5000 $(TIMING_REPORTS)/func/SS/setup.rpt > $(TIMING_FAULTS)/cut_report/func/SS/setup.rpt
	! python3 scripts/timing_excerpts.py $(TIMING_FAULTS)/no_mode --output $(TIMING_FAULTS)/no_mode.rst \
	    2> $(TIMING_FAULTS)/no_mode.log
	grep "shift" $(TIMING_FAULTS)/no_mode.log
	! python3 scripts/timing_excerpts.py $(TIMING_FAULTS)/cut_report --output $(TIMING_FAULTS)/cut_report.rst \
	    2> $(TIMING_FAULTS)/cut_report.log
	grep "func/SS/setup.rpt" $(TIMING_FAULTS)/cut_report.log
	@echo "timing-excerpts-fault: both broken copies were refused"
