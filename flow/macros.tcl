# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set least_channel 60.0

# Find the eight banks by the g_slice index in their names, and the singles memory
set banks [dict create]
set singles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "macros: bank [$inst getName] has no g_slice index"
        }
        dict set banks $index $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend singles $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $singles] != 1} {
    error "macros: expected banks 0 to 7 and one singles SRAM, found banks [dict keys $banks] and [llength $singles] singles"
}
set singles [lindex $singles 0]

proc width_of {inst} {
    return [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    return [[$inst getMaster] getHeight]
}

# A level with its own settings names its rows, and the singles memory stands in the band
set site [[lindex [$block getRows] 0] getSpacing]
set band {}
if {$own_settings} {
    set north [lmap index $north_row {dict get $banks $index}]
    set south [lmap index $south_row {dict get $banks $index}]
    set band [list $singles]

    # Share the north row's spare width out into three equal channels, on whole sites
    set row_width 0
    foreach inst $north {
        incr row_width [width_of $inst]
    }
    set channel [expr {(([$core dx] - $row_width) / ([llength $north] - 1) / $site) * $site}]
    if {$channel < $least_channel * $dbu} {
        error [format "macros: channels of %.2f um, under %.0f um" [expr {double($channel) / $dbu}] $least_channel]
    }

    # Place the north row flush with the core's upper edge, mirrored so that read ports face the band
    set x [$core xMin]
    foreach inst $north {
        if {$inst eq [lindex $north end]} {
            set x [expr {[$core xMax] - [width_of $inst]}]
        }
        set y [expr {[$core yMax] - [height_of $inst]}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation MX -exact
        set x [expr {$x + [width_of $inst] + $channel}]
    }

    # Place the south row flush with the core's lower edge, upright, with narrow channels beside
    # the outer banks and the rest as the tag channel in the middle
    set side_channel [expr {int(ceil($south_channel * $dbu / $site)) * $site}]
    set bank_width [width_of [lindex $south 0]]
    set places [list [$core xMin] [expr {[$core xMin] + $bank_width + $side_channel}] \
        [expr {[$core xMax] - 2 * $bank_width - $side_channel}] [expr {[$core xMax] - $bank_width}]]
    foreach inst $south x $places {
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
            -orientation R0 -exact
    }

    # Place the singles memory at the band's east end, centred in height on the row grid
    set band_low [expr {[$core yMin] + [height_of [lindex $south 0]]}]
    set band_high [expr {[$core yMax] - [height_of [lindex $north 0]]}]
    set row_pitch [[[lindex [$block getRows] 0] getBBox] dy]
    set x [expr {[$core xMax] - int(ceil($band_macro_east_strip * $dbu / $site)) * $site - [width_of $singles]}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {($band_low + $band_high - [height_of $singles]) / 2}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_pitch) * $row_pitch}]
    place_macro -macro_name [$singles getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $band_macro_orientation -exact
    puts [format "macros: band %.2f to %.2f um, singles at (%.2f, %.2f) um" [expr {double($band_low) / $dbu}] \
        [expr {double($band_high) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
} else {
    # Share the north row's spare width out into four equal channels, on whole sites
    set north [list [dict get $banks 0] [dict get $banks 1] $singles [dict get $banks 2] [dict get $banks 3]]
    set row_width 0
    foreach inst $north {
        incr row_width [width_of $inst]
    }
    set site [[lindex [$block getRows] 0] getSpacing]
    set channel [expr {(([$core dx] - $row_width) / 4 / $site) * $site}]
    if {$channel < $least_channel * $dbu} {
        error [format "macros: channels of %.2f um, under %.0f um" [expr {double($channel) / $dbu}] $least_channel]
    }

    # Place the north row flush with the core's upper edge, mirrored so that read ports face the logic
    set x [$core xMin]
    foreach inst $north {
        if {$inst eq [lindex $north end]} {
            set x [expr {[$core xMax] - [width_of $inst]}]
        }
        set y [expr {[$core yMax] - [height_of $inst]}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation MX -exact
        set x [expr {$x + [width_of $inst] + $channel}]
    }

    # Place the south row flush with the core's lower edge, upright, with the tag channel in the middle
    set south [list [dict get $banks 4] [dict get $banks 5] [dict get $banks 6] [dict get $banks 7]]
    set bank_width [width_of [dict get $banks 4]]
    set places [list [$core xMin] [expr {[$core xMin] + $bank_width + $channel}] \
        [expr {[$core xMax] - 2 * $bank_width - $channel}] [expr {[$core xMax] - $bank_width}]]
    foreach inst $south x $places {
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] \
            -orientation R0 -exact
    }

}

# Cut the rows around the macros, which keeps cells off their pin edges and gives the router room to leave them
set halo_x 5.0
set halo_y 10.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep global placement out of the narrow channels, whose mouths crowd with routes; repair may still buffer there
set channels {}
foreach row [list $north $south] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {$gap > 2 * $channel || $own_settings && $left eq [lindex $south 1]} {
            continue
        }
        set low [expr {max([$left_box yMin], [$right_box yMin])}]
        set high [expr {min([$left_box yMax], [$right_box yMax])}]
        set blockage [odb::dbBlockage_create $block [$left_box xMax] $low [$right_box xMin] $high]
        $blockage setSoft
        lappend channels [expr {double($gap) / $dbu}]
    }
}

# Check that the macros are legal: fixed, inside the core, flush with its edges, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $north $south $band]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: $name is off the manufacturing grid"
    }
    if {$inst in $north && [$box yMax] != [$core yMax] || $inst in $south && [$box yMin] != [$core yMin]} {
        error "macros: $name is not flush with the core edge of its row"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: $name overlaps [$other getName]"
        }
    }
}
foreach inst [list [lindex $north 0] [lindex $south 0]] {
    if {[[$inst getBBox] xMin] != [$core xMin]} {
        error "macros: [$inst getName] is not flush with the west core edge"
    }
}
foreach inst [list [lindex $north end] [lindex $south end]] {
    if {[[$inst getBBox] xMax] != [$core xMax]} {
        error "macros: [$inst getName] is not flush with the east core edge"
    }
}
foreach gap $channels {
    if {$gap < $least_channel} {
        error [format "macros: a channel of %.2f um is under %.0f um" $gap $least_channel]
    }
}
puts [format "macros: 9 placed, channels %s um" [lmap gap $channels {format %.2f $gap}]]
