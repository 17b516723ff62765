# cma constraints, 100 MHz grade, functional mode

set sdc_mode func
set sdc_grade fast
source [file join [file dirname [info script]] cma.sdc]
