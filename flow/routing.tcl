# cells, diodes and macros over the core, fillers left out
proc utilization {} {
  set core [$::block getCoreArea]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# violations in a report of the router's checker
proc drc_markers {file} {
  if {![file exists $file]} {
    error "the router wrote no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

source [file join [file dirname [info script]] parasitics.tcl]
