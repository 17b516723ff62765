# Floorplan stage

set build_dir $::env(BUILD_DIR)
set design_input $build_dir/synth/cma.synth.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of cells, taps and macros
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $taps $macros]
}
lassign [areas $block] cell_area taps macro_area
puts [format "floorplan: %d instances, cells of %.0f um2, macros of %.0f um2" [llength [$block getInsts]] $cell_area $macro_area]

# Find the core area for 45% utilization of cells, taps and macros
# Taps stand one per row every twice the tap distance, in the rows outside the macros.
set utilization 0.45
set site_width 0.46
set row_height 2.72
set tap_distance 14
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_density [expr {double([$tap_master getWidth]) / $dbu / (2 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1 - $tap_density)) / ($utilization - $tap_density)}]

# Keep room between the core and the die for the wires that reach the macros' outer edges
set margin_y 45.0
set margin_x 30.0
set bank_height 416.54
set least_core_width [expr {4 * 683.1 + 479.78 + 4 * 60.0}]

# Put the rows on whole sites, with each macro's upper edge 0.7 to 1.6 um above a multiple of 6.9 um,
# where SRAM pins were seen to route: the south row's one bank above the core's lower edge, the
# north row's at the core's upper edge
proc aligned {edge} {
    set offset [expr {fmod($edge, 6.9)}]
    return [expr {$offset >= 0.7 && $offset <= 1.6}]
}
set bottom_row [expr {int(ceil($margin_y / $row_height))}]
while {![aligned [expr {$bottom_row * $row_height + $bank_height}]]} {
    incr bottom_row
}
set core_lly [expr {$bottom_row * $row_height}]

# A level with settings of its own (LEVEL_SETTINGS) gives its die and insets, and the rows follow
set own_settings [expr {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""}]
if {$own_settings} {
    source $::env(LEVEL_SETTINGS)
}

# Grow the 2:1 die a row at a time, from the least that holds the north row, until the core that
# reaches the area fits in it; the core's width then fixes the utilization, and the core is centred
set die_height [expr {$own_settings ? $die_height : ceil(($least_core_width / 2 + $margin_x) / $row_height) * $row_height}]
while 1 {
    set top_row [expr {int(floor(($die_height - $margin_y) / $row_height))}]
    while {![aligned [expr {$top_row * $row_height}]]} {
        incr top_row -1
    }
    set core_ury [expr {$top_row * $row_height}]
    if {$own_settings} {
        break
    }
    set core_width [expr {ceil($core_area / ($core_ury - $core_lly) / $site_width) * $site_width}]
    set core_width [expr {max($core_width, ceil($least_core_width / $site_width) * $site_width)}]
    if {$core_width <= 2 * ($die_height - $margin_x)} {
        break
    }
    set die_height [expr {$die_height + $row_height}]
}
if {$own_settings} {
    set core_width [expr {floor(($die_width - 2 * $core_inset_x) / $site_width) * $site_width}]
    puts [format "floorplan: die %.2f x %.2f um from %s" $die_width $die_height $::env(LEVEL_SETTINGS)]
} else {
    set die_width [expr {2 * $die_height}]
}

# A speed grade keeps the released floorplan: CORE_WIDTH_UM gives the released core's width, so that
# its larger netlist does not widen the core and move the macros and pins
if {[info exists ::env(CORE_WIDTH_UM)] && $::env(CORE_WIDTH_UM) ne ""} {
    set core_width $::env(CORE_WIDTH_UM)
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || $core_width > 2 * ($die_height - $margin_x)} {
        error "floorplan: CORE_WIDTH_UM $core_width is off the site grid or wider than the die allows"
    }
    puts "floorplan: core width $core_width um as given"
}
set core_llx [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_urx [expr {$core_llx + $core_width}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
# The tracks come from the platform, or from TRACKS_SCRIPT where PLATFORM_DIR holds only the kit
# update's layer values
source [expr {[info exists ::env(TRACKS_SCRIPT)] && $::env(TRACKS_SCRIPT) ne "" ? $::env(TRACKS_SCRIPT) : "$::env(PLATFORM_DIR)/make_tracks.tcl"}]
set_routing_layers -signal met1-met4

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height $core_width $core_height $core_llx $core_lly]

# Place the SRAMs
source flow/macros.tcl

# Place taps in the rows that the macros' keep-outs left
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

# Report the utilization of the synthesized netlist
set core_um2 [expr {$core_width * $core_height}]
lassign [areas $block] cells taps macros
puts [format "floorplan: utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f of core %.0f um2)" \
    [expr {100 * ($cells + $taps + $macros) / $core_um2}] $cells $taps $macros $core_um2]

# Swap the flops for scan flops
source flow/scan.tcl
swap_scan_flops
lassign [areas $block] cells taps macros
set utilization [expr {($cells + $taps + $macros) / $core_um2}]
puts [format "floorplan: utilization with scan flops %.1f%%" [expr {100 * $utilization}]]
if {$own_settings && $utilization > $utilization_max} {
    error [format "floorplan: utilization %.1f%% over the level's %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
}

# Save the stage
set stage_dir $build_dir/floorplan
write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
puts "floorplan: wrote $stage_dir/cma.odb"
