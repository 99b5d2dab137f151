# Top clock tree preparation

# Drop the fences now that every cell is placed, so tree and hold buffers can sit beside the flops they serve. The legalizer leaves a legal cell where it is.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# centre of some pins, in dbu
proc pins_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The rows beside the pins lie under the partitions, so placement leaves many port buffers in the corners of the end bays,
# up to 170 um from the pin and from the cells they serve. Move each port buffer, and the repeaters behind it, next to those cells.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  set ends {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend ends $iterm
        }
      }
    }
  } else {
    set driver ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne ""} { lappend ends $driver }
  }
  if {![llength $buffers] || ![llength $ends]} continue

  # Leave the tree of a port with over 50 loads where placement spread it. Moved to the centre of its 6,126 loads, the
  # 177 buffers of scan_en stood in one 12 um square and drove nets up to 335 um long (run top-10).
  if {[llength $ends] > 50} continue
  lassign [pins_centre $ends] x y
  foreach inst $buffers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "cts prepare: $moved port buffers and repeaters moved next to the cells they serve"

# Placement repair leaves some repeaters in the end bays above and below the strip for the same reason, and the buses then
# detour over the partitions to reach them. Move every cell outside the strip rows to the centre of the pins it connects, twice,
# so that a chain of repeaters follows its ends. Nets of over 50 pins, such as scan_en, do not pull. The soft-bit stages and
# the repeaters between them stay, because they lie in the bays and the middle channel by design.
proc on_softbit {inst} {
  if {[string match u_softbit_* [$inst getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 50} continue
    foreach other [$net getITerms] {
      if {[string match u_softbit_* [[$other getInst] getName]]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[string match softbit_* [$bterm getName]]} { return 1 }
    }
  }
  return 0
}

set strip_south [[[$block findInst u_part_x0] getBBox] yMax]
set strip_north [[[$block findInst u_part_y0] getBBox] yMin]
for {set pass 0} {$pass < 2} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$y >= $strip_south && $y < $strip_north} continue
    if {[on_softbit $inst]} continue
    set ends {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 50} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend ends $other }
      }
    }
    if {![llength $ends]} continue
    lassign [pins_centre $ends] x y

    # Keep the cell in the strip rows, because the centre of its pins can lie over a partition, out of the legalizer's reach.
    set y [expr {min(max($y, $strip_south), $strip_north - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "cts prepare: pass $pass moved $moved cells from outside the strip"
}

# legalize the stitch cells and the moved buffers
detailed_placement
check_placement -verbose

# Take the partitions' clock pins off both clocks, because the tree builder would put them on a macro tree of their own. The finish hook drives them from a trunk and delays the top's tree by the partitions' insertion delay.
set ::top_partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nse_partition"} continue
  foreach pin {clk ring_clk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 985 "cts prepare: [$inst getName]/$pin is open"
    }
    $iterm disconnect
    dict lappend ::top_partition_clocks $pin $iterm
  }
}
dict for {pin iterms} $::top_partition_clocks {
  puts "cts prepare: [llength $iterms] partition $pin pins taken off the tree"
}

# Estimate clock wires on M5, which has less than half the resistance per um that the platform assumes.
set_wire_rc -clock -layer M5
