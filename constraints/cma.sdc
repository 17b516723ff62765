# cma timing constraints, shared by the modes

source /opt/signoff/sdc.tcl

# The mode comes from cma_func.sdc or cma_shift.sdc
if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
    error "cma.sdc: read it through cma_func.sdc or cma_shift.sdc"
}

# Refuse empty matches, so that a renamed port or cell stops the run
proc required {kind objects patterns} {
    if {[llength $objects] == 0} {
        error "cma.sdc: no $kind matches $patterns"
    }
    return $objects
}

proc matching_ports {patterns {direction ""}} {
    if {$direction eq ""} {
        set found [get_ports -quiet $patterns]
    } else {
        set found [get_ports -quiet -filter "direction == $direction" $patterns]
    }
    return [required "$direction port" $found $patterns]
}

# The speed grade comes from the grade's mode files: base (80 MHz, the released levels) or fast
# (100 MHz, cma_fast). Every core-clock port budget keeps its share of the functional period.
if {![info exists sdc_grade]} {
    set sdc_grade base
}
if {$sdc_grade ni {base fast}} {
    error "cma.sdc: unknown speed grade $sdc_grade"
}
set func_period [dict get {base 12.5 fast 10.0} $sdc_grade]

# Clocks
set core_period [dict get [list func $func_period shift 40.0] $sdc_mode]
create_clock -name clk -period $core_period [matching_ports clk]
create_clock -name reg_clk -period 40.0 [matching_ports reg_clk]

set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test straps: func runs with scan and the reset bypass off, shift with both on
set strap [dict get {func 0 shift 1} $sdc_mode]
set_case_analysis $strap [matching_ports scan_en]
set_case_analysis $strap [matching_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since their Liberty exists for the typical corner only
set srams [required "SRAM library cell" [get_lib_cells */sky130_sram_*] sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [matching_ports {clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [required "data input" [all_inputs -no_clocks] inputs]
set_load 0.010 [matching_ports * output]
set_load 0.020 [matching_ports rdo_* output]

# Limit the slew everywhere to the SRAMs' own default of 0.5 ns
# Their Liberty sets 0.04 ns on the address and mask pins, which no cell can drive, so the flow reads
# a copy without it and this design limit holds those pins instead.
set_max_transition 0.5 [current_design]

# Outside delays of the ports
# Shift times every port at 10 ns against its own clock.
# In func the tag link has 40% of the period, the readout 50% and the scan and test ports 80%;
# the register port keeps its 18 ns on reg_clk.
if {$sdc_mode eq "func"} {
    set budgets [dict get {base {tag 5.0 readout 6.25 register 18.0 scan 10.0}
                           fast {tag 4.0 readout 5.0 register 18.0 scan 8.0}} $sdc_grade]
} else {
    set budgets {tag 10.0 readout 10.0 register 10.0 scan 10.0}
}
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc port_delays {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0.0 $outputs
    }
}

# Tag link
port_delays $core_clock [dict get $budgets tag] [matching_ports tag_* input] [matching_ports tag_* output]

# Readout stream
port_delays $core_clock [dict get $budgets readout] [matching_ports rdo_* input] [matching_ports rdo_* output]

# Register port
port_delays $register_clock [dict get $budgets register] \
    [matching_ports {reg_req reg_we reg_addr* reg_wdata*} input] [matching_ports {reg_ack reg_rdata*} output]

# Scan chains 0 to 6 on clk, chain 7 on reg_clk
set core_chains {}
foreach chain {0 1 2 3 4 5 6} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_delays $core_clock [dict get $budgets scan] \
    [matching_ports [concat $core_chains scan_en test_mode] input] [matching_ports $core_chains output]
port_delays $register_clock [dict get $budgets scan] [matching_ports {scan_in[7]}] [matching_ports {scan_out[7]}]

# Resets
if {$sdc_mode eq "shift"} {
    port_delays $core_clock [dict get $budgets scan] [matching_ports rst_n] {}
    port_delays $register_clock [dict get $budgets scan] [matching_ports reg_rst_n] {}
} else {
    # Both resets are asynchronous and reach only synchronizers: their own reset synchronizers, and
    # for reg_rst_n also the level synchronizer that clears the clk side of the handshake. Bound the
    # wire to one core period, and drop hold, which has no launching clock to refer to.
    set_max_delay $func_period -ignore_clock_latency -from [matching_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [matching_ports {rst_n reg_rst_n}]
}

# Crossings between clk and reg_clk
# The clocks are asynchronous. Every path between them is a handshake level into a 2-flop
# synchronizer, a held address, data or read word that stays stable while the other side samples
# it, or a synchronized reset. Bound each to one core period so that held data settle before the
# synchronized level arrives, and drop hold, which has no meaning between unrelated edges.
# Scan shift keeps the released bound of 12.5 ns in both grades, since only the functional clock
# moves to 10 ns.
set crossing_bound [expr {$sdc_mode eq "func" ? $func_period : 12.5}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
