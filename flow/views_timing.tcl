# ----------------------------------------------------------------------
# views_timing.tcl
# Timing model and clock arrivals at one corner
# ----------------------------------------------------------------------

set start  [clock milliseconds]
set corner $::env(VIEWS_CORNER)
set name   [string tolower $corner]
set work   $::env(VIEWS_WORK)
file mkdir $work $::env(VIEWS_DIR)

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

# One corner a session, because with several loaded the fast model
# takes the slow corner's clock to output
define_corners $corner
foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty -corner $corner $liberty
}
read_db $::env(VIEWS_ODB)
read_spef -corner $corner $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The model is written from the functional constraints without their
# driving cells, because a driver on the clock port would be counted
# into every arc and the top adds its own.
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $work/func_model.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

set ::clock_tree_built 1
source $model_sdc

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

write_timing_model -corner $corner -library_name dcc_$name -cell_name dcc $::env(VIEWS_DIR)/dcc_$name.lib

# ----------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------

# The SRAM views are typical at every corner, so an arc that rests on a
# path through an SRAM is an estimate. Ports that reach an SRAM or are
# reached from one are counted, and the SRAM paths' worst setup slack is
# set against the block's.
set block [ord::get_db_block]
set macro_clocks {}
set macro_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property $pin is_clock]} {
                lappend macro_clocks $pin
            } else {
                lappend macro_inputs $pin
            }
        }
    }
}

proc on_macro {pins} {
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

set sram_ports 0
foreach port [get_ports -filter "direction == input"] {
    if {![llength [get_clocks -quiet [get_full_name $port]]]
        && [on_macro [get_fanout -from $port -endpoints_only]]} {
        incr sram_ports
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {[on_macro [get_fanin -to $port -startpoints_only]]} {
        incr sram_ports
    }
}
set sram_slack 1e9
foreach path [concat [find_timing_paths -from $macro_clocks -path_delay max -group_path_count 1] \
                     [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 1]] {
    set sram_slack [expr {min($sram_slack, [get_property $path slack])}]
}
puts [format "Views: %s, %d ports with a path through an SRAM; SRAM paths' worst setup slack %.1f ps, the block's %.1f ps" \
    $corner $sram_ports $sram_slack [sta::worst_slack -max]]

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Late arrival with the constraints' derates, as the offsets are judged,
# and early and late without them, as the model's clock tree arcs count
set sinks {}
foreach clock {clk_core hclk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
        lappend sinks [list $clock $pin $kind [get_property $pin arrival_max_rise]]
    }
}

# A cell without a timing view stops the clock, and the model would be
# written without its clock arcs
foreach clock {clk_core hclk} {
    if {![llength [lsearch -all -index 0 $sinks $clock]]} {
        error "Views: no register of $clock has a clock arrival at $corner"
    }
}

unset_timing_derate

set output [open $work/arrivals_$name.tsv w]
puts $output "# corner $corner, parasitics [file tail $::env(VIEWS_SPEF)], database [file tail $::env(VIEWS_ODB)]"
puts $output "clock\tpin\tkind\tlate_derated_ps\tearly_ps\tlate_ps"
foreach sink $sinks {
    lassign $sink clock pin kind late
    puts $output [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $clock [get_full_name $pin] $kind $late \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $output

puts [format "Views: %s model and %d clock arrivals in %.1f s" $corner [llength $sinks] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
