# ============================================================================
# Makefile : implementation flow of embarras_lin
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
PYTHON_EXE   ?= python3
FLOW_VARIANT ?= base

WORK_HOME    := $(CURDIR)/build/flow
CONFIG       := $(CURDIR)/flow/config.mk
RESULTS       = $(WORK_HOME)/results/asap7/embarras_lin/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS with '=', so the list only takes effect
# from the command line. ICGx1 stays usable for the lane clock gates, and
# DFFHQx4 is barred because it has no scan twin. SLVT is barred here and
# given to the failing lane loop paths alone, after global placement.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                DFFHQx4_ASAP7* *_ASAP7_75t_SL

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME) \
                FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
                DONT_USE_CELLS="$(DONT_USE)"

.PHONY: ci synth floorplan global-place place flow-ci \
        check-floorplan check-placed check-vt clock-gate hold-buffers leakage layout-png readme-png \
        clean-synth clean-floorplan clean-place clean-flow

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flow-ci: global-place
	$(MAKE) --no-print-directory -k check-placed check-floorplan check-vt VT_ODB=$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# SLVT share of the standard cells, on the detailed placement unless VT_ODB
# names another database
VT_ODB ?= $(RESULTS)/3_place.odb
check-vt:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt ODB_FILE=$(VT_ODB)

check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Lane clock gates in bench runs on the RTL
clock-gate:
	FLOW_HOME=$(FLOW_HOME) tests/clock_gate/run.sh

PICTURE      ?= runs/placement.png
PICTURE_ODB  ?= $(RESULTS)/3_place.odb

PICTURE_MODE ?=
layout-png:
	$(PYTHON_EXE) $(CURDIR)/scripts/layout_png.py $(PICTURE_ODB) $(PICTURE) $(PICTURE_MODE)

# Hold buffers by the class of the endpoints they serve, on the final
# database unless HOLD_ODB names another; HOLD_CORNER, HOLD_SPEF and
# HOLD_CLASS add the clock hops of one class (scripts/hold_buffers.tcl).
# The count fails over HOLD_MAX, the target of every release.
HOLD_ODB     ?= $(RESULTS)/6_final.odb
HOLD_MAX     ?= 1500
hold-buffers:
	HOLD_ODB=$(HOLD_ODB) HOLD_MAX=$(HOLD_MAX) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers

# Leakage power at SS by threshold flavour, on the final database unless
# LEAKAGE_ODB names another
LEAKAGE_ODB  ?= $(RESULTS)/6_final.odb
leakage:
	LEAKAGE_ODB=$(LEAKAGE_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/leakage.tcl RUN_LOG_NAME_STEM=leakage

# README picture of the final database, cells coloured by lane
readme-png:
	$(PYTHON_EXE) $(CURDIR)/scripts/layout_png.py $(RESULTS)/6_final.odb doc/embarras_lin.png groups

# ----------------------------------------------------------------------------
# Restart points
# ----------------------------------------------------------------------------
clean-synth:
	$(ORFS) clean_synth

clean-floorplan:
	$(ORFS) clean_floorplan

clean-place:
	$(ORFS) clean_place

clean-flow:
	rm -rf $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports $(WORK_HOME)/results

# Clock tree, routing, final stages, views and whole sign-off
-include flow/backend_targets.mk
-include flow/views.mk
-include flow/checks_bad.mk
-include eco/saturation/eco.mk
-include grade/grade.mk
