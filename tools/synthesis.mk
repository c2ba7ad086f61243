# SYNTHESIS
# gatesyn synthesizes each level at the slow corner with tools/synth.tcl. The
# source lists come from designs/NAME.json, so synthesis reads what sign-off
# reads. The top takes its partitions as black boxes with their timing views,
# so it is synthesized after the partitions' layout.
SYN_EXE ?= gatesyn
SYN_THREADS ?= 8
SYN_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl
SYN_DIR ?= $(PROJECT_DIR)/build/syn
SLVT_LIMIT_PCT ?= 25

# LIBRARIES
# Slow corner, three flavours mixed. The first file sets the units, so the
# memories' views in ns and pF come last.
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM
MEMORY_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64
CELL_LIBS = $(foreach flavour,RVT LVT SLVT, \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz))
MEMORY_LIBS = $(foreach memory,$(MEMORY_NAMES),$(ASAP7_LIBS)/$(memory).lib)
SYN_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,$(MEMORY_NAMES),$(ASAP7_DIR)/lef/$(memory).lef)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(1).json)

# The top always waits for its partitions' views, which the LEF's rule writes
# with the Liberty files. Synthesized before them, once without, it came out
# different from a second build.
top_SYN_BOXES = cre_lane cre_slot_ctrl
top_SYN_LIBS = $(ABSTRACT_DIR)/cre_lane_slow.lib $(ABSTRACT_DIR)/cre_slot_ctrl_slow.lib
top_SYN_VIEWS = $(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef

define synthesis_level
$(SYN_DIR)/$(1)/$($(1)_DESIGN).v: $(call design_files,$($(1)_DESIGN)) $(PROJECT_DIR)/designs/$($(1)_DESIGN).json \
    $(PROJECT_DIR)/constraints/$($(1)_DESIGN).sdc $(PROJECT_DIR)/constraints/$($(1)_DESIGN)_func.sdc \
    $(SYN_SCRIPT) $(PROJECT_DIR)/tools/synthesis.mk $($(1)_SYN_VIEWS)
	mkdir -p $(SYN_DIR)/$(1)
	cd $(PROJECT_DIR) && $(SYN_EXE) $(SYN_SCRIPT) -top $($(1)_DESIGN) -out $(SYN_DIR)/$(1) \
	  -sdc constraints/$($(1)_DESIGN)_func.sdc -threads $(SYN_THREADS) -slvt_limit $(SLVT_LIMIT_PCT) \
	  $(foreach lib,$(CELL_LIBS) $(MEMORY_LIBS) $($(1)_SYN_LIBS),-lib $(lib)) \
	  $(foreach lef,$(SYN_LEFS),-lef $(lef)) -wire_rc $(ASAP7_DIR)/setRC.tcl \
	  $(foreach box,$($(1)_SYN_BOXES),-blackbox $(box)) \
	  -- $(call design_files,$($(1)_DESIGN)) > $(SYN_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/$(1)/synth.log; exit 1; }
	grep -E '^ERROR|FLOW-04[0-2]' $(SYN_DIR)/$(1)/synth.log || true
	cat $(SYN_DIR)/$(1)/cells.txt

.PHONY: synth-$(1)
synth-$(1): $(SYN_DIR)/$(1)/$($(1)_DESIGN).v
endef

$(eval $(call synthesis_level,lane))
$(eval $(call synthesis_level,ctrl))
$(eval $(call synthesis_level,top))

# CELL COUNTS
# Cells of each level at synthesis against the plan, with the lane counted
# four times in the total.
syn_figure = $(shell awk '$$1 == "$(2)" { print $$2 }' $(SYN_DIR)/$(1)/cells.txt)

.PHONY: synth-report
synth-report: synth-lane synth-ctrl synth-top
	@printf '%-16s %8s %8s %6s\n' level cells planned slvt%
	@printf '%-16s %8s %8s %6s\n' afton_cre $(call syn_figure,top,cells) 14000 $(call syn_figure,top,slvt_percent)
	@printf '%-16s %8s %8s %6s\n' cre_lane $(call syn_figure,lane,cells) 21000 $(call syn_figure,lane,slvt_percent)
	@printf '%-16s %8s %8s %6s\n' cre_slot_ctrl $(call syn_figure,ctrl,cells) 18000 $(call syn_figure,ctrl,slvt_percent)
	@printf '%-16s %8s %8s\n' total \
	  $$(( $(call syn_figure,top,cells) + 4 * $(call syn_figure,lane,cells) + $(call syn_figure,ctrl,cells) )) 116000

# LINT
# Memories, the clock gate cell and the tie cells are declared by their
# simulation models, which the lint takes on trust.
LINT_MODELS = $(wildcard $(PROJECT_DIR)/tb/models/*.v) $(PROJECT_DIR)/tests/models/tie_cells.v

.PHONY: lint-rtl
lint-rtl:
	cd $(PROJECT_DIR) && $(SYN_EXE) lint --rules chip --portable --top $(top_DESIGN) \
	  $(foreach model,$(LINT_MODELS),--ours $(model)) $(call design_files,$(top_DESIGN))
