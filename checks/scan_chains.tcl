# Scan chain walk and netlist

set odb_path $::env(SCAN_ODB)
set netlist_path $::env(SCAN_NETLIST)
set chains_path $::env(SCAN_CHAINS)

# read the database
if {![file readable $odb_path]} {
  puts "scan chains: cannot read $odb_path"
  exit 1
}
puts "scan chains: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]

# Read the partition's own chains, which a top chain passes through as one long segment.
set partition_chains {}
set partition_flops 0
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index flops latches inverted
      dict set partition_chains $index [list $flops $inverted]
    } elseif {[lindex $line 0] eq "scan_flops"} {
      set partition_flops [lindex $line 1]
    }
  }
  close $file
  puts "scan chains: partition has [dict size $partition_chains] chains and $partition_flops scan flops"
}

# classify a load pin on the scan path
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$name eq "nse_partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} { return [list partition $index] }
  if {[string match SDFH* $name] && $pin eq "SI"} { return flop }
  if {[regexp {^(DLL|DHL)} $name] && $pin eq "D"} { return latch }
  if {[regexp {^(BUF|HB)} $name] && $pin eq "A"} { return buffer }
  if {[string match INV* $name] && $pin eq "A"} { return inverter }
  return ""
}

# Find every scan-path load that a net reaches through buffers and inverters, with the inversion on the way.
proc scan_loads {net parity depth} {
  set found {}
  if {$depth > 64} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [pin_kind $iterm]
    switch -- [lindex $kind 0] {
      buffer - inverter {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set flip [expr {[lindex $kind 0] eq "inverter"}]
        lappend found {*}[scan_loads [$output getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
      }
      flop - latch - partition {
        lappend found [list $kind $iterm $parity]
      }
    }
  }
  return $found
}

# list the scan ports in index order
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports [list $index $bterm] }
}
set ports [lsort -integer -index 0 $ports]
if {![llength $ports]} {
  puts "scan chains: no scan_in ports"
  exit 1
}

set scan_flops 0
set partitions 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {$name eq "nse_partition"} { incr partitions }
}
set scan_flops [expr {$scan_flops + $partitions * $partition_flops}]

# walk each chain from scan_in to its scan_out
set output [open $chains_path w]
set visited [dict create]
set covered 0
set broken 0
foreach entry $ports {
  lassign $entry index bterm
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set inverted 0
  set last "scan_in\[$index\]"
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "open after $last"
      break
    }
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind pin parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      set end [$pin getName]
      break
    }
    set inst [$pin getInst]
    if {[dict exists $visited [$inst getName]:[[$pin getMTerm] getName]]} {
      set end "loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName]:[[$pin getMTerm] getName] 1
    set last [$inst getName]
    switch -- [lindex $kind 0] {
      flop {
        if {$index == 0 && $flops == 700} { set ::middle_flop $inst }
        incr flops
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      partition {
        set segment [lindex $kind 1]
        if {![dict exists $partition_chains $segment]} {
          set end "no partition chain $segment in [$inst getName]"
          break
        }
        lassign [dict get $partition_chains $segment] segment_flops segment_inverted
        incr flops $segment_flops
        set inverted [expr {$inverted ^ $segment_inverted}]
        set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
      }
    }
  }
  incr covered $flops
  if {$end ne "scan_out\[$index\]"} {
    incr broken
    puts "scan chains: chain $index is broken: $end"
  }
  puts $output "chain $index $flops $latches $inverted scan_in\[$index\] $end"
  puts "scan chains: chain $index, $flops flops, $latches latches, [expr {$inverted ? {inverted} : {not inverted}}], ends at $end"
}
puts $output "scan_flops $scan_flops"
puts $output "covered $covered"

# Find nets that carry a port's name but not its pin, because the netlist writer merges them with the port.
set collisions {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} { lappend collisions [$net getName] }
}
puts $output "collisions [llength $collisions] [join [lrange $collisions 0 3] { }]"
if {[llength $collisions]} {
  puts "scan chains: [llength $collisions] nets carry a port name without its pin: [join [lrange $collisions 0 3] {, }]"
}
close $output
puts "scan chains: $covered of $scan_flops scan flops on [llength $ports] chains, $broken broken"

# Cut one link for the negative case: the SI of flop 700 of chain 0 takes that flop's own QN instead of the QN before it.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK)} {
  if {![info exists ::middle_flop]} {
    puts "scan chains: chain 0 is too short to cut"
    exit 1
  }
  set scan_input [$::middle_flop findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$::middle_flop findITerm QN] getNet]
  puts "scan chains: cut the link into [$::middle_flop getName] in the netlist only"
}

# Rename cells that share a name with a net, because Verilog keeps both in one name space and the simulator refuses them.
set clashes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  lappend clashes $name
  set suffix 0
  while {[$block findInst "${name}_cell$suffix"] ne "NULL"} { incr suffix }
  $inst rename "${name}_cell$suffix"
}
set output [open $chains_path a]
puts $output "clashes [llength $clashes] [join [lrange $clashes 0 3] { }]"
close $output
if {[llength $clashes]} {
  puts "scan chains: [llength $clashes] cells share a name with a net, renamed for the simulation: [join [lrange $clashes 0 3] {, }]"
}

# write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist_path
puts "scan chains: wrote $netlist_path"
