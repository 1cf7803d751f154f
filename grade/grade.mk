# ============================================================================
# grade.mk : the 1,228.8 MHz grade, its own build variant
# ============================================================================

GRADE_NAME    := grade
GRADE_CONFIG  := $(CURDIR)/grade/config.mk
GRADE_RESULTS  = $(WORK_HOME)/results/asap7/embarras_lin/$(GRADE_NAME)
GRADE_LOGS     = $(WORK_HOME)/logs/asap7/embarras_lin/$(GRADE_NAME)
GRADE_DESIGN  := grade/design.json

# The grade runs the 1.1 targets of this Makefile with its own settings and
# variant.
GRADE_MAKE     = $(MAKE) --no-print-directory CONFIG=$(GRADE_CONFIG) FLOW_VARIANT=$(GRADE_NAME)
ORFS_GRADE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(GRADE_CONFIG) WORK_HOME=$(WORK_HOME) \
                 FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(GRADE_NAME) \
                 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: grade grade-synth grade-place grade-global-place grade-flow-ci grade-route grade-final \
        grade-signoff grade-signoff-checks grade-signoff-run grade-scan-shift grade-clock-report \
        grade-check-floorplan grade-check-vt grade-fourstate grade-clock-gate grade-hold-buffers grade-png \
        grade-own-checks grade-stamp grade-latency grade-latency-bad grade-reset-ports signoff

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The flow's stages follow file dates. The stamp holds a hash of every input
# of the grade, and a build folder whose stamp differs is emptied, so that a
# changed setting is never skipped over a kept build/.
GRADE_STAMP    = $(WORK_HOME)/$(GRADE_NAME)_inputs.sha256
GRADE_INPUTS   = rtl eco/saturation/rtl.patch constraints $(wildcard flow/*.tcl) flow/config.mk flow/backend.mk \
                 grade/config.mk eco/saturation/eco_vt_swap.tcl

grade-stamp:
	@hash=$$(find $(GRADE_INPUTS) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $(GRADE_STAMP) ] && [ "$$(cat $(GRADE_STAMP))" = "$$hash" ]; then \
	  echo "grade: inputs $$hash unchanged"; \
	else \
	  echo "grade: inputs $$hash differ from the stamp, $(GRADE_NAME) is built afresh"; \
	  for folder in results logs objects reports; do rm -rf $(WORK_HOME)/$$folder/asap7/embarras_lin/$(GRADE_NAME); done; \
	  mkdir -p $(WORK_HOME) && echo $$hash > $(GRADE_STAMP); \
	fi

grade-synth: eco-source grade-stamp
	$(ORFS_GRADE) synth

grade-global-place: grade-synth
	$(GRADE_MAKE) global-place

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-route: grade-synth
	$(GRADE_MAKE) route

# Threshold swaps on the routed database, one mode a session, with the
# parasitics of its own detailed route (eco/saturation/eco_vt_swap.tcl):
# cells of paths under the margin move from R to L and from L to SL. No
# cell moves and no wire changes. The filled route is the input and
# 5_route.odb the output, which the flow's final report then reads.
GRADE_VT_SPEF  = 5_3_vt.spef
GRADE_VT_RUN   = ECO_VT_SPEF=$(GRADE_RESULTS)/$(GRADE_VT_SPEF) ECO_VT_STEPS="$(GRADE_VT_STEPS)" \
                 ECO_VT_SETUP_MARGIN=$(GRADE_VT_SETUP_MARGIN) ECO_VT_HOLD_GUARD=$(GRADE_VT_HOLD_GUARD) ECO_VT_LOOKUP=object \
                 $(ORFS_GRADE) run RUN_SCRIPT=$(CURDIR)/eco/saturation/eco_vt_swap.tcl
GRADE_VT_STEPS        ?= R L L SL
GRADE_VT_SETUP_MARGIN ?= 5
GRADE_VT_HOLD_GUARD   ?= 20

$(GRADE_RESULTS)/$(GRADE_VT_SPEF): $(GRADE_RESULTS)/5_3_fillcell.odb flow/route_eco.tcl
	ECO_STEP=extract ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc ECO_IN=5_3_fillcell.odb \
	  ECO_SPEF=$(GRADE_VT_SPEF) $(ORFS_GRADE) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_extract
	test -s $@

$(GRADE_RESULTS)/5_route_vt_func.odb: $(GRADE_RESULTS)/$(GRADE_VT_SPEF) eco/saturation/eco_vt_swap.tcl constraints/func.sdc
	ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc ECO_IN=5_3_fillcell.odb \
	  ECO_OUT=5_route_vt_func.odb $(GRADE_VT_RUN) RUN_LOG_NAME_STEM=5_4_vt_func
	test -s $@

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/5_route_vt_func.odb eco/saturation/eco_vt_swap.tcl constraints/shift.sdc
	ECO_MODE=shift ECO_SDC_FILE=$(CURDIR)/constraints/shift.sdc ECO_IN=5_route_vt_func.odb \
	  ECO_OUT=5_route.odb $(GRADE_VT_RUN) RUN_LOG_NAME_STEM=5_4_vt_shift
	$(ORFS_GRADE) do-finish
	$(ORFS_GRADE) do-gds
	test -s $@

grade-final: grade-route
	$(MAKE) --no-print-directory $(GRADE_RESULTS)/6_final.gds

grade: grade-final

# ----------------------------------------------------------------------------
# Continuous integration: flow through global placement
# ----------------------------------------------------------------------------
grade-flow-ci: grade-synth
	$(GRADE_MAKE) flow-ci

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------
# The [frozen] check starts from release 1.2's final database, so the
# sign-off run needs the ECO built first.
grade-signoff: grade-final
	$(MAKE) --no-print-directory -k grade-signoff-checks

grade-signoff-checks: grade-signoff-run grade-own-checks

grade-own-checks: grade-scan-shift grade-clock-report grade-check-floorplan grade-check-vt \
                  grade-fourstate grade-clock-gate grade-hold-buffers grade-latency

grade-signoff-run:
	signoff run signoff/embarras_lin_1228.toml -j $(NUM_CORES) --record

grade-scan-shift:
	SCAN_WORK=$(CURDIR)/build/scan/$(GRADE_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/scan/run.sh $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/scan_chains.txt

grade-clock-report:
	$(GRADE_MAKE) clock-report

grade-reset-ports:
	$(GRADE_MAKE) reset-ports

grade-check-floorplan:
	$(GRADE_MAKE) check-floorplan

grade-check-vt:
	$(GRADE_MAKE) check-vt-final

grade-fourstate:
	DESIGN_JSON=$(GRADE_DESIGN) FOURSTATE_WORK=$(CURDIR)/build/fourstate/$(GRADE_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/fourstate/run.sh

grade-clock-gate:
	DESIGN_JSON=$(GRADE_DESIGN) CLOCK_GATE_WORK=$(CURDIR)/build/clock_gate/$(GRADE_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/clock_gate/run.sh

grade-hold-buffers:
	$(GRADE_MAKE) hold-buffers

# Count to sample latency of the bench's workload run at 813.80 ps, from a
# monitor bound to the block. The bad input expects 5 cycles.
LATENCY_RUN    = DESIGN_JSON=$(GRADE_DESIGN) LATENCY_PERIOD_NS=0.8138 FLOW_HOME=$(FLOW_HOME) tests/latency/run.sh

grade-latency:
	LATENCY_WORK=$(CURDIR)/build/latency/$(GRADE_NAME) $(LATENCY_RUN)

grade-latency-bad:
	@$(call expect_failure,latency,LATENCY_WORK=$(CURDIR)/build/latency/bad $(LATENCY_RUN) --bad,^latency_check: marked sample,^LATENCY FAIL marked sample at 4 cycles, expected 5$$)

# Picture of the grade's final database
grade-png:
	$(PYTHON_EXE) scripts/layout_png.py $(GRADE_RESULTS)/6_final.odb $(PICTURE) groups

# ----------------------------------------------------------------------------
# Whole sign-off: releases 1.1 and 1.2 beside the grade
# ----------------------------------------------------------------------------
# Releases 1.1 and 1.2 build one after the other at NUM_CORES, and the
# grade beside them at GRADE_CORES, each lane with a log of its own. The
# grade's sign-off run waits for the ECO database. Every check runs even
# when an earlier one fails, and the target fails if any of them did.
GRADE_CORES   ?= 6
SIGNOFF_LOGS   = build/signoff_logs

signoff:
	$(MAKE) --no-print-directory eco-source
	mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-releases > $(SIGNOFF_LOGS)/releases.log 2>&1 & releases=$$!; \
	( grade_status=0; \
	  $(MAKE) --no-print-directory grade-final NUM_CORES=$(GRADE_CORES) || exit 1; \
	  $(MAKE) --no-print-directory -k grade-own-checks NUM_CORES=$(GRADE_CORES) || grade_status=1; \
	  while [ ! -f $(ECO_DONE) ] && kill -0 $$releases 2>/dev/null; do sleep 30; done; \
	  $(MAKE) --no-print-directory grade-signoff-run NUM_CORES=$(GRADE_CORES) || grade_status=1; \
	  exit $$grade_status ) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	wait $$releases || status=1; \
	wait $$grade || status=1; \
	grep -h -E '^SIGNOFF|PASS|FAIL' $(SIGNOFF_LOGS)/releases.log $(SIGNOFF_LOGS)/grade.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The grade's LEF must be release 1.2's, line for line. The bad input moves
# one pin shape of the grade's LEF by a grid step.
GRADE_VIEWS    = $(CURDIR)/build/views/$(GRADE_NAME)
LEF_COMPARE    = $(PYTHON_EXE) scripts/lef_compare.py $(CURDIR)/build/views/$(ECO_NAME)/embarras_lin.lef \
                 $(GRADE_VIEWS)/embarras_lin.lef

.PHONY: grade-views grade-lef-compare grade-lef-compare-bad

views: views-one eco-views grade-views

grade-views:
	$(GRADE_MAKE) views-one views-compare VIEWS_DIR=$(GRADE_VIEWS)
	$(MAKE) --no-print-directory grade-lef-compare

grade-lef-compare:
	$(LEF_COMPARE)

grade-lef-compare-bad:
	@$(call expect_failure,lef_compare,$(LEF_COMPARE) --bad,^lef_compare: bad input,^lef_compare: FAIL [0-9]+ differences)
-include grade/step1/step1.mk
