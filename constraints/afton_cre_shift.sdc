set constraint_mode shift
source [file join [file dirname [info script]] afton_cre.sdc]
