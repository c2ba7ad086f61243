# PLACE AND ROUTE
# laypnr takes OpenROAD's command line, so the flow needs only the executable.
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_EXE = $(OPENROAD_EXE)

# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it. At the top
# it clocked its own hclk registers 200 ps after the controller's, which only
# flat timing showed, as a 102 ps hold miss at scan_in[1]. The top's trees are
# held to 40 ps of skew.
top_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40

# The top's clock balance times its trunk from the layers that it routes on
# (clock_estimate.tcl).
export CLOCK_ESTIMATE_TCL = $(PROJECT_DIR)/tools/clock_estimate.tcl

# Warnings of a constraint that matches nothing, which fail the floorplan
UNMATCHED_CONSTRAINT = WARNING STA-[0-9]+\].*(not found|does nothing|names nothing)

# ROUTING ECO
# The router's own repair of a routed block (repair_routed_timing) sizes and
# buffers, routes each round's changed nets again, extracts and undoes a
# round that loses; the flow's routing stage runs it after the fill cells
# are taken out.
ECO_SCRIPT = $(PROJECT_DIR)/tools/eco_timing.tcl

# HOLD REPAIR
# The global route's repair pads only the endpoints that miss the hold
# margin (hold_repair.tcl, sourced before it).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
GRT_INPUTS = $(PROJECT_DIR)/tools/hold_repair.tcl

# SPARE MAPPING
# The metal-only change maps its new logic onto the kinds that free spares
# hold with gatesyn (spare_map.sh), for area alone.
ECO_MAP_SCRIPT = $(PROJECT_DIR)/tools/spare_map.sh

# The spare mapping proves its cones (each leaf against the net it stands
# for, each changed register input with the patch) with eqcheck
# (cone_proof.sh), and takes its counterexamples as patterns.
ECO_PROOF_SCRIPT = $(PROJECT_DIR)/tools/cone_proof.sh
