# tct timing views: the functional mode without driving cells (ps, fF)

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' too, which would add about 25 ps to each
# clock-to-output arc of the views. So the functional constraints are read here
# with their set_driving_cell commands taken out, and the rest left as it is.
set functional [open [file join [file dirname [info script]] tct_func.sdc]]
set text [read $functional]
close $functional
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$dropped == 0} {
    error "tct_func.sdc has no set_driving_cell line to leave out"
}
eval $text
