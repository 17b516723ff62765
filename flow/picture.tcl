# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and pins without the supply grid and taps, which would cover them
set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Instances/Physical/* false}
}

# Show the clock nets alone when NETS is clock
if {[info exists ::env(NETS)] && $::env(NETS) eq "clock"} {
    lappend options \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock true} \
        -display_option {Instances/StdCells/* false}
}
save_image -resolution 2.0 {*}$options $::env(IMAGE)
