# Placement stage

set build_dir $::env(BUILD_DIR)
set design_input $build_dir/floorplan/cma.odb
source flow/setup.tcl
source flow/scan.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

# Spread the cells for wire length alone, to order the scan chains by place
set density 0.6
global_placement -density $density
stitch_scan_chains
buffer_scan_enable

# Place again for timing, from those positions
global_placement -timing_driven -skip_initial_place -density $density

# Buffer the ports
# The ports under case analysis get no buffer from buffer_ports, so test_mode gets one by hand.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, keeping tie cells a site away from their neighbours (npc.2 on some pairs)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Refine the legal placement for wire length and timing
improve_placement

# Repair again where legalization and refinement moved cells away from the nets that they drive
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check that every supply pin is on the net of its kind
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
            error "placement: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get {POWER VDD GROUND VSS} $kind]"
        }
    }
}
report_design_area

# Save the stage
write_db $stage_dir/cma.odb
write_def $stage_dir/cma.def
write_verilog $stage_dir/cma.v
puts "placement: wrote $stage_dir/cma.odb"
