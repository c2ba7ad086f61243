# The spliced DEF of the metal-only change, as the variant's filled database
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
