# Placed timing report

set build_dir $::env(BUILD_DIR)
set design_input $build_dir/place/cma.odb
source flow/setup.tcl
set report_dir $build_dir/place/timing_$mode
file mkdir $report_dir

estimate_parasitics -placement

# Refuse any gap in the constraints: unconstrained endpoints, unclocked registers, missing port delays, loops
# In func the resets are asynchronous and carry a set_max_delay in place of an input delay, and an
# endpoint that only such a bound times is constrained all the same.
set asynchronous_inputs [expr {$mode eq "func" ? {rst_n reg_rst_n} : {}}]
check_setup -verbose > $report_dir/check_setup.rpt
set file [open $report_dir/check_setup.rpt]
set gaps {}
set heading ""
foreach line [split [read $file] "\n"] {
    set item [string trim $line]
    if {[regexp {^\S} $line]} {
        set heading $line
        continue
    }
    if {$item eq ""} {
        continue
    }
    if {[string match "*missing set_input_delay*" $heading] && $item in $asynchronous_inputs} {
        continue
    }
    set endpoint [concat [get_pins -quiet $item] [get_ports -quiet $item]]
    if {[string match "*unconstrained endpoint*" $heading] && [llength $endpoint] == 1
            && [get_property $endpoint slack_max] < 1e29} {
        continue
    }
    lappend gaps "$heading $item"
}
close $file
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "timing: check_setup found [llength $gaps] gaps in the $mode constraints, see $report_dir/check_setup.rpt"
}
# Report the worst paths, the endpoint slacks and the electrical limits
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins nets} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_clock_properties > $report_dir/clocks.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: %s wns %.3f ns, tns %.3f ns, worst hold %.3f ns (ideal clocks)" $mode $wns $tns $hold]
