# Routed top: earlier clock for the tap registers whose input hold fails
#
# The tree stage delays each leaf of the top's tree with a chain of BUFx2 cells, up to a target taken from placement
# estimates, and clocks the tap leaves 15 ps ahead of it (cts_finish.tcl). On the routed and extracted top the latest tap
# leaves came out up to 30 ps after the mean arrival at SS (run top-14), and their inputs, whose hold budget counts from
# the mean arrival with 0 ps in shift mode, missed hold by up to 41 ps. This stage takes the last buffer of such a leaf's
# chain out, one a leaf and round, until each tap leaf's registers meet the hold goal at SS, TT and FF or its chain is
# gone, and then hangs the leaf one tree level up. A change is undone if it lets any other endpoint fall under the goal
# and under where it stood. Only the nets whose pins change (the short chain nets beside each leaf driver, and a lifted
# leaf's new feed) are routed again, over the other wires.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corners {slow SS typical TT fast FF}

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach flavor {LVT SLVT RVT} {
    foreach path [lsort [glob $library/asap7sc7p5t_*_${flavor}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $path]} { read_liberty -corner $corner $path }
    }
  }
  read_liberty -corner $corner $::env(ECO_PARTITION_VIEWS)/nse_partition_$tag.lib
}

read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# The flow constraints repair every input to its shift-mode hold budget of 0 ps, the smaller of the two modes'.
set ::clock_tree_built 1
dict for {corner tag} $corners { read_spef -corner $corner $::env(ECO_SPEF) }
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set goal $::env(ECO_CLOCK_HOLD_GOAL)
proc worst {kind} { return [expr {[sta::worst_slack_cmd $kind] * 1e12}] }

proc clock_report {label} {
  foreach corner {slow typical fast} {
    set line "eco clock: $label, $corner"
    foreach {delay name} {max setup min hold} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      append line [format ", %s %.1f ps (%d endpoints under 0)" $name $worst $failing]
    }
    puts $line
  }
}
clock_report "routed"

# The tap leaves: leaf nets of the clk tree whose sinks are at least half tap registers, each with its chain of delay
# buffers from the leaf driver's input upwards.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set inst [$iterm getInst]
    if {[string match u_tap_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend taps [$inst getName] }
  }
  if {!$sinks || [llength $taps] < 0.5 * $sinks} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [$driver getName]]} continue
  set chain {}
  set inst $driver
  while {1} {
    set input [[$inst findITerm A] getNet]
    set upstream [driver_of $input]
    if {$upstream eq "NULL" || ![string match *_leaf_delay_* [$upstream getName]]} break
    lappend chain [$upstream getName]
    set inst $upstream
  }
  dict set leaves [$net getName] [list [$driver getName] $chain $taps]
}
puts "eco clock: [dict size $leaves] tap leaves"

# worst hold slack in ps at the D pins of a leaf's tap registers
proc leaf_hold {taps} {
  set slack 1e9
  foreach name $taps {
    set value [get_property [get_pins $name/D] slack_min]
    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
  }
  return $slack
}

# endpoints under the goal other than tap D pins, with their slack
proc other_short {} {
  global goal
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $goal] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {[string match u_tap_*/D $pin]} continue
    dict set found $pin [list [get_property $path_end slack] [get_property $path_end endpoint]]
  }
  return $found
}

# Take the last delay buffer of a leaf's chain out of the clock path, or put it back.
proc bypass {leaf} {
  upvar #0 leaves leaves
  lassign [dict get $leaves $leaf] driver chain taps
  set last [lindex $chain 0]
  set upstream [get_nets -of_objects [get_pins $last/A]]
  set output [get_nets -of_objects [get_pins $driver/A]]
  disconnect_pin $output $driver/A
  connect_pin $upstream $driver/A
  dict set leaves $leaf [list $driver [lrange $chain 1 end] $taps]
  return [list $leaf $last $upstream $output]
}
# A leaf whose chain is gone and whose registers still miss the goal hangs one tree level up: its driver's input moves
# from the net of the tree buffer that feeds it to that buffer's own input net. The tree buffer keeps its other loads.
proc lift {leaf} {
  upvar #0 leaves leaves
  upvar #0 lifted lifted
  lassign [dict get $leaves $leaf] driver chain taps
  set output [get_nets -of_objects [get_pins $driver/A]]
  set feeder [get_cells -of_objects [get_pins -of_objects $output -filter "direction == output"]]
  if {[llength $feeder] != 1 || ![string match BUF* [get_property $feeder ref_name]]} { return "" }
  set upstream [get_nets -of_objects [get_pins [get_full_name $feeder]/A]]
  disconnect_pin $output $driver/A
  connect_pin $upstream $driver/A
  dict set lifted $leaf [get_full_name $feeder]
  return [list $leaf "" $upstream $output]
}
proc restore {undo} {
  upvar #0 leaves leaves
  upvar #0 lifted lifted
  lassign $undo leaf last upstream output
  lassign [dict get $leaves $leaf] driver chain taps
  disconnect_pin $upstream $driver/A
  connect_pin $output $driver/A
  if {$last eq ""} {
    # an undone lift stays tried, so it is not made again
    dict set lifted $leaf ""
  } else {
    dict set leaves $leaf [list $driver [linsert $chain 0 $last] $taps]
  }
}
set lifted {}

# Take out filler so that the router sees free rows, note the pins of every net as routed, and let global route note
# the nets whose pins change.
set fill_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $name] && [lsearch -exact $fill_masters $name] < 0} { lappend fill_masters $name }
}
remove_fillers
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_note
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# mean clock arrival in ps at SS of each tap leaf's registers, and of all the top's registers
proc leaf_times {} {
  upvar #0 leaves leaves
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict lappend times [[[sta::sta_to_db_pin $pin] getNet] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  set result [dict create "" [expr {[dict get $means slow] * 1e12}]]
  dict for {leaf entry} $leaves {
    if {[dict exists $times $leaf]} {
      set values [dict get $times $leaf]
      dict set result $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $result
}

# A tap register is a port register, which must lie within 45 ps of the mean arrival at every corner. Leave a leaf that is
# already ECO_CLOCK_EARLIEST ps ahead of the mean where it is, because bringing tap leaves up to 62 ps ahead of the mean for
# their input hold broke the port skew limit (run top-15).
set earliest $::env(ECO_CLOCK_EARLIEST)
set before_other [other_short]
set bypassed {}
for {set round 1} {$round <= 6} {incr round} {
  set undos {}
  set times [leaf_times]
  set mean [dict get $times ""]
  dict for {leaf entry} $leaves {
    lassign $entry driver chain taps
    if {![llength $chain] && [dict exists $lifted $leaf]} continue
    set slack [leaf_hold $taps]
    if {$slack >= $goal} continue
    if {[dict exists $times $leaf] && [dict get $times $leaf] < $mean - $earliest} {
      puts [format "eco clock: %s at %.1f ps against a mean of %.1f ps stays, with hold at %.1f ps" $leaf [dict get $times $leaf] $mean $slack]
      continue
    }
    if {[llength $chain]} {
      lappend undos [bypass $leaf]
    } else {
      set undo [lift $leaf]
      if {$undo ne ""} { lappend undos $undo }
    }
  }
  puts [format "eco clock: round %d, %d leaves under %.1f ps take one buffer out, worst hold %.2f ps" \
    $round [llength $undos] $goal [worst min]]
  if {![llength $undos]} break

  # Undo a bypass whose leaf launches an endpoint that falls under the goal and under where it stood.
  set undone 0
  dict for {pin entry} [other_short] {
    lassign $entry slack endpoint
    if {[dict exists $before_other $pin] && $slack >= [lindex [dict get $before_other $pin] 0]} continue
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    set start [get_full_name [get_property $path_end startpoint]]
    foreach undo $undos {
      set leaf [lindex $undo 0]
      set taps [lindex [dict get $leaves $leaf] 2]
      if {[lsearch -exact $taps [file dirname $start]] < 0 && [lsearch -exact $taps [regsub {/[^/]+$} $start {}]] < 0} continue
      restore $undo
      set undos [lsearch -all -inline -not -exact $undos $undo]
      incr undone
      puts "eco clock: $leaf keeps its buffer, $pin would fall to [format %.1f $slack] ps"
      break
    }
  }
  foreach undo $undos {
    if {[lindex $undo 1] ne ""} { lappend bypassed [lindex $undo 1] [lindex $undo 3] }
  }
  puts [format "eco clock: round %d, %d bypasses kept, %d undone, worst hold %.2f ps, worst setup %.2f ps" \
    $round [llength $undos] $undone [worst min] [worst max]]
}

# Remove the bypassed buffers and their output nets, which now drive nothing.
set removed 0
foreach {name net} $bypassed {
  delete_instance [get_cells $name]
  delete_net $net
  incr removed
}
puts "eco clock: $removed delay buffers removed"
set left 0
dict for {leaf entry} $leaves {
  lassign $entry driver chain taps
  set slack [leaf_hold $taps]
  if {$slack < $goal} {
    incr left
    puts [format "eco clock: %s still at %.1f ps with %d buffers left in its chain" $leaf $slack [llength $chain]]
  }
}
dict for {leaf feeder} $lifted {
  if {$feeder ne ""} { puts "eco clock: $leaf hangs above $feeder" }
}
puts "eco clock: $left tap leaves left under the goal"
clock_report "bypassed, chain nets without wires"

# Route the changed nets again: the nets whose pins changed lose their wires, everything else keeps its own.
eco_route_changed "eco clock"

filler_placement $fill_masters
global_connect
check_placement
source [file join [file dirname [info script]] dead_cells.tcl]
check_dead_cells "eco clock"
write_db $::env(ECO_OUT)
puts "eco clock: wrote $::env(ECO_OUT)"
