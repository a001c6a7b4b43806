# func mode without the driving cell, for the hand-off timing views
set ::tile_timing_view 1
source [file join [file dirname [info script]] func.sdc]
