# ============================================================================
# config.mk : ORFS settings of the dmc block
# ============================================================================

export DESIGN_NAME     = dmc
export DESIGN_NICKNAME = dmc
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(ROOT_DIR)/rtl/*.v))
export SDC_FILE                = $(ROOT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The platform's default corner is the fast one, so synthesis maps at the
# slow one. LVT comes first, so flops and clock buffers are LVT. With
# -noabc and the speed script the first synthesis had 19% SLVT cells,
# inside the 25% limit, so ABC_AREA stays off.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Register files: the platform's abstracts, typical timing only
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY         = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline 1.5:1, long side west to east, sized from the first synthesis
# for 52% after routing. Band heights are shared by the pin order and the
# macro placement.
export DIE_AREA                = 0 0 274.32 184.41
export CORE_AREA               = 2.16 2.16 272.16 182.25
export DMC_NORTH_BAND          = 54
export DMC_SOUTH_BAND          = 54

export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS          = $(FLOW_DIR)/pin_order.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export POST_TAPCELL_TCL        = $(FLOW_DIR)/controllers.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing is repaired after the SDC
# is read again (SDC_FILE is unset by then).
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
export DMC_FLOW_SDC            = $(SDC_FILE)
export HOLD_SLACK_MARGIN       = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_rc.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES               = 8
