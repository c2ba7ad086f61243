PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff

.DEFAULT_GOAL := help

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tools/synthesis.mk
include $(PROJECT_DIR)/tools/equivalence.mk
include $(PROJECT_DIR)/tools/simulation.mk
include $(PROJECT_DIR)/tests/checks/checks.mk
include $(PROJECT_DIR)/flow/flat/flat.mk

# The protocol models bring their own target, and without them it fails.
ifneq ($(wildcard $(PROJECT_DIR)/model/model.mk),)
include $(PROJECT_DIR)/model/model.mk
else
model:
	@echo "model/model.mk is missing, so the models cannot be checked"
	@exit 1
endif

# LEVELS
# Partitions come first, since the top takes their views.
LEVELS := cre_lane cre_slot_ctrl afton_cre
cre_lane_NICKNAME := lane
cre_slot_ctrl_NICKNAME := ctrl
afton_cre_NICKNAME := top

.PHONY: help synth model bench mutants lint early equivalence check ci signoff

help:
	@echo "make synth     synthesize every level and compare cell counts with the plan"
	@echo "make model     check the protocol and pipeline models"
	@echo "make lint      lint the RTL"
	@echo "make bench     run the testbench on the RTL at every level"
	@echo "make mutants   judge the testbench by mutants of the RTL at every level"
	@echo "make unit-bench   run the controller's own bench, which sees a set and a clear of one cycle"
	@echo "make place     place every level"
	@echo "make layout    carry every level to GDS and write the partitions' views"
	@echo "make views     gather every level's hand-off views in build/views"
	@echo "make cell-counts   count each routed level's placed cells without fill, taps and decaps, and its hold buffers"
	@echo "make clock-picture draw the top's clock trees"
	@echo "make early     check constraints and taps of every level before routing"
	@echo "make equivalence   prove the placed lane equal to its RTL"
	@echo "make check     check the placed designs against the floorplan and scan targets"
	@echo "make flat-timing   time the whole chip flat with every level's parasitics"
	@echo "make check-clock-arrival   judge each partition's mean clk arrival against the top's at SS and FF"
	@echo "make check-spares  check every level's spare cells: reach, share, reserve, ties and chains"
	@echo "make spare-pictures   draw each level's final layout with its spare cells marked"
	@echo "make version-ties  read ID from the routed controller with each version bit moved to its other tie"
	@echo "make ci        what continuous integration runs"
	@echo "make signoff   build every level, run the full sign-off and the own checks"
	@echo "make own-faults   show that each own check fails on a bad input"

synth: synth-report

lint: lint-rtl

equivalence: equivalence-lane

check: check-placed

# BENCH
# Each level's bench runs under sign-off with its own output folder, so that
# the three runs can be read side by side.
bench:
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench \
	  --out $(SIGNOFF_DIR)/$(level).bench || status=1; ) \
	exit $$status

# EARLY CHECKS
# Constraints and taps of each level on its placed design where one exists,
# else on its synthesized netlist.
early_database = $(firstword $(wildcard $(call pnr_results,$($(1)_NICKNAME))/3_place.def) $(SYN_DIR)/$($(1)_NICKNAME)/$(1).v)

early: synth-lane synth-ctrl synth-top
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(call early_database,$(level)) \
	  --out $(SIGNOFF_DIR)/$(level).early || status=1; ) \
	exit $$status

# MUTANTS
mutants:
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only mutants \
	  --out $(SIGNOFF_DIR)/$(level).mutants || status=1; ) \
	exit $$status

# CONTINUOUS INTEGRATION
# The lane is the main partition: CI carries it through global placement and
# proves that netlist equal to the RTL. The other levels are placed after it,
# so that the early checks, the placed-design check and the spares' check see
# every level. The controller's and the lane's own benches run beside the
# top's, since only the first sees a set and a clear of one error bit meet,
# and the second drives every forwarding distance with bad words. Every step
# runs, and CI fails if any of them failed.
CI_STEPS := bench unit-bench lane-bench sram-test latency groups coverage mutants fourstate place-lane equivalence-lane place-ctrl \
  place-top early check check-slvt scan-shift check-spares-placed

# The spares on the placed layouts, as CI builds them
.PHONY: check-spares-placed
check-spares-placed:
	$(MAKE) --no-print-directory check-spares SPARE_STAGE=3_place

# LATENCY AND OTHER GROUPS VALUES
# The latency bench measures the three bounds through probes bound to the
# lanes and their slot SRAMs. The groups script runs the bench at GROUPS 8
# and 16, as the design review asks.
.PHONY: latency groups
latency:
	BUILD_DIR=$(PROJECT_DIR)/build/latency sh $(PROJECT_DIR)/tests/latency/run.sh

groups:
	BUILD_DIR=$(PROJECT_DIR)/build/groups sh $(PROJECT_DIR)/tests/groups/run.sh

# The latency bench must fail on a copy of the RTL with one more stage on the
# way to the lanes.
LATENCY_FAULT_DIR = $(PROJECT_DIR)/build/latency-fault

.PHONY: latency-faults
latency-faults:
	rm -rf $(LATENCY_FAULT_DIR)
	mkdir -p $(LATENCY_FAULT_DIR)
	cp -r $(PROJECT_DIR)/rtl $(LATENCY_FAULT_DIR)/rtl
	cd $(LATENCY_FAULT_DIR) && patch -p1 < $(PROJECT_DIR)/tests/latency/faults/late_update.patch
	! RTL_DIR=$(LATENCY_FAULT_DIR)/rtl BUILD_DIR=$(LATENCY_FAULT_DIR)/run sh $(PROJECT_DIR)/tests/latency/run.sh \
	  > $(LATENCY_FAULT_DIR)/run.log 2>&1
	grep -m 1 'cycles after the south pins' $(LATENCY_FAULT_DIR)/run.log

# SRAM WRAPPERS AND COVERAGE
# The wrapper test writes zero over non-zero data on the project's own SRAM
# models. Coverage is judged over the top's bench, which tests every level.
.PHONY: sram-test coverage
sram-test:
	BUILD_DIR=$(PROJECT_DIR)/build/sram sh $(PROJECT_DIR)/tests/sram/run.sh

coverage:
	$(SIGNOFF) run signoff/afton_cre.toml --only coverage --out $(SIGNOFF_DIR)/afton_cre.coverage

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LAYOUT
# Both partitions go to GDS first, since the top is assembled from their
# routed views.
.PHONY: layout
layout: layout-lane layout-ctrl abstracts layout-top

# SIGN-OFF
# The layout builds every level to GDS first. Each level then gets a whole
# sign-off run, partitions before the top, and the project's own checks of
# the targets that sign-off does not measure follow; scan shift flushes the
# routed netlists. Flat timing comes last, since it reads the sign-off runs'
# extraction.
OWN_CHECKS := fourstate scan-shift latency check check-slvt check-channels check-nested-bars flat-timing \
  check-clock-arrival check-spares version-ties unit-bench lane-bench

# Each own check is shown to fail on a bad input of its own.
.PHONY: own-faults
own-faults:
	status=0; \
	for target in check-placed-faults check-slvt-faults check-nested-bars-faults scan-shift-faults latency-faults \
	    flat-timing-faults check-clock-arrival-faults check-spares-faults version-ties-faults unit-bench-faults \
    lane-bench-faults; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "own-faults: $$target failed"; }; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
signoff: layout
	status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(level) \
	  || status=1; ) \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=6_final || { status=1; echo "signoff: $$check failed"; }; \
	done; \
	exit $$status

# CONTROLLER'S OWN BENCH
# Only the controller's own bench sees the cycle in which a set and a clear
# of ERR_STATUS bit 10 or bit 11 meet. It must fail on a copy of the RTL
# where the clear of either bit wins, each in the test of its bit.
UNIT_THREADS ?= 4
UNIT_DIR = $(PROJECT_DIR)/build/unit
UNIT_FAULT_DIR = $(UNIT_DIR)/fault
unit_wrappers = $(addprefix $(1)/,rtl/cre_sram_256x64.sv rtl/cre_sync.sv rtl/cre_clock_gate.sv rtl/cre_version.sv \
  tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/models/tie_cells.v)
UNIT_FAULTS := clear_wins:result_overflow clear_wins_bit11:counter_saturated

.PHONY: unit-bench unit-bench-faults
unit-bench:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/tb/ctrl run BUILD=$(UNIT_DIR)/run THREADS=$(UNIT_THREADS) \
	  WRAPPERS="$(call unit_wrappers,$(PROJECT_DIR))"

# $(1) is the fault patch in tests/ctrl/faults, $(2) the test that must fail.
define unit_fault
	rm -rf $(UNIT_FAULT_DIR)/$(1)
	mkdir -p $(UNIT_FAULT_DIR)/$(1)/src
	cd $(PROJECT_DIR) && cp -r rtl tb tests $(UNIT_FAULT_DIR)/$(1)/src/
	patch -p1 -s -d $(UNIT_FAULT_DIR)/$(1)/src < $(PROJECT_DIR)/tests/ctrl/faults/$(1).patch
	! $(MAKE) --no-print-directory -C $(UNIT_FAULT_DIR)/$(1)/src/tb/ctrl run BUILD=$(UNIT_FAULT_DIR)/$(1)/run \
	  THREADS=$(UNIT_THREADS) TESTS=$(2) SEEDS= WRAPPERS="$(call unit_wrappers,$(UNIT_FAULT_DIR)/$(1)/src)" \
	  > $(UNIT_FAULT_DIR)/$(1)/unit.log 2>&1
	grep 'FAILED $(2)' $(UNIT_FAULT_DIR)/$(1)/unit.log

endef

unit-bench-faults:
	$(foreach fault,$(UNIT_FAULTS),$(call unit_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault)))))

# README PICTURE
# The small layout picture at the head of the README, drawn from the top's
# latest layout by the same script as the flow's pictures.
README_PICTURE_DEF ?= $(call pnr_results,top)/6_final.def

.PHONY: readme-picture
readme-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(README_PICTURE_DEF) \
	  PICTURE_PNG=$(PROJECT_DIR)/doc/images/afton_cre.png PICTURE_WIDTH=900 PICTURE_LAYERS='M6 M7' \
	  openroad -exit -no_init $(LAYOUT_DIR)/scripts/picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1
	test -s $(PROJECT_DIR)/doc/images/afton_cre.png
