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

# Extracted parasitics for the timer, as sign-off reads them. The extraction counts the pin
# shapes of the pads and bond pads as wire, on top of the pad pin's own capacitance in its
# Liberty (about 1.6 pF against 0.22 pF), so the nets of the ports are left out and keep their
# pin loads alone, which sign-off's extraction does too. The written SPEF keeps every net.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  set port_nets {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set port_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  set input [open $spef]
  set output [open $spef.timing w]
  set skipped {}
  set section header
  set dropping 0
  while {[gets $input line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set section names
    } elseif {[string match "\*D_NET *" $line]} {
      set section nets
      set dropping [dict exists $skipped [lindex $line 1]]
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (.+)$} $line -> index name]} {
      if {[dict exists $port_nets [string map {\\ {}} $name]]} {
        dict set skipped $index 1
      }
    }
    if {!$dropping} {
      puts $output $line
    }
    if {$dropping && $line eq "*END"} {
      set dropping 0
    }
  }
  close $input
  close $output
  if {![dict size $port_nets] || [dict size $skipped] != [dict size $port_nets]} {
    error "found [dict size $skipped] of the [dict size $port_nets] port nets in $spef"
  }
  read_spef $spef.timing
}
