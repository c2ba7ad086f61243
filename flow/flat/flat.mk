FLAT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLAT_HOME)/../..)
ifndef LAYOUT_EXE
include $(PROJECT_DIR)/tools/layout.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff
FLAT_DIR ?= $(PROJECT_DIR)/build/flat
FLAT_THREADS ?= 8

# NETLISTS
# Every level is timed from its routed netlist, which is the layout that its
# sign-off run reads.
flat_results = $(PNR_DIR)/$(1)/results/asap7/$(1)/base
FLAT_TOP_NETLIST ?= $(call flat_results,top)/6_final.v
FLAT_LANE_NETLIST ?= $(call flat_results,lane)/6_final.v
FLAT_CTRL_NETLIST ?= $(call flat_results,ctrl)/6_final.v

# PARASITICS
# The sign-off runs' own extraction, one file a corner, is taken once all
# three levels have it, since every level is signed off with it. Before that
# the router's extraction at the end of the layout stands in for both corners.
FLAT_TOP_RUN ?= $(SIGNOFF_DIR)/afton_cre
FLAT_LANE_RUN ?= $(SIGNOFF_DIR)/cre_lane
FLAT_CTRL_RUN ?= $(SIGNOFF_DIR)/cre_slot_ctrl
flat_signed = $(wildcard $(FLAT_TOP_RUN)/parasitics/SS.spef $(FLAT_LANE_RUN)/parasitics/SS.spef \
  $(FLAT_CTRL_RUN)/parasitics/SS.spef)
FLAT_PARASITICS ?= $(if $(word 3,$(flat_signed)),signoff,layout)

ifeq ($(FLAT_PARASITICS),signoff)
flat_spef = $(FLAT_$(1)_RUN)/parasitics/$(2).spef
else
flat_spef = $(call flat_results,$(FLAT_$(1)_LEVEL))/6_final.spef
endif
FLAT_TOP_LEVEL = top
FLAT_LANE_LEVEL = lane
FLAT_CTRL_LEVEL = ctrl
FLAT_TOP_SPEF_SS ?= $(call flat_spef,TOP,SS)
FLAT_TOP_SPEF_FF ?= $(call flat_spef,TOP,FF)
FLAT_LANE_SPEF_SS ?= $(call flat_spef,LANE,SS)
FLAT_LANE_SPEF_FF ?= $(call flat_spef,LANE,FF)
FLAT_CTRL_SPEF_SS ?= $(call flat_spef,CTRL,SS)
FLAT_CTRL_SPEF_FF ?= $(call flat_spef,CTRL,FF)

# LIBRARIES
# The three threshold flavours at the slow and the fast corner. The memories
# have typical views only, which serve at both.
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MEMORIES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(foreach memory,$(FLAT_MEMORIES),$(FLAT_LIB_DIR)/$(memory).lib)

# SESSIONS
# One session for each scope, mode and corner. The flat scope is the whole
# design. The lane and ctrl scopes time one partition alone against its port
# budgets, from the same netlist and parasitics, for the budgeted slack.
FLAT_SCOPES = flat lane ctrl
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
flat_session_dir = $(FLAT_DIR)/$(1)/$(2)/$(3)
define flat_session
@echo "timing $(1) in mode $(2) at $(3)"
@rm -rf $(call flat_session_dir,$(1),$(2),$(3))
@mkdir -p $(call flat_session_dir,$(1),$(2),$(3))
@FLAT_SCOPE=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(call flat_session_dir,$(1),$(2),$(3)) \
  FLAT_LIBS='$(call flat_libs,$(3))' FLAT_CONSTRAINTS=$(PROJECT_DIR)/constraints \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_CTRL_NETLIST=$(FLAT_CTRL_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(3)) FLAT_CTRL_SPEF=$(FLAT_CTRL_SPEF_$(3)) \
  $(LAYOUT_EXE) -threads $(FLAT_THREADS) -exit -no_init $(FLAT_HOME)/flat_timing.tcl \
  > $(call flat_session_dir,$(1),$(2),$(3))/session.log 2>&1 \
  || { grep -iE '^error|\[ERROR' $(call flat_session_dir,$(1),$(2),$(3))/session.log | tail -5; exit 1; }
@grep -q '^complete' $(call flat_session_dir,$(1),$(2),$(3))/summary.tsv

endef

# REPORT
# The report is written whatever the verdict. The target fails when flat
# timing misses at either corner in either mode, or when a partition port's
# flat slack falls below its budgeted slack in any placement.
.PHONY: flat-timing flat-timing-faults
flat-timing:
	rm -f $(FLAT_DIR)/flat_timing.rst $(FLAT_DIR)/port_slack.csv
	$(foreach scope,$(FLAT_SCOPES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(scope),$(mode),$(corner)))))
	$(PYTHON) $(FLAT_HOME)/flat_report.py $(FLAT_DIR) --parasitics $(FLAT_PARASITICS) \
	  --rst $(FLAT_DIR)/flat_timing.rst --csv $(FLAT_DIR)/port_slack.csv \
	  --lane-budgets $(PROJECT_DIR)/constraints/budgets/cre_lane.toml \
	  --ctrl-budgets $(PROJECT_DIR)/constraints/budgets/cre_slot_ctrl.toml

# FAULTS
# A session must stop before it reports anything on a missing SPEF, on a
# partition's SPEF cut short, and on the controller's SPEF given for the lanes.
FLAT_FAULT_DIR = $(FLAT_DIR)/faults
flat_fault = ! $(MAKE) --no-print-directory -f $(FLAT_HOME)/flat.mk FLAT_DIR=$(FLAT_FAULT_DIR)/$(1) \
  FLAT_LANE_SPEF_SS=$(2) flat-timing > $(FLAT_FAULT_DIR)/$(1).log 2>&1 && ! test -e $(FLAT_FAULT_DIR)/$(1)/flat_timing.rst
flat-timing-faults:
	rm -rf $(FLAT_FAULT_DIR)
	mkdir -p $(FLAT_FAULT_DIR)
	$(call flat_fault,missing,$(FLAT_FAULT_DIR)/absent.spef)
	grep 'FLAT_LANE_SPEF: .*absent.spef is missing' $(FLAT_FAULT_DIR)/missing.log
	awk '/^\*D_NET/ { nets++ } nets < 1000' $(FLAT_LANE_SPEF_SS) > $(FLAT_FAULT_DIR)/short.spef
	$(call flat_fault,short,$(FLAT_FAULT_DIR)/short.spef)
	grep 'loaded drivers have no parasitics' $(FLAT_FAULT_DIR)/short.log
	$(call flat_fault,swapped,$(FLAT_CTRL_SPEF_SS))
	@echo "every fault stopped the flat timing"
