foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Metal and via layers are hidden, so that cells, macros, pins and
# blockages show under the rails and the grid.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[lsearch -exact {ROUTING CUT} [$layer getType]] >= 0} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
