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
