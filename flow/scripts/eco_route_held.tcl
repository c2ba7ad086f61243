# HELD-NET ROUTING
# A session of its own, from the patched DEF: every net but the changed ones
# becomes special, its wires special wires, so that the router can neither
# move nor rip them; the changed nets are then routed on the allowed layers
# alone. Their wiring is spliced into the patched DEF afterwards.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# CHANGED NETS
# A net routed again whole has lost its wires already. A net that only gains
# pins keeps its wires, held like the others, and is routed from its pin
# nearest to the new ones to those: its other pins leave it in this session
# alone.
set changed [dict create]
set gaining [dict create]
set list [open $::env(ECO_TOUCHED) r]
foreach line [split [string trim [read $list]] "\n"] {
  lassign [split $line "\t"] name kind pins
  dict set changed $name $kind
  if {$kind eq "gain"} {
    dict set gaining $name [split $pins ,]
  }
}
close $list

set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]

proc hold_wire {net} {
  global shape itr
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes"

# A net that only gains pins keeps its wires as they are; the router loads
# them and adds what joins the new pins.
puts "eco: [dict size $gaining] nets keep their wires and gain pins"

set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_DRT_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_DRT_TOP_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
