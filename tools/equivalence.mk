# ----------------------------------------------------------------------------
# equivalence.mk
# Commands of the simulator and the equivalence checker
# ----------------------------------------------------------------------------

SIMULATOR_EXE   := poppy
EQUIVALENCE_EXE := eqcheck

SEED ?= 1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# simulate TOP, INCLUDE_DIR, FILES, LOG: four-state run, from the project's root
simulate = $(SIMULATOR_EXE) sim --timescale 1ns/1ps --threads 2 --build-threads 4 --seed $(SEED) \
           -I $(2) --top $(1) $(3) > $(4) 2>&1

# The same for a netlist, whose cell models hold specify blocks
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(3),$(4))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY  = \
    $(foreach flavour,LVT SLVT, \
        $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
        $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
        $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
        $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
        $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
    $(EQUIVALENCE_LIB_DIR)/fakeram7_2048x39.lib

# equivalence_reference RTL_DIR, FILE: word-level reference without scan outputs
equivalence_reference = $(SYNTHESIS_EXE) ref --threads 4 --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
                        --remove-port scan_out --findings $(2).findings -o $(2) $(sort $(wildcard $(1)/*.v))

# equivalence_stages RTL_DIR, WORK_DIR, STAGES_DIR: synthesis again, for its stages
equivalence_stages = $(SYNTHESIS_EXE) tools/equivalence_stages.tcl $(1) $(2) $(MACRO_LIB) $(3)

equivalence_comma := ,
equivalence_libraries = [$(subst ' ','$(equivalence_comma) ',$(strip $(foreach library,$(EQUIVALENCE_LIBERTY),'$(library)')))]

# check_equivalence DIR: DIR holds in/reference.v, in/netlist.v and in/stages.
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below. Only exit 0 passes.
define check_equivalence
	cp tools/equivalence_job.yaml $(1)/job.yaml
	echo "liberty_files: $(equivalence_libraries)" >> $(1)/job.yaml
	status=0; (cd $$(realpath $(1)) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	grep -h "Verdict" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out || true; \
	echo "equivalence exit $$status"; exit $$status
endef

# Whether a run in folder $(1) ended with a proved difference
EQUIV_REJECTED = grep -q "NOT-EQUIVALENT (exit 1)" $(1)/eqcheck.out
