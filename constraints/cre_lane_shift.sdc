set constraint_mode shift
source [file join [file dirname [info script]] cre_lane.sdc]
