source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# BUDGETED SLACK
# The level's own constraints, with its port budgets, drivers and loads, are
# read after the tree, and the extraction after them.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Each port's worst slack against its budget at this session's one corner
set corner $::env(CORNERS)
set table [open $::env(PORT_SLACK_FILE) w]
puts $table "port\tdirection\tsetup\thold"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $table [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $table
