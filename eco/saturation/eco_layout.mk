# ============================================================================
# eco_layout.mk : saturation count ECO on the release 1.1 database
# ============================================================================

# The stages below made release 1.2 as an ECO on the release 1.1 database,
# from eco/saturation/eco.mk, up to design commit 3638f03 (runs 19 to 25).
# Release 1.2.1 is placed and routed afresh, so no make file includes this
# one and neither the build nor CI runs it. At 3638f03 `make eco` builds
# 1.2 with these stages, and eco_diff.py, eco_edit.tcl, eco_repair.tcl,
# check_cells.py, except_list.py, dump_netlist.tcl and endpoint_slack.tcl
# serve only them.

# Sites left free on each side of a new cell
ECO_PADDING  ?= 1
ORFS_ECO      = ECO_PADDING=$(ECO_PADDING) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/eco/$(ECO_NAME)/config.mk WORK_HOME=$(WORK_HOME) \
                FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_NAME) \
                DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco eco-synth eco-diff eco-diff-bad eco-edit eco-repair eco-route eco-slack-before eco-slack-after \
        eco-cells eco-cells-bad eco-except eco-except-list eco-except-bad

# Logic cells added: at most twice the upper estimate of 1,400
ECO_MAX_ADDED  = 2800

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, with the frozen settings
# ----------------------------------------------------------------------------
eco-synth: eco-source
	$(ORFS_ECO) synth

# ----------------------------------------------------------------------------
# Netlist comparison and edit list
# ----------------------------------------------------------------------------
ECO_WORK      := build/eco/$(ECO_NAME)_layout
BASE_RESULTS   = $(WORK_HOME)/results/asap7/embarras_lin/base
ECO_LIBERTY    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(ECO_VT)_SS_*.lib*
DUMP_NETLIST   = openroad -no_init -exit eco/$(ECO_NAME)/dump_netlist.tcl

# Endpoints whose cones are copied whole from the start, with only register
# and port outputs reused (none: eco_diff.py builds the counts' next state
# itself and copies a cone whole only where its proof needs it).
ECO_COPY_WHOLE =

.PHONY: eco eco-diff eco-diff-bad eco-edit eco-repair eco-route

$(ECO_WORK)/old_synth.txt: $(BASE_STAMP) eco/$(ECO_NAME)/dump_netlist.tcl
	mkdir -p $(ECO_WORK)
	DUMP_ODB=$(BASE_RESULTS)/1_synth.odb DUMP_OUT=$@ $(DUMP_NETLIST) > $(ECO_WORK)/old_synth.log

$(ECO_WORK)/new_synth.txt: $(ECO_RESULTS)/1_synth.odb eco/$(ECO_NAME)/dump_netlist.tcl
	mkdir -p $(ECO_WORK)
	DUMP_ODB=$< DUMP_OUT=$@ $(DUMP_NETLIST) > $(ECO_WORK)/new_synth.log

$(ECO_WORK)/base.txt: $(BASE_STAMP) eco/$(ECO_NAME)/dump_netlist.tcl
	mkdir -p $(ECO_WORK)
	DUMP_ODB=$(BASE_RESULTS)/5_1_grt_eco.odb DUMP_OUT=$@ $(DUMP_NETLIST) > $(ECO_WORK)/base.log

$(ECO_WORK)/edits.tcl: $(ECO_WORK)/old_synth.txt $(ECO_WORK)/new_synth.txt $(ECO_WORK)/base.txt eco/$(ECO_NAME)/eco_diff.py
	$(PYTHON_EXE) eco/$(ECO_NAME)/eco_diff.py --old $(ECO_WORK)/old_synth.txt --new $(ECO_WORK)/new_synth.txt \
	  --base $(ECO_WORK)/base.txt --work $(ECO_WORK) \
	  --liberty $(foreach ECO_VT,LVT RVT SLVT,"$(ECO_LIBERTY)") --copy-whole '$(ECO_COPY_WHOLE)' \
	  --edits $(ECO_WORK)/edits.json --tcl $@ --report $(ECO_WORK)/diff.txt

eco-diff: eco-synth
	$(MAKE) --no-print-directory $(ECO_WORK)/edits.tcl

# The read patch's signature check, with the count read at address 4: it
# must find result_data differing from the patched netlist.
eco-diff-bad: $(ECO_WORK)/edits.tcl
	@$(call expect_failure,eco_diff_read,$(PYTHON_EXE) eco/$(ECO_NAME)/eco_diff.py --old $(ECO_WORK)/old_synth.txt \
	  --new $(ECO_WORK)/new_synth.txt --base $(ECO_WORK)/base.txt --work $(BAD_DIR) \
	  --liberty $(foreach ECO_VT,LVT RVT SLVT,"$(ECO_LIBERTY)") --read-address 4 \
	  --edits $(BAD_DIR)/edits.json --tcl $(BAD_DIR)/edits.tcl --report $(BAD_DIR)/diff.txt,read patch: result_data.0. differs,differs from the patched netlist)

# ----------------------------------------------------------------------------
# Edit, repair and route on the 1.1 database
# ----------------------------------------------------------------------------
# The edit starts from the 1.1 database after its route ECO and before its
# last detailed route, which has every cell placed and no fill.
ECO_EDIT_ODB   = $(ECO_RESULTS)/5_1_grt_edit.odb

$(ECO_EDIT_ODB): $(ECO_WORK)/edits.tcl $(BASE_STAMP) eco/$(ECO_NAME)/eco_edit.tcl
	cp $(BASE_RESULTS)/5_1_grt_eco.odb $(ECO_RESULTS)/5_1_grt_base.odb
	ECO_IN=5_1_grt_base.odb ECO_OUT=5_1_grt_edit.odb ECO_EDITS=$(CURDIR)/$(ECO_WORK)/edits.tcl \
	  ECO_CHAINS_IN=$(BASE_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	  ECO_TOUCHED_NETS=$(CURDIR)/$(ECO_WORK)/touched_nets.txt ECO_FROZEN_CELLS=$(CURDIR)/$(ECO_WORK)/frozen_cells.txt \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/eco_edit.tcl RUN_LOG_NAME_STEM=5_1_eco_edit
	test -s $@

eco-edit: eco-diff
	$(MAKE) --no-print-directory $(ECO_EDIT_ODB)

# Endpoints whose slack the repair reports before and after
ECO_ENDPOINTS  = u_core_control.result_data*/D g_lane*.u_registers.saturated*/D u_cfg_parser.st*_q*/D
ECO_REPAIR_RUN = ECO_FROZEN_CELLS=$(CURDIR)/$(ECO_WORK)/frozen_cells.txt \
                 ECO_ENDPOINTS="$(ECO_ENDPOINTS)" \
                 $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/eco_repair.tcl

$(ECO_RESULTS)/5_1_grt_repair_func.odb: $(ECO_EDIT_ODB) eco/$(ECO_NAME)/eco_repair.tcl constraints/func.sdc
	ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc ECO_IN=5_1_grt_edit.odb \
	  ECO_OUT=5_1_grt_repair_func.odb $(ECO_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_eco_repair_func
	test -s $@

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/5_1_grt_repair_func.odb eco/$(ECO_NAME)/eco_repair.tcl constraints/shift.sdc
	ECO_MODE=shift ECO_SDC_FILE=$(CURDIR)/constraints/shift.sdc ECO_IN=5_1_grt_repair_func.odb \
	  ECO_OUT=5_1_grt.odb $(ECO_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_eco_repair_shift
	cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	test -s $@

eco-repair: eco-edit
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_1_grt.odb

# The flow's own detailed route and fill, kept as 5_route_drt.odb
ECO_ROUTED     = $(ECO_RESULTS)/5_route_drt.odb

$(ECO_ROUTED): $(ECO_RESULTS)/5_1_grt.odb
	$(ORFS_ECO) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $@

# Setup ECO on the routed database (eco_vt_swap.tcl): cells of paths under
# the margin take their low threshold twins, with the parasitics extracted
# from the route, one mode a session; then the flow's final report and GDS.
# The global route's estimates were up to 52 ps optimistic on the 1.1 paths
# that the new loads slow (run 19).
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_HOLD_GUARD   = 20
ECO_VT_RUN     = ECO_VT_SPEF=$(ECO_VT_SPEF) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/eco_vt_swap.tcl

ECO_VT_SPEF    = $(ECO_RESULTS)/5_route_drt.spef

$(ECO_VT_SPEF): $(ECO_ROUTED) flow/route_eco.tcl
	ECO_STEP=extract ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc ECO_IN=5_route_drt.odb \
	  ECO_SPEF=5_route_drt.spef $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_extract
	test -s $@

$(ECO_RESULTS)/5_route_vt_func.odb: $(ECO_VT_SPEF) eco/$(ECO_NAME)/eco_vt_swap.tcl constraints/func.sdc
	ECO_MODE=func ECO_SDC_FILE=$(CURDIR)/constraints/func.sdc ECO_IN=5_route_drt.odb \
	  ECO_OUT=5_route_vt_func.odb $(ECO_VT_RUN) RUN_LOG_NAME_STEM=5_4_eco_vt_func
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route_vt_func.odb eco/$(ECO_NAME)/eco_vt_swap.tcl constraints/shift.sdc
	ECO_MODE=shift ECO_SDC_FILE=$(CURDIR)/constraints/shift.sdc ECO_IN=5_route_vt_func.odb \
	  ECO_OUT=5_route.odb $(ECO_VT_RUN) RUN_LOG_NAME_STEM=5_4_eco_vt_shift
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	test -s $@

eco-route: eco-repair
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

eco: eco-route

# ----------------------------------------------------------------------------
# Slack of the changed endpoints, 1.1 and ECO, with extracted parasitics
# ----------------------------------------------------------------------------
SLACK_GROUPS   = result_data[15:0] u_core_control.result_data*/D 15 \
                 lane_registers g_lane*.u_registers.*/D -1 \
                 cfg_parser u_cfg_parser.*/D -1
SLACK_RUN      = SLACK_GROUPS="$(SLACK_GROUPS)"

.PHONY: eco-slack-before eco-slack-after

eco-slack-before: $(BASE_STAMP)
	for mode in func shift; do \
	  SLACK_MODE=$$mode SLACK_SDC_FILE=$(CURDIR)/constraints/$$mode.sdc SLACK_ODB=6_final.odb \
	    SLACK_SPEF=$(BASE_RESULTS)/6_final.spef $(SLACK_RUN) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/endpoint_slack.tcl RUN_LOG_NAME_STEM=eco_slack_before_$$mode || exit 1; \
	done

eco-slack-after:
	for mode in func shift; do \
	  SLACK_MODE=$$mode SLACK_SDC_FILE=$(CURDIR)/constraints/$$mode.sdc SLACK_ODB=6_final.odb \
	    SLACK_SPEF=$(ECO_RESULTS)/6_final.spef \
	    SLACK_GROUPS="$(SLACK_GROUPS) saturated g_lane*.u_registers.saturated*/D -1" \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/endpoint_slack.tcl RUN_LOG_NAME_STEM=eco_slack_after_$$mode || exit 1; \
	done

# No 1.1 logic cell moved or gone but the listed ones, and the logic cells
# added within the limit; the bad input moves one cell by a site.
$(ECO_WORK)/base_final.txt: $(BASE_STAMP) eco/$(ECO_NAME)/dump_netlist.tcl
	DUMP_ODB=$(BASE_RESULTS)/6_final.odb DUMP_OUT=$@ $(DUMP_NETLIST) > $(ECO_WORK)/base_final.log

$(ECO_WORK)/eco_final.txt: $(ECO_ODB) eco/$(ECO_NAME)/dump_netlist.tcl
	DUMP_ODB=$(ECO_ODB) DUMP_OUT=$@ $(DUMP_NETLIST) > $(ECO_WORK)/eco_final.log

ECO_CELLS_RUN = $(PYTHON_EXE) eco/$(ECO_NAME)/check_cells.py $(ECO_WORK)/base_final.txt $(ECO_WORK)/eco_final.txt \
                $(ECO_WORK)/diff.txt --max-added $(ECO_MAX_ADDED)

eco-cells: $(ECO_WORK)/base_final.txt $(ECO_WORK)/eco_final.txt
	$(ECO_CELLS_RUN)

eco-cells-bad: $(ECO_WORK)/base_final.txt $(ECO_WORK)/eco_final.txt
	@$(call expect_failure,eco_cells,$(ECO_CELLS_RUN) --bad,moved by one site,ECO CELLS FAIL)

# The removed cells that the [frozen] table lists are the edit's; the bad
# input is the table without its first removed cell.
EXCEPT_TOML ?= signoff/embarras_lin_saturation.toml
eco-except: $(ECO_WORK)/edits.tcl
	grep '^removed ' $(ECO_WORK)/diff.txt | awk '{print $$2}' | sort > $(ECO_WORK)/removed.txt
	grep -o "'[^']*'" $(EXCEPT_TOML) | tr -d "'" | sort > $(ECO_WORK)/excepted.txt
	comm -23 $(ECO_WORK)/removed.txt $(ECO_WORK)/excepted.txt > $(ECO_WORK)/unlisted.txt
	@if [ -s $(ECO_WORK)/unlisted.txt ]; then \
	  echo "eco-except: $$(wc -l < $(ECO_WORK)/unlisted.txt) removed cells are not in the [frozen] exceptions"; exit 1; \
	fi
	@echo "eco-except: the $$(wc -l < $(ECO_WORK)/removed.txt) removed cells are all listed"

# Writes the removed cells of the edit into the [frozen] exceptions
eco-except-list: $(ECO_WORK)/edits.tcl
	$(PYTHON_EXE) eco/$(ECO_NAME)/except_list.py $(ECO_WORK)/diff.txt signoff/embarras_lin_saturation.toml

eco-except-bad: $(ECO_WORK)/edits.tcl
	first=$$(grep -m1 '^removed ' $(ECO_WORK)/diff.txt | awk '{print $$2}'); \
	  grep -v "'$$first'" signoff/embarras_lin_saturation.toml | sed "s/'$$first', //" > $(ECO_WORK)/bad_except.toml
	@$(call expect_failure,eco_except,$(MAKE) --no-print-directory eco-except EXCEPT_TOML=$(ECO_WORK)/bad_except.toml,removed cells are not in,not in the .frozen. exceptions)

