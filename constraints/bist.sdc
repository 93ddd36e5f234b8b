# gmunden-acr constraints, memory BIST
set acr_mode bist
source [file join [file dirname [info script]] acr.sdc]
