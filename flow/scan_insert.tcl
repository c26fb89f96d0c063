# ----------------------------------------------------------------------
# scan_insert.tcl
# Flops swapped to their scan twins
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "Scan: no net scan_en"
}

# Every D flop has a twin of the same drive and edge with a mux on D
# (DFFHQNx2 to SDFHx2). Flops without a twin, the asynchronous ones of
# the reset synchronizers among them, keep their master and stay out of
# the chains.
# The twin has two more pins, which the database's own master swap
# refuses, so the flop is rebuilt under its name with its nets
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set twin_name ""
    if {![regsub {^DFF([HL])QNx([0-9])_} [$master getName] {SDF\1x\2_} twin_name]} {
        dict incr kept [$master getName]
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 912 "Scan: no master $twin_name"
    }
    set inst [replace_master $inst $twin]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped to scan flops"
dict for {name count} $kept {
    puts "Scan: $count of $name kept"
}
