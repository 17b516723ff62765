# cma synthesis

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow cells first, for their units, then the SRAMs' run-time views
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Keep every register by name and in its own polarity, for the equivalence check and the crossings check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units as modules, optimised across their borders, so that cells carry their unit's name
# in the flat netlist
set_keep_hierarchy -across {*}$::env(SYNTH_UNITS)

# Read the sources in the order of the file list
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
puts "synthesis: [llength $sources] source files"
read_rtl -top cma {*}$sources

# The functional constraints of the released levels, or of the speed grade named in SDC_NAME
set sdc_name [expr {[info exists ::env(SDC_NAME)] && $::env(SDC_NAME) ne "" ? $::env(SDC_NAME) : "cma"}]
read_sdc -read_dir /opt/signoff constraints/${sdc_name}_func.sdc

puts "synthesis: building"
synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/cma.synth.v
puts "synthesis: wrote $out_dir/cma.synth.v"
