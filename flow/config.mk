# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the binned demosaic block
# ----------------------------------------------------------------------------

export DESIGN_NAME     = binned_demosaic
export DESIGN_NICKNAME = binned_demosaic
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

# The block's build folder and core period come from the project's make:
# releases 1.0 and 1.1 in build/ at 889 ps, a speed grade in its own folder
# with its settings (flow/grade_GRADE.mk, read at the end of this file).
BLOCK_BUILD    ?= build
CORE_PERIOD_PS ?= 889

export SYNTH_NETLIST_FILES    = $(BLOCK_BUILD)/synth/binned_demosaic.v
export SDC_FILE               = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT

export MACRO_LIB      = $(BLOCK_BUILD)/lib/fakeram7_2048x39.lib
export DRIVER_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(MACRO_LIB) $(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) \
                        $(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The platform sets its own list after this file, so the list is forced.
# DFFHQx4 has no scan twin, RVT cells serve only as the port driver of the
# constraints, and scan flops are placed by the scan scripts alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
                                 SDFL* $(CLOCK_GATE_CELLS) DFFHQx4* DFFLQ* DHL* DLL*

# Where the tree may copy clock gates, LVT gates stay in use.
CLOCK_GATE_CELLS = $(if $(filter 1,$(CLOCK_GATE_COPIES)),ICG*_ASAP7_75t_SL,ICG*)

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = flow/post_floorplan.tcl
export IO_CONSTRAINTS       = flow/pins.tcl
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export POST_TAPCELL_TCL     = flow/taps.tcl
export PDN_TCL              = flow/pdn.tcl
export POST_PDN_TCL         = flow/pdn_seam.tcl

export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = flow/place.tcl
export POST_GLOBAL_PLACE_TCL  = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL   = flow/pixel_cells.tcl
export POST_DETAIL_PLACE_TCL  = flow/channels.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# From the tree on, the constraints are read again for the mean clock
# arrival, with scan_en free so that shift paths get hold repair.
export LAYOUT_SDC             = constraints/flow.sdc
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL   = flow/constraints.tcl
export POST_DETAIL_ROUTE_TCL  = flow/route_repair.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = flow/pre_final_report.tcl

# Static drop is analyzed from the package bumps by its own step.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
