# ============================================================================
# eco.mk : release 1.2.1, the saturation count on the patched copy
# ============================================================================

ECO_NAME     := saturation
ECO_DIR      := build/eco/$(ECO_NAME)
ECO_RESULTS   = $(WORK_HOME)/results/asap7/embarras_lin/$(ECO_NAME)
ECO_LOGS      = $(WORK_HOME)/logs/asap7/embarras_lin/$(ECO_NAME)
ECO_PATCHES  := $(wildcard eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/model.patch eco/$(ECO_NAME)/tb.patch)

ORFS_ECO      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/eco/$(ECO_NAME)/config.mk WORK_HOME=$(WORK_HOME) \
                FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_NAME) \
                DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco-source eco-source-copy base FORCE

# ----------------------------------------------------------------------------
# Release 1.1 database, reused while its inputs are unchanged
# ----------------------------------------------------------------------------
# The stamp holds a hash of the RTL, the constraints and the flow's scripts
# and settings. It is rewritten only when that hash changes, so the stages
# that read 1.1's database follow the content of those files and not their dates, and a
# checkout made afresh over a kept build/ folder does not rebuild 1.1. The
# make files are left out, so that a new target does not rebuild 1.1: after
# a change to a recipe of the 1.1 stages, run `make clean-flow` first.
BASE_STAMP   := build/flow/base_inputs.sha256
BASE_INPUTS   = rtl constraints $(wildcard flow/*.tcl) flow/config.mk flow/backend.mk

$(BASE_STAMP): FORCE
	@hash=$$(find $(BASE_INPUTS) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -s $(RESULTS)/6_final.odb ] && [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "base: release 1.1 database reused, inputs $$hash"; \
	else \
	  echo "base: inputs $$hash differ from the stamp, release 1.1 is built"; \
	  $(MAKE) --no-print-directory final && echo $$hash > $@; \
	fi

base: $(BASE_STAMP)

FORCE:

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is made afresh in a scratch folder and synchronized by content,
# so a file keeps its date unless the patches change it, and the flow does
# not synthesize again for nothing. `make signoff` runs the 1.2.1 and grade
# lanes side by side, and each makes the copy, so one waits for the other.
eco-source:
	mkdir -p $(dir $(ECO_DIR))
	flock $(ECO_DIR).lock $(MAKE) --no-print-directory eco-source-copy

eco-source-copy:
	rm -rf $(ECO_DIR).new
	mkdir -p $(ECO_DIR).new
	cp -r rtl tb model tests $(ECO_DIR).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR).new < $$patch || exit 1; done
	cd $(ECO_DIR).new && $(PYTHON_EXE) model/make_cases.py --out tests/cases > /dev/null
	mkdir -p $(ECO_DIR)
	rsync -rc --delete --exclude '*.orig' $(ECO_DIR).new/ $(ECO_DIR)/
	rm -rf $(ECO_DIR).new


# ----------------------------------------------------------------------------
# Release 1.2.1: the patched copy placed, clocked and routed afresh
# ----------------------------------------------------------------------------
# The flow is release 1.1's, with its settings, on the patched copy. A build
# folder whose stamp differs is emptied, as for the grade, so a changed
# setting is never skipped over a kept build/.
SATURATION_STAMP  = $(WORK_HOME)/$(ECO_NAME)_inputs.sha256
SATURATION_INPUTS = rtl eco/$(ECO_NAME)/rtl.patch constraints $(wildcard flow/*.tcl) flow/config.mk \
                    flow/backend.mk eco/$(ECO_NAME)/config.mk

saturation-stamp:
	@hash=$$(find $(SATURATION_INPUTS) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $(SATURATION_STAMP) ] && [ "$$(cat $(SATURATION_STAMP))" = "$$hash" ]; then \
	  echo "saturation: inputs $$hash unchanged"; \
	else \
	  echo "saturation: inputs $$hash differ from the stamp, $(ECO_NAME) is built afresh"; \
	  for folder in results logs objects reports; do rm -rf $(WORK_HOME)/$$folder/asap7/embarras_lin/$(ECO_NAME); done; \
	  mkdir -p $(WORK_HOME) && echo $$hash > $(SATURATION_STAMP); \
	fi

saturation-final: eco-source saturation-stamp
	$(MAKE) --no-print-directory CONFIG=$(CURDIR)/eco/$(ECO_NAME)/config.mk FLOW_VARIANT=$(ECO_NAME) final

# ----------------------------------------------------------------------------
# Own checks on the release 1.2.1 database
# ----------------------------------------------------------------------------
ECO_ODB        = $(ECO_RESULTS)/6_final.odb
ECO_DESIGN     = eco/$(ECO_NAME)/design.json

.PHONY: saturation-stamp saturation-final eco-reset-ports eco-views eco-png signoff-releases eco-signoff-checks eco-signoff-run eco-scan-shift eco-clock-report eco-check-floorplan \
        eco-check-vt eco-hold-buffers eco-fourstate eco-clock-gate

eco-signoff-checks: eco-signoff-run eco-scan-shift eco-clock-report eco-check-floorplan eco-check-vt \
                    eco-fourstate eco-clock-gate eco-hold-buffers

eco-signoff-run:
	signoff run signoff/embarras_lin_saturation.toml -j $(NUM_CORES) --record

eco-scan-shift:
	SCAN_WORK=$(CURDIR)/build/scan/$(ECO_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/scan/run.sh $(ECO_ODB) $(ECO_RESULTS)/scan_chains.txt

eco-clock-report:
	CLOCK_REPORT_CORNER=slow $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_slow
	CLOCK_REPORT_CORNER=fast $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fast

eco-reset-ports:
	RESET_PORT_LIMIT_PS=$(RESET_PORT_LIMIT_PS) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/reset_ports.tcl RUN_LOG_NAME_STEM=reset_ports

eco-check-floorplan:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan ODB_FILE=$(ECO_ODB)

eco-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers FLOW_VARIANT=$(ECO_NAME)

eco-check-vt:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt ODB_FILE=$(ECO_ODB)

eco-fourstate:
	DESIGN_JSON=$(ECO_DESIGN) FOURSTATE_WORK=$(CURDIR)/build/fourstate/$(ECO_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/fourstate/run.sh

eco-clock-gate:
	DESIGN_JSON=$(ECO_DESIGN) CLOCK_GATE_WORK=$(CURDIR)/build/clock_gate/$(ECO_NAME) FLOW_HOME=$(FLOW_HOME) \
	  tests/clock_gate/run.sh

# ----------------------------------------------------------------------------
# Sign-off of releases 1.1.1 and 1.2.1
# ----------------------------------------------------------------------------
# Both flows run side by side at NUM_CORES each. Every check of both runs
# even when an earlier one fails, and the target fails if any of them did.
# ECO_DONE marks the finished 1.2.1 database, which the grade's frozen
# check starts from (grade/grade.mk).
ECO_DONE       = $(ECO_RESULTS)/eco.done

signoff-releases:
	@rm -f $(ECO_DONE); \
	status=0; \
	$(MAKE) --no-print-directory saturation-final > $(SIGNOFF_LOGS)/saturation.log 2>&1 & saturation=$$!; \
	if $(MAKE) --no-print-directory base; then \
	  $(MAKE) --no-print-directory -k signoff-checks || status=1; \
	else \
	  status=1; \
	fi; \
	if wait $$saturation; then \
	  touch $(ECO_DONE); \
	  $(MAKE) --no-print-directory -k eco-signoff-checks || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

# Picture of the 1.2.1 database, cells coloured by lane
eco-png:
	$(PYTHON_EXE) scripts/layout_png.py $(ECO_ODB) $(PICTURE) groups

# Hand-off views of the 1.2.1 database, and their check against it
eco-views:
	$(MAKE) --no-print-directory views-one views-compare FLOW_VARIANT=$(ECO_NAME) VIEWS_DIR=$(CURDIR)/build/views/$(ECO_NAME)
