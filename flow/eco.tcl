# ECO for the kit update

set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set design_input $build_dir/route/cma.odb
set ::clock_tree_built 1
source flow/corners.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
set block [ord::get_db_block]

# Margins of the repairs, over the limits and the slack that sign-off asks
# Sign-off extracts the changed wires after detailed routing, which estimates only approach, so
# the repairs keep a margin: slew and load 10% under their limits, setup and hold 50 ps.
set slew_margin 10
set setup_margin 0.05
set hold_margin 0.05

# Extract the routed wires with the update's rules, maximum for the slow scenes and minimum for
# the fast ones, and hand each scene its file
proc extract_scenes {tag} {
    global kit_dir stage_dir
    foreach {corner rules} {slow max fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
        write_spef $stage_dir/${tag}_$corner.spef
    }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner $stage_dir/${tag}_$corner.spef
        }
    }
}

proc report_stage {stage tag} {
    global stage_dir
    report_scenes $stage
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 3 > $stage_dir/${tag}_setup_$scene.rpt
            report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack -format full_clock_expanded \
                -digits 3 > $stage_dir/${tag}_hold_$scene.rpt
        }
    }
    set_mode func
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${tag}_electrical.rpt
    puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
        [sta::max_fanout_violation_count] fanout violations"
}

# The frozen layout as it stands under the update
extract_scenes frozen
report_stage "eco, frozen" frozen

# Record every instance's cell, place and orientation, and every net's pin count, to find what
# the repairs change
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [llength [$net getITerms]]
}

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental

# Move the core reset synchronizer's second stage towards the mean clock arrival
# Its clock leaf sits beside the west pins and drives it alone. Under the update it was the
# earliest register on a port path (rst_n), 0.48 ns before the mean at the slow corner, against
# sign-off's 0.5 ns. The leaf buffer is sized down from 8 to 4, which makes it later while its clock pin
# keeps a slew under 0.15 ns at the typical corner (size 2 gave 0.153 ns there);
# setup and hold of its paths are repaired below with everything else.
set reset_leaf [[[[$block findInst {u_reset_core.stage2$_DFF_PN0_}] findITerm CLK] getNet] getName]
foreach iterm [[$block findNet $reset_leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf [[$iterm getInst] getName]
        puts "eco: reset synchronizer leaf $leaf, [[[$iterm getInst] getMaster] getName] to sky130_fd_sc_hd__clkbuf_4"
        replace_cell $leaf sky130_fd_sc_hd__clkbuf_4
    }
}

# Slew, load and fanout first, with the test straps free as in the frozen flow, at a margin of its own
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
foreach mode {func shift} {
    read_sdc -mode $mode constraints/cma_$mode.sdc
}
set_mode func

# Setup by sizing and buffers, then hold by buffers; the clock tree's cells are left as they are
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Place only the new and resized cells: every other cell is locked where it stands
proc place_changed {} {
    global block before_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_changed

# Count the changes, and find the nets whose pins changed, moved or are new
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_cells $name]} {
        lassign [dict get $before_cells $name] old_master old_location old_orient
        set changed 0
        if {$old_master ne $master} {
            incr resized
            set changed 1
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            incr moved
            set changed 1
        }
        if {!$changed} {
            continue
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name cell} $before_cells {
    if {[$block findInst $name] eq "NULL" && ![string match *fill* [lindex $cell 0]]} {
        incr removed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved; [dict size $touched] nets to reroute"

# Route again only the touched nets: their old wires go, all other wires stay
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "eco, repaired"

# Route in detail on met1 to met4, then repair antenna faults on the routed wires, if any
# Repair on the global routes would judge every net's guides, and reroute nets that the ECO did not
# touch; the detailed wires of the untouched nets passed the check in the frozen layout.
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas antenna violations after detailed routing"
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    place_changed
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "eco: $antennas antenna violations after repair round $round"
}

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "eco: wrote $stage_dir/cma.odb"

# Time the result with the update's rules
extract_scenes eco
report_stage "eco, final" final
foreach scene {func_slow func_fast} {
    report_clock_latency -clock clk -scenes $scene
}
report_wire_length -summary
report_design_area
