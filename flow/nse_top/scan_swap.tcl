# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 971 "scan swap: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # pick the scan twin of the same drive
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[string match DFF* $master_name] || [string match *DHL* $master_name] || [string match *DLL* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  # note the nets on D, CLK and QN
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  # replace the flop under its own name
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst

  # SI loops back to the flop's own QN until the stitch breaks the loop open and chains it.
  [$scan findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan findITerm SI] connect [dict get $nets QN]
  } else {
    set loop [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan findITerm QN] connect $loop
    [$scan findITerm SI] connect $loop
  }
  incr swapped
}

puts "scan swap: $swapped top flops now SDFH"
if {[llength $kept]} {
  utl::error FLW 972 "scan swap: [llength $kept] flops have no scan twin: [join [lrange $kept 0 9] {, }]"
}
