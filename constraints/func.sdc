# gmunden-acr constraints, operation
set acr_mode func
source [file join [file dirname [info script]] acr.sdc]
