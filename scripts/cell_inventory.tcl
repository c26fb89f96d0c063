# ----------------------------------------------------------------------
# cell_inventory.tcl
# Every instance with its master, kind and area
# ----------------------------------------------------------------------

foreach name {CHECK_LIBERTY CHECK_ODB CHECK_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  cell inventory: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LIBERTY) $::env(CHECK_ODB)] {
    if {![file readable $file]} {
        puts "FAIL  cell inventory: cannot read $file"
        exit 1
    }
}

# The libraries mark the sequential masters
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

set output [open $::env(CHECK_OUTPUT) w]
puts $output "# database [file tail $::env(CHECK_ODB)], core_area_um2 [format %.3f $core_area]"
puts $output "instance\tmaster\tkind\tsequential\tarea_um2"

set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK*       { set kind macro }
        CORE_WELLTAP { set kind tap }
        ENDCAP*      { set kind tap }
        CORE_SPACER  { set kind filler }
        default      { set kind cell }
    }

    # Spare-cell clusters stand apart from the design's size
    if {$kind eq "cell" && [string match spare_* [$inst getName]]} {
        set kind spare
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $output [format "%s\t%s\t%s\t%d\t%.4f" [$inst getName] [$master getName] $kind \
        [$master isSequential] $area]
    incr count
}
close $output

if {$count == 0} {
    puts "FAIL  cell inventory: no instances"
    exit 1
}
puts "Cell inventory: $count instances, core [format %.1f $core_area] um2"
