# Top floorplan finish

# place the pins, then swap in the scan flops
set here [file dirname [info script]]
source [file join $here pins.tcl]
source [file join $here scan_swap.tcl]
