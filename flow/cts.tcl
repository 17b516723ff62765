# Clock tree stage

set build_dir $::env(BUILD_DIR)
set design_input $build_dir/place/cma.odb
source flow/corners.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the trunk's height from the clk pin, which sits in the middle of the band
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core_x [$core xMin]
set core_width [$core dx]

# A level with the singles memory in the band (LEVEL_SETTINGS) ends the trunk west of that macro,
# and the eight columns share the band west of it; sinks east of them hang on the last tap
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
    set band_macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            set band_macro $inst
        }
    }
    if {$band_macro eq ""} {
        error "cts: no singles memory found"
    }
    set macro_box [$band_macro getBBox]
    if {$trunk_y <= [$macro_box yMin] || $trunk_y >= [$macro_box yMax]} {
        error "cts: the trunk height is not within the singles memory's"
    }
    set core_width [expr {[$macro_box xMin] - round($tap_span_gap * $dbu) - $core_x}]
    puts [format "cts: trunk and taps over %.2f um west of the singles memory" [expr {double($core_width) / $dbu}]]
}

# Take every sink off the clk net, to hang it on the tap nearest it later
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    $iterm disconnect
}

# Build the trunk along the band from inverters, which are twice as fast as buffers at the slow
# corner: a root at the west pin, a repeater halfway to the middle, one each way at the middle,
# and three levels of halving down to eight taps at the centres of eight equal columns, so that
# every tap sees six inversions
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_nets {}
proc trunk_inverter {name x input} {
    global block trunk_master trunk_y trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($trunk_y)}]
    $inst setPlacementStatus PLACED
    lappend trunk_nets $net
    return $net
}
set root_x [expr {$core_x + 5 * $dbu}]
set middle [expr {$core_x + $core_width / 2}]
set feed_net [trunk_inverter clk_trunk_root $root_x $clk_net]
set feed_net [trunk_inverter clk_trunk_feed_1 [expr {($root_x + $middle) / 2}] $feed_net]
set level_nets [list [trunk_inverter clk_trunk_west $middle $feed_net] [trunk_inverter clk_trunk_east $middle $feed_net]]
foreach count {2 4 8} {
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_x + (2 * $index + 1) * double($core_width) / (2 * $count)}]
        set parent [lindex $level_nets [expr {$index * [llength $level_nets] / $count}]]
        lappend nets [trunk_inverter clk_trunk_${count}_$index $x $parent]
    }
    set level_nets $nets
}
set tap_nets $level_nets
set trunk_nets [lrange $trunk_nets 0 end-8]

# Hang each sink on the tap of its column
set column_width [expr {double($core_width) / 8}]
foreach sink $sinks {
    lassign $sink iterm x
    set column [expr {max(0, min(7, int(($x - $core_x) / $column_width)))}]
    $iterm connect [lindex $tap_nets $column]
}
puts "cts: [llength $sinks] sinks of clk on [llength $tap_nets] taps, trunk at y [format %.2f [expr {double($trunk_y) / $dbu}]] um"

# Route the trunk on met3 and met4 with double width and spacing
# The 100 MHz grade (SCAN_HEADS = unreset) takes 1.5 times the width and the layers' own spacing:
# under the kit update's rules a wire of double width, or double spacing, left the met3 guides of the
# trunk from clk_trunk_feed_1 to the middle for up to 350 um of met1 in run r17 and raised the slew
# at clk_trunk_west/A to 0.54 ns, and the plain width raised the latest insertion delay at ss to
# 3.511 ns; a wire of 1.5 times the width stayed on met3.
if {[info exists ::env(SCAN_HEADS)] && $::env(SCAN_HEADS) eq "unreset"} {
    create_ndr -name clock_trunk -width {met3:met4 *1.5}
} else {
    create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
}
foreach net [concat $clk_net $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal met1-met4 -clock met3-met4

# Build the branches below the taps, with the trunk kept as it stands
# The tree is built from the clock's source so that the branches behind clock gates are balanced
# against the rest; the trunk's cells and nets are held, so the builder starts at the taps. The
# slew aim of 0.2 ns at the slow corner keeps the clock pins under 0.15 ns at the typical one,
# and the weakest cells are left out because they slowed the upper levels on long wires.
set trunk_cells {}
foreach net [concat $trunk_nets $tap_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend trunk_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [concat $trunk_cells [lmap net $trunk_nets {$net getName}]]

# Keep the clock gates at the drive that the RTL gives them
# The builder sized most of them down, and the weakest gate then set the tree's latency.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend clock_gates [$inst getName]
    }
}
set_dont_touch $clock_gates
# The 100 MHz grade (SCAN_HEADS = unreset) fills the lowest clusters up to 40 sinks within 150 um:
# with the default clusters the branch below clk_trunk_8_3 took three levels of clkbuf_16 and its
# latest sink reached 3.528 ns at ss in run r17, over the 3.5 ns cap
set clusters {}
if {[info exists ::env(SCAN_HEADS)] && $::env(SCAN_HEADS) eq "unreset"} {
    set clusters {-sink_clustering_size 40 -sink_clustering_max_diameter 150}
}
clock_tree_synthesis \
    -buf_list {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -apply_ndr none -max_skew 0.15 -max_slew 0.2 {*}$clusters
report_cts -out_file $stage_dir/cts.rpt

# Time with the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/[sdc_name]_$mode.sdc
}
set_mode func
estimate_parasitics -placement
report_scenes "cts, tree"

# The 100 MHz grade (SCAN_HEADS = unreset): a chain head by the west pins hangs on the trunk's early
# end, 0.53 ns before the mean arrival at ss in run r17, which broke the port-register skew bound of
# 0.5 ns and took the same from the head's scan_in budget, both of which count from that mean. Delay
# each clk chain's head by clock buffers on its own clock pin, one at a time, until it is 0.1 ns past
# the mean, since the routed mean came out 0.13 ns later than this estimate; hold repair below then
# keeps its scan_in path at the fast corner.
proc clock_arrival {pin} {
    set half [expr {[get_property [get_clocks clk] period] / 2.0}]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return [expr {$rise > $fall ? $rise - $half : $rise}]
}

proc chain_head {chain} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [$iterm getInst]
                }
                # Follow buffers and inverters, which port buffering and repair put on the way
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    error "cts: no chain head found from scan_in\[$chain\]"
}

# The compact level (chain_head_delay in its settings) does the same: the register file's read data
# registers head chains 4 and 5 by the west pins, and were clocked 0.58 ns before the mean at ss in
# run r21, over the 0.5 ns bound
set delay_heads [expr {[info exists ::env(SCAN_HEADS)] && $::env(SCAN_HEADS) eq "unreset"}]
if {[info exists chain_head_delay] && $chain_head_delay} {
    set delay_heads 1
}
if {$delay_heads} {
    # Keep the port buffers from the repairs below, which replaced scan_in[3]'s by a pair of
    # inverters in run r17 and left the port meeting logic
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match {input*} [[$iterm getInst] getName]] || [string match {output*} [[$iterm getInst] getName]]} {
                lappend port_buffers [[$iterm getInst] getName]
            }
        }
    }
    set_dont_touch [get_cells $port_buffers]
    puts "cts: [llength $port_buffers] port buffers kept from repair"

    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        lappend arrivals [clock_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach chain {0 1 2 3 4 5 6} {
        set head [chain_head $chain]
        set pin [get_pins "[get_full_name [get_cells [$head getName]]]/CLK"]
        set start [clock_arrival $pin]
        set added 0
        while {[clock_arrival $pin] < $mean + 0.1 && $added < 4} {
            incr added
            lassign [$head getLocation] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_head_delay_${chain}_$added -net_name scan_head_clock_${chain}_$added
            estimate_parasitics -placement
        }
        puts [format "cts: chain %d head %s clocked at %.3f ns, %.3f ns after %d buffers, mean %.3f ns" \
            $chain [$head getName] $start [clock_arrival $pin] $added $mean]
    }
}

# Repair slew and load, then setup, then hold with buffers, in both modes at both corners
repair_design_with_straps_free
repair_timing -setup
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_scenes "cts, repaired"

# Report the tree and the paths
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
report_design_area

# Save the stage
write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
puts "cts: wrote $stage_dir/cma.odb"
