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

# Outline 1.5:1, long side west to east. With ENTRIES at 48 the placed
# cells and macros took 16,213 um2, 33% of the trial's 270 x 180 um core.
# Allowing 12% for the tree, hold repair and routing repair, a core of
# 229 x 152.6 um reaches 52% after routing. The bands keep the trial's
# shares of the height.
export DIE_AREA                = 0 0 233.28 156.87
export CORE_AREA               = 2.16 2.16 231.12 154.71
export DMC_NORTH_BAND          = 46
export DMC_SOUTH_BAND          = 46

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
# The resizer's scan-enable buffering left a wire-limited net of fanout 66
# at 0.3185 ns against the 0.32 ns slew limit (run full-5). The enable
# gets a tree of its own by location once the cells are legal.
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scan_enable.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing is repaired after the SDC
# is read again (SDC_FILE is unset by then).
export PRE_CTS_TCL             = $(FLOW_DIR)/pre_cts.tcl
# SLVT tree buffers: about 40 ps less insertion over the tree's six
# levels, for under 2,000 cells against the 25% SLVT limit.
export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/post_cts.tcl
export DMC_FLOW_SDC            = $(SDC_FILE)
export HOLD_SLACK_MARGIN       = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Before the global router: its capacity per layer (grt_layers.tcl), then
# the DFI inputs' hold delay as delay-cell chains (hold_dfi.tcl); the
# resizer then mends what is left.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/pre_grt.tcl
# After the global route's repair: long wires, slew and hold (post_grt.tcl).
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_grt.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_rc.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES               = 8

# The stock metric reports time paths from every register, which never
# ends where test_mode selects the clock ahead of the controllers.
export SKIP_REPORT_METRICS     = 1
