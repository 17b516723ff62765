# Metal-only ECO: revision 0x434D4103 on the spare cells of the tape-out base

set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set design_input $build_dir/spare/layout/cma.odb
set ::clock_tree_built 1
source flow/corners.tcl
set stage_dir $build_dir/metal/layout
file mkdir $stage_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no instance $name"
    }
    return $inst
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Record every instance's cell, place and orientation, and every net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Read the patch: new nets, links, and the spares whose inputs leave their tie net
source $::env(METAL_PATCH)
puts "eco_metal: patch of [llength $patch_nets] nets, [llength $patch_links] links, [llength $patch_ties] spares"

foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco_metal: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Take each used spare's inputs off its tie net
foreach entry $patch_ties {
    lassign $entry inst_name tie_name
    set tie_net [find_net $tie_name]
    foreach iterm [[find_inst $inst_name] getITerms] {
        if {[$iterm getNet] eq $tie_net} {
            $iterm disconnect
        }
    }
}

# Connect the links, taking each pin off its old net first
foreach link $patch_links {
    lassign $link inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: no pin $pin on $inst_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

# Check that no input of a used spare is left open
foreach entry $patch_ties {
    set inst [find_inst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_metal: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# Nets whose pins changed: their old wires would now touch other nets' pins
proc touched_nets {} {
    global block before_nets
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    return $touched
}
set touched [touched_nets]
puts "eco_metal: [dict size $touched] nets to reroute"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the touched nets globally and read their slew, load and the slacks
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "eco_metal, global route"

# Report the driver's slew and the load of each new net
proc report_new_nets {tag} {
    global patch_nets stage_dir
    set file $stage_dir/${tag}_nets.rpt
    close [open $file w]
    foreach name $patch_nets {
        foreach iterm [[find_net $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                report_slews -scenes func_slow -digits 3 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" >> $file
            }
        }
        report_net -scene func_slow -digits 4 $name >> $file
    }
    puts "eco_metal: $tag slew and load of the new nets in $file"
}
report_new_nets global_route
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/global_route_electrical.rpt
puts "eco_metal, global route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
foreach mode {func shift} {
    set_mode $mode
    report_checks -path_delay max -scene ${mode}_slow -through [get_nets $patch_nets] -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $stage_dir/global_route_setup_$mode.rpt
}
set_mode func
write_db $stage_dir/global_route.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_route"} {
    puts "eco_metal: stopped after global route"
    exit 0
}

# Route in detail on met1 to met4; antenna faults are bridged to a higher layer, never diode'd
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco_metal: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "eco_metal: $antennas antenna violations after bridging"
}

# Stop on a fault that bridging left: it needs a spare diode on the net, named in the patch
if {$antennas > 0} {
    error "eco_metal: $antennas antenna violations remain; give the nets in $stage_dir/antenna.rpt a spare diode"
}

# Count the changes: a metal-only change adds, removes, resizes and moves nothing
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]
            || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
dict for {name cell} $before_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr changed
    }
}
puts "eco_metal: $changed cells added, removed, resized or moved; [dict size [touched_nets]] nets rerouted"
if {$changed} {
    error "eco_metal: the base layers changed"
}

write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "eco_metal: wrote $stage_dir/cma.odb"

# Time the result with the update's rules
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit_dir/rcx/rules.openrcx.sky130A.$rules.calibre
    write_spef $stage_dir/metal_$corner.spef
}
foreach mode {func shift} {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $stage_dir/metal_$corner.spef
    }
}
report_scenes "eco_metal, final"
report_new_nets final
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_electrical.rpt
puts "eco_metal, final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -scene func_slow -through [get_nets $patch_nets] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $stage_dir/final_setup_func.rpt
report_checks -path_delay min -scene func_fast -through [get_nets $patch_nets] -format full_clock_expanded \
    -digits 3 > $stage_dir/final_hold_func.rpt
