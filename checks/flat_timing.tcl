# Flat timing at one corner and mode

source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set level $::env(FLAT_LEVEL)
set suffix ${mode}_[string tolower $corner]
set paths_report $::env(CHECKS_OUT)/${level}_$suffix.paths

foreach path [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)] {
  if {![file readable $path]} {
    progress "cannot read $path"
    exit 1
  }
}

# libraries and netlists
progress "$level, $mode mode at $corner"
read_corner $corner
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {$level eq "top"} {
  foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)] {
    if {![file readable $path]} {
      progress "cannot read $path"
      exit 1
    }
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design nse_top
} else {
  link_design nse_partition
}

# Give every partition copy the partition's own SPEF under its instance path.
set instances {}
if {$level eq "top"} {
  foreach cell [get_cells -filter "ref_name == nse_partition"] { lappend instances [get_full_name $cell] }
  set instances [lsort $instances]
  if {[llength $instances] != 8} {
    progress "found [llength $instances] partition instances, 8 planned"
  }
  read_spef $::env(FLAT_TOP_SPEF)
  set copies_read 0
  foreach instance $instances {
    if {[info exists ::env(FLAT_SKIP_INSTANCE)] && $instance eq $::env(FLAT_SKIP_INSTANCE)} continue
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    incr copies_read
  }
} else {
  read_spef $::env(FLAT_PARTITION_SPEF)
}

# Read the constraints with the tree built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/nse_$level.$mode.sdc
set_propagated_clock [all_clocks]

# Count drivers whose nets carry no parasitics, by partition copy, because a missing SPEF or instance path would otherwise time on ideal wires.
# A driver on no net (the tree's dummy loads) has nothing to annotate.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  item MISS flat_${level}_parasitics_$suffix "report_parasitic_annotation not understood: [string range $annotation 0 200]"
} else {
  set unannotated 0
  set floating 0
  set by_copy {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net eq "" || $net eq "NULL")} {
      incr floating
      continue
    }
    incr unannotated
    if {[regexp {^(u_part_[xy]\d)/} $name -> copy]} { dict incr by_copy $copy }
  }
  set where [join [lmap {copy count} $by_copy { format "%s %d" $copy $count }] ", "]
  set copies [expr {$level eq "top" ? ", partition SPEF read for $copies_read of [llength $instances] copies" : ""}]
  item [expr {$unannotated == 0 && $partial == 0 && ($level ne "top" || ([llength $instances] == 8 && $copies_read == 8)) ? "PASS" : "MISS"}] \
    flat_${level}_parasitics_$suffix \
    "$unannotated drivers without parasitics[expr {[string length $where] ? " ($where)" : ""}], $partial partly annotated, $floating on no net$copies"
}

# worst setup and hold over the whole design
progress "timing"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [expr {1e12 * $setup}]
set hold_ps [expr {1e12 * $hold}]
figure ${level}_setup_$suffix $setup_ps
figure ${level}_hold_$suffix $hold_ps

set file [open $paths_report w]
puts $file [capture {report_checks -path_delay max -format end -group_path_count 10}]
puts $file [capture {report_checks -path_delay min -format end -group_path_count 10}]
puts $file [capture {report_checks -path_delay max -fields {slew cap} -digits 1}]
puts $file [capture {report_checks -path_delay min -fields {slew cap} -digits 1}]
close $file

# Insertion delay of the partition's own tree, from its clk port to the clk registers other than the register files.
if {$level eq "partition"} {
  progress [format "partition alone: setup %.1f ps, hold %.1f ps" $setup_ps $hold_ps]
  if {$mode eq "func"} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name != fakeregfile_64x64"] -filter "is_register_clock == 1"] {
      if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    set file [open $::env(CHECKS_OUT)/insertion_[string tolower $corner].txt w]
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      puts $file [format "insertion %.2f %.2f %.2f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
    }
    close $file
  }
  exit 0
}

item [expr {$setup >= 0 ? "PASS" : "MISS"}] flat_setup_$suffix [format "worst setup slack %.1f ps over the flat design" $setup_ps]
item [expr {$hold >= 0 ? "PASS" : "MISS"}] flat_hold_$suffix [format "worst hold slack %.1f ps over the flat design" $hold_ps]

# name one path for a report line
proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%.1f ps from %s to %s" [get_property $path_end slack] $start $end]
}

# worst paths across a partition boundary, each way
set boundary [get_pins -of_objects [get_cells $instances]]
foreach {delay kind} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    item MISS flat_boundary_${kind}_$suffix "no timed path crosses a partition boundary"
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  figure top_boundary_${kind}_$suffix $worst
  set file [open $paths_report a]
  foreach path_end $ends {
    puts $file "boundary $kind: [describe $path_end]"
  }
  close $file
  item [expr {$worst >= 0 ? "PASS" : "MISS"}] flat_boundary_${kind}_$suffix "worst [describe [lindex $ends 0]]"
}

# Hold inside each partition, flat, against the partition's own figure. The closing notes expect flat to read 4 to 6 ps worse.
# Take the worst hold endpoints in each copy and keep the first path that also starts in it.
set inside ""
set inside_name ""
foreach instance $instances {
  set ends [find_timing_paths -path_delay min -to [get_cells $instance/*] -group_path_count 500 -endpoint_path_count 1]
  foreach path_end $ends {
    if {![string match $instance/* [get_full_name [get_property $path_end startpoint]]]} continue
    set slack [expr {1e-12 * [get_property $path_end slack]}]
    if {$inside eq "" || $slack < $inside} {
      set inside $slack
      set inside_name $instance
    }
    break
  }
}
set alone [expr {[info exists ::env(FLAT_PARTITION_HOLD)] ? $::env(FLAT_PARTITION_HOLD) : ""}]
if {$inside eq ""} {
  item MISS flat_partition_hold_$suffix "no hold path inside a partition"
} else {
  set inside_ps [expr {1e12 * $inside}]
  set compared [expr {$alone eq "" ? "no figure of the partition alone" : [format "%.1f ps alone, %.1f ps worse flat" $alone [expr {$alone - $inside_ps}]]}]
  item [expr {$inside >= 0 && $alone ne "" ? "PASS" : "MISS"}] flat_partition_hold_$suffix \
    [format "worst hold inside a partition %.1f ps (%s), %s" $inside_ps $inside_name $compared]
}

# Clock arrival at the registers on either side of each partition port, for the targets.
if {$mode ne "func"} { exit 0 }
progress "clock arrivals at the partition ports"
set file [open $::env(CHECKS_OUT)/clock_[string tolower $corner].txt w]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|ring_clk|scan_en|scan_in.*|scan_out.*)$} $name]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set outside [get_fanin -to $pin -startpoints_only -flat]
      set inside_pins [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set outside [get_fanout -from $pin -endpoints_only -flat]
      set inside_pins [get_fanin -to $pin -startpoints_only -flat]
    }
    set arrivals {}
    set domain ""
    foreach side {outside inside_pins} {
      set values {}
      foreach register [set $side] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $register] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        lappend values $arrival
        if {$side eq "inside_pins" && $domain eq ""} {
          set domain [join [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }] ,]
        }
      }
      lappend arrivals $values
    }
    lassign $arrivals outside_values inside_values
    if {[llength $outside_values] && [llength $inside_values]} {
      puts $file [format "port %s %s %s %s" $name $domain [join $outside_values ,] [join $inside_values ,]]
    } else {
      puts $file "unregistered $name"
    }
  }
}
close $file
progress "wrote $::env(CHECKS_OUT)/clock_[string tolower $corner].txt"
