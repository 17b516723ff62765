# Cell count by unit

# Usage: tclsh flow/count_cells.tcl NETLIST LEF...
set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]

# Read cell sizes from the LEFs
set sizes [dict create]
foreach lef $lefs {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $file
}

# Name the unit of an instance by the first level of its name
proc unit_of {name} {
    set name [string trimleft $name "\\"]
    set first [lindex [split $name .] 0]
    if {$first eq $name || [string match {_*_} $first]} {
        return "top"
    }
    return $first
}

# Tally cells, registers and area
set counts [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(sky130_\S+)\s+(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {![dict exists $sizes $master]} {
        error "count_cells: no LEF size for $master"
    }
    if {[string match sky130_sram_* $master]} {
        set unit "SRAM macros"
    } else {
        set unit [unit_of $name]
    }
    dict incr counts $unit,cells
    if {[regexp {__s?df} $master]} {
        dict incr counts $unit,registers
    }
    set area [expr {([dict exists $counts $unit,area] ? [dict get $counts $unit,area] : 0) + [dict get $sizes $master]}]
    dict set counts $unit,area $area
    dict set units $unit 1
}
close $file

# Print the table, largest unit first
set rows {}
foreach unit [dict keys $units] {
    set registers [expr {[dict exists $counts $unit,registers] ? [dict get $counts $unit,registers] : 0}]
    lappend rows [list $unit [dict get $counts $unit,cells] $registers [dict get $counts $unit,area]]
}
set total_cells 0
set total_registers 0
set total_area 0.0
puts [format "%-16s %8s %10s %12s" unit cells registers area_um2]
foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row unit cells registers area
    puts [format "%-16s %8d %10d %12.1f" $unit $cells $registers $area]
    if {$unit ne "SRAM macros"} {
        incr total_cells $cells
        incr total_registers $registers
        set total_area [expr {$total_area + $area}]
    }
}
puts [format "%-16s %8d %10d %12.1f" "standard cells" $total_cells $total_registers $total_area]
