# cma constraints, functional mode

set sdc_mode func
set sdc_grade base
source [file join [file dirname [info script]] cma.sdc]
