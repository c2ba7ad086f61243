ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/ctrl
THREADS ?= 4
SEEDS ?= 1 2 3

WRAPPERS ?= $(ROOT)/rtl/cre_sram_256x64.sv $(ROOT)/rtl/cre_sync.sv $(ROOT)/rtl/cre_clock_gate.sv \
            $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

RTL := $(ROOT)/rtl/cre_pkg.sv \
       $(WRAPPERS) \
       $(ROOT)/rtl/cre_ctrl_counter.sv \
       $(ROOT)/rtl/cre_ctrl_scoreboard.sv \
       $(ROOT)/rtl/cre_ctrl_groups.sv \
       $(ROOT)/rtl/cre_ctrl_drain.sv \
       $(ROOT)/rtl/cre_ctrl_regs.sv \
       $(ROOT)/rtl/cre_ctrl_bridge_core.sv \
       $(ROOT)/rtl/cre_ctrl_bridge_bus.sv \
       $(ROOT)/rtl/cre_slot_ctrl.sv

TESTS := reset_values admission forwarding drain close bus inject errors core_reset sweep bus_reset start_race epoch \
         result_overflow counter_saturated dropped_traffic closed_flags

.PHONY: all run elaborate clean

all: run elaborate

$(BUILD)/obj/cre_ctrl_tb: $(RTL) cre_ctrl_tb.sv cre_ctrl_tests.svh
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -I$(CURDIR) --top-module cre_ctrl_tb \
	  --Mdir $(BUILD)/obj -o cre_ctrl_tb $(RTL) cre_ctrl_tb.sv

run: $(BUILD)/obj/cre_ctrl_tb
	@set -e; for test in $(TESTS); do \
	  $(BUILD)/obj/cre_ctrl_tb +verilator+rand+reset+2 +verilator+seed+1 +test=$$test > $(BUILD)/$$test.log 2>&1 \
	    || { tail -20 $(BUILD)/$$test.log; echo "FAILED $$test"; exit 1; }; \
	  grep -E "checks," $(BUILD)/$$test.log | sed "s/^/$$test: /"; \
	done; \
	for seed in $(SEEDS); do \
	  $(BUILD)/obj/cre_ctrl_tb +verilator+rand+reset+2 +verilator+seed+$$seed +test=random +seed=$$seed > $(BUILD)/random_$$seed.log 2>&1 \
	    || { tail -20 $(BUILD)/random_$$seed.log; echo "FAILED random $$seed"; exit 1; }; \
	  grep -E "checks,|model counters" $(BUILD)/random_$$seed.log | sed "s/^/random $$seed: /"; \
	done

elaborate:
	mkdir -p $(BUILD)
	yosys -p "read_slang $(RTL); hierarchy -top cre_slot_ctrl; stat" > $(BUILD)/elaborate.log
	grep -E "^ +[0-9]+ +cells$$" $(BUILD)/elaborate.log | tail -1

clean:
	rm -rf $(BUILD)/obj
