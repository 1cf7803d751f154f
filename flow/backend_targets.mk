# ============================================================================
# backend_targets.mk : clock tree to GDS, clock report, sign-off
# ============================================================================

.PHONY: cts shift-hold route final clock-report scan-shift signoff-base signoff-run signoff-checks check-vt-final fourstate reset-skew reset-ports

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The shift hold repair runs between the tree and global route, in sessions
# of its own, and its database replaces 4_cts.odb.
SHIFT_HOLD_ODB = $(RESULTS)/4_2_shift_hold.odb

cts:
	$(ORFS) $(RESULTS)/4_1_cts.odb
	$(MAKE) --no-print-directory $(SHIFT_HOLD_ODB)
	$(ORFS) cts

$(SHIFT_HOLD_ODB): $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/func_timing.tcl flow/scan_port_hold.tcl \
                   constraints/shift.sdc constraints/func.sdc
	SHIFT_SDC_FILE=$(CURDIR)/constraints/shift.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/func_timing.tcl RUN_LOG_NAME_STEM=4_3_func_timing
	test -s $@
	cp $@ $(RESULTS)/4_cts.odb
	touch $(RESULTS)/4_cts.sdc

# The detailed route is kept as 5_2_route_drt.odb, and the global route
# that it came from as 5_1_grt_drt.odb. The ECO (flow/route_eco.tcl) times
# the block with the parasitics extracted from the detailed route and
# repairs on the global route, one mode after the other in sessions of
# their own. If it changed no cell, the detailed route stands. If it did,
# its database takes the place of 5_1_grt.odb and the flow's own
# detailed-route stage routes it again.
LOGS          = $(WORK_HOME)/logs/asap7/embarras_lin/$(FLOW_VARIANT)
ROUTE_DRT_ODB = $(RESULTS)/5_2_route_drt.odb
ROUTE_ECO_ODB = $(RESULTS)/5_2_route_eco.odb
ECO_SPEF      = 5_2_eco.spef
ROUTE_ECO_RUN = ECO_SPEF=$(ECO_SPEF) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl
ECO_SCRIPTS   = flow/route_eco.tcl flow/scan_port_hold.tcl flow/supply_pins.tcl

route: cts
	$(MAKE) --no-print-directory $(ROUTE_ECO_ODB)
	$(ORFS) route

# 4_cts.odb stands for the global route, which only ORFS's own Makefile can
# name as a target.
$(ROUTE_DRT_ODB): $(RESULTS)/4_cts.odb
	$(ORFS) $(RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_drt.odb
	cp $(LOGS)/5_2_route.log $(LOGS)/5_2_route_drt.log
	cp $(RESULTS)/5_2_route.odb $@

$(RESULTS)/$(ECO_SPEF): $(ROUTE_DRT_ODB) $(ECO_SCRIPTS) constraints/func.sdc
	ECO_STEP=extract ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc \
	  ECO_IN=5_2_route_drt.odb $(ROUTE_ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_extract
	test -s $@

$(RESULTS)/5_1_grt_eco_func.odb: $(RESULTS)/$(ECO_SPEF) $(ECO_SCRIPTS) constraints/func.sdc
	ECO_STEP=repair ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc \
	  ECO_IN=5_1_grt_drt.odb ECO_OUT=5_1_grt_eco_func.odb \
	  $(ROUTE_ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_func
	test -s $@

$(RESULTS)/5_1_grt_eco.odb: $(RESULTS)/5_1_grt_eco_func.odb $(ECO_SCRIPTS) constraints/shift.sdc
	ECO_STEP=repair ECO_MODE=shift ECO_SDC_FILE=$(CURDIR)/constraints/shift.sdc \
	  ECO_IN=5_1_grt_eco_func.odb ECO_OUT=5_1_grt_eco.odb \
	  $(ROUTE_ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_shift
	test -s $@

$(ROUTE_ECO_ODB): $(RESULTS)/5_1_grt_eco.odb
	@changes=$$(( $$(cat $(RESULTS)/5_1_grt_eco_func.odb.changes) + $$(cat $(RESULTS)/5_1_grt_eco.odb.changes) )); \
	if [ $$changes -eq 0 ]; then \
	  echo "route_eco: no cell changed, the detailed route stands"; \
	  cp $(ROUTE_DRT_ODB) $@; \
	else \
	  echo "route_eco: $$changes cells changed, detailed route again"; \
	  cp $(RESULTS)/5_1_grt_eco.odb $(RESULTS)/5_1_grt.odb && \
	  $(ORFS) do-5_2_route && \
	  cp $(RESULTS)/5_2_route.odb $@; \
	fi
	test -s $@
	cp $@ $(RESULTS)/5_2_route.odb

final: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
CLOCK_REPORT_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

clock-report:
	CLOCK_REPORT_CORNER=slow $(CLOCK_REPORT_RUN) RUN_LOG_NAME_STEM=clock_report_slow
	CLOCK_REPORT_CORNER=fast $(CLOCK_REPORT_RUN) RUN_LOG_NAME_STEM=clock_report_fast

scan-shift:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.1 alone: builds whatever is missing up to the GDS, then runs
# every check even when an earlier one fails. The target fails if any of
# them did. `make signoff` (grade/grade.mk) runs it, the ECO's and the
# grade's.
signoff-base: final
	$(MAKE) --no-print-directory -k signoff-checks

signoff-checks: signoff-run scan-shift clock-report check-floorplan check-vt-final fourstate clock-gate hold-buffers

check-vt-final:
	$(MAKE) --no-print-directory check-vt VT_ODB=$(RESULTS)/6_final.odb

fourstate:
	FLOW_HOME=$(FLOW_HOME) tests/fourstate/run.sh

reset-skew:
	FLOW_HOME=$(FLOW_HOME) tests/reset_skew/run.sh

signoff-run:
	signoff run signoff/embarras_lin.toml -j $(NUM_CORES) --record

# Reset pins to the stream ports through the synchronizers' clear, at SS,
# which the sign-off timing does not trace. rst_n must reach no output, and
# cfg_rst_n's two paths must stay within the cfg_clk period less the port's
# output budget.
RESET_PORT_LIMIT_PS ?= 1250
reset-ports:
	RESET_PORT_LIMIT_PS=$(RESET_PORT_LIMIT_PS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/reset_ports.tcl RUN_LOG_NAME_STEM=reset_ports
