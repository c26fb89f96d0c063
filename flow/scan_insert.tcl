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

# ----------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------

# Synthesis ties the test enable of the inferred leaf gates low. Each one
# moves to scan_en, so that every flop behind a gate shifts. A tie cell
# goes only when its net has no load left, because some tie nets also
# feed register inputs.
set tie_nets {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        dict set tie_nets [$net getName] $net
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
}

set removed 0
dict for {name net} $tie_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    set masters [lmap driver $drivers { [$driver getMaster] getName }]
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || [lsearch -not -glob $masters TIE*] >= 0} {
        continue
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}

puts "Scan: $gates clock gates moved to scan_en, $removed tie cells removed"
puts "Scan: $swapped flops swapped to scan flops"
dict for {name count} $kept {
    puts "Scan: $count of $name kept"
}
