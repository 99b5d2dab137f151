# Routed DRC repair

# The touch-up (eco_touchup.tcl) routes again only the nets beside its own changes, so a violation that the routed
# repair's full route left (two M4 shorts at a register file's east pin edge in run partition-24) stays as it was.
# Here the nets named in the touch-up's detailed-route report lose their wires, with every signal net whose route guide
# or standard-cell pin lies within DRC_REACH um of a violation, and all are routed again over the other nets' wires:
# the named nets on guides widened to the box of their pins (below), the others on the guides that the database holds. The neighbours go too because in run partition-24 both shorts lay where a
# net's guide shares the M5 column at the register file's edge with other nets: routed alone, the two nets came back
# with 4 M4 shorts. Clock nets keep their wires, so the tree stays as routed. No cell is added or moved; the
# filler cells come out for the route, as in the touch-up, and go back after it.

read_db $::env(DRC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(DRC_REACH) * $dbu)}]

# Read the violations: each has a type line, a sources line and a box line. A line of another form stops the stage.
proc read_violations {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations {}
  set current {}
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set current [dict create type $type sources {} box {}]
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      dict set current sources $sources
    } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      dict set current box [list $x0 $y0 $x1 $y1]
      dict set current layer $layer
      lappend violations $current
      set current {}
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 970 "drc: unparsed line in $path: $line"
    }
  }
  return $violations
}

set violations [read_violations $::env(DRC_REPORT_IN)]
puts "drc: [llength $violations] violations in $::env(DRC_REPORT_IN)"

set rip {}
set named {}
set cells 0
set areas {}
foreach violation $violations {
  # nets named as sources
  foreach source [split [dict get $violation sources] " "] {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 971 "drc: no net $name" }
    if {[$net isSpecial]} {
      puts "drc: $name is a supply net, not routed again here"
      continue
    }
    dict set rip [$net getName] $net
    if {[lsearch -exact $named [$net getName]] < 0} { lappend named [$net getName] }
  }
  # signal nets of the standard cells near the violation
  lassign [dict get $violation box] x0 y0 x1 y1
  set x0 [expr {int($x0 * $dbu) - $reach}]
  set y0 [expr {int($y0 * $dbu) - $reach}]
  set x1 [expr {int($x1 * $dbu) + $reach}]
  set y1 [expr {int($y1 * $dbu) + $reach}]
  lappend areas [list $x0 $y0 $x1 $y1]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set rip [$net getName] $net
    }
  }
}

# signal nets whose route guide reaches a violation's area
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $rip [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1; break }
    }
    if {$near} {
      dict set rip [$net getName] $net
      incr guided
      break
    }
  }
}
puts "drc: $guided more nets with a guide within $::env(DRC_REACH) um of a violation"

set ripped 0
dict for {name net} $rip {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "drc: $cells cells within $::env(DRC_REACH) um of a violation, wires of $ripped of [dict size $rip] nets taken out"

# Widen the guides of the nets in violation to the box of their pins, DRC_GUIDE_MARGIN um larger, on every signal
# routing layer. In run partition-24 both nets ran down the M5 column at a register file's edge, whose tracks over the
# file cannot drop to M4 and whose tracks beside it are full, and their guides kept them there: rerouted within them,
# the shorts came back after 64 passes.
set tech [ord::get_db_tech]
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside && [$layer getType] eq "ROUTING"} { lappend layers $layer }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
set margin [expr {int($::env(DRC_GUIDE_MARGIN) * $dbu)}]
set die [$block getDieArea]
foreach name $named {
  set net [dict get $rip $name]
  set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]
  foreach layer $layers { odb::dbGuide_create $net $layer $layer $rect 0 }
  puts "drc: guides of $name widened to ([expr {[$rect xMin] / double($dbu)}], [expr {[$rect yMin] / double($dbu)}])\
    - ([expr {[$rect xMax] / double($dbu)}], [expr {[$rect yMax] / double($dbu)}]) on [llength $layers] layers"
}

# filler masters, to fill again after the route
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] \
        || [string match FILLER* [$master getName]]} {
    if {[lsearch -exact $fill_masters [$master getName]] < 0} { lappend fill_masters [$master getName] }
  }
}

if {[dict size $rip] > 0} {
  remove_fillers
  detailed_route -output_drc $::env(DRC_REPORT_OUT) -save_guide_updates -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement
} else {
  close [open $::env(DRC_REPORT_OUT) w]
}

set left [llength [read_violations $::env(DRC_REPORT_OUT)]]
puts "drc: $left violations left"
write_db $::env(DRC_OUT)
