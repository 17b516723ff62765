# Design setup for the stages from the clock tree on

# The constraints' name: cma, or the grade's in SDC_NAME (cma_fast)
proc sdc_name {} {
    return [expr {[info exists ::env(SDC_NAME)] && $::env(SDC_NAME) ne "" ? $::env(SDC_NAME) : "cma"}]
}

# Read the slow and the fast corner, with the SRAMs' typical view in both
read_liberty $::env(SLOW_LIB)
read_liberty $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $design_input

# Time both modes at both corners
# The SRAMs have a typical view only, which the constraints derate by 10% in each direction.
set sram_libs {}
foreach lib $::env(MACRO_LIBS) {
    lappend sram_libs [file rootname [file tail $lib]]_lib
}
set corner_libs [dict create \
    slow [concat [file rootname [file tail $::env(SLOW_LIB)]] $sram_libs] \
    fast [concat [file rootname [file tail $::env(FAST_LIB)]] $sram_libs]]
foreach mode {func shift} {
    read_sdc -mode $mode constraints/[sdc_name]_$mode.sdc
}
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
}
set_mode func

# Estimate wires with the kit's layer values, and route signals on met1 to met4
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4
set_dont_use $::env(DONT_USE_CELLS)

# Report setup and hold of every scene
proc report_scenes {stage} {
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts [format "%s: %-10s wns %7.3f ns, tns %9.3f ns, hold %7.3f ns" $stage $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                [sta::worst_slack -min -scene $scene]]
        }
    }
}

# Repair slew and load with the test straps free
# Both modes hold scan_en and test_mode constant, so the timer gives the nets behind them no slew,
# yet sign-off judges those nets too: the test enables of the clock gates share one of them. The
# margin of 20% covers the higher load that sign-off's extraction finds on long scan enable nets.
proc repair_design_with_straps_free {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    repair_design -case_ports -slew_margin 20
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/[sdc_name]_$mode.sdc
    }
    set_mode func
}
