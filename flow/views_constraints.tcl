# ----------------------------------------------------------------------
# views_constraints.tcl
# Constraints of one mode as the final layout resolves them
# ----------------------------------------------------------------------

set start [clock milliseconds]
set mode  $::env(VIEWS_MODE)
set work  $::env(VIEWS_WORK)
file mkdir $work $::env(VIEWS_DIR)

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

# Every sign-off corner is loaded, so that the reference pin of the port
# delays is the register nearest the mean arrival at all of them
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach liberty $::env(VIEWS_LIBERTY_$corner) {
        read_liberty -corner $corner $liberty
    }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
    source $sdc
}

set written $work/${mode}_written.sdc
write_sdc -digits 4 $written

# The writer names the first corner's library in each driving cell,
# which another corner cannot read, and repeats each library cell
# derate once a corner. The cell name alone and one line of each are
# kept.
set source [open $written]
set lines [split [read -nonewline $source] "\n"]
close $source
set kept {}
set derates {}
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    lappend kept $line
}

set output [open $::env(VIEWS_DIR)/dcc_$mode.sdc w]
puts $output "# dcc, mode $mode, written from [file tail $::env(VIEWS_ODB)] with parasitics at $corners"
puts $output "# Units: ps, fF"
puts $output [join [lsearch -all -inline -not -regexp $kept {^# (generated-by|libraries):}] "\n"]
close $output

puts [format "Views: %s constraints in %.1f s" $mode [expr {([clock milliseconds] - $start) / 1000.0}]]
