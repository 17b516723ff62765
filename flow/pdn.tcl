# Power grid

# Join every supply pin, the SRAMs' vccd1 and vssd1 among them
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on met1, straps on met4 and straps on met5 that run out to the west and east edges
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Tie the SRAMs' met4 rings to the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# Make block pins of the met5 strap ends on the west and east edges only, where the chip grid feeds the block
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {5 * [$block getDbUnitsPerMicron]}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5} {
                continue
            }
            foreach {low high} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] <= $low && [$box xMax] >= $high} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $met5 $low [$box yMin] $high [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr ends
                }
            }
        }
    }
    if {$ends == 0} {
        error "pdn: no met5 strap of $net_name reaches the die edge"
    }
    puts "pdn: $net_name fed at $ends strap ends"
}

# Check each supply net
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

# Check that the grid reaches each SRAM's rings by vias from met4 up, which check_power_grid does not see
foreach net_name {VDD VSS} {
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "met4"} {
                lappend vias [list [$box xMin] [$box yMin]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        set joined 0
        foreach via $vias {
            lassign $via x y
            if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
                incr joined
            }
        }
        if {$joined == 0} {
            error "pdn: [$inst getName] has no via from its $net_name ring to the met5 straps"
        }
    }
}
