# cma constraints, 100 MHz grade, scan shift

set sdc_mode shift
set sdc_grade fast
source [file join [file dirname [info script]] cma.sdc]
