set flow_dir [file dirname [file normalize [info script]]]

# cut layers and their resistance in a technology LEF
proc lef_cut_resistances {lef} {
  set channel [open $lef]
  set found {}
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          lappend found $layer [lindex $words 1]
          set cut 0
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
          set cut 0
        }
      }
    }
  }
  close $channel
  if {![llength $found]} {
    error "no cut layer with a resistance in $lef"
  }
  return $found
}

# The platform's wire values for the estimates, with each corner's capacitance times its
# factor in rc_scale, as sign-off times its corners. The platform's script also sets the via
# resistances, at a tenth of the technology LEF's, and the extraction reads them from the
# database; sign-off extracts with the LEF's, so they are put back. Scenes are given as pairs
# of scene and corner; an empty scene stands for the session's only one.
proc corner_rc {scenes} {
  set file $::platform/setRC.tcl
  source $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set layers {}
  set wires {}
  set vias {}
  set unread {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> layer ohms]} {
      lappend vias $layer $ohms
    } elseif {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
      lappend layers $layer $ohms $farads
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
      lappend wires $kind $ohms $farads
    } elseif {[regexp {^set_(layer|wire)_rc } $line]} {
      lappend unread $line
    }
  }
  if {[llength $unread] || ![llength $layers] || ![llength $wires] || ![llength $vias]} {
    error "unread wire values in $file: [join $unread {; }]"
  }

  # the database holds the platform's via values in ohms, which gives the session's unit
  set tech [ord::get_db_tech]
  lassign $vias layer given
  set ohms_per_unit [expr {[[$tech findLayer $layer] getResistance] / $given}]
  foreach {layer ohms} [lef_cut_resistances $::tech_lef] {
    set_layer_rc -via $layer -resistance [expr {$ohms / $ohms_per_unit}]
    [$tech findLayer $layer] setResistance $ohms
  }

  foreach {scene corner} $scenes {
    set factor [dict get $::rc_scale $corner]
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach {layer ohms farads} $layers {
      set_layer_rc {*}$where -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
    }
    foreach {kind ohms farads} $wires {
      set_wire_rc {*}$where -$kind -resistance $ohms -capacitance [expr {$farads * $factor}]
    }
  }
}

# the scenes of scenes.tcl, each with its corner
proc scene_corners {} {
  set pairs {}
  foreach mode $::modes {
    foreach corner {slow fast} {
      lappend pairs ${mode}_$corner $corner
    }
  }
  return $pairs
}

# The extraction's nominal SPEF at each corner, its capacitance scaled by the capacitance unit
# in the header as sign-off times its corners. Returns the files by corner.
proc corner_spefs {nominal stem corners} {
  set files {}
  foreach corner $corners {
    set file ${stem}_$corner.spef
    set input [open $nominal]
    set output [open $file w]
    set units 0
    while {[gets $input line] >= 0} {
      if {[string match "\*C_UNIT *" $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit in $nominal: $line"
        }
        set line "*C_UNIT [dict get $::rc_scale $corner] PF"
        incr units
      }
      puts $output $line
    }
    close $input
    close $output
    if {$units != 1} {
      error "found $units capacitance units in $nominal"
    }
    dict set files $corner $file
  }
  return $files
}

# the nets of the design's ports, by name
proc port_nets {} {
  set nets [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [string map {\\ {}} [$net getName]] 1
    }
  }
  return $nets
}

# Extracted parasitics for the timer, as sign-off reads them. The place-and-route tool's own
# extraction reads about 9% more capacitance than sign-off's on the median net and 22% more on
# the clock trunk, which moved slack by up to 0.13 ns on long paths, so the layout is written as
# DEF and extracted by OpenROAD's extractor with the same rules, as sign-off does. That
# extraction leaves the nets of the ports out, which keep their pin loads alone. It writes
# STEM_CORNER.spef for each corner of the scenes.
proc read_extracted {stem scenes} {
  write_def $stem.extract.def
  set ::env(EXTRACT_DEF) $stem.extract.def
  set ::env(EXTRACT_SPEF) $stem.nominal.spef
  if {[catch {exec openroad -no_splash -exit [file join $::flow_dir extract.tcl] > $stem.extract.log 2>@1} message]} {
    error "the extraction of $stem.extract.def failed, see $stem.extract.log: $message"
  }
  file delete $stem.extract.def

  set channel [open $stem.nominal.spef]
  set names {}
  set nets {}
  set section header
  while {[gets $channel line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set section names
    } elseif {[string match "\*PORTS*" $line]} {
      set section ports
    } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      dict set nets [expr {[dict exists $names $index] ? [dict get $names $index] : $index}] 1
    }
  }
  close $channel
  set extracted [dict keys [dict filter [port_nets] script {net value} {dict exists $nets $net}]]
  set nets [dict size $nets]
  if {!$nets || [llength $extracted]} {
    error "$stem.nominal.spef holds $nets nets, [llength $extracted] of them on ports"
  }

  set files [corner_spefs $stem.nominal.spef $stem [lsort -unique [dict values $scenes]]]
  file delete $stem.nominal.spef
  foreach {scene corner} $scenes {
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_spef {*}$where [dict get $files $corner]
  }
}

# The place-and-route tool's extraction of every net, port nets included, for the hand-off
# views; at each corner STEM_CORNER.spef keeps every net and STEM_CORNER.spef.timing leaves the
# port nets out for the timer. The extraction counts the pin shapes of the pads and bond pads
# as wire, on top of the pad pin's own capacitance in its Liberty (about 1.6 pF against
# 0.22 pF), so the port nets keep their pin loads alone in timing.
proc extract_every_net {stem scenes} {
  foreach {layer ohms} [lef_cut_resistances $::tech_lef] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stem.nominal.spef
  set port_nets [port_nets]
  set files [corner_spefs $stem.nominal.spef $stem [lsort -unique [dict values $scenes]]]
  file delete $stem.nominal.spef
  dict for {corner file} $files {
    set input [open $file]
    set output [open $file.timing w]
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
      error "found [dict size $skipped] of the [dict size $port_nets] port nets in $file"
    }
  }
  foreach {scene corner} $scenes {
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_spef {*}$where [dict get $files $corner].timing
  }
}
