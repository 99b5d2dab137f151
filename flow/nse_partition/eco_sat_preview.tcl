# Saturating revision patch on a copy of the base, unplaced and unrouted, for the endpoint check before routing
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::eco_touched {}
source [file join [file dirname [info script]] eco_sat_apply.tcl]
write_db $::env(ECO_OUT)
