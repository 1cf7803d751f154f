# ============================================================================
# backend.mk : clock tree, routing and final stage settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repair works on both corners, so hold is fixed at FF as well as at SS. The
# table macro has only its typical Liberty, which is loaded at both.
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE        = 20
export CTS_CLUSTER_DIAMETER    = 40
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl

# The stock repair after the tree would run on the placement SDC, whose port
# budgets count from the ideal clock. cts_post.tcl reads the SDC again once
# the tree is built and repairs after that.
export SKIP_CTS_REPAIR_TIMING  = 1
export FUNC_SDC_FILE           = $(REPO_DIR)/constraints/func.sdc

# Margins in ps. Hold is repaired 8 ps past the uncertainty, to leave room
# for the step from estimated to extracted parasitics, which took 4.2 ps of
# the functional hold slack at FF in the first routed run. The shift repair
# of flow/shift_hold.tcl has a margin of its own.
export HOLD_SLACK_MARGIN       = 8
# Setup is repaired 10 ps past the limit: in run 08 the step from the
# estimate at global route to the extracted routing took 8 ps on the
# crossing from the command register to the result word.
export SETUP_SLACK_MARGIN      = 10
export SHIFT_HOLD_MARGIN       = 10

# The chain heads behind the scan_in ports are repaired with a margin of
# their own (flow/scan_port_hold.tcl): 14 ps for the step from the estimate
# to extraction and 7 ps for the port reference register, which the shift
# SDC chooses over other corners in the sign-off than in the flow (run 08).
export SHIFT_PORT_HOLD_MARGIN  = 30

# ECO from the detailed route (flow/route_eco.tcl), timed with the extracted
# parasitics, which gave the sign-off's slack to 0.1 ps in run 08: setup and
# hold margins of both rounds and the chain head margin of the shift round.
# If either round changes a cell, the block is routed again in detail. The
# setup margin covers the nets that the ECO changes, which it can only
# estimate, and the new route: run 09's ECO repaired to 3 ps and ended at
# -0.28 ps after routing again.
export ECO_SETUP_MARGIN        = 8
export ECO_HOLD_MARGIN         = 2
export ECO_PORT_HOLD_MARGIN    = 15

# Slew and capacitance margins of the ECO's repair, in percent of the
# Liberty limits (320 ps of slew at SS), for the step from the first
# detailed route to the second, which follows the same global route.
export ECO_SLEW_MARGIN         = 10
export ECO_CAP_MARGIN          = 10

# Table clock pins ahead of the lane registers
export TABLE_CLOCK_LEAD_PS     = 50

# Port registers and the registers behind them (flow/port_clock.tcl) run
# ahead of the register mean at SS, on trunks of at most 128 registers and
# leaves of at most 16 within 25 um. The sign-off holds every port register
# within 45.2 ps of the mean, and in run 15 it measured 8.4 ps more than the
# flow's estimate for the earliest register, so no register of a trunk may
# lead by more than 34 ps here. The trunk and leaf delay and the step of one
# delay buffer are first estimates, which the later passes measure.
export PORT_CLOCK_LEAD_PS      = 28
export PORT_CLOCK_MAX_LEAD_PS  = 34
export PORT_CLOCK_TRUNK        = 128
export PORT_CLOCK_LEAF         = 16
export PORT_CLOCK_LEAF_UM      = 25
export PORT_CLOCK_TRUNK_PS     = 80
export PORT_CLOCK_STEP_PS      = 18

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_post.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A run that has not converged by then is stopped.
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
