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

# Read an optional setting, empty when unset
proc setting {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

# Read the views and the placed layout
foreach variable {TECH_LEF CELL_LEF MACRO_LEFS FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($variable)]} {
        puts "FAIL setup: $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(FLOORPLAN_DEF) $::env(PLACED_DEF) [setting PIN_ORDER_DEF]] {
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
set utilization_max [setting UTILIZATION_MAX]
if {$utilization_max eq ""} {
    result [expr {abs($floorplan_utilization - 45.0) <= 1.0}] utilization \
        [format "floorplan %.1f%% of the core, target 45 +/- 1" $floorplan_utilization]
} elseif {![string is double -strict $utilization_max]} {
    result 0 utilization "UTILIZATION_MAX is '$utilization_max', not a percentage"
} else {
    result [expr {$floorplan_utilization <= $utilization_max}] utilization \
        [format "floorplan %.1f%% of the core, at most %s" $floorplan_utilization $utilization_max]
}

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

# Check that the outline fits the slot
set slot [setting SLOT_UM]
if {$slot ne ""} {
    lassign $slot slot_width slot_height
    if {[llength $slot] != 2 || ![string is double -strict $slot_width] || ![string is double -strict $slot_height]} {
        result 0 slot "SLOT_UM is '$slot', not a width and a height in um"
    } else {
        result [expr {$width <= $slot_width && $height <= $slot_height}] slot \
            [format "die %.2f x %.2f um (%.0f um2) in a slot of %s x %s um (%.0f um2)" $width $height \
                 [expr {$width * $height}] $slot_width $slot_height [expr {$slot_width * $slot_height}]]
    }
}

# Check macro rows, order and orientation
# The macros named in BAND_MACROS sit in the band between the rows instead of in a row.
proc macro_label {inst} {
    set name [$inst getName]
    if {[regexp {g_slice\\?\[(\d)\\?\]} $name -> bank]} {
        return B$bank
    } elseif {[string match *u_singles* $name]} {
        return singles
    }
    return $name
}
set band_labels [setting BAND_MACROS]
set north {}
set south {}
set band {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[macro_label $inst] in $band_labels} {
        lappend band [list [$box xMin] $inst]
    } elseif {[$box yMin] > $middle} {
        lappend north [list [$box xMin] $inst]
    } else {
        lappend south [list [$box xMin] $inst]
    }
}
proc row_names {row} {
    set names {}
    foreach entry [lsort -integer -index 0 $row] {
        lappend names [macro_label [lindex $entry 1]]
    }
    return $names
}
set north_names [row_names $north]
set south_names [row_names $south]

# Leave the band macros out of the rows' wanted order
set north_wanted {}
foreach label {B0 B1 singles B2 B3} {
    if {$label ni $band_labels} {
        lappend north_wanted $label
    }
}
set south_wanted {}
foreach label {B4 B5 B6 B7} {
    if {$label ni $band_labels} {
        lappend south_wanted $label
    }
}
result [expr {$north_names eq $north_wanted}] macro_rows "north row $north_names"
result [expr {$south_names eq $south_wanted}] macro_rows "south row $south_names"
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

# Check that each band macro is upright, inside the band and clear of both rows
# Both strips must stay a channel wide, 60 um, since the macro's ports route through them.
if {[llength $band_labels]} {
    set band_names [row_names $band]
    result [expr {[lsort $band_names] eq [lsort $band_labels]}] band_macros "band holds $band_names, wanted $band_labels"
    set core [$block getCoreArea]
    set band_bottom [$core yMin]
    foreach entry $south {
        set band_bottom [expr {max($band_bottom, [[[lindex $entry 1] getBBox] yMax])}]
    }
    set band_top [$core yMax]
    foreach entry $north {
        set band_top [expr {min($band_top, [[[lindex $entry 1] getBBox] yMin])}]
    }
    foreach entry $band {
        set inst [lindex $entry 1]
        set orient [$inst getOrient]
        result [expr {$orient eq "R0"}] macro_orientation "[$inst getName] $orient, band wants N"
        set box [$inst getBBox]
        set below [um [expr {[$box yMin] - $band_bottom}]]
        set above [um [expr {$band_top - [$box yMax]}]]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
        result [expr {$inside && $below >= 60.0 && $above >= 60.0}] band_place \
            [format "%s %.1f um above the south row and %.1f um below the north row, at least 60, %s the core" \
                 [$inst getName] $below $above [expr {$inside ? "inside" : "outside"}]]
    }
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
    foreach entry [concat $north $south $band] {
        set macro [[lindex $entry 1] getBBox]
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells overlap a macro"

# Find the edges of a macro that its read port's data pins lie on, from the placed pin shapes
proc read_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            set edge south
        } elseif {[$pin yMax] == [$box yMax]} {
            set edge north
        } elseif {[$pin xMin] == [$box xMin]} {
            set edge west
        } elseif {[$pin xMax] == [$box xMax]} {
            set edge east
        } else {
            set edge inside
        }
        if {$edge ni $edges} {
            lappend edges $edge
        }
    }
    return $edges
}

# Check that each macro reads out toward the band
# A band macro may face either strip between it and a row, but not a core edge.
set core [$block getCoreArea]
foreach row [list $north $south $band] wanted {south north {north south}} {
    foreach entry $row {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        set edges [read_edges $inst]
        set facing [expr {[llength $edges] == 1 && $edges in $wanted}]
        if {$edges eq "north" && [$box yMax] >= [$core yMax]} {
            set facing 0
        }
        if {$edges eq "south" && [$box yMin] <= [$core yMin]} {
            set facing 0
        }
        set where [expr {[llength $edges] ? "its [join $edges { and }] edge" : "no edge"}]
        result $facing read_side "[$inst getName] [$inst getOrient] has dout1 on $where, wanted [join $wanted { or }]"
    }
}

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

# Read the signal pins of a DEF file by edge, each with its position along the edge
# Only the PINS section is read, and any pin that cannot be put on an edge stops the check.
proc def_pin_edges {file} {
    set handle [open $file]
    try {
        set die {}
        set count ""
        set statement ""
        set edges [dict create]
        set read 0
        set ended 0
        while {[gets $handle line] >= 0} {
            if {$count eq ""} {
                if {[regexp {^DIEAREA(.*);} $line -> points]} {
                    set die [regexp -all -inline -- {-?\d+} $points]
                }
                if {[regexp {^PINS (\d+) ;} $line -> count]} {
                    if {[llength $die] < 4} {
                        error "no DIEAREA before the pins"
                    }
                    set xs {}
                    set ys {}
                    foreach {die_x die_y} $die {
                        lappend xs $die_x
                        lappend ys $die_y
                    }
                    set die_left [tcl::mathfunc::min {*}$xs]
                    set die_right [tcl::mathfunc::max {*}$xs]
                    set die_bottom [tcl::mathfunc::min {*}$ys]
                    set die_top [tcl::mathfunc::max {*}$ys]
                }
                continue
            }
            if {[string match "END PINS*" $line]} {
                set ended 1
                break
            }
            append statement " " [string trim $line]
            if {[string index $statement end] ne ";"} {
                continue
            }
            incr read
            if {![regexp {^ *- (\S+) } $statement -> name]} {
                error "unreadable pin statement: [string range $statement 0 80]"
            }
            if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
                set statement ""
                continue
            }
            if {![regexp {\+ LAYER \S+ [^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> x1 y1 x2 y2]
                || ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
                error "pin $name has no shape or no place"
            }
            if {$orient ne "N"} {
                error "pin $name is turned $orient"
            }
            set left [expr {$x + min($x1, $x2)}]
            set right [expr {$x + max($x1, $x2)}]
            set bottom [expr {$y + min($y1, $y2)}]
            set top [expr {$y + max($y1, $y2)}]
            if {$left <= $die_left} {
                dict lappend edges west [list [expr {($bottom + $top) / 2}] $name]
            } elseif {$right >= $die_right} {
                dict lappend edges east [list [expr {($bottom + $top) / 2}] $name]
            } elseif {$bottom <= $die_bottom} {
                dict lappend edges south [list [expr {($left + $right) / 2}] $name]
            } elseif {$top >= $die_top} {
                dict lappend edges north [list [expr {($left + $right) / 2}] $name]
            } else {
                error "pin $name is on no edge"
            }
            set statement ""
        }
    } finally {
        close $handle
    }
    if {$count eq "" || !$ended} {
        error "no complete PINS section"
    }
    if {$read != $count} {
        error "$read pins read, the section heads $count"
    }
    return $edges
}

# Sort this layout's signal pins by edge, each with its position along the edge
proc block_pin_edges {block die} {
    set edges [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side [side_of $bterm $die]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            dict lappend edges $side [list 0 [$bterm getName]]
            continue
        }
        set box [[lindex $pins 0] getBBox]
        if {$side in {west east}} {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        dict lappend edges $side [list $position [$bterm getName]]
    }
    return $edges
}

# Name the pins along one edge in order
proc edge_order {edges side} {
    if {![dict exists $edges $side]} {
        return {}
    }
    set names {}
    foreach entry [lsort -integer -index 0 [dict get $edges $side]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Check the order of the pins along each edge against the reference layout
set reference [setting PIN_ORDER_DEF]
if {$reference ne ""} {
    puts "check_floorplan: reading the pins of $reference"
    if {[catch {def_pin_edges $reference} reference_edges]} {
        result 0 pin_order "cannot read the pins of $reference: $reference_edges"
    } else {
        set edges [block_pin_edges $block $die]
        set sides [lsort -unique [concat [dict keys $edges] [dict keys $reference_edges]]]
        foreach side $sides {
            set ours [edge_order $edges $side]
            set theirs [edge_order $reference_edges $side]
            set place [expr {$side in {west east south north} ? "$side edge" : "$side"}]
            if {$ours eq $theirs} {
                result 1 pin_order "$place, [llength $ours] pins in the order of [file tail $reference]"
                continue
            }
            set index 0
            while {[lindex $ours $index] eq [lindex $theirs $index]} {
                incr index
            }
            result 0 pin_order [format "%s, %d pins against %d, pin %d is %s here and %s in %s" $place \
                [llength $ours] [llength $theirs] [expr {$index + 1}] [lindex [concat $ours none] $index] \
                [lindex [concat $theirs none] $index] [file tail $reference]]
        }
    }
}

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
