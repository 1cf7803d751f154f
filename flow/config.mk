# ============================================================================
# config.mk : ORFS design settings for embarras_lin
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
TABLE_DIR = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM                = asap7
export DESIGN_NAME             = embarras_lin
export DESIGN_NICKNAME         = embarras_lin

export SYNTH_HDL_FRONTEND      = slang
export VERILOG_FILES           = $(REPO_DIR)/rtl/embarras_lin_pkg.sv \
                                 $(filter-out %/embarras_lin_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE               ?= $(REPO_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS         = $(TABLE_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS         = $(TABLE_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY         = fake.*

# ----------------------------------------------------------------------------
# Libraries and corner
# ----------------------------------------------------------------------------
# LVT comes first, so flops, clock buffers, taps and ties are LVT. SLVT is
# loaded but barred by the dont-use list, which the Makefile passes on the
# command line because the platform overwrites it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) is left out, so that ABC maps the
# multipliers and loop adders for delay.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 904.22
export SYNTH_HIERARCHICAL      = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sized from the first synthesis (6,069 um2 of cells, 1,873 um2 of tables)
# at 53% start utilization: 317 rows, die exactly 2:1, 2.16 um margins.
export DIE_AREA                = 0 0 179.82 89.91
export CORE_AREA               = 2.16 2.16 177.66 87.75

export IO_CONSTRAINTS          = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# Scan flop swap, used when the file exists
export SCAN_SWAP_TCL          ?= $(wildcard $(FLOW_DIR)/scan_swap.tcl)
export POST_FLOORPLAN_TCL      = $(SCAN_SWAP_TCL)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

# Scan chain stitching by location, used when the file exists. It runs
# ahead of the SLVT swap on the lane loops.
export SCAN_STITCH_TCL        ?= $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/release_strips.tcl

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/layer_rc.tcl

# Clock tree, routing and final stages
-include $(FLOW_DIR)/backend.mk
