# cma constraints, functional mode

set sdc_mode func
source [file join [file dirname [info script]] cma.sdc]
