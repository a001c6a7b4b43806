# func mode without the driving cells, for the hand-off timing views
# The lines are taken from func.sdc as they stand, less set_driving_cell, whose delay the model would
# otherwise count into every arc.
set func [open [file join [file dirname [info script]] func.sdc]]
set lines [split [read $func] \n]
close $func
eval [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
