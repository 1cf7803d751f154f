# ============================================================================
# views.mk : hand-off views of the final database
# ============================================================================

VIEWS_DIR  ?= $(CURDIR)/build/views
VIEWS_RUN   = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl

.PHONY: views

# Each Liberty view and each mode's SDC is written in a session of its own.
views:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=liberty VIEWS_CORNER=slow $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_liberty_slow
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=liberty VIEWS_CORNER=fast $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_liberty_fast
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc VIEWS_CORNER=slow VIEWS_MODE=func  $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_func
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=sdc VIEWS_CORNER=slow VIEWS_MODE=shift $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_shift
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/embarras_lin.gds
	ls -l $(VIEWS_DIR)
