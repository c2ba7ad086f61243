# METAL-ONLY CHANGE
# The routed block's spare cells take the change: eco_patch.py in its spare
# mode maps it, this stage makes its connections, and the held-net session
# (eco_route_held.tcl) routes the changed nets on the allowed layers with
# every other wire held. No cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
source $::env(LAYOUT_SCRIPTS_DIR)/eco_dump.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# SLACK
# The worst setup slack and the latest arrival at each net's driver, and
# the clock's arrival at each spare flop, by the routed block's own
# extraction at the slow corner: the mapping puts late signals late and
# gives the gates on the least slack the nearest spares.
if {[file exists $::env(ECO_BASE_SPEF)]} {
  read_spef $::env(ECO_BASE_SPEF)
} else {
  error "eco: no extraction of the routed block ($::env(ECO_BASE_SPEF))"
}
set slack_file [open $results/eco_slack.tsv w]
puts $slack_file "period\t[get_property [get_clocks clk] period]"
# Each driving pin also gives its transition and its net's load, from which
# the mapping's estimate reckons what a new branch costs the driver.
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set load ""
  set net [get_property $pin net]
  if {$net ne "" && $net ne "NULL"} {
    set load [get_property $net capacitance]
  }
  puts $slack_file "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin arrival_max]\t[get_property $pin slew_max]\t$load"
}
foreach pin [get_pins -hierarchical */D] {
  puts $slack_file "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin arrival_max]"
}
close $slack_file

# MAPPING
set base_cells {}
foreach inst [$block getInsts] {
  lappend base_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
eco_dump $results/eco_base.tsv
exec $::env(ECO_PYTHON) $::env(LAYOUT_SCRIPTS_DIR)/eco_patch.py --spares --base $results/eco_base.tsv \
  --new $::env(ECO_NETLIST) --liberty {*}$::env(ECO_LIBERTY) --inserted {*}$::env(ECO_INSERTED_PORTS) \
  --prefix $::env(ECO_PREFIX) --version-ties $::env(VERSION_TIES) --kit {*}$::env(SPARE_KIT) \
  --reserve {*}$::env(SPARE_RESERVE) --suffix $::env(SPARE_SUFFIX) --reach $::env(ECO_SPARE_REACH) \
  --map-script $::env(ECO_MAP_SCRIPT) --work $results/eco_map --slack $results/eco_slack.tsv \
  --def $::env(ECO_BASE_DEF) --top-layer $::env(ECO_TOP_LAYER) \
  --base-synth $::env(ECO_BASE_SYNTH) --proof-script $::env(ECO_PROOF_SCRIPT) \
  --tcl $results/eco_patch.tcl --report $results/eco_patch.tsv >@ stdout
source $results/eco_patch.tcl

# CHECK
# The patched connectivity against the new netlist, on patterns of another
# seed than the mapping's
eco_dump $results/eco_patched.tsv
exec $::env(ECO_PYTHON) $::env(LAYOUT_SCRIPTS_DIR)/eco_patch.py --verify --seed 7 --base $results/eco_patched.tsv \
  --renamed $results/eco_patch.tsv --new $::env(ECO_NETLIST) --liberty {*}$::env(ECO_LIBERTY) --inserted {*}$::env(ECO_INSERTED_PORTS) >@ stdout

# Every cell of the base stays, with its master, place and orientation.
foreach cell $base_cells {
  lassign $cell name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne $orient} {
    error "eco: base cell $name changed"
  }
}
if {[llength [$block getInsts]] != [llength $base_cells]} {
  error "eco: the block has [llength [$block getInsts]] cells against [llength $base_cells]"
}

# UNROUTED CHANGED NETS
# The changed nets lose their wires; the held-net session routes them.
set touched {}
set report [open $results/eco_patch.tsv r]
foreach line [split [read $report] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "touched"} {
    lappend touched [lrange $fields 1 3]
  }
}
close $report
set routed_list [open $results/eco_touched.txt w]
foreach item $touched {
  lassign $item name kind pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is missing"
  }
  if {$kind eq "full" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $routed_list [join [list $name $kind $pins] "\t"]
}
close $routed_list
puts "eco: [llength $touched] nets to route"
orfs_write_db $results/6_eco_patched.odb
write_def $results/6_eco_patched.def
