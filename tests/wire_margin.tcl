# Setup paths for the wire margin report

foreach variable {LIBERTY RC_RULES ROUTED_DEF SPEF TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL wire_margin: $variable is not set"
        exit 1
    }
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5000}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc constraints/cma_func.sdc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set period [get_property [get_clocks clk] period]
set rows {}
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set wire 0.0
    set cell 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous $arrival
    }
    set total [expr {$wire + $cell}]
    set share [expr {$total > 0 ? $wire / $total : 0.0}]
    lappend rows [list $slack $share $wire $total [get_full_name [get_property $path_end endpoint]]]
}

set table [open $::env(TABLE) w]
foreach row $rows {
    puts $table [join $row "\t"]
}
close $table
puts "wire_margin: [llength $rows] paths in $::env(TABLE)"
