# PROJECT CHECKS
# Include this file after flow/flow.mk.
CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_LEVELS = lane ctrl top
check_layout = $(firstword $(wildcard $(call pnr_results,$(1))/6_final.def) $(call pnr_results,$(1))/3_place.def)

# Cells and memories give every outline, and at the top the partitions'
# abstracts too.
CHANNEL_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
top_CHANNEL_LEFS = $(ABSTRACT_DIR)/cre_lane.lef $(ABSTRACT_DIR)/cre_slot_ctrl.lef

.PHONY: check-slvt check-slvt-faults check-channels check-targets check-nested-bars check-nested-bars-faults

check-slvt:
	$(PYTHON) $(CHECKS_DIR)/slvt_share.py $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_layout,$(level)))

# The share must fail on a copy of the lane's layout with its RVT cells made
# SLVT.
check-slvt-faults:
	mkdir -p $(PNR_DIR)/check
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call check_layout,lane) > $(PNR_DIR)/check/lane-slvt.def
	! $(PYTHON) $(CHECKS_DIR)/slvt_share.py lane=$(PNR_DIR)/check/lane-slvt.def > $(PNR_DIR)/check/lane-slvt.log
	grep 'slvt: 0 levels passed, 1 failed' $(PNR_DIR)/check/lane-slvt.log

check-channels:
	status=0; \
	$(foreach level,$(CHECK_LEVELS),$(PYTHON) $(CHECKS_DIR)/channels.py --level $(level) \
	  --def $(call check_layout,$(level)) --lef $(CHANNEL_LEFS) $($(level)_CHANNEL_LEFS) || status=1; ) \
	exit $$status

# Both checks run, and the target fails if either failed.
check-targets:
	status=0; \
	for target in check-slvt check-channels; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# NESTED MEMORY BARS
# Sign-off's DRC excuses a memory's own M4 shapes where the memory is placed
# but not inside a partition placed at the top: the widths of its supply bars
# (M4.W.3) and the gaps between its pins and bars (M4.S.2). Until it does,
# every such marker at the top must lie inside a nested memory.
NESTED_MARKERS ?= $(SIGNOFF_DIR)/afton_cre/drc/violations.txt
nested_bars = $(PYTHON) $(CHECKS_DIR)/nested_bars.py --markers $(1) --rule M4.W.3 --rule M4.S.2 \
  --top $(call pnr_results,top)/6_final.def \
  --partition cre_lane=$(call pnr_results,lane)/6_final.def --partition cre_slot_ctrl=$(call pnr_results,ctrl)/6_final.def \
  --lef $(CHANNEL_LEFS) $(top_CHANNEL_LEFS)

check-nested-bars:
	$(call nested_bars,$(NESTED_MARKERS))

# One marker moved off its memory, or one gap marker added outside every
# memory, must fail the check.
check-nested-bars-faults:
	mkdir -p $(PNR_DIR)/check
	awk '$$1 == "M4.W.3" && !moved { $$2 += 200; $$4 += 200; $$3 = 3; $$5 = 3.1; moved = 1 } 1' $(NESTED_MARKERS) \
	  > $(PNR_DIR)/check/nested-moved.txt
	! $(call nested_bars,$(PNR_DIR)/check/nested-moved.txt) > $(PNR_DIR)/check/nested-moved.log
	grep '^nested bars: 1 of' $(PNR_DIR)/check/nested-moved.log
	{ cat $(NESTED_MARKERS); echo 'M4.S.2 3.0 3.0 3.024 3.0'; } > $(PNR_DIR)/check/nested-gap.txt
	! $(call nested_bars,$(PNR_DIR)/check/nested-gap.txt) > $(PNR_DIR)/check/nested-gap.log
	grep '^FAIL  M4.S.2 at (3.000, 3.000)' $(PNR_DIR)/check/nested-gap.log
