PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR := $(PROJECT_DIR)/flow
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
ABSTRACT_DIR ?= $(PNR_DIR)/abstracts
PNR_THREADS ?= 8
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# INPUTS
# Netlists from synthesis and the flow SDC of each level. The flow SDC leaves
# scan_en and test_mode free, so shift paths are timed and repaired too.
SYN_DIR ?= $(PROJECT_DIR)/build/syn
lane_DESIGN = cre_lane
ctrl_DESIGN = cre_slot_ctrl
top_DESIGN = afton_cre
lane_NETLIST ?= $(SYN_DIR)/lane/cre_lane.v
ctrl_NETLIST ?= $(SYN_DIR)/ctrl/cre_slot_ctrl.v
top_NETLIST ?= $(SYN_DIR)/top/afton_cre.v
lane_SDC ?= $(PROJECT_DIR)/constraints/cre_lane.sdc
ctrl_SDC ?= $(PROJECT_DIR)/constraints/cre_slot_ctrl.sdc
top_SDC ?= $(PROJECT_DIR)/constraints/afton_cre.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. Scan flops stay free, so that repair can size them. DFFHQx4 has no
# scan twin, and sizing must not pick it. Repair takes no SLVT cell, so the
# share that synthesis left under 25% cannot grow.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL


pnr_results = $(PNR_DIR)/$(1)/results/asap7/$(1)/$(or $(PNR_VARIANT_$(1)),base)
pnr_reports = $(PNR_DIR)/$(1)/reports/asap7/$(1)/base
pnr_logs = $(PNR_DIR)/$(1)/logs/asap7/$(1)/base
pnr_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_DIR)/$(1)/config.mk WORK_HOME=$(PNR_DIR)/$(1) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' ABSTRACT_DIR=$(ABSTRACT_DIR) \
  $(if $($(1)_CTS_ARGS),CTS_ARGS='$($(1)_CTS_ARGS)')
pnr_stage = mkdir -p $(call pnr_logs,$(1)) && $(call pnr_flow,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc $(2) > $(call pnr_logs,$(1))/$(2).log 2>&1 \
  || { grep -E 'ERROR|Error' $(call pnr_logs,$(1))/$(2).log | tail -20; exit 1; }
write_def_from = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
write_layout_def = $(call write_def_from,$(1).odb,$(1).def)

floorplan_inputs = $(LAYOUT_DIR)/flow.mk $(LAYOUT_DIR)/$(1)/config.mk $(LAYOUT_DIR)/common.mk \
  $(LAYOUT_DIR)/scripts/floorplan_util.tcl $(LAYOUT_DIR)/scripts/$(1)_floorplan.tcl \
  $(LAYOUT_DIR)/scripts/scan_swap.tcl $(addprefix $(LAYOUT_DIR)/scripts/,$(2))
placement_inputs = $(LAYOUT_DIR)/scripts/scan_stitch.tcl $(LAYOUT_DIR)/scripts/spare_cells.tcl $(LAYOUT_DIR)/scripts/placed_repair.tcl $(LAYOUT_DIR)/scripts/placed_gate.tcl \
  $(LAYOUT_DIR)/scripts/report_placed.tcl

# The partitions' constraints read the budget files beside them, so the flow's
# copy takes them along, and a changed budget drops the saved steps too.
BUDGET_DIR = $(PROJECT_DIR)/constraints/budgets
budget_file = $(wildcard $(BUDGET_DIR)/$($(1)_DESIGN).toml)
budget_sources = $(PROJECT_DIR)/constraints/budgets.tcl $(call budget_file,$(1))

# STAGES
# Each level runs the stock flow in build/pnr/LEVEL and keeps an .odb of every
# step. A netlist or SDC that differs from the copy drops all saved steps, and
# a changed script drops those of its stage and later, so the flow goes on
# from the last good one. Each stage ends in a DEF, which the checks, the
# pictures and sign-off read.
define layout_level
$(call pnr_results,$(1))/1_2_yosys.v: $$($(1)_NETLIST) FORCE
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*; cp $$< $$@; }

$(call pnr_results,$(1))/1_2_yosys.sdc: $$($(1)_SDC) FORCE
	mkdir -p $$(@D)/budgets
	cat $$< $(call budget_sources,$(1)) > $$(@D)/constraints.new
	cmp -s $$(@D)/constraints.new $$(@D)/constraints.txt || { rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*; \
	  cp $$< $$@; cp $(PROJECT_DIR)/constraints/budgets.tcl $$(@D)/; $(if $(call budget_file,$(1)),cp $(call budget_file,$(1)) $$(@D)/budgets/;) \
	  mv $$(@D)/constraints.new $$(@D)/constraints.txt; }

$(PNR_DIR)/$(1)/floorplan.stamp: $(call floorplan_inputs,$(1),$(2)) $(3)
	mkdir -p $(call pnr_results,$(1))
	rm -f $(call pnr_results,$(1))/2_* $(call pnr_results,$(1))/3_*
	touch $$@

$(PNR_DIR)/$(1)/placement.stamp: $(placement_inputs)
	mkdir -p $(call pnr_results,$(1))
	rm -f $(call pnr_results,$(1))/3_*
	touch $$@

$(call pnr_results,$(1))/2_floorplan.def: $(call pnr_results,$(1))/1_2_yosys.v $(call pnr_results,$(1))/1_2_yosys.sdc \
    $(PNR_DIR)/$(1)/floorplan.stamp
	$(call pnr_stage,$(1),floorplan)
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(call pnr_logs,$(1))/1_synth.log
	$(call write_layout_def,$(call pnr_results,$(1))/2_floorplan)

$(call pnr_results,$(1))/3_place.def: $(call pnr_results,$(1))/2_floorplan.def $(PNR_DIR)/$(1)/placement.stamp
	$(call pnr_stage,$(1),place)
	$(call write_layout_def,$(call pnr_results,$(1))/3_place)
	rm -f $(call pnr_reports,$(1))/3_placed_timing.rpt
	$(call pnr_flow,$(1)) CORNERS=slow RUN_SCRIPT=$(LAYOUT_DIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report run > /dev/null
	test -s $(call pnr_reports,$(1))/3_placed_timing.rpt
	sed -n '1,9p' $(call pnr_reports,$(1))/3_placed_timing.rpt

.PHONY: floorplan-$(1) place-$(1) clean-pnr-$(1)
floorplan-$(1): $(call pnr_results,$(1))/2_floorplan.def
place-$(1): $(call pnr_results,$(1))/3_place.def
clean-pnr-$(1):
	rm -rf $(PNR_DIR)/$(1)
endef

# ABSTRACTS
# The top takes each partition as a hard macro: a LEF of the routed block,
# one Liberty view per corner and its GDS. Each view is written in a session
# of its own from the final SDC without its driving cells and with the
# block's extracted parasitics. The slow session writes the LEF.
#
# The top's layout reads budgeted views instead, so that it cannot take more
# than its share of a partition path however much slack the partition has
# left. Each port's slack against its budget is measured at the slow and the
# fast corner, and budget_view.py moves the port's arcs by that slack. An
# input's setup and hold constraints grow by its setup and hold slack. An
# output's clock-to-output is written twice, late by the setup slack and
# early by the hold slack, and the timer takes the late arc for setup and the
# early one for hold. The top then meets a port's timing at both corners
# exactly when it stays within the budget.
ABSTRACT_CORNERS = slow typical fast
BUDGET_CORNERS = slow fast
budget_inputs = $(LAYOUT_DIR)/scripts/port_slack.tcl $(LAYOUT_DIR)/scripts/budget_view.py $(PROJECT_DIR)/constraints/budgets.tcl

define partition_abstract
$(ABSTRACT_DIR)/$(2).lef: $(call pnr_results,$(1))/6_final.def $(LAYOUT_DIR)/scripts/abstract.tcl $(LAYOUT_DIR)/scripts/handoff_gds.py \
    $(if $($(1)_LEF_FINISH),$(LAYOUT_DIR)/scripts/open_keepout.py) \
    $(if $(3),$(budget_inputs) $(BUDGET_DIR)/$(2).toml)
	mkdir -p $(ABSTRACT_DIR)
	grep -v '^set_driving_cell' $(call pnr_results,$(1))/6_final.sdc > $(call pnr_results,$(1))/6_abstract.sdc
	rm -f $(ABSTRACT_DIR)/$(2).lef $(ABSTRACT_DIR)/$(2).gds $(ABSTRACT_DIR)/$(2)_*.lib $(ABSTRACT_DIR)/$(2)_*.slack.tsv
	$(foreach corner,$(ABSTRACT_CORNERS),$(call pnr_flow,$(1)) $($(1)_ABSTRACT_VARS) CORNERS=$(corner) \
	  RUN_SCRIPT=$(LAYOUT_DIR)/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=6_abstract_$(corner) run > /dev/null && test -s $(ABSTRACT_DIR)/$(2)_$(corner).lib && ) true
	$(if $(3),$(foreach corner,$(BUDGET_CORNERS),$(call pnr_flow,$(1)) CORNERS=$(corner) \
	  RUN_SCRIPT=$(LAYOUT_DIR)/scripts/port_slack.tcl PORT_SLACK_FILE=$(ABSTRACT_DIR)/$(2)_$(corner).slack.tsv \
	  RUN_LOG_NAME_STEM=6_port_slack_$(corner) run > /dev/null && \
	  $(PYTHON) $(LAYOUT_DIR)/scripts/budget_view.py --view $(ABSTRACT_DIR)/$(2)_$(corner).lib \
	    --slack $(ABSTRACT_DIR)/$(2)_$(corner).slack.tsv --budgets $(BUDGET_DIR)/$(2).toml \
	    --out $(ABSTRACT_DIR)/$(2)_budget_$(corner).lib && ) true)
	$($(1)_LEF_FINISH)
	$(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/handoff_gds.py $(call pnr_results,$(1))/6_final.gds $(ABSTRACT_DIR)/$(2).gds $(2)
	test -s $$@
endef

# CLOCK TREE, ROUTING AND FINISH
# Each stage runs on its own, so that the tree and the global route can be
# judged before the detailed route starts. A changed script of the tree drops
# the tree and every later stage. The figures of each stage are printed from
# the flow's metrics. The routed block then takes a sizing ECO for its last
# setup misses, and the finish starts from that; the router's own database
# stays as 5_3_fillcell.odb.
clock_inputs = $(addprefix $(LAYOUT_DIR)/scripts/,memory_clock_buffers.tcl clock_tree_done.tcl scan_order.tcl \
  top_clock.tcl top_clock_balance.tcl) $(CLOCK_ESTIMATE_TCL)
# The top balances its clock again on the routed extraction, before the ECO.
top_CLOCK_ROUTED = $(LAYOUT_DIR)/scripts/top_clock_routed.tcl
stage_figures = $(PYTHON) $(LAYOUT_DIR)/checks/stage_figures.py $(call pnr_logs,$(1)) $(2)

define route_level
$(PNR_DIR)/$(1)/clock.stamp: $(clock_inputs) $(LAYOUT_DIR)/$(1)/config.mk $(LAYOUT_DIR)/common.mk
	mkdir -p $(call pnr_results,$(1))
	rm -f $(call pnr_results,$(1))/4_* $(call pnr_results,$(1))/5_* $(call pnr_results,$(1))/6_*
	touch $$@

$(call pnr_results,$(1))/4_cts.odb: $(call pnr_results,$(1))/3_place.def $(PNR_DIR)/$(1)/clock.stamp
	$(call pnr_stage,$(1),cts)
	$(call stage_figures,$(1),4_1_cts)

$(call pnr_results,$(1))/5_1_grt.odb: $(call pnr_results,$(1))/4_cts.odb $(GRT_INPUTS)
	$(call pnr_stage,$(1),grt)
	$(call stage_figures,$(1),5_1_grt)

$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_1_grt.odb $(ECO_SCRIPT) $($(1)_CLOCK_ROUTED)
	$(call pnr_stage,$(1),route)
	$(call stage_figures,$(1),5_2_route)
	$(if $($(1)_CLOCK_ROUTED),$(call pnr_flow,$(1)) RUN_SCRIPT=$($(1)_CLOCK_ROUTED) RUN_LOG_NAME_STEM=5_3_balance run > /dev/null \
	  && grep 'FLW-089[0-3]' $(call pnr_logs,$(1))/5_3_balance.log \
	  && cp $(call pnr_results,$(1))/5_3_balance.odb $(call pnr_results,$(1))/5_route.odb)
	$(call pnr_flow,$(1)) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run > /dev/null
	grep '^eco:' $(call pnr_logs,$(1))/5_4_eco.log
	cp $(call pnr_results,$(1))/5_4_eco.odb $(call pnr_results,$(1))/5_route.odb

$(call pnr_results,$(1))/6_final.def: $(call pnr_results,$(1))/5_route.odb
	$(call pnr_stage,$(1),finish)
	test -s $(call pnr_results,$(1))/6_final.gds
	$(call stage_figures,$(1),6_report)

.PHONY: cts-$(1) grt-$(1) route-$(1) layout-$(1)
cts-$(1): $(call pnr_results,$(1))/4_cts.odb
grt-$(1): $(call pnr_results,$(1))/5_1_grt.odb
route-$(1): $(call pnr_results,$(1))/5_route.odb
layout-$(1): $(call pnr_results,$(1))/6_final.def
endef

$(eval $(call layout_level,lane,partition_grid.tcl,))
$(eval $(call layout_level,ctrl,partition_grid.tcl,))
$(eval $(call partition_abstract,lane,cre_lane,budgeted))
$(eval $(call partition_abstract,ctrl,cre_slot_ctrl,budgeted))
$(eval $(call layout_level,top,top_grid.tcl top_grid_done.tcl,$(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef))
$(eval $(call route_level,lane))
$(eval $(call route_level,ctrl))
$(eval $(call route_level,top))
# The top's own views are timed with the partitions' real views. Its LEF
# leaves the monitor keep-out free of obstructions on the device layers and
# M1 to M7, where the die places the monitor, and obstructs M8 and M9, which
# pass over it.
top_ABSTRACT_VARS = BLOCK_VIEWS=real
top_LEF_FINISH = $(PYTHON) $(LAYOUT_DIR)/scripts/open_keepout.py --lef $(ABSTRACT_DIR)/afton_cre.lef \
  --def $(call pnr_results,top)/6_final.def --open LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
$(eval $(call partition_abstract,top,afton_cre))

# HAND-OFF VIEWS
# Every level's GDS, LEF, DEF, Liberty at each corner, routed netlist, SPEF
# for each corner and SDC for each mode, gathered in one folder a level. The
# top's GDS holds its partitions. The kit has one extraction rule set, so the
# router's extraction serves all three corners. Each mode's SDC is the
# committed mode file as read on the routed block, written out whole.
#
# The flow's final DEF leaves out every routing obstruction, the top's
# keep-out on M1 to M7 among them, so the hand-off DEF is written from the
# final database and must carry the floorplan's blockages.
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
VIEW_MODES = func shift
# A level's views come from its results and views folders and the flow
# variant that made them (arguments 3 to 5), the release's by default.
view_results = $(or $(3),$(call pnr_results,$(1)))
view_abstracts = $(or $(4),$(ABSTRACT_DIR))
define level_views
.PHONY: views-$(1)$(if $(5),-$(5))
views-$(1)$(if $(5),-$(5)): $(view_abstracts)/$(2).lef $(LAYOUT_DIR)/scripts/mode_sdc.tcl $(LAYOUT_DIR)/scripts/spare_list.tcl
	rm -rf $(VIEWS_DIR)/$(2)
	mkdir -p $(VIEWS_DIR)/$(2)
	cp $(view_abstracts)/$(2).lef $(view_abstracts)/$(2).gds $(foreach corner,$(ABSTRACT_CORNERS),$(view_abstracts)/$(2)_$(corner).lib) \
	  $(VIEWS_DIR)/$(2)/
	cp $(view_results)/6_final.v $(VIEWS_DIR)/$(2)/$(2).v
	$(call write_def_from,$(view_results)/6_final.odb,$(VIEWS_DIR)/$(2)/$(2).def)
	test "$$$$(sed -n '/^BLOCKAGES/,/^END BLOCKAGES/p' $(VIEWS_DIR)/$(2)/$(2).def)" = \
	  "$$$$(sed -n '/^BLOCKAGES/,/^END BLOCKAGES/p' $(call pnr_results,$(1))/2_floorplan.def)" \
	  || { echo "$(2).def: its blockages differ from the floorplan's"; exit 1; }
	$(foreach corner,slow typical fast,cp $(view_results)/6_final.spef $(VIEWS_DIR)/$(2)/$(2)_$(corner).spef && ) true
	$(foreach mode,$(VIEW_MODES),$(call pnr_flow,$(1)) $($(1)_ABSTRACT_VARS) CORNERS=slow RUN_SCRIPT=$(LAYOUT_DIR)/scripts/mode_sdc.tcl \
	  $(if $(5),FLOW_VARIANT=$(5) ABSTRACT_DIR=$(view_abstracts)) \
	  MODE_SDC=$(PROJECT_DIR)/constraints/$(2)_$(mode).sdc MODE_SDC_OUT=$(VIEWS_DIR)/$(2)/$(2)_$(mode).sdc \
	  RUN_LOG_NAME_STEM=6_views_$(mode) run > /dev/null && test -s $(VIEWS_DIR)/$(2)/$(2)_$(mode).sdc && ) true
	$(call pnr_flow,$(1)) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/spare_list.tcl $(if $(5),FLOW_VARIANT=$(5)) \
	  SPARE_LIST=$(VIEWS_DIR)/$(2)/$(2)_spares.tsv RUN_LOG_NAME_STEM=6_views_spares run > /dev/null \
	  || { grep 'FLW-092' $(PNR_DIR)/$(1)/logs/asap7/$(1)/$(or $(5),base)/6_views_spares.log | tail -5; exit 1; }
	test -s $(VIEWS_DIR)/$(2)/$(2)_spares.tsv
	ls $(VIEWS_DIR)/$(2)
endef

$(eval $(call level_views,lane,cre_lane))
$(eval $(call level_views,ctrl,cre_slot_ctrl))
$(eval $(call level_views,top,afton_cre))

.PHONY: views
views: views-lane views-ctrl views-top

.PHONY: abstracts place FORCE
FORCE:
abstracts: $(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef
place: place-lane place-ctrl place-top

# PLACED DESIGN CHECK
# The check reads each level's placed DEF and flow settings. The fault run
# breaks one rule at a time in a copy of a placed DEF, and passes only if the
# check then fails on that rule.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_LEF)/$(memory).lef) \
  $(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef
placed_check = $(PYTHON) $(LAYOUT_DIR)/checks/placed_check.py --level $(1) --def $(2) --lef $(CHECK_LEFS) \
  --config $(LAYOUT_DIR)/$(1)/config.mk $(LAYOUT_DIR)/common.mk \
  --limits $(PROJECT_DIR)/signoff/$($(1)_DESIGN).limits.toml
placed_layouts = $(foreach level,lane ctrl top,$(call pnr_results,$(level))/3_place.def)

.PHONY: check-placed check-placed-faults
check-placed: $(placed_layouts)
	status=0; \
	$(call placed_check,lane,$(call pnr_results,lane)/3_place.def) || status=1; \
	$(call placed_check,ctrl,$(call pnr_results,ctrl)/3_place.def) || status=1; \
	$(call placed_check,top,$(call pnr_results,top)/3_place.def) || status=1; \
	exit $$status

# Each fault must be rejected by the rule that it breaks.
define placed_fault
	$(PYTHON) $(LAYOUT_DIR)/checks/mutate_def.py $(2) $(call pnr_results,$(1))/3_place.def $(PNR_DIR)/check/$(1)-$(2).def
	! $(call placed_check,$(1),$(PNR_DIR)/check/$(1)-$(2).def) > $(PNR_DIR)/check/$(1)-$(2).log
	grep '^FAIL  $(3):' $(PNR_DIR)/check/$(1)-$(2).log

endef

check-placed-faults: $(placed_layouts)
	mkdir -p $(PNR_DIR)/check
	$(call placed_fault,top,keepout-cell,keep-out cells)
	$(call placed_fault,lane,pin-side,pin sides)
	$(call placed_fault,lane,memory-edge,memory pin edges)
	$(call placed_fault,ctrl,chain-cut,chain 0)
	$(call placed_fault,top,partition-swap,chain 2)

# CELL COUNTS
# Placed cells of each routed level, without fill, taps and decaps, and the
# total over the partition copies, with the hold buffers by class.
final_layouts = $(foreach level,lane ctrl top,$(call pnr_results,$(level))/6_final.def)

.PHONY: cell-counts
cell-counts: $(final_layouts)
	$(PYTHON) $(LAYOUT_DIR)/checks/cell_count.py --level afton_cre $(call pnr_results,top)/6_final.def 1 \
	  --level cre_lane $(call pnr_results,lane)/6_final.def 4 --level cre_slot_ctrl $(call pnr_results,ctrl)/6_final.def 1 \
	  --lef $(CHECK_LEFS)

# PORT SESSIONS
# The top's port slack read by the flow's constraints in a session with both
# corners loaded, as the flow reads it, and in one session for each corner,
# as sign-off reads it: the register nearest the mean arrival, from which
# port delays count, may differ between them, and the flow's guard must
# cover the difference (port_sessions.py).
PORT_SESSION_DIR = $(PNR_DIR)/top/port_sessions
.PHONY: port-sessions
port-sessions: $(call pnr_results,top)/6_final.def
	mkdir -p $(PORT_SESSION_DIR)
	$(foreach session,slow fast,$(call pnr_flow,top) CORNERS=$(session) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/port_slack.tcl \
	  PORT_SLACK_FILE=$(PORT_SESSION_DIR)/$(session).tsv RUN_LOG_NAME_STEM=6_port_session_$(session) run > /dev/null && ) true
	$(call pnr_flow,top) CORNERS='slow fast' RUN_SCRIPT=$(LAYOUT_DIR)/scripts/port_slack.tcl \
	  PORT_SLACK_FILE=$(PORT_SESSION_DIR)/both.tsv RUN_LOG_NAME_STEM=6_port_session_both run > /dev/null
	$(PYTHON) $(LAYOUT_DIR)/checks/port_sessions.py --both $(PORT_SESSION_DIR)/both.tsv \
	  --slow $(PORT_SESSION_DIR)/slow.tsv --fast $(PORT_SESSION_DIR)/fast.tsv

# PICTURES
# The final layout of each level, drawn from its DEF by the open tool.
PICTURE_DIR ?= $(PNR_DIR)/pictures
PICTURE_LEFS = $(CHECK_LEFS)

define level_picture
$(PICTURE_DIR)/$(1).png: $(call pnr_results,$(1))/6_final.def $(LAYOUT_DIR)/scripts/picture.tcl
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$(2) \
	  PICTURE_LAYERS='$(3)' openroad -exit -no_init $(LAYOUT_DIR)/scripts/picture.tcl > $(PICTURE_DIR)/$(1).log 2>&1
	test -s $$@
endef

$(eval $(call level_picture,lane,800))
$(eval $(call level_picture,ctrl,800))
$(eval $(call level_picture,top,800,M6 M7))

.PHONY: picture
picture: $(foreach level,lane ctrl top,$(PICTURE_DIR)/$(level).png)

# Each level's final layout with its spare cells marked, and at the top the
# partitions' spares in every placed copy too.
spare_picture = QT_QPA_PLATFORM=offscreen $(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/spare_picture.py \
  --gds $(call pnr_results,$(1))/6_final.gds --def $(call pnr_results,$(1))/6_final.def --lef $(PICTURE_LEFS) \
  --png $(PROJECT_DIR)/doc/images/$(2)_spares.png --width $(3)

.PHONY: spare-pictures
spare-pictures: $(final_layouts) $(LAYOUT_DIR)/scripts/spare_picture.py
	$(call spare_picture,lane,cre_lane,700)
	$(call spare_picture,ctrl,cre_slot_ctrl,700)
	$(call spare_picture,top,afton_cre,900) --partition cre_lane=$(call pnr_results,lane)/6_final.def \
	  --partition cre_slot_ctrl=$(call pnr_results,ctrl)/6_final.def

# The top's clock trees alone, drawn over its floorplan
$(PICTURE_DIR)/top_clock.png: $(call pnr_results,top)/6_final.def $(LAYOUT_DIR)/scripts/clock_picture.tcl
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  openroad -exit -no_init $(LAYOUT_DIR)/scripts/clock_picture.tcl > $(PICTURE_DIR)/top_clock.log 2>&1
	test -s $@

.PHONY: clock-picture
clock-picture: $(PICTURE_DIR)/top_clock.png
