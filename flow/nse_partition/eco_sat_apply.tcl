# Saturating revision patch

set db [ord::get_db]

# The base database keeps the synthesized module hierarchy, and a cell whose name runs through a module instance that
# the base lacks (u_clear_crossing and its synchronizers) is found by no timing session: the parasitics of its pins are
# not read (STA-1648, STA-1650), so the flow's slew and timing passes miss them. Create the missing module instances,
# each with an empty module of its own, along the cell's path.
set ::eco_sat_modinsts 0
proc eco_sat_hierarchy {block name} {
  set slash [string last / $name]
  if {$slash < 0} return
  set parent [$block getTopModule]
  set path ""
  foreach part [split [string range $name 0 [expr {$slash - 1}]] /] {
    set path [expr {$path eq "" ? $part : "$path/$part"}]
    set modinst [$block findModInst $path]
    if {$modinst eq "NULL"} {
      set module_name "eco_sat\$[string map {/ .} $path]"
      set module [$block findModule $module_name]
      if {$module eq "NULL"} { set module [odb::dbModule_create $block $module_name] }
      set modinst [odb::dbModInst_create $parent $module $part]
      if {$modinst eq "NULL"} { utl::error FLW 974 "eco-sat: cannot create the module instance $path" }
      incr ::eco_sat_modinsts
    }
    set parent [$modinst getMaster]
  }
}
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
      eco_sat_hierarchy $block $name
    }
    connect {
      lassign [lrange $fields 1 end] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} { utl::error FLW 972 "eco-sat: no $name or $net_name" }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set ::eco_touched $net_name 1
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} { utl::error FLW 973 "eco-sat: no [lindex $fields 1] to remove" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched [$net getName] 1 }
      }
      odb::dbInst_destroy $inst
    }
  }
}
close $patch
global_connect

# drop the nets that lost every pin
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}
puts "eco-sat: patch applied, [dict size $::eco_touched] nets touched, $::eco_sat_modinsts module instances created"
