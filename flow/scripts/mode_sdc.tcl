source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# MODE CONSTRAINTS
# The committed mode file is read after the tree, as sign-off reads it, and
# written out whole, so that the view needs none of the files it sources.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
