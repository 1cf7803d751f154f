# ============================================================================
# views.mk : hand-off views of the final database
# ============================================================================

VIEWS_DIR     ?= $(CURDIR)/build/views
VIEWS_RUN      = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl
VIEWS_COMPARE  = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_compare.tcl

.PHONY: views views-one views-compare

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each corner's model and each mode's SDC is written in a session of its own.
# `make views` writes those of every release (grade/grade.mk).
views-one:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=model    VIEWS_CORNER=slow $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_model_slow
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=model    VIEWS_CORNER=fast $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_model_fast
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=abstract VIEWS_CORNER=slow $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_abstract
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc      VIEWS_CORNER="slow fast" VIEWS_MODE=func  $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_func
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc      VIEWS_CORNER="slow fast" VIEWS_MODE=shift $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_shift
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/embarras_lin.gds
	cp $(RESULTS)/scan_chains.txt $(VIEWS_DIR)/embarras_lin_scan_chains.txt
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Model against the flat block
# ----------------------------------------------------------------------------
views-compare:
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_STEP=read                     $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_read
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_STEP=flat  COMPARE_CORNER=slow $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_flat_slow
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_STEP=model COMPARE_CORNER=slow $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_model_slow
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_STEP=flat  COMPARE_CORNER=fast $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_flat_fast
	VIEWS_DIR=$(VIEWS_DIR) COMPARE_STEP=model COMPARE_CORNER=fast $(VIEWS_COMPARE) RUN_LOG_NAME_STEM=views_compare_model_fast
