# cma constraints, scan shift mode

set sdc_mode shift
set sdc_grade base
source [file join [file dirname [info script]] cma.sdc]
