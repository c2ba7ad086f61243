# RELEASE 1.5
# The metal-only change of release 1.5 on release 1.4's routed controller.
# The sources hold the change now, so the Makefile no longer includes this
# file; with the patched controller's synthesis (now tools/eco_synthesis.mk)
# it builds release 1.5 at that release's commit, d241085.

# PATCHED SOURCES
# The released sources stay as they are. The change is a set of patches to
# the RTL, the reference model and the testbench, applied in this order to a
# copy under build/eco/src. The design files in the copy name the patched
# sources, so that sign-off reads them there.
ECO_DIR ?= $(PROJECT_DIR)/build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard $(addprefix $(PROJECT_DIR)/eco/,rtl.patch model.patch bench.patch))
ECO_COPIED = rtl model tb tests designs
ECO_SOURCE_STAMP = $(ECO_SRC)/.applied
ECO_SYN_DIR = $(ECO_DIR)/syn

$(ECO_SOURCE_STAMP): $(ECO_PATCHES) $(PROJECT_DIR)/eco/eco.mk $(PROJECT_DIR)/eco/design_paths.py \
    $(shell find $(addprefix $(PROJECT_DIR)/,$(ECO_COPIED)) -type f -not -name '*.pyc')
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_DIR) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(patch) && ) true
	$(PYTHON) $(PROJECT_DIR)/eco/design_paths.py --root $(PROJECT_DIR) --source $(ECO_SRC) $(ECO_SRC)/designs/*.json
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE_STAMP)

# METAL-ONLY CHANGE OF THE CONTROLLER
# The stage starts from the routed controller of the release, maps the
# change onto its spare cells, routes the changed nets on M2 and M3 (pins on
# M1) with every other wire held, and writes the filled database of a flow
# variant of its own, which the flow's last steps then report, extract and
# stream out as they do the base.
ECO_VARIANT = eco
eco_results = $(PNR_DIR)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
eco_logs = $(PNR_DIR)/$(1)/logs/asap7/$(1)/$(ECO_VARIANT)
eco_reports = $(PNR_DIR)/$(1)/reports/asap7/$(1)/$(ECO_VARIANT)
ECO_STAGE_INPUTS = $(addprefix $(LAYOUT_DIR)/scripts/,eco_spare_stage.tcl eco_route_held.tcl eco_patch.py eco_spares.py eco_delay.py \
  eco_dump.tcl eco_splice.py eco_read_spliced.tcl) $(PROJECT_DIR)/eco/eco.mk $(ECO_MAP_SCRIPT) $(ECO_PROOF_SCRIPT)

# The layers: new nets and nets routed again whole are guided onto M2 and M3
# (pins on M1), and a mapped net or spare tie whose wiring reaches above M3
# is passed over. A net that only gains pins keeps its wires, and its branch
# may reach M5, since with its wires held its pins cannot be reached (the
# plan's section Design for ECO gives the three attempts).
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER = M3
ECO_DRT_TOP_LAYER = M5
# A mapped gate takes a spare within this many um of its place.
ECO_SPARE_REACH = 30
ctrl_ECO_LIBERTY = $(CELL_LIBS) $(ASAP7_LIBS)/fakeram_256x64.lib
ctrl_ECO_INSERTED = scan_out*
eco_held_flow = $(call pnr_flow,$(1)) FLOW_VARIANT=$(ECO_VARIANT)

$(call eco_results,ctrl)/6_1_fill.odb: $(call pnr_results,ctrl)/6_final.def $(ECO_SYN_DIR)/ctrl/cre_slot_ctrl.v \
    $(ECO_STAGE_INPUTS)
	rm -rf $(call eco_results,ctrl) $(call eco_logs,ctrl) $(call eco_reports,ctrl)
	mkdir -p $(call eco_results,ctrl) $(call eco_logs,ctrl) $(call eco_reports,ctrl)
	cp $(call pnr_results,ctrl)/6_final.odb $(call eco_results,ctrl)/6_eco_base.odb
	cp $(call pnr_results,ctrl)/6_final.sdc $(call eco_results,ctrl)/6_eco_base.sdc
	$(call eco_held_flow,ctrl) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco_spare_stage.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_PYTHON=$(PYTHON) ECO_NETLIST=$(ECO_SYN_DIR)/ctrl/cre_slot_ctrl.v \
	  ECO_LIBERTY='$(ctrl_ECO_LIBERTY)' ECO_INSERTED_PORTS='$(ctrl_ECO_INSERTED)' ECO_PREFIX=eco15 \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_MAP_SCRIPT=$(ECO_MAP_SCRIPT) \
	  ECO_BASE_DEF=$(call pnr_results,ctrl)/6_final.def ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_BASE_SYNTH=$(SYN_DIR)/ctrl/cre_slot_ctrl.v ECO_PROOF_SCRIPT=$(ECO_PROOF_SCRIPT) \
	  ECO_BASE_SPEF=$(call pnr_results,ctrl)/6_final.spef \
	  run > $(call eco_logs,ctrl)/6_eco.stdout 2>&1 \
	  || { grep -E 'ERROR|Error|eco' $(call eco_logs,ctrl)/6_eco.stdout | tail -20; exit 1; }
	grep -E '^eco' $(call eco_logs,ctrl)/6_eco.stdout
	$(call eco_held_flow,ctrl) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_HELD_DEF=$(call eco_results,ctrl)/6_eco_patched.def ECO_TOUCHED=$(call eco_results,ctrl)/eco_touched.txt \
	  ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_DRT_TOP_LAYER=$(ECO_DRT_TOP_LAYER) \
	  ECO_ROUTE_DRC=$(call eco_reports,ctrl)/6_eco_route_drc.rpt ECO_ROUTED_DEF=$(call eco_results,ctrl)/6_eco_routed.def \
	  run > $(call eco_logs,ctrl)/6_eco_route.stdout 2>&1 \
	  || { grep -E 'ERROR|Error|eco' $(call eco_logs,ctrl)/6_eco_route.stdout | tail -20; exit 1; }
	grep -E '^eco|violations' $(call eco_logs,ctrl)/6_eco_route.stdout | tail -5
	$(PYTHON) $(LAYOUT_DIR)/scripts/eco_splice.py --patched $(call eco_results,ctrl)/6_eco_patched.def \
	  --routed $(call eco_results,ctrl)/6_eco_routed.def --nets $(call eco_results,ctrl)/eco_touched.txt \
	  --layers $(ECO_BOTTOM_LAYER) $(ECO_DRT_TOP_LAYER) --out $(call eco_results,ctrl)/6_eco_spliced.def
	$(call eco_held_flow,ctrl) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/eco_read_spliced.tcl RUN_LOG_NAME_STEM=6_eco_read \
	  ECO_SPLICED_DEF=$(call eco_results,ctrl)/6_eco_spliced.def run > $(call eco_logs,ctrl)/6_eco_read.stdout 2>&1 \
	  || { tail -20 $(call eco_logs,ctrl)/6_eco_read.stdout; exit 1; }
	test -s $@

$(call eco_results,ctrl)/6_final.def: $(call eco_results,ctrl)/6_1_fill.odb
	cp $(call pnr_results,ctrl)/6_final.sdc $(call eco_results,ctrl)/6_1_fill.sdc
	cp $(call pnr_results,ctrl)/6_final.sdc $(call eco_results,ctrl)/6_final.sdc
	$(call pnr_flow,ctrl) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(call eco_logs,ctrl)/6_report.stdout 2>&1 \
	  || { tail -20 $(call eco_logs,ctrl)/6_report.stdout; exit 1; }
	test -s $(call eco_results,ctrl)/6_final.gds

.PHONY: eco-layout-ctrl
eco-layout-ctrl: $(call eco_results,ctrl)/6_final.def

# PICTURE AND MASKS OF THE PATCHED CONTROLLER
# The picture marks the spares that the change took and the wiring that it
# added. The mask list compares every layer of the patched stream with the
# release's, and fails if a base layer differs.
ECO_PICTURE = $(PROJECT_DIR)/doc/images/cre_slot_ctrl_eco.png
ECO_MASK_LIST = $(PROJECT_DIR)/runs/eco_1.5_masks.rst
LAYER_MAP = $(addprefix $(FLOW_HOME)/platforms/asap7/KLayout/,asap7.lyp asap7.lyt)

.PHONY: eco-picture eco-masks
eco-picture: $(call eco_results,ctrl)/6_final.def $(LAYOUT_DIR)/scripts/eco_spare_picture.py
	QT_QPA_PLATFORM=offscreen $(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/eco_spare_picture.py \
	  --gds $(call eco_results,ctrl)/6_final.gds --def $(call eco_results,ctrl)/6_final.def \
	  --base-def $(call pnr_results,ctrl)/6_final.def --report $(call eco_results,ctrl)/eco_patch.tsv \
	  --lef $(filter-out $(ABSTRACT_DIR)/%,$(PICTURE_LEFS)) --png $(ECO_PICTURE) --width 700

eco-masks: $(call eco_results,ctrl)/6_final.def $(LAYOUT_DIR)/scripts/mask_list.py
	$(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/mask_list.py --base $(call pnr_results,ctrl)/6_final.gds \
	  --patched $(call eco_results,ctrl)/6_final.gds --base-name 'release 1.4' --layer-map $(LAYER_MAP) \
	  --root $(PROJECT_DIR) --rst $(ECO_MASK_LIST)

# VIEWS OF THE PATCHED CONTROLLER
# Written as the release's are, into a folder of their own beside the lane's
# unchanged views. The change keeps the controller's pins and outline, so its
# LEF must come out the same as the release's, pin for pin (the database
# read from the spliced DEF lists the supply pins first); its timing views
# are new.
ECO_ABSTRACT_DIR = $(PNR_DIR)/abstracts-eco
ECO_LANE_VIEWS = cre_lane.lef cre_lane.gds $(foreach corner,$(ABSTRACT_CORNERS),cre_lane_$(corner).lib cre_lane_$(corner).clock) \
  $(foreach corner,$(BUDGET_CORNERS),cre_lane_budget_$(corner).lib)
eco_flow = $(call pnr_flow,$(1)) FLOW_VARIANT=$(ECO_VARIANT) ABSTRACT_DIR=$(ECO_ABSTRACT_DIR)

$(ECO_ABSTRACT_DIR)/cre_slot_ctrl.lef: $(call eco_results,ctrl)/6_final.def $(ABSTRACT_DIR)/cre_lane.lef \
    $(ABSTRACT_DIR)/cre_slot_ctrl.lef $(LAYOUT_DIR)/scripts/abstract.tcl $(BUDGET_DIR)/cre_slot_ctrl.toml \
    $(LAYOUT_DIR)/scripts/lef_compare.py
	rm -rf $(ECO_ABSTRACT_DIR)
	mkdir -p $(ECO_ABSTRACT_DIR)
	cp $(addprefix $(ABSTRACT_DIR)/,$(ECO_LANE_VIEWS)) $(ECO_ABSTRACT_DIR)/
	grep -v '^set_driving_cell' $(call eco_results,ctrl)/6_final.sdc > $(call eco_results,ctrl)/6_abstract.sdc
	$(foreach corner,$(ABSTRACT_CORNERS),$(call eco_flow,ctrl) CORNERS=$(corner) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=6_abstract_$(corner) run > /dev/null && test -s $(ECO_ABSTRACT_DIR)/cre_slot_ctrl_$(corner).lib && ) true
	$(foreach corner,$(BUDGET_CORNERS),$(call eco_flow,ctrl) CORNERS=$(corner) RUN_SCRIPT=$(LAYOUT_DIR)/scripts/port_slack.tcl \
	  PORT_SLACK_FILE=$(ECO_ABSTRACT_DIR)/cre_slot_ctrl_$(corner).slack.tsv RUN_LOG_NAME_STEM=6_port_slack_$(corner) run > /dev/null && \
	  $(PYTHON) $(LAYOUT_DIR)/scripts/budget_view.py --view $(ECO_ABSTRACT_DIR)/cre_slot_ctrl_$(corner).lib \
	    --slack $(ECO_ABSTRACT_DIR)/cre_slot_ctrl_$(corner).slack.tsv --budgets $(BUDGET_DIR)/cre_slot_ctrl.toml \
	    --out $(ECO_ABSTRACT_DIR)/cre_slot_ctrl_budget_$(corner).lib && ) true
	$(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/handoff_gds.py $(call eco_results,ctrl)/6_final.gds $(ECO_ABSTRACT_DIR)/cre_slot_ctrl.gds cre_slot_ctrl
	$(PYTHON) $(LAYOUT_DIR)/scripts/lef_compare.py $(ABSTRACT_DIR)/cre_slot_ctrl.lef $@ \
	  || { echo "the patched controller's LEF differs from the release's"; exit 1; }

# TOP WITH THE PATCHED CONTROLLER
# The top's database and extraction are the release's. Its DEF is written
# again from that database, its stream is merged again with the patched
# controller's, and its own timing views are written again with the
# controller's new views.
# The top's scan chain record goes along, since its spare list reads it.
ECO_TOP_COPIED = 6_final.odb 6_final.v 6_final.sdc 6_final.spef 2_floorplan.def scan_chains.txt

$(call eco_results,top)/6_final.gds: $(ECO_ABSTRACT_DIR)/cre_slot_ctrl.lef $(call pnr_results,top)/6_final.def
	rm -rf $(call eco_results,top) $(call eco_logs,top)
	mkdir -p $(call eco_results,top) $(call eco_logs,top)
	cp $(addprefix $(call pnr_results,top)/,$(ECO_TOP_COPIED)) $(call eco_results,top)/
	$(call write_def_from,$(call eco_results,top)/6_final.odb,$(call eco_results,top)/6_final.def)
	$(call eco_flow,top) do-gds > $(call eco_logs,top)/6_gds.stdout 2>&1 || { tail -20 $(call eco_logs,top)/6_gds.stdout; exit 1; }
	test -s $@

$(ECO_ABSTRACT_DIR)/afton_cre.lef: $(call eco_results,top)/6_final.gds $(LAYOUT_DIR)/scripts/abstract.tcl \
    $(LAYOUT_DIR)/scripts/open_keepout.py
	grep -v '^set_driving_cell' $(call eco_results,top)/6_final.sdc > $(call eco_results,top)/6_abstract.sdc
	$(foreach corner,$(ABSTRACT_CORNERS),$(call eco_flow,top) $(top_ABSTRACT_VARS) CORNERS=$(corner) \
	  RUN_SCRIPT=$(LAYOUT_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_$(corner) run > /dev/null \
	  && test -s $(ECO_ABSTRACT_DIR)/afton_cre_$(corner).lib && ) true
	$(PYTHON) $(LAYOUT_DIR)/scripts/open_keepout.py --lef $@ --def $(call eco_results,top)/6_final.def \
	  --open LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
	$(LAYOUT_PYTHON) $(LAYOUT_DIR)/scripts/handoff_gds.py $(call eco_results,top)/6_final.gds $(ECO_ABSTRACT_DIR)/afton_cre.gds afton_cre
	test -s $@

.PHONY: eco-layout
eco-layout: $(ECO_ABSTRACT_DIR)/afton_cre.lef

# HAND-OFF VIEWS OF RELEASE 1.5
# The lane's are the release's; the controller's and the top's are patched.
$(eval $(call level_views,ctrl,cre_slot_ctrl,$(call eco_results,ctrl),$(ECO_ABSTRACT_DIR),$(ECO_VARIANT)))
$(eval $(call level_views,top,afton_cre,$(call eco_results,top),$(ECO_ABSTRACT_DIR),$(ECO_VARIANT)))

# The change keeps the scan chains, and the spare list reads their record
# beside the patched database.
$(call eco_results,ctrl)/scan_chains.txt: $(call pnr_results,ctrl)/scan_chains.txt $(call eco_results,ctrl)/6_final.def
	cp $< $@

views-ctrl-$(ECO_VARIANT): $(call eco_results,ctrl)/scan_chains.txt

.PHONY: views views-eco
views views-eco: views-lane views-ctrl-$(ECO_VARIANT) views-top-$(ECO_VARIANT)

# OWN CHECKS OF RELEASE 1.5
# Flat timing with the patched controller's netlist and its sign-off
# extraction, the nested-memory markers of the reassembled top, the version
# read from the patched controller (0x03, and 0x02 with bit 0 moved back),
# scan shift through it, and its spares still free.
ECO_SCAN_DIR = $(PROJECT_DIR)/build/scan-eco
.PHONY: flat-timing-eco check-nested-bars-eco version-ties-eco scan-shift-eco check-spares-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(PROJECT_DIR)/build/flat-eco \
	  FLAT_CTRL_NETLIST=$(call eco_results,ctrl)/6_final.v FLAT_CTRL_RUN=$(SIGNOFF_DIR)/cre_slot_ctrl_eco \
	  FLAT_TOP_RUN=$(SIGNOFF_DIR)/afton_cre_eco

check-nested-bars-eco:
	$(PYTHON) $(CHECKS_DIR)/nested_bars.py --markers $(SIGNOFF_DIR)/afton_cre_eco/drc/violations.txt \
	  --rule M4.W.3 --rule M4.S.2 --top $(call eco_results,top)/6_final.def \
	  --partition cre_lane=$(call pnr_results,lane)/6_final.def --partition cre_slot_ctrl=$(call eco_results,ctrl)/6_final.def \
	  --lef $(CHANNEL_LEFS) $(top_CHANNEL_LEFS)

version-ties-eco: $(call eco_results,ctrl)/6_final.def
	$(MAKE) --no-print-directory version-ties VERSION_ID=43524503 VERSION_DIR=$(SIM_DIR)/version-eco \
	  VERSION_SOURCE=$(call eco_results,ctrl)/6_final.odb

scan-shift-eco: $(call eco_results,ctrl)/6_final.def
	cp $(call pnr_results,ctrl)/scan_chains.txt $(call eco_results,ctrl)/
	$(MAKE) --no-print-directory scan-shift-ctrl SCAN_STAGE=6_final PNR_VARIANT_ctrl=$(ECO_VARIANT) SCAN_DIR=$(ECO_SCAN_DIR)

check-spares-eco: $(call eco_results,ctrl)/6_final.def
	$(call spares,check --level ctrl=$(call eco_results,ctrl)/6_final.def --used $(call eco_results,ctrl)/eco_patch.tsv)

# BENCH OF THE PATCHED CONTROLLER
# The top's bench on the patched sources, by the controller's configuration
.PHONY: eco-bench
eco-bench: $(ECO_SOURCE_STAMP)
	$(SIGNOFF) run signoff/cre_slot_ctrl_eco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/cre_slot_ctrl_eco.bench

# UNIT BENCH OF THE PATCHED CONTROLLER
# Only the controller's own bench sees the cycle in which a set and a clear
# of ERR_STATUS bit 11 meet. It must fail on a copy where the clear wins.
ECO_FAULT_SRC = $(ECO_DIR)/fault/src
eco_unit_wrappers = $(addprefix $(1)/,rtl/cre_sram_256x64.sv rtl/cre_sync.sv rtl/cre_clock_gate.sv rtl/cre_version.sv \
  tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/models/tie_cells.v)

.PHONY: eco-unit-bench eco-unit-bench-faults
eco-unit-bench: $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tb/ctrl run BUILD=$(ECO_DIR)/unit THREADS=$(UNIT_THREADS) \
	  WRAPPERS="$(call eco_unit_wrappers,$(ECO_SRC))"

eco-unit-bench-faults: $(ECO_SOURCE_STAMP) $(PROJECT_DIR)/eco/faults/clear_wins.patch
	rm -rf $(ECO_DIR)/fault
	mkdir -p $(ECO_DIR)/fault
	cp -r $(ECO_SRC) $(ECO_FAULT_SRC)
	patch -p1 -s -d $(ECO_FAULT_SRC) < $(PROJECT_DIR)/eco/faults/clear_wins.patch
	! $(MAKE) --no-print-directory -C $(ECO_FAULT_SRC)/tb/ctrl run BUILD=$(ECO_DIR)/fault/unit THREADS=$(UNIT_THREADS) \
	  TESTS=counter_saturated SEEDS= WRAPPERS="$(call eco_unit_wrappers,$(ECO_FAULT_SRC))" > $(ECO_DIR)/fault/unit.log 2>&1
	grep 'FAILED counter_saturated' $(ECO_DIR)/fault/unit.log
