# Clock insertion delay, port-register skew and utilization

# Usage: openroad -exit -no_init tests/check_clocks.tcl with CORNER, LIBERTY, RC_RULES, ROUTED_DEF, TECH_LEF,
# CELL_LEF, MACRO_LEFS and MACRO_LIBS set. One corner a session, since the timer mixes corners' latencies.

set failed 0
set passed 0

proc result {ok rule text} {
    global failed passed corner
    if {$ok} {
        incr passed
        puts "PASS $corner $rule: $text"
    } else {
        incr failed
        puts "FAIL $corner $rule: $text"
    }
}

proc give_up {text} {
    global corner
    puts "FAIL $corner setup: $text"
    puts "clocks $corner: 0 passed, 1 failed"
    exit 1
}

# Check the inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unknown"}]
foreach variable {LIBERTY RC_RULES ROUTED_DEF TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up "$variable is not set"
    }
}
foreach file [concat $::env(LIBERTY) $::env(RC_RULES) $::env(ROUTED_DEF) $::env(TECH_LEF) $::env(CELL_LEF) \
                  $::env(MACRO_LEFS) $::env(MACRO_LIBS)] {
    if {![file readable $file]} {
        give_up "$file does not exist"
    }
}
set limit 3.5
if {[info exists ::env(INSERTION_LIMIT_NS)] && $::env(INSERTION_LIMIT_NS) ne ""} {
    set limit $::env(INSERTION_LIMIT_NS)
}
puts "clocks $corner: [file tail $::env(LIBERTY)], [file tail $::env(RC_RULES)], limit $limit ns"

# Read the routed layout with this corner's cells and the SRAMs' typical view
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
puts "clocks $corner: read [file tail $::env(ROUTED_DEF)]"

# Propagate the clocks of the functional mode through the built tree
# The released levels' constraints, or the grade's in CHECK_SDC
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "constraints/cma_func.sdc"}]

# Extract the routed wires with the kit's rules for this corner
# The timer sees the extracted values only once they are read back from SPEF.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "clocks $corner: extracted to $::env(SPEF)"

# Measure the latency from the port to each clock pin of a register or SRAM
# A sink that the tree inverts sees its rising edge from the port's falling edge, half a period later.
proc latencies {clock_name} {
    set clock [get_clocks $clock_name]
    set half [expr {[get_property $clock period] / 2.0}]
    set start [get_property [sta::get_port_pin [get_ports $clock_name]] arrival_max_rise]
    if {$start eq "" || $start eq "INF"} {
        set start 0.0
    }
    set found {}
    set inverted 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "no arrival at [get_full_name $pin]"
        }
        if {$rise > $fall} {
            set rise [expr {$rise - $half}]
            incr inverted
        }
        lappend found [list [expr {$rise - $start}] [get_full_name $pin] [get_full_name [$pin instance]]]
    }
    return [list $found $inverted]
}

proc summary {entries} {
    set values {}
    foreach entry $entries {
        lappend values [lindex $entry 0]
    }
    set sorted [lsort -real -index 0 $entries]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0 0] $mean [lindex $sorted end 0] [lindex $sorted end 1]]
}

# Check that both clocks are propagated
foreach clock_name {clk reg_clk} {
    if {![get_property [get_clocks $clock_name] is_propagated]} {
        give_up "$clock_name is not propagated"
    }
}

# Note the latest arrival with the constraints' derates for on-chip variation, for comparison
if {[catch {latencies clk} measured]} {
    give_up $measured
}
set derated [lindex [summary [lindex $measured 0]] 2]

# Take the insertion delay as built, without those derates
unset_timing_derate
if {[catch {latencies clk} measured]} {
    give_up $measured
}
lassign $measured sinks inverted
set srams {}
foreach entry $sinks {
    if {[regexp {/clk[01]$} [lindex $entry 1]]} {
        lappend srams $entry
    }
}

# Check the insertion delay of clk, SRAM clock pins included
set sram_count [llength [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]]
result [expr {[llength $srams] == 2 * $sram_count && $sram_count == 9}] sinks \
    "[llength $sinks] clk sinks, [llength $srams] of them SRAM clock pins of $sram_count SRAMs, $inverted inverted"
lassign [summary $sinks] low mean high worst
puts [format "INFO %s clk latency: min %.3f, mean %.3f, max %.3f ns over %d sinks, latest %s" \
    $corner $low $mean $high [llength $sinks] $worst]
if {[llength $srams]} {
    lassign [summary $srams] sram_low sram_mean sram_high sram_worst
    puts [format "INFO %s SRAM clock pins: min %.3f, mean %.3f, max %.3f ns, latest %s" \
        $corner $sram_low $sram_mean $sram_high $sram_worst]
}
puts [format "INFO %s clk latency with the derates: max %.3f ns" $corner $derated]
result [expr {$high <= $limit}] insertion_delay [format "clk latency at most %.3f ns, limit %.2f ns" $high $limit]

# Report the register clock, which has no limit of its own
if {![catch {latencies reg_clk} measured]} {
    lassign [summary [lindex $measured 0]] low mean high worst
    puts [format "INFO %s reg_clk latency: min %.3f, mean %.3f, max %.3f ns over %d sinks" \
        $corner $low $mean $high [llength [lindex $measured 0]]]
}

# Find the registers on port paths, from the inputs other than clocks and resets and to the outputs
# Ports that the mode holds by case analysis, such as scan_en in func, reach no register.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n reg_rst_n}} {
        lappend data_inputs $port
    }
}
set port_cells [dict create]
set ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $ends {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
puts "clocks $corner: [dict size $port_cells] cells on port paths"

# Check that the port registers of each clock are clocked near that clock's mean arrival
set skew_limit 0.5
if {[info exists ::env(PORT_SKEW_LIMIT_NS)] && $::env(PORT_SKEW_LIMIT_NS) ne ""} {
    set skew_limit $::env(PORT_SKEW_LIMIT_NS)
}
foreach clock_name {clk reg_clk} {
    if {![string is double -strict $skew_limit]} {
        result 0 port_skew "$clock_name: PORT_SKEW_LIMIT_NS is '$skew_limit', not a number"
        continue
    }
    if {[catch {latencies $clock_name} measured]} {
        result 0 port_skew "$clock_name: $measured"
        continue
    }
    set entries [lindex $measured 0]
    set mean [lindex [summary $entries] 1]
    set count 0
    set skew 0.0
    set worst ""
    set worst_latency 0.0
    foreach entry $entries {
        lassign $entry latency pin cell
        if {![dict exists $port_cells $cell]} {
            continue
        }
        incr count
        if {$worst eq "" || abs($latency - $mean) > $skew} {
            set skew [expr {abs($latency - $mean)}]
            set worst $pin
            set worst_latency $latency
        }
    }
    if {$count == 0} {
        result 0 port_skew "$clock_name: no register on a port path"
        continue
    }
    puts [format "INFO %s %s port registers: worst %s at %.3f ns against the mean %.3f ns" \
        $corner $clock_name $worst $worst_latency $mean]
    result [expr {$skew <= $skew_limit}] port_skew [format "%s: %d registers on port paths within %.3f ns of the mean, limit %.2f ns" \
        $clock_name $count $skew $skew_limit]
}

# Measure utilization: cells, taps and macros over the core, fill left out
if {$corner eq "typical"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
        set used [expr {$used + $area}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        }
    }
    set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
    puts [format "INFO utilization %.1f%%: %.0f um2 of cells, taps and macros (macros %.0f um2) in a core of %.0f um2" \
        [expr {100.0 * $used / $core_area}] $used $macros $core_area]
}

puts "clocks $corner: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
