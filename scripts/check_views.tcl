# ----------------------------------------------------------------------
# check_views.tcl
# Hand-back views read back by the timer
# ----------------------------------------------------------------------

foreach name {CHECK_VIEWS CHECK_LEFS CHECK_LIBERTY CHECK_SCHEDULE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  views: $name is not set"
        exit 1
    }
}

set failed 0
set checks 0

proc verdict {name faults {figure ""}} {
    incr ::checks
    if {[llength $faults]} {
        puts "FAIL  [string trim "$name $figure"], faults [llength $faults]"
        foreach fault [lrange $faults 0 9] {
            puts "        $fault"
        }
        incr ::failed
    } else {
        puts "PASS  [string trim "$name $figure"]"
    }
}

# Runs a reading command and gives its error message, or nothing
proc reading {command} {
    if {[catch {uplevel #0 $command} message]} {
        return [string trim [lindex [split $message "\n"] 0]]
    }
    return ""
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

set corners {ss tt ff}
set modes   {func shift}
array set view [list \
    gds            dcc.gds \
    abstract       dcc.lef \
    netlist        dcc.v \
    supply_netlist dcc_pg.v \
    parasitics     dcc.spef \
    schedule       dcc_skew_schedule.tsv]
foreach corner $corners {
    set view(model_$corner) dcc_$corner.lib
}
foreach mode $modes {
    set view(constraints_$mode) dcc_$mode.sdc
}
foreach key [array names view] {
    set view($key) [file join $::env(CHECK_VIEWS) $view($key)]
}

# A fault case replaces a view here, to show that the check catches it
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}

set faults {}
foreach key [lsort [array names view]] {
    if {![file isfile $view($key)] || [file size $view($key)] == 0} {
        lappend faults "$key: [file tail $view($key)] is missing or empty"
    }
}

# A GDS stream opens with its HEADER record
if {![llength $faults]} {
    set stream [open $view(gds) rb]
    binary scan [read $stream 4] H8 header
    close $stream
    if {$header ne "00060002"} {
        lappend faults "gds: [file tail $view(gds)] does not open with a GDS header"
    }
}
verdict files $faults "([array size view] views in $::env(CHECK_VIEWS))"
if {[llength $faults]} {
    puts "FAIL  views: files missing"
    exit 1
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}

proc port_names {} {
    lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
}

set faults {}
set message [reading [list read_verilog $view(netlist)]]
if {$message eq ""} {
    set message [reading {link_design dcc}]
}
if {$message ne ""} {
    lappend faults "netlist: $message"
    set ports {}
} else {
    set ports [port_names]
    set instances [llength [[ord::get_db_block] getInsts]]
}

# Every driver with a load has parasitics; drivers with no load have no
# wire to extract
if {![llength $faults]} {
    set message [reading [list read_spef $view(parasitics)]]
    if {$message ne ""} {
        lappend faults "parasitics: $message"
    } else {
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        foreach line [split $annotation "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set iterm [[ord::get_db_block] findITerm $name]
            if {$iterm eq "NULL"} {
                lappend faults "parasitics: no pin $name in the layout"
                continue
            }

            # An output left unconnected, such as a spare cell's, has no load
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "parasitics: no wire for $name"
            }
        }
    }
}
verdict netlist $faults [expr {[llength $ports] ? "([llength $ports] ports, $instances instances, parasitics on every loaded net)" : ""}]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every object that a mode names must exist in the netlist; the timer
# would only warn and drop the constraint
set faults {}
if {[llength $ports]} {
    foreach mode $modes {
        set source [open $view(constraints_$mode)]
        set text [read $source]
        close $source
        set names 0
        foreach {match kind name} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
            if {[info exists seen($kind,$name)]} {
                continue
            }
            set seen($kind,$name) 1
            incr names
            if {$kind ne "clocks" && ![llength [get_$kind -quiet $name]]} {
                lappend faults "$mode: no $kind $name"
            }
        }
        set clocks [regexp -all -inline {create_(?:generated_)?clock -name (\S+)} $text]
        foreach name [array names seen clocks,*] {
            set clock [lindex [split $name ,] 1]
            if {[lsearch -exact $clocks $clock] < 0} {
                lappend faults "$mode: no clock $clock"
            }
        }
        array unset seen
        set message [reading [list read_sdc -mode $mode $view(constraints_$mode)]]
        if {$message ne ""} {
            lappend faults "$mode: $message"
        }
        dict set named $mode $names
    }
    verdict constraints $faults "(objects named: func [dict get $named func], shift [dict get $named shift])"
} else {
    verdict constraints [list "not read, the netlist did not link"]
}

# ----------------------------------------------------------------------
# Supply netlist
# ----------------------------------------------------------------------

set faults {}
set message [reading [list read_verilog $view(supply_netlist)]]
if {$message eq ""} {
    set message [reading {link_design dcc}]
}
if {$message ne ""} {
    lappend faults "supply netlist: $message"
} elseif {[port_names] ne [lsort [concat $ports VDD VSS]]} {
    lappend faults "supply netlist: ports differ from the netlist's and VDD, VSS"
}
verdict supply_netlist $faults

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# The same arcs at every corner, with checks, clock to output and clock
# tree arcs among them
set faults {}
set roles {}
foreach corner $corners {
    set message [reading [list read_liberty $view(model_$corner)]]
    if {$message ne ""} {
        lappend faults "$corner: $message"
        continue
    }
    set cell [get_lib_cells -quiet dcc_$corner/dcc]
    if {![llength $cell]} {
        lappend faults "$corner: no cell dcc in library dcc_$corner"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins dcc_$corner/dcc/*] { get_property $pin name }]]
    if {$pins ne $ports} {
        lappend faults "$corner: pins differ from the netlist's ports"
    }
    with_output_to_variable report [list report_lib_cell dcc_$corner/dcc]
    set count {}
    foreach line [split [string range $report [string first "Timing arcs" $report] end] "\n"] {
        if {[regexp {^  ([a-zA-Z][a-zA-Z ]*)$} $line -> role]} {
            dict incr count $role
        }
    }
    foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
        if {![dict exists $count $role]} {
            lappend faults "$corner: no $role arc"
        }
    }
    dict set roles $corner $count
}
if {[dict size $roles] == [llength $corners]} {
    foreach corner [lrange $corners 1 end] {
        if {[lsort -stride 2 [dict get $roles $corner]] ne [lsort -stride 2 [dict get $roles ss]]} {
            lappend faults "$corner: arcs differ from ss"
        }
    }
}
set figure ""
if {[dict exists $roles ss]} {
    set figure "([join [lmap {role number} [lsort -stride 2 [dict get $roles ss]] { string cat "$number $role" }] {, }])"
}
verdict models $faults $figure

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Signal pins on the die edge, supply pins on M7, nothing on M8 or M9
set faults {}
set figure ""
set blocked {}
set message [reading [list read_lef $view(abstract)]]
set master [expr {$message eq "" ? [[ord::get_db] findMaster dcc] : "NULL"}]
if {$message ne ""} {
    lappend faults "abstract: $message"
} elseif {$master eq "NULL"} {
    lappend faults "abstract: no macro dcc"
} else {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]
    set signals {}
    set sides {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "M7"} {
                        lappend faults "abstract: $name on $layer"
                    }
                    dict incr sides "$name $layer"
                }
            }
            continue
        }
        lappend signals $name
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] == 0} {
                    set side west
                } elseif {[$box xMax] == $width} {
                    set side east
                } elseif {[$box yMin] == 0} {
                    set side south
                } elseif {[$box yMax] == $height} {
                    set side north
                } else {
                    lappend faults "abstract: $name off the die edge"
                    continue
                }
                if {$layer in {M8 M9}} {
                    lappend faults "abstract: $name on $layer"
                }
                dict incr sides "$side $layer"
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
            lappend faults "abstract: obstruction on $layer"
        }
        dict set blocked $layer 1
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $blocked $layer]} {
            lappend faults "abstract: no obstruction on $layer"
        }
    }
    if {[lsort $signals] ne $ports} {
        lappend faults "abstract: pins differ from the netlist's ports"
    }
    set figure [format "(%.2f x %.2f um; %s)" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [join [lmap {key number} [lsort -stride 2 $sides] { string cat "$key $number" }] {, }]]
}
verdict abstract $faults $figure

# ----------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------

# Every row of the schedule is handed back with its pins, each with a
# routed offset at SS and FF
proc table_rows {file} {
    set handle [open $file]
    set rows {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^(#|pin_pattern|\s*$)} $line]} {
            lappend rows [split $line "\t"]
        }
    }
    close $handle
    return $rows
}

set faults {}
set handed [table_rows $view(schedule)]
set pins 0
foreach row [table_rows $::env(CHECK_SCHEDULE)] {
    set pattern [lindex $row 0]
    set members [lsearch -all -inline -index 0 -exact $handed $pattern]
    if {![llength $members]} {
        lappend faults "schedule: row $pattern has no pins"
    }
    foreach member $members {
        lassign $member - - pin offset routed_ss routed_ff reason
        if {![string is double -strict $routed_ss] || ![string is double -strict $routed_ff]
            || $offset ne [lindex $row 1] || $reason ne [lindex $row 3]} {
            lappend faults "schedule: row of $pin is incomplete"
        } elseif {![llength [get_pins -quiet $pin]]} {
            lappend faults "schedule: no pin $pin"
        }
        incr pins
    }
}
verdict schedule $faults "($pins pins)"

if {$failed} {
    puts "FAIL  views: $failed of $checks checks failed"
    exit 1
}
puts "PASS  views: $checks checks"
