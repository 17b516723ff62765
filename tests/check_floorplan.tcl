# Floorplan and scan targets

# Usage: openroad -exit -no_init tests/check_floorplan.tcl with FLOORPLAN_DEF and PLACED_DEF set.
# Every rule prints PASS or FAIL, and any failure or a rule that cannot run ends with exit 1.

set failed 0
set passed 0

proc result {ok rule text} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS $rule: $text"
    } else {
        incr failed
        puts "FAIL $rule: $text"
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# Read the views and the placed layout
foreach variable {TECH_LEF CELL_LEF MACRO_LEFS FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($variable)]} {
        puts "FAIL setup: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(FLOORPLAN_DEF) $::env(PLACED_DEF)] {
    if {![file exists $file]} {
        puts "FAIL setup: $file does not exist"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Measure utilization of the floorplan, before placement repair
proc utilization {block} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {100.0 * $used / $core_area}]
}

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set floorplan_utilization [utilization $block]
result [expr {abs($floorplan_utilization - 45.0) <= 1.0}] utilization \
    [format "floorplan %.1f%% of the core, target 45 +/- 1" $floorplan_utilization]

# Start again from the placed layout
ord::get_db
set db [ord::get_db]
foreach chip_block [list [[$db getChip] getBlock]] {
    odb::dbChip_destroy [$db getChip]
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set placed_utilization [utilization $block]
puts [format "INFO placed utilization %.1f%%" $placed_utilization]

# Check the outline: 2:1, long edge south
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width / $height - 2.0) <= 0.02}] outline \
    [format "die %.1f x %.1f um, ratio %.3f, long edge south" $width $height [expr {$width / $height}]]

# Check macro rows, order and orientation
set north {}
set south {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        lappend north [list [$box xMin] $inst]
    } else {
        lappend south [list [$box xMin] $inst]
    }
}
proc row_names {row} {
    set names {}
    foreach entry [lsort -integer -index 0 $row] {
        set name [[lindex $entry 1] getName]
        if {[regexp {g_slice\\?\[(\d)\\?\]} $name -> bank]} {
            lappend names B$bank
        } elseif {[string match *u_singles* $name]} {
            lappend names singles
        } else {
            lappend names $name
        }
    }
    return $names
}
set north_names [row_names $north]
set south_names [row_names $south]
result [expr {$north_names eq {B0 B1 singles B2 B3}}] macro_rows "north row $north_names"
result [expr {$south_names eq {B4 B5 B6 B7}}] macro_rows "south row $south_names"
foreach entry $north {
    set inst [lindex $entry 1]
    set orient [$inst getOrient]
    result [expr {$orient eq "MX"}] macro_orientation "[$inst getName] $orient, north row wants MX"
}
foreach entry $south {
    set inst [lindex $entry 1]
    set orient [$inst getOrient]
    result [expr {$orient eq "R0"}] macro_orientation "[$inst getName] $orient, south row wants N"
}

# Check the channels between neighbouring macros and keep-outs around them
set core [$block getCoreArea]
foreach row [list $north $south] side {north south} {
    set sorted [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set left [[lindex $sorted [expr {$index - 1}] 1] getBBox]
        set right [[lindex $sorted $index 1] getBBox]
        set gap [um [expr {[$right xMin] - [$left xMax]}]]
        result [expr {$gap >= 60.0}] channels [format "%s row gap %.1f um, at least 60" $side $gap]
    }
    foreach entry $sorted {
        set box [[lindex $entry 1] getBBox]
        if {$side eq "north"} {
            set flush [expr {[$box yMax] == [$core yMax]}]
        } else {
            set flush [expr {[$box yMin] == [$core yMin]}]
        }
        result $flush macro_edge "[[lindex $entry 1] getName] flush with the $side core edge"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry [concat $north $south] {
        set macro [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells overlap a macro"

# Check pin sides
proc side_of {bterm die} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        return inside
    }
    return unplaced
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match tag_* $name]} {
        set wanted south
    } elseif {[string match rdo_* $name]} {
        set wanted east
    } else {
        set wanted west
    }
    set side [side_of $bterm $die]
    if {$side ne $wanted} {
        lappend wrong "$name on $side, wanted $wanted"
    }
}
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins on the wrong side [lrange $wrong 0 4]"

# Trace the clock of a register pin back to its port
proc clock_source {iterm} {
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
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Follow a net forward through buffers and inverters to the scan inputs and scan outputs that it
# reaches, and through the AND gate with scan_en that drives each scan output
proc next_in_chain {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf)_} $master]} {
            set found [concat $found [next_in_chain [[$inst findITerm X] getNet]]]
        } elseif {$pin eq "A" && [regexp {__(inv|clkinv|bufinv)_} $master]} {
            set found [concat $found [next_in_chain [[$inst findITerm Y] getNet]]]
        } elseif {$pin eq "A" && [regexp {__and2_} $master]} {
            foreach end [next_in_chain [[$inst findITerm X] getNet]] {
                if {[lindex $end 0] eq "port"} {
                    lappend found $end
                }
            }
        }
    }
    return $found
}

# Walk each chain from scan_in to scan_out
# Spare flops (spare_*) are left out: their inputs are tied low until a metal-only change uses
# them, so they belong to no chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__df[rsx]} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
result [expr {$plain_flops == 0}] scan_flops "$scan_flops scan flops, $plain_flops flops without scan"

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        result 0 chains "scan_in\[$chain\] does not exist"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    while {$length <= 100000} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            break
        }
        lassign [lindex $next 0] kind thing
        if {$kind eq "port"} {
            set ended $thing
            break
        }
        incr length
        set last [$thing getName]
        set clock [clock_source [$thing findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$thing findITerm Q] getNet]
    }
    set wanted [expr {$chain < 7 ? "clk" : "reg_clk"}]
    result [expr {$ended eq "scan_out\[$chain\]"}] chains "chain $chain: $length flops, ends at [expr {$ended eq {} ? {no port} : $ended}]"
    result [expr {$clocks eq $wanted}] chain_clocks "chain $chain clocked by [join $clocks {, }], wanted $wanted"
    result [expr {![regexp {stage1} $last]}] chain_ends "chain $chain ends on $last"
    lappend lengths $length
    incr chained $length
}
result [expr {$chained == $scan_flops}] chains "$chained of $scan_flops scan flops are on a chain"
set clock_lengths [lrange $lengths 0 6]
if {[llength $clock_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths]}]
    result [expr {$spread <= 1}] chain_balance "chains 0 to 6 have $clock_lengths flops"
}

# Check the routing layers that the flow sets
set settings 0
set layers_ok 1
foreach script [glob -nocomplain flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {line range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
        incr settings
        if {$range ne "met1-met4"} {
            set layers_ok 0
            puts "INFO $script sets signal layers $range"
        }
    }
}
result [expr {$settings > 0 && $layers_ok}] routing_layers "$settings settings of the signal layers, all met1-met4"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
