# Routing stage

set build_dir $::env(BUILD_DIR)
set design_input $build_dir/cts/cma.odb
set ::clock_tree_built 1
source flow/corners.tcl
# A trial stops after global routing (STOP_AFTER), with its reports in a folder of its own
set trial [expr {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_route"}]
set stage_dir $build_dir/[expr {$trial ? "global_route" : "route"}]
file mkdir $stage_dir

# Keep the trunk and branches on met3 and met4, and the signals on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Route globally
# A trial also writes the guides, from which flow/congestion_map.py draws the routes' demand
if {$trial} {
    global_route -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/cma.guide -verbose
} else {
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_scenes "route, global"
if {$trial} {
    foreach scene {func_slow func_fast} {
        report_clock_latency -clock clk -scenes $scene
    }
    report_checks -path_delay max -scene func_slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup_func_slow.rpt
    report_checks -path_delay min -scene func_fast -group_path_count 20 -sort_by_slack -digits 3 > $stage_dir/hold_func_fast.rpt
    report_wire_length -summary
    write_def $stage_dir/cma.def
    puts "route: global routes only, reports in $stage_dir"
    exit
}

# Repair the timing on the global routes, then route again where cells were added or moved
global_route -start_incremental
repair_design_with_straps_free
repair_timing -setup
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "route, repaired"

# Protect long nets into gates with diodes, with a margin below the antenna ratios
# The SRAM inputs count as gates through the gate area of the run-time LEF copies.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route in detail on met1 to met4
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Fill the gaps in the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Save the stage before extraction, which drops the router's patches
write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "route: wrote $stage_dir/cma.odb"

# Time the layout extracted with the kit's rules for the slow corner
# The rules are the installed kit's unless RC_RULES_DIR names the kit update's copies
set rules_dir [expr {[info exists ::env(RC_RULES_DIR)] && $::env(RC_RULES_DIR) ne "" ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
extract_parasitics -for_timing -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre
report_scenes "route, extracted"
foreach scene {func_slow func_fast} {
    report_clock_latency -clock clk -scenes $scene
}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        report_checks -path_delay max -scene $scene -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup_$scene.rpt
        report_checks -path_delay min -scene $scene -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -digits 3 > $stage_dir/hold_$scene.rpt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_wire_length -summary
report_design_area
