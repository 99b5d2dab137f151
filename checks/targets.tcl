# Targets of one level

source [file join [file dirname [info script]] common.tcl]

set level $::env(TARGETS_LEVEL)
set odb_path $::env(TARGETS_ODB)
set supply 0.7

# Each register file counts 2 mW, and the 2% drop a rail is shared as 0.6% in a partition and 1.4% in the top.
set macro_power 0.002
set ir_limit [dict get {partition 0.6 top 1.4} $level]

if {![file readable $odb_path]} {
  progress "cannot read $odb_path"
  exit 1
}

# read the typical corner and the database
progress "reading $odb_path"
read_corner TT
if {$level eq "top"} {
  set view $::env(TARGETS_PARTITION_LIB)
  if {[file readable $view]} {
    read_liberty $view
  } else {
    progress "no partition view $view, so the partitions have no arcs"
  }
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# cells and threshold voltage
lassign [vt_count $block] cells slvt area slvt_area
figure ${level}_cells $cells
figure ${level}_slvt $slvt
figure ${level}_area $area
figure ${level}_slvt_area $slvt_area
set share [expr {100.0 * $slvt / max($cells, 1)}]
at_most targets_slvt_$level $share 35.0 [format "%d of %d cells SLVT, %.1f%% by count (%.1f%% by area), plan at most 35%% of cells" \
  $slvt $cells $share [expr {100.0 * $slvt_area / max($area, 1e-9)}]]

if {$level eq "partition"} {
  # Starting utilization is synthesized cell area over core area less macro area.
  set synth_path $::env(TARGETS_SYNTH)
  if {![file readable $synth_path]} {
    item MISS targets_partition_utilization "cannot read $synth_path"
  } else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_path
    set synth_block [[$synth_db getChip] getBlock]
    set synth_dbu [$synth_block getDbUnitsPerMicron]
    set synth_area 0.0
    foreach inst [$synth_block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
    }
    set macro_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set utilization [expr {100.0 * $synth_area / $free}]

    # The outline is rounded up to whole rows, so the start lies at most a point under 52%.
    item [expr {$utilization <= 52.0 && $utilization >= 51.0 ? "PASS" : "MISS"}] targets_partition_utilization \
      [format "start utilization %.2f%% (%.0f um2 of synthesized cells over %.0f um2 of core less macros), plan 52%% within a point below" \
        $utilization $synth_area $free]
  }
} else {
  # die aspect
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  item [expr {abs($aspect - 1.6) <= 0.016 ? "PASS" : "MISS"}] targets_top_aspect \
    [format "die %.2f x %.2f um, aspect %.3f, plan 1.6 within 1%%" [um [$die dx]] [um [$die dy]] $aspect]

  # channels between neighbouring partitions
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nse_partition"} continue
    if {[regexp {^u_part_([xy])(\d)$} [$inst getName] -> row column]} {
      dict set rows $row $column [$inst getBBox]
    }
  }
  set widths {}
  set count 0
  foreach row {x y} {
    for {set column 0} {$column < 3} {incr column} {
      if {![dict exists $rows $row $column] || ![dict exists $rows $row [expr {$column + 1}]]} continue
      set west [dict get $rows $row $column]
      set east [dict get $rows $row [expr {$column + 1}]]
      lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
      incr count
    }
  }
  if {$count != 6} {
    item MISS targets_top_channels "found $count of 6 channels, partitions u_part_x0..y3 not all placed"
  } else {
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    item [expr {$widest <= 12.0 && $narrowest > 0 ? "PASS" : "MISS"}] targets_top_channels \
      [format "6 channels from %.2f to %.2f um, plan at most 12 um" $narrowest $widest]
  }

  # Walk forward from each input bit, one register stage at a time, and note the stage at which its output bit is first reached.
  proc stage_of {block from to} {
    set frontier [list [[$block findBTerm $from] getNet]]
    set seen [dict create]
    set target [$block findBTerm $to]
    for {set stage 0} {$stage <= 4} {incr stage} {
      set next {}
      while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {$bterm eq $target} { return [list $stage $::stage_cells] }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set sequential [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
          if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {$sequential} {
              lappend next [$output getNet]
              lappend ::stage_cells [list [expr {$stage + 1}] $inst]
            } else {
              lappend frontier [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    return [list -1 $::stage_cells]
  }
  set stages {}
  set positions {}
  set bits 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^softbit_in_(valid|data\[(\d+)\])$} [$bterm getName] -> name]} continue
    set ::stage_cells {}
    lassign [stage_of $block [$bterm getName] "softbit_out_$name"] stage cells
    dict incr stages $stage
    foreach entry $cells {
      lassign $entry depth inst
      if {$depth > 3} continue
      lassign [$inst getLocation] x y
      dict lappend positions $depth [um $x]
    }
    incr bits
  }
  set summary [lmap {stage count} $stages { expr {$stage < 0 ? "$count bits never reach their output" : "$count bits in $stage cycles"} }]
  set where {}
  foreach depth {1 2 3} {
    if {[dict exists $positions $depth]} {
      set xs [dict get $positions $depth]
      lappend where [format "stage %d at x %.0f um" $depth [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
  }
  item [expr {$bits == 513 && [dict size $stages] == 1 && [dict exists $stages 3] ? "PASS" : "MISS"}] targets_softbit_latency \
    "[join $summary {, }] of $bits ([join $where {, }]), plan exactly 3 and the FEC ceiling 3"
}

# Power at TT on the functional constraints, with the SPEF when there is one.
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGETS_SPEF)] && [file readable $::env(TARGETS_SPEF)]} {
  progress "reading $::env(TARGETS_SPEF)"
  read_spef $::env(TARGETS_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The activity is OpenSTA's vectorless default, so these drops are estimates.
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "fakeregfile_64x64"} { lappend macros [$inst getName] }
  if {$name eq "nse_partition"} { lappend partitions [$inst getName] }
}

# Take each partition's power from its own run, with macros as stated.
if {$level eq "top"} {
  set partition_power {}
  set file [open $::env(CHECKS_FIGURES)]
  while {[gets $file line] >= 0} {
    if {[regexp {^partition_power_(\w+) (\S+)$} $line -> basis value]} { dict set partition_power $basis $value }
  }
  close $file
  if {![dict exists $partition_power counted] || ![dict exists $partition_power liberty]} {
    item MISS targets_ir_top_VDD "no partition power figure, so the partition level must run first"
    item MISS targets_ir_top_VSS "no partition power figure, so the partition level must run first"
    exit 0
  }
}

# Find the macros' Liberty power with both clocks free-running, design review R11. The top takes the partition's figure.
set liberty_macro 0.0
if {$level eq "top" && [info exists partition_power]} {
  set file [open $::env(CHECKS_FIGURES)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "macro_liberty"} { set liberty_macro [lindex $line 1] }
  }
  close $file
}
if {[llength $macros]} {
  set_power_activity -pins [get_pins -hierarchical */rclk] -activity 2 -duty 0.5 -clock clk
  set_power_activity -pins [get_pins -hierarchical */wclk] -activity 2 -duty 0.5 -clock clk
  set total 0.0
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  set liberty_macro [expr {$total / [llength $macros]}]
  figure macro_liberty $liberty_macro
  progress [format "register file Liberty power %.2f mW each with both clocks free-running" [expr {1000 * $liberty_macro}]]
}

# worst drop on one rail from psm's voltage file
proc worst_drop {net} {
  set path $::env(CHECKS_OUT)/ir_$::level.$net.csv
  file delete $path
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::supply : 0.0}]
  if {[catch {analyze_power_grid -net $net -voltage_file $path} message]} {
    progress "analyze_power_grid -net $net failed: $message"
    return ""
  }
  set file [open $path]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  close $file
  return $worst
}

set drops {}
foreach basis {liberty counted} {
  foreach name $macros {
    set_pdnsim_inst_power -inst $name -power [expr {$basis eq "counted" ? $macro_power : $liberty_macro}]
  }
  foreach name $partitions {
    set_pdnsim_inst_power -inst $name -power [dict get $partition_power $basis]
  }

  # Total power of the level, with each macro and partition copy at the figure set above in place of its view's.
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == nse_partition"] {
    set total [expr {$total - [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  set total [expr {$total + [llength $macros] * ($basis eq "counted" ? $macro_power : $liberty_macro)}]
  foreach name $partitions {
    set total [expr {$total + [dict get $partition_power $basis]}]
  }
  figure ${level}_power_$basis $total
  progress [format "%s power %.1f mW with %s macro power" $level [expr {1000 * $total}] $basis]

  foreach net {VDD VSS} {
    set drop [worst_drop $net]
    dict set drops $basis $net $drop
  }
}

# Note that analyze_power_grid takes an instance's power at a single node, so each partition's current enters the top
# grid at one point near its centre and not at the crossings of the top's M6 straps with its M5 strap pins.
set attach [expr {[llength $partitions] ? "; each partition's current at one node, as analyze_power_grid takes it" : ""}]

# judge each rail at the counted macro power and note the Liberty figure
foreach net {VDD VSS} {
  set counted [dict get $drops counted $net]
  set liberty [dict get $drops liberty $net]
  if {$counted eq "" || $liberty eq ""} {
    item MISS targets_ir_${level}_$net "analyze_power_grid gave no voltages"
    continue
  }
  set counted_pct [expr {100.0 * $counted / $supply}]
  set liberty_pct [expr {100.0 * $liberty / $supply}]
  figure ir_${level}_$net $counted_pct
  figure ir_${level}_${net}_liberty $liberty_pct
  at_most targets_ir_${level}_$net $counted_pct $ir_limit [format \
    "%.3f%% (%.2f mV) at 2 mW a register file, limit %.1f%%; %.3f%% at their Liberty figure of %.2f mW (TT, vectorless, %s%s)" \
    $counted_pct [expr {1000 * $counted}] $ir_limit $liberty_pct [expr {1000 * $liberty_macro}] $parasitics $attach]
}
