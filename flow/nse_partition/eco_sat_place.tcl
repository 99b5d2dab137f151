# Saturating revision placement on the routed partition

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# routing layers as the base flow
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -clock M4-M5 -signal M2-M5

# take out filler and decap, then hold every base cell where it stands
remove_fillers
set status {}
set places {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
puts "eco-sat: [dict size $status] base cells locked"

# apply the patch
set touched {}
set added {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign [lrange $fields 1 end] name master x y kind
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { utl::error FLW 971 "eco-sat: cannot create $name ($master)" }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign [lrange $fields 1 end] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} { utl::error FLW 972 "eco-sat: no $name or $net_name" }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} { utl::error FLW 973 "eco-sat: no [lindex $fields 1] to remove" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
      }
      odb::dbInst_destroy $inst
    }
  }
}
close $patch
global_connect

puts "eco-sat: [llength $added] cells added, [dict size $touched] nets touched"

# place only the new cells
detailed_placement
check_placement
foreach inst $added { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco-sat: $moved base cells moved"

# drop the nets that lost every pin
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "eco-sat: $dropped empty nets removed"

# write the placed database and the nets whose wiring must go
set out [open $::env(ECO_TOUCHED) w]
foreach name [dict keys $touched] { puts $out $name }
close $out
write_db $::env(ECO_PLACED)
