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

# CLOCK ARRIVAL
# The top's mean clk arrival at SS and each partition's distance from it at
# SS and FF, read from flat timing's functional sessions (make flat-timing).
# The port registers are judged by sign-off, whose port skew is quoted.
CLOCK_TOP_LIMIT ?= 420
CLOCK_OFFSET_LIMIT ?= 40
CLOCK_FAULT_DIR = $(FLAT_DIR)/clock-arrival-faults
clock_arrival = $(PYTHON) $(CHECKS_DIR)/clock_arrival.py $(1) --top-limit $(CLOCK_TOP_LIMIT) \
  --offset-limit $(CLOCK_OFFSET_LIMIT) --signoff-report $(SIGNOFF_DIR)/afton_cre/report.json
clock_fault_copy = $(foreach corner,SS FF,mkdir -p $(CLOCK_FAULT_DIR)/$(1)/flat/func/$(corner) && \
  cp $(FLAT_DIR)/flat/func/$(corner)/summary.tsv $(CLOCK_FAULT_DIR)/$(1)/flat/func/$(corner)/ && ) true

.PHONY: check-clock-arrival check-clock-arrival-faults
check-clock-arrival:
	$(call clock_arrival,$(FLAT_DIR))

# The controller moved 50 ps later at SS, a corner's summary missing, a
# lane's mean unreadable and a lane left out must each fail the check. The
# untouched copy must not fail on the controller, so that the first fault
# is the one that fails it.
check-clock-arrival-faults:
	rm -rf $(CLOCK_FAULT_DIR)
	$(call clock_fault_copy,untouched)
	$(call clock_arrival,$(CLOCK_FAULT_DIR)/untouched) > $(CLOCK_FAULT_DIR)/untouched.log || true
	grep '^PASS  u_slot_ctrl at SS' $(CLOCK_FAULT_DIR)/untouched.log
	$(call clock_fault_copy,moved)
	awk -F'\t' -v OFS='\t' '$$1 == "clock_arrival" && $$2 == "clk" && $$3 == "u_slot_ctrl" { $$4 += 50 } 1' \
	  $(FLAT_DIR)/flat/func/SS/summary.tsv > $(CLOCK_FAULT_DIR)/moved/flat/func/SS/summary.tsv
	! $(call clock_arrival,$(CLOCK_FAULT_DIR)/moved) > $(CLOCK_FAULT_DIR)/moved.log
	grep '^FAIL  u_slot_ctrl at SS' $(CLOCK_FAULT_DIR)/moved.log
	$(call clock_fault_copy,missing)
	rm $(CLOCK_FAULT_DIR)/missing/flat/func/FF/summary.tsv
	! $(call clock_arrival,$(CLOCK_FAULT_DIR)/missing) > $(CLOCK_FAULT_DIR)/missing.log
	grep '^ERROR  .*FF/summary.tsv is missing' $(CLOCK_FAULT_DIR)/missing.log
	$(call clock_fault_copy,unreadable)
	awk -F'\t' -v OFS='\t' '$$1 == "clock_arrival" && $$2 == "clk" && $$3 == "u_lane2" { $$4 = "-" } 1' \
	  $(FLAT_DIR)/flat/func/FF/summary.tsv > $(CLOCK_FAULT_DIR)/unreadable/flat/func/FF/summary.tsv
	! $(call clock_arrival,$(CLOCK_FAULT_DIR)/unreadable) > $(CLOCK_FAULT_DIR)/unreadable.log
	grep '^ERROR  .*unreadable clock_arrival line' $(CLOCK_FAULT_DIR)/unreadable.log
	$(call clock_fault_copy,absent)
	awk -F'\t' '!($$1 == "clock_arrival" && $$2 == "clk" && $$3 == "u_lane1")' \
	  $(FLAT_DIR)/flat/func/SS/summary.tsv > $(CLOCK_FAULT_DIR)/absent/flat/func/SS/summary.tsv
	! $(call clock_arrival,$(CLOCK_FAULT_DIR)/absent) > $(CLOCK_FAULT_DIR)/absent.log
	grep '^ERROR  .*no clk arrival for u_lane1' $(CLOCK_FAULT_DIR)/absent.log
	@echo "every fault failed the clock arrival check"

# SPARE CELLS
# Every level's spares against its registers and cells, and in the
# controller against the reserve for release 1.3's change, on the final
# layouts or, with SPARE_STAGE=3_place, on the placed ones.
SPARE_STAGE ?= 6_final
SPARE_FAULT_DIR = $(PNR_DIR)/check/spares
spare_layout = $(call pnr_results,$(1))/$(SPARE_STAGE).def
spares = $(PYTHON) $(CHECKS_DIR)/spares.py $(1) --lef $(CHANNEL_LEFS) $(top_CHANNEL_LEFS)

.PHONY: check-spares check-spares-faults
check-spares:
	$(call spares,check $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call spare_layout,$(level))))

# Each fault must fail exactly the rule that it breaks.
define spare_fault
	$(call spares,fault $(2) --level $(1)=$(call spare_layout,$(1)) --out $(SPARE_FAULT_DIR)/$(1)-$(2).def)
	! $(call spares,check --level $(1)=$(SPARE_FAULT_DIR)/$(1)-$(2).def) > $(SPARE_FAULT_DIR)/$(1)-$(2).log
	grep '^$(3)' $(SPARE_FAULT_DIR)/$(1)-$(2).log
	test "$$(grep -c '^FAIL\|^ERROR' $(SPARE_FAULT_DIR)/$(1)-$(2).log)" = 1

endef

# A group moved onto its neighbour, so that a register is beyond reach, a
# gate input untied, the reserve's OA332x1 made OA332x2, a spare flop off
# its chain, a placement without its y and a missing layout must each fail.
check-spares-faults:
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	$(call spare_fault,ctrl,far-group,FAIL  ctrl reach:)
	$(call spare_fault,lane,untied-input,FAIL  lane ties:)
	$(call spare_fault,ctrl,short-reserve,FAIL  ctrl reserve: short of OA332x1)
	$(call spare_fault,top,unstitched-flop,FAIL  top flops:)
	$(call spare_fault,lane,unparsed-line,ERROR  lane: .*unparsed component)
	! $(call spares,check --level lane=$(SPARE_FAULT_DIR)/missing.def) > $(SPARE_FAULT_DIR)/missing.log
	grep '^ERROR  lane: .*No such file' $(SPARE_FAULT_DIR)/missing.log
	@echo "every fault failed the spare check"
