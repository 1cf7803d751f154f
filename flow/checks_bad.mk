# ============================================================================
# checks_bad.mk : own checks run once on a bad input
# ============================================================================

.PHONY: checks-fail-once checks-fail-once-placed \
        check-floorplan-bad check-floorplan-bad-macro check-floorplan-bad-pin \
        check-placed-bad check-placed-bad-macro check-placed-bad-clock \
        check-placed-bad-supply check-placed-bad-sdc check-vt-bad \
        check-clock-report-bad check-scan-bad check-fourstate-bad \
        check-clock-gate-bad check-supply-pins-bad check-hold-buffers-bad \
        check-reset-ports-bad

BAD_DIR       ?= $(WORK_HOME)/checks_bad
SCAN_BAD_ODB  ?= $(RESULTS)/6_final.odb

FLOORPLAN_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
PLACED_CHECK    = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl
VT_CHECK        = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl ODB_FILE=$(VT_ODB)
CLOCK_CHECK     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

# $(call expect_failure,NAME,COMMAND,FAULT LINE,VERDICT LINE)
# The target passes only when COMMAND exits non-zero and its output matches
# both line patterns. A crash or a missing file prints neither, so it fails
# the target as well.
expect_failure = \
  mkdir -p $(BAD_DIR); \
  rm -f $(BAD_DIR)/$(1).log; \
  if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
    echo "$@: passed on its bad input, see $(BAD_DIR)/$(1).log"; \
    exit 1; \
  fi; \
  for pattern in '$(3)' '$(4)'; do \
    grep -E -e "$$pattern" $(BAD_DIR)/$(1).log \
      || { echo "$@: no line matches $$pattern in $(BAD_DIR)/$(1).log"; exit 1; }; \
  done; \
  echo "$@: failed as expected"

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
checks-fail-once: checks-fail-once-placed check-clock-report-bad check-scan-bad check-fourstate-bad \
                  check-hold-buffers-bad check-reset-ports-bad

# The ones that need no more than the flow through global placement
checks-fail-once-placed: check-floorplan-bad check-placed-bad check-vt-bad check-supply-pins-bad \
                         check-clock-gate-bad

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
check-floorplan-bad: check-floorplan-bad-macro check-floorplan-bad-pin

check-floorplan-bad-macro:
	@$(call expect_failure,check_floorplan_macro,CHECK_FAULT=macro $(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_macro,^table_2 .* MISS$$,^check_floorplan: [0-9]+ targets missed$$)

check-floorplan-bad-pin:
	@$(call expect_failure,check_floorplan_pin,CHECK_FAULT=pin $(FLOORPLAN_CHECK) RUN_LOG_NAME_STEM=check_floorplan_pin,^pin_edges_layers .*tx_out\[7\].* MISS$$,^check_floorplan: [0-9]+ targets missed$$)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
check-placed-bad: check-placed-bad-macro check-placed-bad-clock check-placed-bad-supply check-placed-bad-sdc

check-placed-bad-macro:
	@$(call expect_failure,check_placed_macro,CHECK_FAULT=macro $(PLACED_CHECK) RUN_LOG_NAME_STEM=check_placed_macro,^macros_illegal +[1-9],^check_placed: [0-9]+ checks failed$$)

check-placed-bad-clock:
	@$(call expect_failure,check_placed_clock,CHECK_FAULT=clock $(PLACED_CHECK) RUN_LOG_NAME_STEM=check_placed_clock,^unconstrained +[1-9],^check_placed: [0-9]+ checks failed$$)

check-placed-bad-supply:
	@$(call expect_failure,check_placed_supply,CHECK_FAULT=supply $(PLACED_CHECK) RUN_LOG_NAME_STEM=check_placed_supply,^supply_pins +[1-9],^check_placed: [0-9]+ checks failed$$)

# The SDC copy names dout_sample* in place of dout_* on one output delay, so
# that one constraint matches nothing.
check-placed-bad-sdc:
	@mkdir -p $(BAD_DIR)
	sed 's/-min 0   \[get_ports dout_\*\]/-min 0   [get_ports dout_sample*]/' \
	  $(CURDIR)/constraints/func.sdc > $(BAD_DIR)/func_unmatched.sdc
	! cmp -s $(CURDIR)/constraints/func.sdc $(BAD_DIR)/func_unmatched.sdc
	@$(call expect_failure,check_placed_sdc,$(PLACED_CHECK) RUN_LOG_NAME_STEM=check_placed_sdc SDC_FILE=$(BAD_DIR)/func_unmatched.sdc,^sdc_unmatched +[1-9],^check_placed: [0-9]+ checks failed$$)

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
check-vt-bad:
	@$(call expect_failure,check_vt_slvt,CHECK_FAULT=slvt $(VT_CHECK) RUN_LOG_NAME_STEM=check_vt_slvt,^check_vt: fault slvt,^check_vt: SLVT share [0-9.]+% is over 25.0%$$)

# ----------------------------------------------------------------------------
# Clock report, slow corner
# ----------------------------------------------------------------------------
check-clock-report-bad:
	@$(call expect_failure,clock_report_tree,CHECK_FAULT=tree CLOCK_REPORT_CORNER=slow $(CLOCK_CHECK) RUN_LOG_NAME_STEM=clock_report_tree,^clock_report: fault tree,clock_report: [0-9]+ cell pins hang on a clock port)

# ----------------------------------------------------------------------------
# Hold buffer count, against a target of 100
# ----------------------------------------------------------------------------
check-hold-buffers-bad:
	@$(call expect_failure,hold_buffers_max,HOLD_ODB=$(HOLD_ODB) HOLD_MAX=100 $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_bad,^total +[0-9]+,^hold_buffers: FAIL [0-9]+ hold buffers, over the target of 100$$)

# ----------------------------------------------------------------------------
# Reset pins to stream ports: a limit of 50 ps, and cfg_rst_n as the pin
# that must reach no port
# ----------------------------------------------------------------------------
check-reset-ports-bad:
	@$(call expect_failure,reset_ports_limit,RESET_PORT_LIMIT_PS=50 $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/reset_ports.tcl RUN_LOG_NAME_STEM=reset_ports_bad,^reset_ports: cfg_rst_n .* over 50 ps$$,^RESET PORT DELAY FAIL: [0-9] of 3 checks failed$$)
	@$(call expect_failure,reset_ports_path,RESET_PORT_NO_PATH_FROM=cfg_rst_n RESET_PORT_LIMIT_PS=$(RESET_PORT_LIMIT_PS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/reset_ports.tcl RUN_LOG_NAME_STEM=reset_ports_path_bad,^reset_ports: cfg_rst_n +reaches ,^RESET PORT DELAY FAIL: [0-9] of 3 checks failed$$)

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
check-scan-bad:
	@$(call expect_failure,scan_broken,SCAN_WORK=$(BAD_DIR)/scan FLOW_HOME=$(FLOW_HOME) $(CURDIR)/tests/scan/run.sh --broken $(SCAN_BAD_ODB) $(RESULTS)/scan_chains.txt,^write_netlist: chain [0-9]+.* SI moved past ,^SCAN FAIL [0-9]+ misses$$)

# With --no-reset the script itself expects the failure and exits 0 when it
# sees it, so the status is not inverted here.
check-fourstate-bad:
	@mkdir -p $(BAD_DIR)
	FOURSTATE_WORK=$(BAD_DIR)/fourstate FLOW_HOME=$(FLOW_HOME) $(CURDIR)/tests/fourstate/run.sh --no-reset \
	  > $(BAD_DIR)/fourstate_no_reset.log 2>&1 \
	  || { tail -n 15 $(BAD_DIR)/fourstate_no_reset.log; exit 1; }
	grep -E '^FOURSTATE FAIL: [0-9]+ of [0-9]+ cycles' $(BAD_DIR)/fourstate_no_reset.log
	@echo "$@: failed as expected"

# The lane gate enable of the mutant keeps no freeze term, and the check must
# see a gated pulse in a frozen lane.
check-clock-gate-bad:
	@$(call expect_failure,clock_gate_mutant,CLOCK_GATE_WORK=$(BAD_DIR)/clock_gate FLOW_HOME=$(FLOW_HOME) $(CURDIR)/tests/clock_gate/run.sh --mutant,phase [0-7]: gated clock pulsed in cycle [0-9]+,^CLOCK GATE FAIL [0-9]+ of [0-9]+ runs$$)
	@$(call expect_failure,clock_gate_bench_fault,CLOCK_GATE_WORK=$(BAD_DIR)/clock_gate_fault FLOW_HOME=$(FLOW_HOME) $(CURDIR)/tests/clock_gate/run.sh --bench-fault valid_in_reset,^clock_gate: cfg_reset failed,^CLOCK GATE FAIL [0-9]+ of [0-9]+ runs$$)

# ----------------------------------------------------------------------------
# Supply pins of the cells that the flow's own stages add
# ----------------------------------------------------------------------------
check-supply-pins-bad:
	@$(call expect_failure,supply_pins,$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/supply_pins_bad.tcl RUN_LOG_NAME_STEM=supply_pins_bad,^supply_pins: probe: [1-9][0-9]* supply pins on no net before global_connect$$,^.*supply_pins: probe: [1-9][0-9]* supply pins on no net after global_connect)
