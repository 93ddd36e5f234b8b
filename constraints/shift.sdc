# gmunden-acr constraints, scan shift
set acr_mode shift
source [file join [file dirname [info script]] acr.sdc]
