# Scan insertion

# Replace each flop by its scan twin of the same drive, keeping its name and connections
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df\w+)$} $master_name -> kind]} {
            continue
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$scan_master eq "NULL"} {
            error "scan: $master_name has no scan twin"
        }

        # Note the signal connections, then rebuild the instance on the scan master
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match *sdlclkp* [[$cell getMaster] getName]]} {
            set iterm [$cell findITerm CLK]
        } else {
            set inputs {}
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                error "scan: clock of [[$iterm getInst] getName] passes [$cell getName], which is no buffer or clock gate"
            }
            set iterm [lindex $inputs 0]
        }
    }
    error "scan: clock of [[$iterm getInst] getName] is too deep to trace"
}

# The flop that drives a data pin directly, or "" for logic, a port or nothing
proc driving_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *__sdf* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return ""
}

proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Order flops along a loop: east through the upper half, back west through the lower half
proc serpentine {flops} {
    set by_height [lsort -real -index 2 $flops]
    set half [expr {[llength $by_height] / 2}]
    set lower [lrange $by_height 0 [expr {$half - 1}]]
    set upper [lrange $by_height $half end]
    return [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
}

# Open the loop after the flop nearest the west pins, so that the chain starts and ends there
# The loop's two west ends lie close together, so the one long hop that this adds is short.
proc open_loop {flops pin_low pin_high} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        set distance [expr {$x + max(0.0, $pin_low - $y, $y - $pin_high)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [concat [lrange $flops [expr {$best + 1}] end] [lrange $flops 0 $best]]
}

# The 100 MHz grade (SCAN_HEADS = unreset): start each loop on the flop nearest the west pins that
# has no asynchronous reset (SCD setup about 0.55 ns against 0.80 ns with one) and is no stage of a
# synchronizer (the reset synchronizers' clock comes early on the tree); the flop before it in the
# loop ends the chain
# The head is taken behind a clock gate where the band has one: most flops are gated, so a gated
# flop's clock arrives near the mean arrival that the port budgets count from, while an ungated flop
# by the west pins hangs on the trunk's early end (run r17: 2.61 ns against a mean of 3.40 ns at ss).
# A flop behind a gate of a few flops gets a shallow branch of its own, which ran 0.42 ns before the
# mean at ss and 0.12 ns after it at ff (run r17), so the head is taken behind a gate of 16 flops or
# more, whose branch is built like most others.
proc behind_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
            return [expr {[llength [$net getITerms]] > 16}]
        }
    }
    return 0
}

proc open_loop_at_unreset_head {flops pin_low pin_high} {
    set best -1
    set best_cost 1e30
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match sky130_fd_sc_hd__sdfxtp_* $master] && ![string match u_reset_* $name]
                && ![string match {*.stage[12]$*} $name]} {
            # An ungated flop counts as 10 mm further, so it starts a chain only in a band without
            # a gated one
            set cost [expr {$x + max(0.0, $pin_low - $y, $y - $pin_high) + ([behind_clock_gate $inst] ? 0.0 : 10000.0)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best < 0} {
        error "scan: a chain has no flop without a reset to start on"
    }
    return [concat [lrange $flops $best end] [lrange $flops 0 [expr {$best - 1}]]]
}

proc open_chain_loop {flops pin_low pin_high} {
    if {[info exists ::env(SCAN_HEADS)] && $::env(SCAN_HEADS) eq "unreset"} {
        return [open_loop_at_unreset_head $flops $pin_low $pin_high]
    }
    return [open_loop $flops $pin_low $pin_high]
}

# Remove the tie logic that drives a net, and whatever drove only that
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        set busy 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set busy 1
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    remove_drivers $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

# Stitch chains 0 to 6 over the clk flops in balanced bands and chain 7 over the reg_clk flops
# A chain never ends on a synchronizer's first stage (the stage1 flop of the synchronizer wrappers, a
# flop with a tied input, or one fed straight from the other clock), which would carry an
# asynchronous value to a port.
proc stitch_scan_chains {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flops by clock, and find the synchronizers' first stages
    set domains [dict create clk {} reg_clk {}]
    set flop_clock [dict create]
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match *__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', neither clk nor reg_clk"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict set flop_clock $inst $clock
    }
    foreach {clock flops} $domains {
        foreach flop $flops {
            set inst [lindex $flop 0]
            set source [driving_flop [$inst findITerm D]]
            if {[string match {*.stage1$*} [$inst getName]] || [tie_driven [$inst findITerm D]]
                    || $source ne "" && [dict get $flop_clock $source] ne $clock} {
                lappend first_stages $inst
            }
        }
    }
    puts "scan: [llength $first_stages] first stages of synchronizers kept from the chain ends"

    # Cut the clk flops into seven bands of equal count, and match them to the scan_in pins by height
    set core_flops [lsort -real -index 2 [dict get $domains clk]]
    set total [llength $core_flops]
    set bands {}
    for {set band 0} {$band < 7} {incr band} {
        set first [expr {$band * $total / 7}]
        set last [expr {($band + 1) * $total / 7 - 1}]
        lappend bands [serpentine [lrange $core_flops $first $last]]
    }
    set pins {}
    foreach chain {0 1 2 3 4 5 6 7} {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        lappend pins [list $chain [expr {double([$box yMin]) / $dbu}]]
    }
    set pin_heights [lmap pin $pins {lindex $pin 1}]
    set pin_low [tcl::mathfunc::min {*}$pin_heights]
    set pin_high [tcl::mathfunc::max {*}$pin_heights]
    set chains [dict create]
    foreach pin [lsort -real -index 1 [lrange $pins 0 6]] band $bands {
        dict set chains [lindex $pin 0] [open_chain_loop $band $pin_low $pin_high]
    }
    dict set chains 7 [open_loop [serpentine [dict get $domains reg_clk]] $pin_low $pin_high]

    # Link each chain from scan_in through the flops' SCD and Q to a gate on scan_out
    # The gate is an AND with scan_en, so scan_out stays low in functional mode as the RTL ties
    # it, instead of showing the last flop of the chain, which may hold an unknown value.
    set out_gate [$db findMaster sky130_fd_sc_hd__and2_2]
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach chain [lsort -integer [dict keys $chains]] {
        set flops [lmap flop [dict get $chains $chain] {lindex $flop 0}]
        if {[llength $flops] == 0} {
            error "scan: chain $chain has no flops"
        }
        for {set index [expr {[llength $flops] - 1}]} {$index >= 0 && [lindex $flops $index] in $first_stages} {incr index -1} {}
        if {$index < 0} {
            error "scan: chain $chain holds only first stages of synchronizers"
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }

        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        remove_drivers $port_net
        set last [lindex $flops end]
        set out_buffer [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm B] connect $scan_enable
        [$out_buffer findITerm X] connect $port_net
        $out_buffer setLocation {*}[$last getLocation]
        $out_buffer setPlacementStatus PLACED
        puts "scan: chain $chain of [llength $flops] flops, starts on [[lindex $flops 0] getName], ends on [$last getName]"
    }
    global_connect
}

# Buffer scan_en by recursive halving of its loads, so that no buffer drives more than a cluster
# The buffers are kept from removal, since scan_en is constant under case analysis and the
# placement's own repair would rebuild its tree without regard to the shift mode.
proc split_by_place {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

proc buffer_scan_enable {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm scan_en] getNet]

    # Take the loads of scan_en as points
    set points {}
    foreach iterm [$root getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set sinks [llength $points]

    # Build levels of buffers from the loads up, until the port drives few enough
    set level 0
    set buffers {}
    set master [$db findMaster sky130_fd_sc_hd__buf_4]
    while {[llength $points] > 12} {
        set drivers {}
        foreach cluster [split_by_place $points 20] {
            set x [expr {([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]]) / [llength $cluster]}]
            set y [expr {([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]]) / [llength $cluster]}]
            set name "scan_en_buffer_${level}_[llength $drivers]"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm X] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend buffers [$inst getName]
            lappend drivers [list [$inst findITerm A] $x $y]
        }
        foreach driver $drivers {
            [lindex $driver 0] connect $root
        }
        set points $drivers
        set master [$db findMaster sky130_fd_sc_hd__buf_8]
        incr level
    }
    set_dont_touch $buffers
    global_connect
    puts "scan: scan_en reaches $sinks loads through $level levels of [llength $buffers] buffers"
}
