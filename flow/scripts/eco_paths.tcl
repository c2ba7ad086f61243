source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints of the level, with sign-off's extraction at this
# corner and its 5% derates
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(ECO_PATHS_SPEF)

# PATCHED PATHS
# The worst paths into and out of the patch: into the registers whose inputs
# it changed and the new flops, and from the new flops.
set changed {}
set added {}
set report [open $::env(RESULTS_DIR)/eco_patch.tsv r]
foreach line [split [read $report] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cone" && [lindex $fields 4] ne "unchanged"} {
    lappend changed [lindex [split [lindex $fields 1] /] 0]
    if {[lindex $fields 4] eq "new register"} {
      lappend added [lindex [split [lindex $fields 1] /] 0]
    }
  }
}
close $report
set targets {}
set sources {}
foreach name $changed {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $cell]} {
    error "eco_paths: $name is not in the block"
  }
  lappend targets [get_pins -of_objects $cell -filter "direction == input && name == D"]
  if {$name in $added} {
    lappend sources $cell
  }
}
set delay [expr {$::env(CORNERS) eq "fast" ? "min" : "max"}]
report_checks -path_delay $delay -to $targets -group_path_count 3 -digits 1 > $::env(ECO_PATHS_FILE)
report_checks -path_delay $delay -from $sources -group_path_count 3 -digits 1 >> $::env(ECO_PATHS_FILE)
