set constraint_mode func
source [file join [file dirname [info script]] cre_lane.sdc]
