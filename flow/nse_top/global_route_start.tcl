# Top global route start

# Global routing takes about half of the tracks of the layer above a macro's obstruction, and the partition's abstract
# obstructs all of M5, on which the partition routes: it saw a third of the M6 tracks over the partitions, and took the
# soft-bit bus round them, along the strip and down to M2 and M3, where the detailed router sees free M6 tracks (run
# top-16). For global routing alone, the partitions take a copy of the abstract without its M5 obstruction, whose M5
# supply pins and lower obstructions still close M5 over them. The finish hook puts the abstract back before the database
# is written, so the detailed router and sign-off see the partition as it is.
set top_grt_master_name nse_partition_global_route
if {[[ord::get_db] findMaster $top_grt_master_name] eq "NULL"} {
  set handle [open $::env(TOP_PARTITION_LEF)]
  set text [read $handle]
  close $handle
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    utl::error FLW 981 "global route start: no OBS section in $::env(TOP_PARTITION_LEF)"
  }
  set tail [string range $text $obs end]
  set cut [regsub {\n\s*LAYER M5 ;(\n\s*RECT[^;]*;)+} $tail "" tail]
  if {$cut != 1} {
    utl::error FLW 982 "global route start: found $cut M5 obstructions in $::env(TOP_PARTITION_LEF), not one"
  }
  set text [string range $text 0 [expr {$obs - 1}]]$tail
  set renamed [regsub -all -line {^(MACRO|END) nse_partition$} $text "\\1 $top_grt_master_name" text]
  if {$renamed != 2} {
    utl::error FLW 983 "global route start: renamed $renamed lines of $::env(TOP_PARTITION_LEF), not two"
  }
  set lef [file join $::env(RESULTS_DIR) $top_grt_master_name.lef]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  read_lef -library $lef

  # The timer checks that a swapped cell's timing matches, so the copy takes the partition's views under its own name.
  foreach {corner variable} {slow TOP_PARTITION_SLOW fast TOP_PARTITION_FAST} {
    if {![info exists ::env($variable)]} continue
    set handle [open $::env($variable)]
    set text [read $handle]
    close $handle
    set renamed [regsub {library \((\w+)\)} $text "library (\\1_global_route)" text]
    incr renamed [regsub -all {cell \("?nse_partition"?\)} $text "cell (\"$top_grt_master_name\")" text]
    if {$renamed != 2} {
      utl::error FLW 986 "global route start: renamed $renamed names in $::env($variable), not two"
    }
    set lib [file join $::env(RESULTS_DIR) ${top_grt_master_name}_$corner.lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    if {[catch {read_liberty -corner $corner $lib}]} { read_liberty $lib }
  }
}
set top_grt_master [[ord::get_db] findMaster $top_grt_master_name]
set ::top_grt_swapped {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "nse_partition"} continue
  # Keep M5 closed over the partition, where the partition routes, without the obstruction's cost to M6.
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -layer M5 -adjustment 1.0
  if {![$inst swapMaster $top_grt_master]} {
    utl::error FLW 984 "global route start: [$inst getName] takes no copy of the abstract"
  }
  lappend ::top_grt_swapped $inst
}
puts "global route start: [llength $::top_grt_swapped] partitions routed over with the abstract's M5 obstruction left out"

# Put the abstract back, from the finish hook.
proc top_grt_restore {} {
  set master [[ord::get_db] findMaster nse_partition]
  foreach inst $::top_grt_swapped {
    if {![$inst swapMaster $master]} {
      utl::error FLW 985 "global route finish: [$inst getName] does not take its abstract back"
    }
  }
  puts "global route finish: [llength $::top_grt_swapped] partitions have their abstract back"
  set ::top_grt_swapped {}
}
