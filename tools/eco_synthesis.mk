# Synthesis of release 1.5's patched controller (eco/eco.mk). It is kept
# outside the build, which no longer includes either file; both run at
# release 1.5's commit, d241085.
# The patched controller is synthesized by the same script from the patched
# copy of the sources, whose design file names them.
eco_design_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(ECO_SYN_DIR)/ctrl/cre_slot_ctrl.v: $(ECO_SOURCE_STAMP) $(PROJECT_DIR)/constraints/cre_slot_ctrl_func.sdc \
    $(SYN_SCRIPT) $(PROJECT_DIR)/tools/synthesis.mk
	mkdir -p $(@D)
	cd $(PROJECT_DIR) && $(SYN_EXE) $(SYN_SCRIPT) -top cre_slot_ctrl -out $(@D) \
	  -sdc constraints/cre_slot_ctrl_func.sdc -threads $(SYN_THREADS) -slvt_limit $(SLVT_LIMIT_PCT) \
	  $(foreach lib,$(CELL_LIBS) $(MEMORY_LIBS),-lib $(lib)) \
	  $(foreach lef,$(SYN_LEFS),-lef $(lef)) -wire_rc $(ASAP7_DIR)/setRC.tcl \
	  -- $(call eco_design_files,$(ECO_SRC)/designs/cre_slot_ctrl.json) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^ERROR|FLOW-04[0-2]' $(@D)/synth.log || true
	cat $(@D)/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYN_DIR)/ctrl/cre_slot_ctrl.v
