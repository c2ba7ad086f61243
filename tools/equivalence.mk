# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the real build folder with its inputs in in/.
EQ_EXE ?= eqcheck
EQ_THREADS ?= 8
EQ_WALL_S ?= 1800
EQ_DIR ?= $(SYN_DIR)/eq
comma := ,
empty :=
space := $(empty) $(empty)

# The scan ports come from the RTL, but layout stitches the chains. Shift is
# held off, and the scan outputs are left out of both designs.
EQ_HELD = scan_en: 0, test_mode: 0
EQ_REMOVED = scan_out

lane_EQ_CLOCKS = clk
ctrl_EQ_CLOCKS = clk, hclk

# The netlist that CI proves is the lane's after global placement.
lane_EQ_NETLIST ?= $(call pnr_results,lane)/3_place.v
ctrl_EQ_NETLIST ?= $(call pnr_results,ctrl)/3_place.v

define equivalence_level
$(call pnr_results,$(1))/3_place.v: $(call pnr_results,$(1))/3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $$< $$@ > $$(@D)/3_place_verilog.tcl
	$(LAYOUT_EXE) -exit -no_init $$(@D)/3_place_verilog.tcl > $$(@D)/3_place_verilog.log 2>&1 \
	  || { tail -20 $$(@D)/3_place_verilog.log; exit 1; }

.PHONY: equivalence-$(1) equivalence-$(1)-synth
equivalence-$(1): $$($(1)_EQ_NETLIST) $(SYN_DIR)/$(1)/$($(1)_DESIGN).v
	$(MAKE) --no-print-directory equivalence-run LEVEL=$(1) EQ_NETLIST=$$(abspath $$($(1)_EQ_NETLIST))

equivalence-$(1)-synth: $(SYN_DIR)/$(1)/$($(1)_DESIGN).v
	$(MAKE) --no-print-directory equivalence-run LEVEL=$(1) EQ_NETLIST=$(SYN_DIR)/$(1)/$($(1)_DESIGN).v
endef

$(eval $(call equivalence_level,lane))
$(eval $(call equivalence_level,ctrl))

# One job: the reference, a copy of the netlist without the scan outputs, the
# hints and the job file, all written afresh.
.PHONY: equivalence-run
equivalence-run:
	test -n "$(LEVEL)" && test -s "$(EQ_NETLIST)"
	rm -rf $(EQ_DIR)/$(LEVEL)
	mkdir -p $(EQ_DIR)/$(LEVEL)/in
	cd $(PROJECT_DIR) && $(SYN_EXE) ref --top $($(LEVEL)_DESIGN) $(foreach lib,$(CELL_LIBS) $(MEMORY_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQ_REMOVED),--remove-port $(port)) -o $(EQ_DIR)/$(LEVEL)/in/reference.v \
	  --findings $(EQ_DIR)/$(LEVEL)/reference_findings.txt $(call design_files,$($(LEVEL)_DESIGN)) \
	  > $(EQ_DIR)/$(LEVEL)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/$(LEVEL)/reference.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/tools/remove_ports.py --top $($(LEVEL)_DESIGN) \
	  $(foreach port,$(EQ_REMOVED),--port $(port)) $(EQ_NETLIST) $(EQ_DIR)/$(LEVEL)/in/netlist.v
	cp -r $(SYN_DIR)/$(LEVEL)/stages $(EQ_DIR)/$(LEVEL)/in/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(LEVEL)_DESIGN)'"; \
	  echo "verilog_design2_top: '$($(LEVEL)_DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CELL_LIBS) $(MEMORY_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$($(LEVEL)_EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQ_HELD)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/$(LEVEL)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(LEVEL)) && $(EQ_EXE) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; tail -3 verdict.txt; exit $$status
