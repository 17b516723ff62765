# Port timing of the routed layout for the timing view check

foreach variable {TECH_LEF CELL_LEF MACRO_LEFS LIBERTY MACRO_LIBS ROUTED_DEF SPEF SDC QUERIES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL timing_view: $variable is not set"
        exit 1
    }
}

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
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Take off the uncertainty, which the view leaves to the chip's own constraints
# The view's setup and hold constraints include the derates, and its delay arcs carry none, since
# the chip's timing derates them as any cell's; DERATES=off times the delays without them.
set_clock_uncertainty 0 [all_clocks]
if {[info exists ::env(DERATES)] && $::env(DERATES) eq "off"} {
    unset_timing_derate
}

proc last_arrival {path_end} {
    set points [get_property $path_end points]
    return [get_property [lindex $points end] arrival]
}

# Apply every query's slews and load before the first timing, which later edits of loads don't
# always reach, then answer each query
set queries {}
set source [open $::env(QUERIES)]
while {[gets $source line] >= 0} {
    lappend queries $line
}
close $source
foreach line $queries {
    lassign $line key kind port clock edge clock_slew data_slew load
    if {$kind eq "held"} {
        continue
    }
    set_input_transition $clock_slew [get_ports $clock]
    if {$kind eq "output"} {
        set_load $load [get_ports $port]
    } else {
        set_input_transition $data_slew [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}
foreach line $queries {
    lassign $line key kind port clock edge clock_slew data_slew load
    if {$kind eq "held"} {
        # A port that the mode holds by case analysis starts no path
        set paths [find_timing_paths -from [get_ports $port] -path_delay min_max]
        puts [format "PATHS %s %d" $key [llength $paths]]
        continue
    }
    if {$kind eq "output"} {
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    } else {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
    }
    if {[llength $path] == 0} {
        puts "NOPATH $key"
        continue
    }
    # A port that starts paths in more than one group, as a reset into registers and their
    # recovery checks, takes the worst of them, as the view does
    if {$kind eq "output"} {
        set value [tcl::mathfunc::max {*}[lmap end $path {last_arrival $end}]]
    } else {
        set slack [tcl::mathfunc::min {*}[lmap end $path {get_property $end slack}]]
        set period [get_property [get_clocks $clock] period]
        # A setup constraint is the period less the slack at an input delay of zero; a hold
        # constraint is the negated slack
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
    }
    puts [format "VALUE %s %.5f" $key $value]
}
puts "timing_view: done"
