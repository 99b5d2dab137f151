# Routed top: route the nets that a routed repair step changed, over the wires of all others
#
# Shared by the routed repair steps (eco_clock.tcl, eco_hold.tcl). Each step notes the pins of every net before it
# changes anything (eco_route_note), then calls eco_route_changed, which takes out the wires of each net whose pins
# changed or whose cells moved, ends the incremental global route and runs the detailed router. The caller has
# started the incremental global route (global_route -start_incremental) after eco_route_note.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set location [$inst getLocation]
    lappend pins [string cat [$inst getName] / [[$iterm getMTerm] getName] @ [lindex $location 0] , [lindex $location 1] \
      : [[$inst getMaster] getName] : [$inst getOrient]]
  }
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# Note each signal net's pins, with the place, master and orientation of each pin's cell.
proc eco_route_note {} {
  set ::eco_routed_pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} { dict set ::eco_routed_pins [$net getName] [eco_net_pins $net] }
  }
}

# The router can stop at a pin without an access point (DRT-1231) on a net that kept its wires, as it did in run top-16.
# Take out the wires of that pin's net, which the router's message names only in the log, and route again; if the same
# pin stops it twice, take out the wires of every net on its cell.
proc eco_route_retry {label route_args} {
  set stopped {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} return
    flush stdout
    set pin ""
    set log [open $::env(ECO_LOG)]
    foreach line [split [read $log] "\n"] { regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin }
    close $log
    if {$pin eq "" || $attempt == 4} { error "$label: detailed route failed: $message" }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "$label: no cell $name for the pin $pin without access" }
    set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterms [expr {$pin in $stopped ? [$inst getITerms] : [list [$inst findITerm $terminal]]}]
    lappend stopped $pin
    set nets {}
    foreach iterm $iterms {
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend nets [$net getName]
    }
    puts "$label: route attempt $attempt stopped at $pin without access; wires of [join $nets {, }] taken out"
  }
}

# Take out the wires of the changed nets, end the incremental global route and route them. The router sweeps the whole
# design even for a few nets, which took most of an hour in run top-15, so it runs only when a net changed. Returns the
# number of changed nets.
proc eco_route_changed {label} {
  global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)
  set rip {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_routed_pins $name] || [dict get $::eco_routed_pins $name] ne [eco_net_pins $net]} {
      lappend rip $net
    }
  }
  set ripped 0
  foreach net $rip {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "$label: wires of $ripped of [llength $rip] changed nets taken out"
  if {[llength $rip]} {
    set route_args [list -output_drc $::env(ECO_DRC) -save_guide_updates -verbose 1]
    eco_route_retry $label $route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas
      eco_route_retry $label $route_args
    }
  } else {
    puts "$label: no net changed, so nothing is routed again"
    close [open $::env(ECO_DRC) w]
  }
  return [llength $rip]
}
