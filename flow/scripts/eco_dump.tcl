# CONNECTIVITY
# One line for each port and each instance pin of the routed block, with the
# instance's master, place and status, for the patch to read.
proc eco_dump {file_name} {
  set block [ord::get_db_block]
  set out [open $file_name w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] \
      [$master getType] [$inst isDoNotTouch]] "\t"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out [join [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [$net getSigType]] "\t"]
    }
  }
  close $out
}
