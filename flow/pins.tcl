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
