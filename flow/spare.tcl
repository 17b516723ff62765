# Spare cells: the tape-out base from the frame counter's routed layout

set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
# The frame counter's routed layout for the tape-out base, or the layout in SPARE_INPUT (the grade's)
set design_input [expr {[info exists ::env(SPARE_INPUT)] ? $::env(SPARE_INPUT) : "$build_dir/frames/layout/cma.odb"}]
set ::clock_tree_built 1
source flow/corners.tcl
set stage_dir [expr {[info exists ::env(SPARE_OUTPUT)] ? $::env(SPARE_OUTPUT) : "$build_dir/spare/layout"}]
file mkdir $stage_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Island contents
# The west and east islands hold what a register-map or readout fix needs within short wires,
# and the west row's link islands give its long nets buffers every 50 um; the sparse islands give
# any other fix a few gates, a scan flop with reset and a diode.
set kinds [dict create \
    west {xnor2_1 3 nand2_1 1 nor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1 nand4_1 1 nor4_1 1 inv_1 1 buf_4 3 diode_2 1} \
    link {buf_4 2 inv_1 1 nand2_1 1 nor2_1 1} \
    east {xnor2_1 2 nand2_1 2 nor2_1 2 mux2_1 1 a21oi_1 1 o21ai_1 1 nand4_1 1 nor4_1 1 inv_1 1 buf_4 1} \
    sparse {nand2_1 1 nor2_1 1 inv_1 1 xnor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1 buf_4 1 sdfrtp_1 1 diode_2 1}]

# Island centres in microns
# West: every 50 um along the register file's row (y 552 um, the median of its cells), from the
# read multiplexer at x 175 um to the six window registers that the pair generator pulled east to
# x 1.2 mm. A trial mapping of PENDING put its compares at both ends of that row, 0.5 mm apart,
# and a buf_4 drives only about 350 um there at ss under the update, so the row is covered whole.
# Each west island has three buf_4, since the window registers' end of the row needed five for
# the long nets' first stages and for taps on the flops' outputs.
# East: beside the readout's cells (x 2.3 to 2.6 mm, y 634 um). Sparse: a 400 um grid over the
# band between the SRAM rows and in the channels between the SRAMs, away from the two groups.
set islands {}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
    foreach {kind prefix} {west w link l east e sparse s} {
        set index 0
        foreach point [dict get $spare_islands $kind] {
            lappend islands [list [format %s%02d $prefix [incr index]] $kind {*}$point]
        }
    }
} else {
    set index 0
    foreach x {175 225 275 325 525 575 625 675 725 1175 1225} {
        lappend islands [list [format w%02d [incr index]] west $x 552]
    }
    set index 0
    foreach x {775 825 875 925 975 1025 1075 1125} {
        lappend islands [list [format l%02d [incr index]] link $x 552]
    }
    set index 0
    foreach x {2425 2475 2525 2575} {
        lappend islands [list [format e%02d [incr index]] east $x 650]
    }
    set index 0
    foreach point {
        {1800 700} {2200 700} {3000 700} {3400 700}
        {200 1100} {600 1100} {1000 1100} {1400 1100} {1800 1100} {2200 1100} {2600 1100} {3000 1100} {3400 1100}
        {785 270} {1830 270} {2870 270} {785 1570} {1547 1570} {2107 1570} {2870 1570}} {
        lassign $point x y
        lappend islands [list [format s%02d [incr index]] sparse $x $y]
    }
}

# Record every instance, to lock it and to count changes
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Create each island's tie cell, tie net and spares at the island's centre
set spares {}
set tie_nets {}
foreach island $islands {
    lassign $island name kind x y
    set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    set tie_net [odb::dbNet_create $block spare_${name}_lo]
    lappend tie_nets $tie_net
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${name}_tie]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    [$tie findITerm LO] connect $tie_net
    lappend spares $tie
    dict for {cell count} [dict get $kinds $kind] {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        if {$master eq "NULL"} {
            error "spare: no cell $cell in the updated kit"
        }
        for {set copy 1} {$copy <= $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${name}_${cell}_$copy]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            lappend spares $inst

            # Tie every input to the island's LO net and leave the outputs open
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
        }
    }
}
puts "spare: [llength $spares] cells in [llength $islands] islands"
global_connect

# Place the spares in the free rows nearest their island, every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {200 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report each island: cells, spread and distance from the register file and the readout
proc centre_of {pattern} {
    global block dbu
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
}
set register_centre [centre_of {u_registers.u_file.*}]
set readout_centre [centre_of {u_readout.*}]
puts [format "spare: register file centre %.0f %.0f um, readout centre %.0f %.0f um" {*}$register_centre {*}$readout_centre]
foreach island $islands {
    lassign $island name kind x y
    set xs {}
    set ys {}
    foreach inst $spares {
        if {[string match spare_${name}_* [$inst getName]]} {
            lassign [$inst getLocation] px py
            lappend xs [expr {$px / double($dbu)}]
            lappend ys [expr {$py / double($dbu)}]
        }
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    puts [format "spare: island %s %-6s %2d cells at %4.0f %4.0f um, spread %3.0f um, %4.0f um from the register file, %4.0f um from the readout" \
        $name $kind [llength $xs] $x $y $spread \
        [expr {hypot($x - [lindex $register_centre 0], $y - [lindex $register_centre 1])}] \
        [expr {hypot($x - [lindex $readout_centre 0], $y - [lindex $readout_centre 1])}]]
}

# Route the tie nets alone
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "spare: $antennas antenna violations"

# Count the changes to the cells that were there
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
        continue
    }
    if {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
set removed 0
dict for {name cell} $before_cells {
    if {[$block findInst $name] eq "NULL" && ![string match *fill* [lindex $cell 0]]} {
        incr removed
    }
}
puts "spare: $added cells added, $removed removed, $changed moved or resized"
if {$removed || $changed} {
    error "spare: cells of the base were changed"
}

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "spare: wrote $stage_dir/cma.odb"

# Time the result with the update's rules
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
    write_spef $stage_dir/spare_$corner.spef
}
foreach mode {func shift} {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $stage_dir/spare_$corner.spef
    }
}
report_scenes "spare, final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_electrical.rpt
puts "spare: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
report_design_area
