# Shared procedures of the own checks

# record one item in the results file and print it
proc item {status key text} {
  set file [open $::env(CHECKS_RESULTS) a]
  puts $file "$status $key $text"
  close $file
  puts [format "%s: %-4s %s  %s" $::env(CHECKS_NAME) $status $key $text]
}

# record a measured figure against an upper bound
proc at_most {key value limit text} {
  item [expr {$value <= $limit ? "PASS" : "MISS"}] $key $text
}

# say what runs now
proc progress {text} {
  puts "$::env(CHECKS_NAME): [clock format [clock seconds] -format %H:%M:%S] $text"
}

# write one figure for a later step
proc figure {name value} {
  set file [open $::env(CHECKS_FIGURES) a]
  puts $file "$name $value"
  close $file
}

# read the typical, slow or fast Liberty of the LVT and SLVT cells and the register file
proc read_corner {corner} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  # RVT too: the partition's hold round swaps cells to RVT (the kit holds its RVT SIMPLE FF views twice, under the
  # names 211120 and 250407; the 211120 file is read, as by the flow and sign-off)
  foreach pattern [list *_LVT_${corner}_nldm_* *_SLVT_${corner}_nldm_* *_RVT_${corner}_nldm_*] {
    foreach path [lsort [glob $library/$pattern]] { if {![string match *_250407.* $path]} { read_liberty $path } }
  }
  read_liberty $library/fakeregfile_64x64.lib
}

# count logic cells and SLVT cells, by number and by area
proc vt_count {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  return [list $cells $slvt $area $slvt_area]
}

# run a report and return its text
proc capture {command} {
  uplevel #0 [list sta::with_output_to_variable ::captured $command]
  return $::captured
}
