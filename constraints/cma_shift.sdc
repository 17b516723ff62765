# cma constraints, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] cma.sdc]
