# Functional ECO: the frame counter on the ECO's routed layout

set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set design_input $build_dir/eco/cma.odb
set ::clock_tree_built 1
source flow/corners.tcl
set stage_dir $build_dir/frames/layout
file mkdir $stage_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Margins of the repairs
# Slew and load keep 10% in hand, as in the kit update's ECO; what the extraction after detailed
# routing still finds over the limits is repaired again on the extracted wires. Setup keeps 0.15 ns on the extracted wires, which leaves every path of the unchanged layout
# (0.21 ns and more) alone and gives the counter's long carry path room for sign-off's extraction.
set slew_margin 10
set setup_margin 0.15

# Extract the routed wires with the update's rules, and hand each scene its file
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

# Record every instance's cell, place and orientation, and every net's pin count
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [llength [$net getITerms]]
}

# The ECO layout as it stands under the update
extract_scenes start
report_scenes "eco_frames, start"

remove_fillers
global_route -start_incremental

# Read the patch: new cells and nets, links, clock pins, scan flops and dead gates
source $::env(FRAMES_PATCH)
puts "eco_frames: patch of [llength $patch_cells] cells, [llength $patch_nets] nets, [llength $patch_links] links,\
    [llength $patch_removed] gates to remove"

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_frames: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_frames: no instance $name"
    }
    return $inst
}

# Create the new nets and cells, each cell first at the centre of its unit's part of the patch
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco_frames: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set new_insts {}
foreach entry $patch_cells {
    lassign $entry name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_frames: no cell $master_name in the updated kit"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco_frames: can't create $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

# Connect the links, taking each pin off its old net first
foreach link $patch_links {
    lassign $link inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_frames: no pin $pin on $inst_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# Take out the gates that nothing reads any more, and their nets that are left without pins
foreach name $patch_removed {
    set inst [find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Hang the clock pins: the new gate on the trunk tap that feeds the register file's own gates,
# gated flops on the new gate, and the two pulse flops on the leaf of the nearest ungated flop
# A gate on a leaf would add a leaf's delay to the counter's clock and push it past the insertion
# delay limit; on the trunk tap it matches the EXCESS counter's clock.
set trunk_tap [[[find_inst {u_registers.u_file.u_excess_gate.u_gate}] findITerm CLK] getNet]
puts "eco_frames: clock gates hang on [$trunk_tap getName]"
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a clock net back through buffers to its port, or to a clock gate
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
            return gated
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Follow a scan path back through buffers to the flop that drives it
proc driving_flop {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *__sdf* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc nearest_leaf {inst} {
    global block before_cells
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    set sources [dict create]
    foreach other [$block getInsts] {
        if {![string match *__sdf* [[$other getMaster] getName]] || ![dict exists $before_cells [$other getName]]} {
            continue
        }
        set clock_net [[$other findITerm CLK] getNet]
        if {![dict exists $sources $clock_net]} {
            dict set sources $clock_net [clock_source $clock_net]
        }
        if {[dict get $sources $clock_net] ne "clk"} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $clock_net
        }
    }
    return $best
}

# Place each new cell at the mean of the pins it connects to within its own unit, a few rounds
# Only the unit's own cells count, so that the ingest's pulse flop stays at the ingest and the
# register file's flops stay beside the west pins, with the long wire between them.
proc unit_of {name} {
    set dot [string first . $name]
    return [expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc spread_new_cells {rounds} {
    global new_insts
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $new_insts {
            set unit [unit_of [$inst getName]]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && [unit_of [$other_inst getName]] eq $unit
                            && ![string match *sdlclkp* [[$other_inst getMaster] getName]]} {
                        lassign [$other_inst getLocation] ox oy
                        lappend xs $ox
                        lappend ys $oy
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            }
        }
    }
}
spread_new_cells 4

# The leaves are chosen once the new cells are placed, below
foreach entry $patch_clocks {
    lassign $entry inst_name pin kind net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    switch $kind {
        trunk { set net $trunk_tap }
        gated { set net [find_net $net_name] }
        leaf { continue }
        default { error "eco_frames: unknown clock kind $kind" }
    }
    if {$net eq ""} {
        error "eco_frames: no clock net found for $inst_name"
    }
    $iterm connect $net
    puts "eco_frames: $inst_name/$pin on [$net getName] ($kind)"
}

# Drive the counter's flops through a clock buffer below the new gate, as the tree builder put
# buffers below each of the register file's gates; the gate alone gave 0.59 ns of slew on the 32
# clock pins at the slow corner, over the 0.5 ns limit. The buffer is split in two once placed.
set gate_net ""
foreach entry $patch_clocks {
    lassign $entry inst_name pin kind net_name
    if {$kind eq "gated"} {
        set gate_net [find_net $net_name]
        break
    }
}
if {$gate_net ne ""} {
    set buffer_net [odb::dbNet_create $block "clknet_0_[$gate_net getName]"]
    $buffer_net setSigType CLOCK
    $gate_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] "clkbuf_0_[$gate_net getName]"]
    set xs {}
    set ys {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            if {![$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $buffer_net
            }
        }
    }
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    puts "eco_frames: [llength $xs] clock pins below [$buffer getName]"
}

# Stitch the new scan flops onto the tails of chains 0 to 6, nearest tail first, five at most on each
set scan_enable_net ""
set tails {}
foreach chain {0 1 2 3 4 5 6} {
    set gate [find_inst "scan_out_gate_$chain"]
    set tail_flop [driving_flop [[$gate findITerm A] getNet]]
    if {$tail_flop eq ""} {
        error "eco_frames: no flop drives scan_out_gate_$chain"
    }
    lappend tails [list $chain $gate $tail_flop]
}
set per_chain [expr {int(ceil(double([llength $patch_scan]) / 7))}]
set chain_flops [dict create]
foreach name $patch_scan {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach tail $tails {
        lassign $tail chain gate flop
        if {[dict exists $chain_flops $chain] && [llength [dict get $chain_flops $chain]] >= $per_chain} {
            continue
        }
        lassign [$flop getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $chain
        }
    }
    dict lappend chain_flops $best $inst
}
foreach tail $tails {
    lassign $tail chain gate flop
    if {![dict exists $chain_flops $chain]} {
        continue
    }
    set previous [[$gate findITerm A] getNet]
    set scan_enable [[$flop findITerm SCE] getNet]
    [$gate findITerm A] disconnect
    foreach inst [dict get $chain_flops $chain] {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
    }
    [$gate findITerm A] connect $previous
    puts "eco_frames: chain $chain gains [llength [dict get $chain_flops $chain]] flops after [$flop getName]"
}
global_connect

# Place the new cells beside their pins, with every other cell locked where it stands
proc lock_unchanged {} {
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
    return $locked
}
proc place_changed {} {
    set locked [lock_unchanged]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Spread the new cells for wire length with every other cell locked, then legalize them
set locked [lock_unchanged]
global_placement -skip_initial_place -density 0.7
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Put a new flop fed by an existing net beside that net's driver, so that the ingest's pulse flop
# registers the swap where it is made and the wire across the band starts at a flop
foreach inst $new_insts {
    if {![string match *__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver ne "" && [dict exists $before_cells [$driver getName]]} {
        $inst setLocation {*}[$driver getLocation]
        puts "eco_frames: [$inst getName] placed beside [$driver getName]"
    }
}
place_changed

# Hang each pulse flop on the leaf of the nearest ungated flop where it now stands
# Chosen before placement, a leaf near the flop's first place gained a load far away, which
# gave that leaf 0.24 ns of clock slew at the typical corner against the limit of 0.15 ns.
foreach entry $patch_clocks {
    lassign $entry inst_name pin kind net_name
    if {$kind ne "leaf"} {
        continue
    }
    set inst [find_inst $inst_name]
    set net [nearest_leaf $inst]
    if {$net eq ""} {
        error "eco_frames: no clock leaf found for $inst_name"
    }
    [$inst findITerm $pin] connect $net
    puts "eco_frames: $inst_name/$pin on [$net getName] (leaf)"
}

# Split the counter's clock pins over two buffers, each at the middle of its half
# With one clkbuf_16 the 32 clock pins saw 160 ps of slew at the typical corner, against the
# limit of 150 ps, so the placed flops are cut in two along the longer side of their spread.
if {$gate_net ne ""} {
    set sinks {}
    foreach iterm [$buffer_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set second_net [odb::dbNet_create $block "clknet_1_[$gate_net getName]"]
    $second_net setSigType CLOCK
    set second [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] "clkbuf_1_[$gate_net getName]"]
    [$second findITerm A] connect $gate_net
    [$second findITerm X] connect $second_net
    foreach sink [lrange $sinks $half end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $second_net
    }
    foreach {inst part} [list $buffer [lrange $sinks 0 [expr {$half - 1}]] $second [lrange $sinks $half end]] {
        set px [lmap sink $part {lindex $sink 1}]
        set py [lmap sink $part {lindex $sink 2}]
        $inst setLocation [expr {int([tcl::mathop::+ {*}$px] / [llength $px])}] [expr {int([tcl::mathop::+ {*}$py] / [llength $py])}]
        $inst setPlacementStatus PLACED
    }
    lappend new_insts $second
    place_changed
    puts "eco_frames: clock pins of the counter split [expr {$half}] and [expr {[llength $sinks] - $half}] over two buffers"
}

# Route the new nets globally and judge the placement: clock arrival first, then the slacks
proc touched_nets {} {
    global block before_cells before_nets
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name]} {
            lassign [dict get $before_cells $name] old_master old_location old_orient
            if {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    return $touched
}

proc route_touched {} {
    dict for {name net} [touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
route_touched
report_scenes "eco_frames, placed"
foreach scene {func_slow func_fast} {
    report_clock_latency -clock clk -scenes $scene
}
write_db $stage_dir/placed.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "place"} {
    report_stage "eco_frames, placed" placed
    puts "eco_frames: stopped after placement"
    exit 0
}

# Repair slew and load with the test straps free, then setup; hold only where it is missed
# The unchanged layout holds its hold margin at sign-off's extraction, so hold is repaired without
# a margin here, which leaves the paths that the patch did not touch as they are.
# Repair slew and load with the test straps free, then setup; hold only where it is missed
# Only the patch's own cells may be sized or moved: every other cell is kept as it is, and its
# nets may only gain buffers. The unchanged layout holds its hold margin at sign-off's
# extraction, so hold is repaired without a margin, which leaves the untouched paths alone.
proc repair_patch {with_design} {
    global block before_cells slew_margin setup_margin
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $before_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    global_route -start_incremental
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
    if {$with_design} {
        repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
    }
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/cma_$mode.sdc
    }
    set_mode func
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin 0
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    place_changed
    route_touched
}
repair_patch 1

report_scenes "eco_frames, global route"
write_db $stage_dir/global_route.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_route"} {
    puts "eco_frames: stopped after global route"
    exit 0
}

# Route in detail on met1 to met4, then repair antenna faults on the routed wires
proc route_in_detail {} {
    global stage_dir
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "eco_frames: $antennas antenna violations after detailed routing"
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        place_changed
        detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
        puts "eco_frames: $antennas antenna violations after repair round $round"
    }
}
route_in_detail

# Repair again on the extracted wires while a slack of the patch is short
# Global-route estimates leave out the wires of the untouched nets, the clock tree's included,
# and read the counter's carry path 1.1 ns better than the extraction did.
for {set round 1} {$round <= 4} {incr round} {
    extract_scenes routed_$round
    set worst_setup [tcl::mathfunc::min [sta::worst_slack -max -scene func_slow] [sta::worst_slack -max -scene shift_slow]]
    set worst_hold [tcl::mathfunc::min [sta::worst_slack -min -scene func_fast] [sta::worst_slack -min -scene shift_fast]]
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco_frames: routed round %d, setup %.3f ns, hold %.3f ns, %d slew and load violations" \
        $round $worst_setup $worst_hold $violations]
    if {$worst_setup >= $setup_margin && $worst_hold >= 0 && $violations == 0} {
        break
    }
    repair_patch [expr {$violations > 0}]
    route_in_detail
}

# Count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $before_cells $name] old_master old_location old_orient
    if {$old_master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
dict for {name cell} $before_cells {
    if {[$block findInst $name] eq "NULL" && ![string match *fill* [lindex $cell 0]]} {
        incr removed
    }
}
puts "eco_frames: $added cells added, $removed removed, $resized resized, $moved moved; [dict size [touched_nets]] nets rerouted"

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "eco_frames: wrote $stage_dir/cma.odb"

# Time the result with the update's rules
extract_scenes frames
report_stage "eco_frames, final" final
foreach scene {func_slow func_fast} {
    report_clock_latency -clock clk -scenes $scene
}
report_wire_length -summary
report_design_area
