# SIMULATION
# Include this file after flow/flow.mk, tools/layout.mk and tools/synthesis.mk.
SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 900
SIM_DIR ?= $(PROJECT_DIR)/build/own
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(SIM_EXE) sim --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS)

# A run passes on exit code 0 together with its bench's own verdict line.
# $(1) is the log and $(2) the verdict.
sim_verdict = status=$$?; grep -v '^ ' $(1) | tail -n 24; test $$status -eq 0 && grep -qx '$(2)' $(1)

sim_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/$(1).json)

# FOUR-STATE RESET CHECK
# The top's RTL as sign-off reads it, with the project's own memory, clock
# gate and tie cell models. Registers and memories start unknown.
FOURSTATE_DIR = $(SIM_DIR)/fourstate
FOURSTATE_SOURCES = $(addprefix $(PROJECT_DIR)/,$(call sim_design_files,afton_cre)) \
  $(wildcard $(PROJECT_DIR)/tb/models/*.v) $(PROJECT_DIR)/tests/models/tie_cells.v \
  $(PROJECT_DIR)/tests/fourstate/fourstate_tb.sv

.PHONY: fourstate
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/files.f
	cd $(PROJECT_DIR) && $(SIM_RUN) -f $(FOURSTATE_DIR)/files.f --top fourstate_tb > $(FOURSTATE_DIR)/sim.log 2>&1; \
	  $(call sim_verdict,$(FOURSTATE_DIR)/sim.log,FOURSTATE PASS)

# SCAN SHIFT
# The router writes each level's netlist from its database. Cell models come
# from the slow corner's Liberty views, and the memories from the project's
# own models. The top takes the partitions' netlists, so that all 16 chains
# are flushed from its pins. SCAN_STAGE=6_final runs the routed netlists.
SCAN_DIR ?= $(SIM_DIR)/scan
# The chains are stitched after placement and ordered again by the clock
# tree's leaves (flow/scripts/scan_order.tcl), so a placed netlist goes with
# the stitch's own record and a later one with the record of the new order.
# make signoff flushes the routed netlists.
SCAN_STAGE ?= 3_place
SCAN_RECORD = $(if $(filter 3_place,$(SCAN_STAGE)),scan_chains_placed.txt,scan_chains.txt)
SCAN_LEFS = $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SCAN_MEMORIES = $(addprefix $(PROJECT_DIR)/tb/models/,fakeram_256x128.v fakeram7_256x32.v fakeregfile_64x64.v fakeram_256x64.v)
scan_netlist = $(SCAN_DIR)/netlists/$(1)_$(SCAN_STAGE).v

# Each run flushes one level's chains from its pins. The top's chains start
# with the partition chains that its record names, so the partitions' records
# and netlists come along. The top's longest chain, partition flops included,
# may hold at most 1.25 times the mean of its 16 chains.
top_SCAN_PARTITIONS = lane ctrl
top_SCAN_BALANCE = 1.25
lane_SCAN_DEFINES = +define+SCAN_DESIGN=cre_lane
ctrl_SCAN_DEFINES = +define+SCAN_DESIGN=cre_slot_ctrl +define+SCAN_HCLK
top_SCAN_DEFINES = +define+SCAN_DESIGN=afton_cre +define+SCAN_HCLK

scan_levels = $(1) $($(1)_SCAN_PARTITIONS)
# $(1) is the level, $(2) the bench's chain file and $(3) the level's record.
scan_chain_table = $(PYTHON) $(PROJECT_DIR)/tests/scan/scan_chains.py -o $(2) --level $(3) $(call scan_netlist,$(1)) 0 \
  $(foreach level,$($(1)_SCAN_PARTITIONS),--partition $($(level)_DESIGN) $(call pnr_results,$(level))/$(SCAN_RECORD) \
    $(call scan_netlist,$(level))) \
  $(if $($(1)_SCAN_BALANCE),--balance $($(1)_SCAN_BALANCE))

$(SCAN_DIR)/cells.v: $(PROJECT_DIR)/tests/scan/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) $< --lib $(CELL_LIBS) --lef $(SCAN_LEFS) -o $@

define scan_netlist_rule
$(call scan_netlist,$(1)): $(call pnr_results,$(1))/$(SCAN_STAGE).odb
	mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/$(1)_$(SCAN_STAGE).tcl
	$(LAYOUT_EXE) -exit -no_init $$(@D)/$(1)_$(SCAN_STAGE).tcl > $$(@D)/$(1)_$(SCAN_STAGE).log 2>&1 \
	  || { tail -20 $$(@D)/$(1)_$(SCAN_STAGE).log; exit 1; }
	test -s $$@
endef

define scan_level
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_DIR)/cells.v $(foreach level,$(call scan_levels,$(1)),$(call scan_netlist,$(level)))
	mkdir -p $(SCAN_DIR)/$(1)
	$(call scan_chain_table,$(1),$(SCAN_DIR)/$(1)/chains.svh,$(call pnr_results,$(1))/$(SCAN_RECORD))
	$(SIM_RUN) -nospecify --top scan_shift_tb +incdir+$(SCAN_DIR)/$(1) $($(1)_SCAN_DEFINES) $(SCAN_DIR)/cells.v \
	  $(SCAN_MEMORIES) $(foreach level,$(call scan_levels,$(1)),$(call scan_netlist,$(level))) \
	  $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	  $$(call sim_verdict,$(SCAN_DIR)/$(1)/sim.log,SCAN SHIFT PASS)
endef

$(foreach level,lane ctrl top,$(eval $(call scan_netlist_rule,$(level))))
$(foreach level,lane ctrl top,$(eval $(call scan_level,$(level))))

# FAULTS
# The lane's shift must fail once the scan input of one flop is tied low in a
# copy of its netlist. The top's chain table must fail on the balance once a
# copy of its record puts the top's flops of chains 3 and 4 on chain 2.
SCAN_FAULT_DIR = $(SCAN_DIR)/fault

.PHONY: scan-shift-faults
scan-shift-faults: scan-shift-lane $(foreach level,$(call scan_levels,top),$(call scan_netlist,$(level)))
	mkdir -p $(SCAN_FAULT_DIR)
	moved=$$(awk '$$1 == "chain" { inside = ($$2 == 3 || $$2 == 4); next } inside' $(call pnr_results,top)/$(SCAN_RECORD) | wc -l); \
	awk -v moved=$$moved '$$1 == "chain" && $$2 == 2 { $$4 += moved } \
	  $$1 == "chain" && ($$2 == 3 || $$2 == 4) { $$4 = 0; held = held $$0 "\n"; next } { print } END { printf "%s", held }' \
	  $(call pnr_results,top)/$(SCAN_RECORD) > $(SCAN_FAULT_DIR)/top_merged.txt
	! $(call scan_chain_table,top,$(SCAN_FAULT_DIR)/top_merged.svh,$(SCAN_FAULT_DIR)/top_merged.txt) \
	  > $(SCAN_FAULT_DIR)/top_merged.log 2>&1
	cat $(SCAN_FAULT_DIR)/top_merged.log
	grep -q '^chain balance:' $(SCAN_FAULT_DIR)/top_merged.log
	awk '/\.SI\(/ && !cut { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 } 1' $(call scan_netlist,lane) \
	  > $(SCAN_FAULT_DIR)/lane_cut.v
	! cmp -s $(call scan_netlist,lane) $(SCAN_FAULT_DIR)/lane_cut.v
	! $(SIM_RUN) -nospecify --top scan_shift_tb +incdir+$(SCAN_DIR)/lane $(lane_SCAN_DEFINES) $(SCAN_DIR)/cells.v \
	  $(SCAN_MEMORIES) $(SCAN_FAULT_DIR)/lane_cut.v $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv \
	  > $(SCAN_FAULT_DIR)/lane_cut.log 2>&1 || ! grep -qx 'SCAN SHIFT PASS' $(SCAN_FAULT_DIR)/lane_cut.log
	grep '^SCAN SHIFT FAIL' $(SCAN_FAULT_DIR)/lane_cut.log

# Every level runs, and the target fails if any of them failed.
.PHONY: scan-shift
scan-shift:
	status=0; \
	for level in lane ctrl top; do \
	  echo "scan-shift: $$level"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || status=1; \
	done; \
	exit $$status

# VERSION TIES
# Each version bit's net is moved to the other tie of its pair in a copy of
# the routed controller's netlist, and the bench reads ID from every copy. A
# version that synthesis or layout folded into the read logic reads the same
# from all of them.
VERSION_DIR ?= $(SIM_DIR)/version
VERSION_ID ?= 43524505
VERSION_NETLIST = $(VERSION_DIR)/ctrl_6_final.v
VERSION_COPIES = base $(foreach bit,0 1 2 3 4 5 6 7,bit$(bit))

VERSION_SOURCE ?= $(call pnr_results,ctrl)/6_final.odb
$(VERSION_NETLIST): $(VERSION_SOURCE)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/ctrl_6_final.tcl
	$(LAYOUT_EXE) -exit -no_init $(@D)/ctrl_6_final.tcl > $(@D)/ctrl_6_final.log 2>&1 \
	  || { tail -20 $(@D)/ctrl_6_final.log; exit 1; }
	test -s $@

# $(1) is the folder of the copies. Every copy runs, and the call fails if
# any read differs from its expected ID.
version_runs = status=0; \
	for copy in $(VERSION_COPIES); do \
	  case $$copy in base) expected=$(VERSION_ID) ;; \
	    *) expected=$$(printf '%08x' $$((0x$(VERSION_ID) ^ (1 << $${copy\#bit})))) ;; esac; \
	  $(SIM_RUN) -nospecify --top version_tb +ID=$$expected $(SCAN_DIR)/cells.v $(SCAN_MEMORIES) $(1)/$$copy.v \
	    $(PROJECT_DIR)/tests/version/version_tb.sv > $(1)/$$copy.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep '^VERSION TIES ' $(1)/$$copy.log || echo "VERSION TIES FAIL: no verdict, exit code $$code"); \
	  echo "$$copy: $$verdict"; \
	  case $$verdict in "VERSION TIES PASS: "*) test $$code -eq 0 || status=1 ;; *) status=1 ;; esac; \
	done; \
	test $$status -eq 0

.PHONY: version-ties
version-ties: $(SCAN_DIR)/cells.v $(VERSION_NETLIST)
	$(PYTHON) $(PROJECT_DIR)/tests/version/version_ties.py -o $(VERSION_DIR)/copies $(VERSION_NETLIST)
	$(call version_runs,$(VERSION_DIR)/copies)

# FAULTS
# A copy whose read logic takes the version as constants, the ties staying
# in place with no load, must fail on every moved bit.
VERSION_FAULT_DIR = $(VERSION_DIR)/fault

.PHONY: version-ties-faults
version-ties-faults: $(SCAN_DIR)/cells.v $(VERSION_NETLIST)
	$(PYTHON) $(PROJECT_DIR)/tests/version/version_ties.py --fold -o $(VERSION_FAULT_DIR) $(VERSION_NETLIST)
	! { $(call version_runs,$(VERSION_FAULT_DIR)); }
	grep -qx 'VERSION TIES PASS: ID 0x$(VERSION_ID), expected 0x$(VERSION_ID)' $(VERSION_FAULT_DIR)/base.log
	for bit in 0 1 2 3 4 5 6 7; do \
	  grep -q '^VERSION TIES FAIL: ID 0x$(VERSION_ID), expected' $(VERSION_FAULT_DIR)/bit$$bit.log || exit 1; \
	done

# LANE'S OWN BENCH
# The lane alone meets every forwarding distance with bad and injected words,
# at random and in directed cases, which the top bench reaches only a few
# times. Its model keeps a bad word bad until a first update writes it
# afresh. It must fail on a copy of the RTL whose forwarded sums do not carry
# a bad word.
LANE_BENCH_DIR = $(SIM_DIR)/lane
LANE_SEEDS ?= 1 2 3
LANE_COUNT ?= 20000
LANE_BENCH_FILES = rtl/cre_pkg.sv $(sort $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/cre_lane*.sv))) \
  rtl/cre_sram_256x128.sv rtl/cre_sram_256x32.sv rtl/cre_sram_64x64.sv rtl/cre_clock_gate.sv \
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeregfile_64x64.v \
  tb/models/ICGx1_ASAP7_75t_R.v

# $(1) is the source tree and $(2) the run folder.
define lane_bench
mkdir -p $(2) && \
printf '$(1)/%s\n' $(LANE_BENCH_FILES) tb/lane/cre_lane_tb.sv > $(2)/files.f && \
for seed in $(LANE_SEEDS); do \
  $(SIM_RUN) -f $(2)/files.f --top cre_lane_tb +seed=$$seed +count=$(LANE_COUNT) > $(2)/seed$$seed.log 2>&1 \
    && grep -qx PASS $(2)/seed$$seed.log \
    || { grep -m 5 -E 'ERROR|FAIL' $(2)/seed$$seed.log; echo "FAILED seed $$seed"; exit 1; }; \
  echo "lane bench seed $$seed: PASS"; \
done
endef

.PHONY: lane-bench lane-bench-faults
lane-bench:
	rm -rf $(LANE_BENCH_DIR)/run
	$(call lane_bench,$(PROJECT_DIR),$(LANE_BENCH_DIR)/run)

lane-bench-faults:
	rm -rf $(LANE_BENCH_DIR)/fault
	mkdir -p $(LANE_BENCH_DIR)/fault/src
	cd $(PROJECT_DIR) && cp -r rtl tb $(LANE_BENCH_DIR)/fault/src/
	patch -p1 -s -d $(LANE_BENCH_DIR)/fault/src < $(PROJECT_DIR)/tests/lane/faults/unchecked_forward.patch
	! ( $(call lane_bench,$(LANE_BENCH_DIR)/fault/src,$(LANE_BENCH_DIR)/fault/run) ) > $(LANE_BENCH_DIR)/fault/bench.log 2>&1
	grep 'FAILED seed' $(LANE_BENCH_DIR)/fault/bench.log
