# ============================================================================
# step1.mk : release 1.2 database measured at the grade's clock
# ============================================================================

STEP1_BUILD    ?= build
STEP1_OUT      ?= build/grade_step1
STEP1_THREADS  ?= 4
STEP1_PERIOD   := 813.80

STEP1_DIR      := grade/step1
STEP1_RESULTS   = $(STEP1_BUILD)/flow/results/asap7/embarras_lin/saturation
STEP1_ODB       = $(STEP1_RESULTS)/6_final.odb
STEP1_SIGNOFF   = $(STEP1_BUILD)/signoff/embarras_lin_saturation
STEP1_STAGE     = $(STEP1_OUT)/stage
STEP1_SWAP      = $(STEP1_OUT)/swap
STEP1_DROP      = $(STEP1_OUT)/drop

.PHONY: grade-step1-timing grade-step1-drop

# Every signoff run takes STEP1_THREADS cores and every openroad session
# one. Run make without -j to stay within STEP1_THREADS.

# ----------------------------------------------------------------------------
# Shared recipes
# ----------------------------------------------------------------------------
# One openroad session by mode, corner and database. The swapped databases
# are timed with release 1.2's sign-off parasitics, which hold because the
# SLVT twins keep the footprint and pins.
step1_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLK_PERIOD_PS=$(STEP1_PERIOD) \
                STEP1_MODE=$(1) STEP1_CORNER=$(2) STEP1_ODB=$(3) \
                STEP1_SPEF=$(STEP1_SIGNOFF)/parasitics/$(2).spef

# A signoff run by configuration, options, output folder and the one check
# allowed to fail. At the grade's clock and power that check is expected to
# fail and its figure is the measurement. Any other failed or broken check
# fails the target.
step1_signoff = status=0; signoff run $(1) -j $(STEP1_THREADS) -D build=$(STEP1_BUILD) $(2) --out $(3) > $(3).log 2>&1 || status=$$?; \
                tail -n 1 $(3).log; \
                test $$status -le 1 && test -s $(3)/report.json && \
                ! grep -E '^(FAIL|ERROR) ' $(3).log | grep -v -E '^FAIL +$(4) '

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
grade-step1-timing: $(STEP1_OUT)/signoff_timing/report.json $(STEP1_STAGE)/skew_room.txt \
                    $(STEP1_SWAP)/stage_func_FF.log $(STEP1_SWAP)/stage_shift_FF.log

$(STEP1_OUT)/signoff_timing/report.json: $(STEP1_DIR)/measure_1_2.toml $(STEP1_ODB)
	mkdir -p $(STEP1_OUT)
	$(call step1_signoff,$<,--only timing,$(STEP1_OUT)/signoff_timing,slack)

# Stage sessions on the database as released
$(STEP1_STAGE)/stage_%.log: $(STEP1_DIR)/stage_slack.tcl $(STEP1_DIR)/load_corner.tcl $(STEP1_ODB)
	mkdir -p $(STEP1_STAGE)
	$(call step1_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(STEP1_ODB)) STEP1_OUT=$(STEP1_STAGE) \
	  openroad -no_splash -no_init -threads 1 -exit $(STEP1_DIR)/stage_slack.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	grep '^stage_slack: .* worst setup' $@

$(STEP1_STAGE)/skew_room.txt: $(STEP1_DIR)/skew_room.py $(STEP1_STAGE)/stage_func_SS.log $(STEP1_STAGE)/stage_func_FF.log \
                              $(STEP1_STAGE)/stage_shift_SS.log $(STEP1_STAGE)/stage_shift_FF.log
	$(PYTHON_EXE) $< $(STEP1_STAGE) > $@.tmp
	mv $@.tmp $@

# SLVT swap of logic cells, func then shift, and hold at FF on the result
$(STEP1_SWAP)/logic_func.odb: $(STEP1_DIR)/slvt_swap.tcl $(STEP1_DIR)/load_corner.tcl $(STEP1_ODB)
	mkdir -p $(STEP1_SWAP)
	$(call step1_session,func,SS,$(STEP1_ODB)) STEP1_ODB_OUT=$@ STEP1_SWAP_FLOPS=0 \
	  openroad -no_splash -no_init -threads 1 -exit $(STEP1_DIR)/slvt_swap.tcl > $(@:.odb=.log) 2>&1
	grep '^slvt_swap: .* after ' $(@:.odb=.log)

$(STEP1_SWAP)/logic_shift.odb: $(STEP1_SWAP)/logic_func.odb
	$(call step1_session,shift,SS,$<) STEP1_ODB_OUT=$@ STEP1_SWAP_FLOPS=0 \
	  openroad -no_splash -no_init -threads 1 -exit $(STEP1_DIR)/slvt_swap.tcl > $(@:.odb=.log) 2>&1
	grep '^slvt_swap: .* after ' $(@:.odb=.log)

$(STEP1_SWAP)/stage_%.log: $(STEP1_SWAP)/logic_shift.odb $(STEP1_DIR)/stage_slack.tcl
	$(call step1_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<) STEP1_OUT=$(STEP1_SWAP) \
	  openroad -no_splash -no_init -threads 1 -exit $(STEP1_DIR)/stage_slack.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	grep '^stage_slack: .* worst setup' $@

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Release 1.2 at its own power under the 1.x limits, at the grade's power
# under the grade's limits, and at the grade's power on the grade's grid.
# STEP1_COMPARE can name the 1.1 sign-off outputs of a second build (its
# signoff/embarras_lin folder), and the bottom-row drop of the two is then
# compared part by part.
STEP1_COMPARE  ?=

grade-step1-drop: $(STEP1_DROP)/ir_1_2_base/report.json $(STEP1_DROP)/ir_1_2_grade/report.json \
                  $(STEP1_DROP)/ir_grid/report.json
	$(PYTHON_EXE) scripts/supply_current.py $(STEP1_SIGNOFF) > $(STEP1_DROP)/current_1_2.txt
	for run in ir_1_2_base ir_1_2_grade ir_grid; do \
	  $(PYTHON_EXE) scripts/supply_current.py $(STEP1_DROP)/$$run > $(STEP1_DROP)/current_$$run.txt || exit 1; \
	done
	$(PYTHON_EXE) $(STEP1_DIR)/drop/bottom_spot.py $(STEP1_DROP)/ir_1_2_grade > $(STEP1_DROP)/bottom_spot_1_2_grade.txt
	$(PYTHON_EXE) $(STEP1_DIR)/drop/bottom_spot.py $(STEP1_DROP)/ir_grid > $(STEP1_DROP)/bottom_spot_grid.txt
	$(PYTHON_EXE) $(STEP1_DIR)/drop/table_spot.py $(STEP1_DROP)/ir_1_2_grade > $(STEP1_DROP)/table_spot_1_2_grade.txt
	$(PYTHON_EXE) $(STEP1_DIR)/drop/table_spot.py $(STEP1_DROP)/ir_grid > $(STEP1_DROP)/table_spot_grid.txt
	$(if $(STEP1_COMPARE),$(PYTHON_EXE) $(STEP1_DIR)/drop/bottom_spot.py $(STEP1_BUILD)/signoff/embarras_lin \
	  --compare $(STEP1_COMPARE) > $(STEP1_DROP)/bottom_spot_1_1.txt)
	cat $(STEP1_DROP)/current_*.txt

# Design files with the patched sources of STEP1_BUILD
$(STEP1_DROP)/design_base.json $(STEP1_DROP)/design_grade.json &: $(STEP1_DIR)/drop/design_json.py eco/saturation/design.json
	$(PYTHON_EXE) $< 0.90422 $(STEP1_DROP)/design_base.json --build $(STEP1_BUILD)
	$(PYTHON_EXE) $< 0.8138 $(STEP1_DROP)/design_grade.json --build $(STEP1_BUILD)

$(STEP1_DROP)/ir_1_2_base/report.json: $(STEP1_DIR)/drop/drop_1_2_base.toml $(STEP1_DROP)/design_base.json
	$(call step1_signoff,$<,--only ir -D design=$(STEP1_DROP)/design_base.json,$(STEP1_DROP)/ir_1_2_base,ir)

$(STEP1_DROP)/ir_1_2_grade/report.json: $(STEP1_DIR)/drop/drop_1_2.toml $(STEP1_DROP)/design_grade.json
	$(call step1_signoff,$<,--only ir -D design=$(STEP1_DROP)/design_grade.json,$(STEP1_DROP)/ir_1_2_grade,ir)

# Grade grid on a copy of release 1.2, for a drop estimate
STEP1_GRID     := PDN_M8_PITCH=5.4 PDN_M8_OFFSET=1.62 PDN_M8_STARTS_WITH=GROUND

$(STEP1_DROP)/grid.odb: $(STEP1_DIR)/drop/grid.tcl flow/pdn.tcl $(STEP1_ODB)
	mkdir -p $(STEP1_DROP)
	$(STEP1_GRID) GRID_STRIP=1 GRID_INPUT_ODB=$(STEP1_ODB) GRID_PDN_TCL=flow/pdn.tcl GRID_OUTPUT_ODB=$@ \
	  openroad -no_splash -no_init -threads 1 -exit $< > $(@:.odb=.log) 2>&1
	test -s $@

$(STEP1_DROP)/ir_grid/report.json: $(STEP1_DIR)/drop/drop_1_2.toml $(STEP1_DROP)/design_grade.json $(STEP1_DROP)/grid.odb
	$(call step1_signoff,$<,--only ir -D design=$(STEP1_DROP)/design_grade.json -D odb=$(STEP1_DROP)/grid.odb,$(STEP1_DROP)/ir_grid,ir)
