# Top dead cell check

read_db $::env(DEAD_CHECK_ODB)
source [file join [file dirname [info script]] dead_cells.tcl]
set block [ord::get_db_block]

# Hang a buffer with an open output net on the scan enable in the broken case.
if {[info exists ::env(DEAD_CHECK_BREAK)]} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] dead_check_buffer]
  [$buffer findITerm A] connect [[$block findBTerm scan_en] getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block dead_check_net]
  puts "dead check: dead_check_buffer added on scan_en"
}

check_dead_cells "dead check"
