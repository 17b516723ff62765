# Worst path of each class of the routed layout, mode func, one corner

foreach variable {TECH_LEF CELL_LEF MACRO_LEFS LIBERTY MACRO_LIBS ROUTED_DEF SPEF SDC CHECK TABLE PATHS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL path_classes: $variable is not set"
        exit 1
    }
}
set check $::env(CHECK)
if {$check ni {setup hold}} {
    puts "FAIL path_classes: CHECK must be setup or hold, not $check"
    exit 1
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
# Parasitics first: the port delays refer to the mean clock arrival, which the constraints read
# from the routed timing as they are sourced. SPEF = placement times a placed layout instead, with
# wires estimated from the placement by the kit's layer values in PLATFORM_DIR and ideal clocks.
if {$::env(SPEF) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(SDC)
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# Stop on an empty match, so that a renamed port or pin can't leave a class without paths
proc required {what objects} {
    if {[llength $objects] == 0} {
        puts "FAIL path_classes: no $what"
        exit 1
    }
    return $objects
}

set srams [required "SRAM instance" [get_cells -filter "ref_name =~ sky130_sram_*" *]]
proc sram_pins {patterns} {
    global srams
    set pins {}
    foreach sram $srams {
        foreach pattern $patterns {
            set pins [concat $pins [get_pins -quiet "[get_full_name $sram]/$pattern"]]
        }
    }
    return [required "SRAM pin $patterns" $pins]
}
proc registers {clock} {
    set cells {}
    foreach cell [get_cells [all_registers -cells -clock $clock]] {
        if {![string match sky130_sram_* [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    return [required "register on $clock" $cells]
}
proc ports {patterns direction} {
    return [required "$direction port $patterns" [get_ports -quiet -filter "direction == $direction" $patterns]]
}

set core [registers clk]
set register_side [registers reg_clk]

# Each class: name, the checks it has, and the path filters
# Hold has no meaning on the reset inputs and the crossings, which the constraints bound by a
# maximum delay only.
set classes [list \
    [list core_reg_to_reg  {setup hold} -from $core -to $core] \
    [list reg_clk_reg_to_reg {setup hold} -from $register_side -to $register_side] \
    [list sram_read        {setup hold} -through [sram_pins {dout1*}]] \
    [list sram_write_inputs {setup hold} -to [sram_pins {din0* wmask0* addr0*}]] \
    [list sram_control     {setup hold} -to [sram_pins {csb0 web0 csb1 addr1*}]] \
    [list tag_inputs       {setup hold} -from [ports tag_* input]] \
    [list tag_outputs      {setup hold} -to [ports tag_* output]] \
    [list readout_inputs   {setup hold} -from [ports rdo_* input]] \
    [list readout_outputs  {setup hold} -to [ports rdo_* output]] \
    [list register_inputs  {setup hold} -from [ports {reg_req reg_we reg_addr* reg_wdata*} input]] \
    [list register_outputs {setup hold} -to [ports {reg_ack reg_rdata*} output]] \
    [list scan_ports       {setup hold} -from [ports {scan_in*} input]] \
    [list reset_inputs     {setup}      -from [ports {rst_n reg_rst_n} input]] \
    [list crossings        {setup}      -from [get_clocks clk] -to [get_clocks reg_clk]] \
    [list crossings_back   {setup}      -from [get_clocks reg_clk] -to [get_clocks clk]] \
    [list all              {setup hold}] \
]

set delay [expr {$check eq "setup" ? "max" : "min"}]
set table [open $::env(TABLE) w]
set paths [open $::env(PATHS) w]
puts $table [format "%-20s %-6s %9s %8s  %s" class check slack failing endpoint]
foreach class $classes {
    set filters [lassign $class name checks]
    if {$check ni $checks} {
        puts $table [format "%-20s %-6s %9s %8s  %s" $name $check - - "no $check check"]
        continue
    }
    set found [find_timing_paths -path_delay $delay {*}$filters -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
        puts "FAIL path_classes: no $check path in class $name"
        exit 1
    }
    set worst [lindex $found 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    # Count the failing endpoints of the class, one path each
    set failing [llength [find_timing_paths -path_delay $delay {*}$filters -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max -1e-6]]
    puts $table [format "%-20s %-6s %9.4f %8d  %s" $name $check $slack $failing $endpoint]
    puts $paths "Class $name, worst $check path"
    puts $paths [string repeat = [string length "Class $name, worst $check path"]]
    close $paths
    # report_checks writes to the standard output only; redirect it into the file
    sta::redirect_file_append_begin $::env(PATHS)
    report_checks -path_delay $delay {*}$filters -group_path_count 1 -fields {slew cap fanout} -digits 4
    sta::redirect_file_end
    set paths [open $::env(PATHS) a]
}
close $table
close $paths
puts "path_classes: $check, [llength $classes] classes in $::env(TABLE)"
