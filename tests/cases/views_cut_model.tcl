# ----------------------------------------------------------------------
# views_cut_model.tcl
# Fault case: FF timing model cut off mid-file
# ----------------------------------------------------------------------

set source [open $view(model_ff) rb]
set text [read $source]
close $source

set view(model_ff) [file join $::env(CHECK_WORK) dcc_ff_cut.lib]
set copy [open $view(model_ff) wb]
puts -nonewline $copy [string range $text 0 [expr {[string length $text] / 2}]]
close $copy
