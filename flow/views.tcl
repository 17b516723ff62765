# Hand-off views of one routed layout

set part $::env(VIEW_PART)
# The constraints' name: cma, or the grade's in VIEW_SDC_NAME (cma_fast)
set sdc_name [expr {[info exists ::env(VIEW_SDC_NAME)] && $::env(VIEW_SDC_NAME) ne "" ? $::env(VIEW_SDC_NAME) : "cma"}]
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Read one corner alone, since a session with several corners gives every timing view the slow
# corner's clock-to-output delays
read_liberty $::env(VIEW_LIBERTY)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

switch -glob $part {
    corner_* {
        # Extract the routed wires with this corner's rules
        set corner [string range $part 7 end]
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(VIEW_RULES)
        write_spef $out_dir/cma_$corner.spef
        puts "views: wrote $out_dir/cma_$corner.spef"

        # Apply the level's timer settings from VIEW_TIMING_HOOK
        # The grade's hook has the router time each input of a gate on its own, as sign-off does.
        # The released levels have none, so that their models stay as released.
        if {[info exists ::env(VIEW_TIMING_HOOK)] && $::env(VIEW_TIMING_HOOK) ne ""} {
            source $::env(VIEW_TIMING_HOOK)
            puts "views: timer settings from $::env(VIEW_TIMING_HOOK)"
        }

        # Write the timing model of mode func
        # The constraints come from a copy without set_driving_cell, because the model would
        # otherwise count the port driver into every arc, and the chip counts its own driver.
        read_sdc $::env(VIEW_SDC_DIR)/${sdc_name}_func.sdc
        read_spef $out_dir/cma_$corner.spef
        write_timing_model -library_name cma_$corner -cell_name cma $out_dir/cma_$corner.lib
        puts "views: wrote $out_dir/cma_$corner.lib"
    }
    shift_* {
        # Write the timing model of mode shift from the SPEF of this corner's part, after the same
        # timer settings as the functional model
        # The mode's constraints hold scan_en and test_mode at 1 by case analysis, so the model
        # times the scan paths through the scan muxes and the clock gates' test enable, with both
        # clocks at the shift period, and gives the two straps no arc.
        set corner [string range $part 6 end]
        if {[info exists ::env(VIEW_TIMING_HOOK)] && $::env(VIEW_TIMING_HOOK) ne ""} {
            source $::env(VIEW_TIMING_HOOK)
            puts "views: timer settings from $::env(VIEW_TIMING_HOOK)"
        }
        read_sdc $::env(VIEW_SDC_DIR)/${sdc_name}_shift.sdc
        read_spef $out_dir/cma_$corner.spef
        write_timing_model -library_name cma_shift_$corner -cell_name cma $out_dir/cma_shift_$corner.lib
        puts "views: wrote $out_dir/cma_shift_$corner.lib"
    }
    layout {
        # Write the abstract, the netlists with and without supplies, and the DEF
        write_abstract_lef -bloat_occupied_layers $out_dir/cma.lef
        write_verilog $out_dir/cma.v
        write_verilog -include_pwr_gnd $out_dir/cma.pg.v
        write_def $out_dir/cma.def
        puts "views: wrote the abstract, the netlists and the DEF in $out_dir"
    }
    sdc_* {
        # Write the constraints of one mode as one flat file
        set mode [string range $part 4 end]
        read_sdc constraints/${sdc_name}_$mode.sdc
        write_sdc -no_timestamp $out_dir/cma_$mode.sdc
        puts "views: wrote $out_dir/cma_$mode.sdc from constraints/${sdc_name}_$mode.sdc"
    }
    default {
        error "views: unknown part $part"
    }
}
