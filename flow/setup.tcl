# Design setup

# The constraints' name: cma, or the grade's in SDC_NAME (cma_fast)
proc sdc_name {} {
    return [expr {[info exists ::env(SDC_NAME)] && $::env(SDC_NAME) ne "" ? $::env(SDC_NAME) : "cma"}]
}

# Read the slow corner and the SRAMs' run-time views
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Read the netlist at the first stage, the previous stage's database after it
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $design_input
    link_design cma
}

# Read the constraints of the mode in SDC_MODE, func unless set
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
read_sdc constraints/[sdc_name]_$mode.sdc

# Estimate wires with the kit's layer values
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file extension $design_input] eq ".odb"} {
    set_routing_layers -signal met1-met4
}

set_dont_use $::env(DONT_USE_CELLS)
