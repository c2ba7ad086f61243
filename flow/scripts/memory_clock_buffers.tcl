# MEMORY CLOCK PINS
# Left on the clock net, the memories would get a macro tree of their own and
# be clocked well before the flops, so each gets a clock buffer beside it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port != "NULL" && [$port getNet] != "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

set memories {}
if {[info exists ::env(MEMORIES)]} {
  set memories $::env(MEMORIES)
}

set count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $memories [[$inst getMaster] getName]] < 0} {
    continue
  }
  set loads {}
  set box "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [lsearch -exact $clock_nets [$net getName]] < 0} {
      continue
    }
    lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$iterm getBBox]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name clock_memory -net_name clock_memory
  incr count
}
utl::info FLW 851 "$count memories get a clock buffer of their own."
