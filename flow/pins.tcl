# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the logic band between the macro rows, and the tag channel between banks 5 and 6
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$inst in $band} {
        continue
    }
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
    if {[regexp {g_slice\\?\[5\\?\]} [$inst getName]]} {
        set channel_low [$box xMax]
    }
    if {[regexp {g_slice\\?\[6\\?\]} [$inst getName]]} {
        set channel_high [$box xMin]
    }
}
set inset [expr {20 * $dbu}]

# Sort the ports by edge: tags south, readout east, the rest west
set edges [dict create bottom {} right {} left {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match tag_* $name]} {
        dict lappend edges bottom $name
    } elseif {[string match rdo_* $name]} {
        dict lappend edges right $name
    } elseif {[regexp {^(reg_|scan_|clk$|rst_n$|test_mode$)} $name]} {
        dict lappend edges left $name
    } else {
        error "pins: no edge for port $name"
    }
}

# A speed grade keeps the released pins: PINS_FROM_DEF names the released layout, whose signal pins
# are drawn again one by one with their layer and box, since place_pins orders them by the netlist,
# which differs
if {[info exists ::env(PINS_FROM_DEF)] && $::env(PINS_FROM_DEF) ne ""} {
    set file [open $::env(PINS_FROM_DEF)]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]
            || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: no units or PINS section in $::env(PINS_FROM_DEF)"
    }
    set placed 0
    set wanted [concat {*}[dict values $edges]]
    foreach entry [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [string match "*USE POWER*" $entry]
                || [string match "*USE GROUND*" $entry]} {
            continue
        }
        set name [string map {"\\" ""} $name]
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
                $entry -> layer x1 y1 x2 y2 x y]} {
            error "pins: unparsed pin entry for $name in $::env(PINS_FROM_DEF)"
        }
        if {$name ni $wanted} {
            error "pins: $name of $::env(PINS_FROM_DEF) is no port of this design"
        }
        # Draw the pin's box as given, in place of any box that it has
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set scale [expr {double($dbu) / $def_units}]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {$placed != [llength $wanted]} {
        error "pins: $placed of [llength $wanted] ports placed from $::env(PINS_FROM_DEF)"
    }
    puts "pins: $placed pins placed as in $::env(PINS_FROM_DEF)"
    return
}

# A level in another outline keeps the released order along each edge: PIN_ORDER_DEF names the
# released layout, whose pins are spread along the same edges within this band and tag channel
# in the same order, every pin two tracks from the next at least, with clk at the band's middle
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
    set file [open $::env(PIN_ORDER_DEF)]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]
            || ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]
            || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: no units, die area or PINS section in $::env(PIN_ORDER_DEF)"
    }
    set scale [expr {double($dbu) / $def_units}]
    set old_width [expr {round($old_width * $scale)}]
    set die [$block getDieArea]

    # Read each released pin's edge, layer, box and place along its edge
    set wanted [concat {*}[dict values $edges]]
    set released [dict create west {} east {} south {}]
    foreach entry [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [string match "*USE POWER*" $entry]
                || [string match "*USE GROUND*" $entry]} {
            continue
        }
        set name [string map {"\\" ""} $name]
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
                $entry -> layer x1 y1 x2 y2 x y]} {
            error "pins: unparsed pin entry for $name in $::env(PIN_ORDER_DEF)"
        }
        if {$name ni $wanted} {
            error "pins: $name of $::env(PIN_ORDER_DEF) is no port of this design"
        }
        set shape [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
        set x [expr {round($x * $scale)}]
        set y [expr {round($y * $scale)}]
        lassign $shape x1 y1 x2 y2
        if {$x + $x1 <= 0} {
            dict lappend released west [list $name $layer $shape $x $y $y]
        } elseif {$x + $x2 >= $old_width} {
            dict lappend released east [list $name $layer $shape [expr {[$die xMax] - ($old_width - $x)}] $y $y]
        } elseif {$y + $y1 <= 0} {
            dict lappend released south [list $name $layer $shape $x $y $x]
        } else {
            error "pins: $name of $::env(PIN_ORDER_DEF) is on no west, east or south edge"
        }
    }

    # Spread each edge's pins over its region in the released order
    set band_middle [expr {($band_low + $band_high) / 2}]
    set regions [dict create \
        west [list [expr {$band_low + $inset}] [expr {$band_high - $inset}]] \
        east [list [expr {$band_low + $inset}] [expr {$band_high - $inset}]] \
        south [list [expr {$channel_low + $inset}] [expr {$channel_high - $inset}]]]
    set placed 0
    dict for {edge pins} $released {
        set pins [lsort -integer -index 5 $pins]
        set layer [[ord::get_db_tech] findLayer [lindex $pins 0 1]]
        set pitch [$layer getPitch]
        set offset [expr {[lindex $pins 0 5] % $pitch}]
        set gap [expr {2 * $pitch}]
        lassign [dict get $regions $edge] low high
        set places [lmap pin $pins {lindex $pin 5}]

        # Centre on clk where the edge has it, else on the middle of the released span
        set anchor [lsearch -index 0 $pins clk]
        if {$anchor >= 0} {
            set old_centre [lindex $places $anchor]
            set new_centre $band_middle
        } else {
            set old_centre [expr {([lindex $places 0] + [lindex $places end]) / 2}]
            set new_centre [expr {($low + $high) / 2}]
        }
        set reach [expr {max($old_centre - [lindex $places 0], [lindex $places end] - $old_centre)}]
        set room [expr {min($new_centre - $low, $high - $new_centre)}]
        set factor [expr {$reach > $room ? double($room) / $reach : 1.0}]
        set new_places [lmap place $places {
            expr {$offset + round(($new_centre + ($place - $old_centre) * $factor - $offset) / double($pitch)) * $pitch}
        }]

        # Push pins apart to two tracks within the region, clk held at the band's middle
        set snap_low [expr {$offset + int(ceil(double($low - $offset) / $pitch)) * $pitch}]
        set snap_high [expr {$offset + int(floor(double($high - $offset) / $pitch)) * $pitch}]
        if {$anchor >= 0} {
            lset new_places $anchor [expr {$offset + round(double($band_middle - $offset) / $pitch) * $pitch}]
            set spans [list [list 0 [expr {$anchor - 1}] $snap_low [expr {[lindex $new_places $anchor] - $gap}]] \
                [list [expr {$anchor + 1}] [expr {[llength $pins] - 1}] [expr {[lindex $new_places $anchor] + $gap}] $snap_high]]
        } else {
            set spans [list [list 0 [expr {[llength $pins] - 1}] $snap_low $snap_high]]
        }
        foreach span $spans {
            lassign $span first last span_low span_high
            if {$last < $first} {
                continue
            }
            if {$span_low + ($last - $first) * $gap > $span_high} {
                error "pins: the $edge pins do not fit between [microns $low] and [microns $high] um"
            }
            set least $span_low
            for {set index $first} {$index <= $last} {incr index} {
                lset new_places $index [expr {max([lindex $new_places $index], $least)}]
                set least [expr {[lindex $new_places $index] + $gap}]
            }
            set most $span_high
            for {set index $last} {$index >= $first} {incr index -1} {
                lset new_places $index [expr {min([lindex $new_places $index], $most)}]
                set most [expr {[lindex $new_places $index] - $gap}]
            }
        }

        # Draw each pin's released box at its new place
        foreach pin $pins place $new_places {
            lassign $pin name layer_name shape x y
            if {$edge eq "south"} {
                set x $place
            } else {
                set y $place
            }
            set bterm [$block findBTerm $name]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            lassign $shape x1 y1 x2 y2
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
                [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            $bpin setPlacementStatus PLACED
            incr placed
        }
        puts [format "pins: %d %s pins from %.2f to %.2f um, spacing scaled by %.3f" [llength $pins] $edge \
            [microns [lindex $new_places 0]] [microns [lindex $new_places end]] $factor]
    }
    if {$placed != [llength $wanted]} {
        error "pins: $placed of [llength $wanted] ports placed in the order of $::env(PIN_ORDER_DEF)"
    }
    return
}

# Put the core clock in the middle of the band's west edge, where the trunk starts
set middle [expr {($band_low + $band_high) / 2}]
place_pin -pin_name clk -layer met3 -location [list 0 [microns $middle]] -force_to_die_boundary

set band_region [format "%.2f-%.2f" [microns [expr {$band_low + $inset}]] [microns [expr {$band_high - $inset}]]]
set channel_region [format "%.2f-%.2f" [microns [expr {$channel_low + $inset}]] [microns [expr {$channel_high - $inset}]]]
set_io_pin_constraint -pin_names [dict get $edges bottom] -region bottom:$channel_region
set_io_pin_constraint -pin_names [dict get $edges right] -region right:$band_region
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [dict get $edges left] clk] -region left:$band_region

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
puts [format "pins: %d south, %d east, %d west" \
    [llength [dict get $edges bottom]] [llength [dict get $edges right]] [llength [dict get $edges left]]]
