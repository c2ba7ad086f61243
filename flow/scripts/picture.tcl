foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Metal and via layers are hidden, so that cells, macros, pins and
# blockages show under the rails and the grid. A top is drawn with its
# upper metal, since its cells are too small to show at this scale.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[lsearch -exact {ROUTING CUT} [$layer getType]] >= 0 && [lsearch -exact $shown $name] < 0} {
    lappend options -display_option [list "Layers/$name" false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
