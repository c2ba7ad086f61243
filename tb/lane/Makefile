ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane/tb
SEED ?= 1
COUNT ?= 20000

# The memory and clock gate wrappers with their simulation models. Another
# set can be given on the command line, such as private copies.
WRAPPERS ?= $(addprefix $(ROOT)/rtl/,cre_sram_256x128.sv cre_sram_256x32.sv cre_sram_64x64.sv cre_clock_gate.sv) \
  $(addprefix $(ROOT)/tb/models/,fakeram_256x128.v fakeram7_256x32.v fakeregfile_64x64.v ICGx1_ASAP7_75t_R.v)

SOURCES := $(ROOT)/rtl/cre_pkg.sv $(wildcard $(ROOT)/rtl/cre_lane*.sv) $(WRAPPERS) $(ROOT)/tb/lane/cre_lane_tb.sv

.PHONY: run build clean

run: build
	$(BUILD)/obj/Vcre_lane_tb +seed=$(SEED) +count=$(COUNT)

build: $(BUILD)/obj/Vcre_lane_tb

$(BUILD)/obj/Vcre_lane_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-lint -Wno-style \
	  --top-module cre_lane_tb -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; false)

clean:
	rm -rf $(BUILD)
