set insertion_limit 3.5
set skew_limit 0.6
set modes {func shift bist}
set corners {slow fast}
set root_clock clk

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set def_file [need_file [need_env CLOCK_DEF]]
set report_file [need_env CLOCK_REPORT]
foreach mode $modes {
  need_file constraints/dmd_chip_$mode.sdc
}

# one session for each mode and corner, so that no constraint or library of another leaks in
if {![info exists ::env(CLOCK_JOB)]} {
  set failures {}
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      set part $report_file.$mode.$corner
      file delete $part
      set ::env(CLOCK_JOB) "$mode $corner"
      if {[catch {exec -ignorestderr [info nameofexecutable] -exit [info script] >& $part.log} message]} {
        lappend failures "$mode $corner: the timing session failed, see $part.log"
        continue
      }
      if {![file readable $part]} {
        lappend failures "$mode $corner: no figures, see $part.log"
        continue
      }
      set channel [open $part]
      dict set results $mode $corner [read $channel]
      close $channel
    }
  }
  unset ::env(CLOCK_JOB)

  set out [open $report_file w]
  puts $out "design     $def_file"
  puts $out "limits     insertion <= $insertion_limit ns, skew <= $skew_limit ns, from the $root_clock pin"
  puts $out ""
  puts $out [format "%-6s %-5s %6s %6s %9s %9s %7s  %s" mode corner sinks srams insert_min insert_max skew parasitics]
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner]} {
        puts $out [format "%-6s %-5s %s" $mode $corner "no figures"]
        continue
      }
      set figures [dict get $results $mode $corner]
      set missing {}
      foreach key {sinks srams insertion_min insertion_max skew parasitics latest earliest srams_detail} {
        if {![dict exists $figures $key]} {
          lappend missing $key
        }
      }
      if {[llength $missing]} {
        lappend failures "$mode $corner: no [join $missing {, }]"
        puts $out [format "%-6s %-5s %s" $mode $corner "no [join $missing {, }]"]
        continue
      }
      dict with figures {
        puts $out [format "%-6s %-5s %6d %6d %9.3f %9.3f %7.3f  %s" $mode $corner $sinks $srams \
          $insertion_min $insertion_max $skew $parasitics]
        if {$insertion_max > $insertion_limit} {
          lappend failures "$mode $corner: insertion [format %.3f $insertion_max] ns at $latest"
        }
        if {$skew > $skew_limit} {
          lappend failures "$mode $corner: skew [format %.3f $skew] ns between $earliest and $latest"
        }
      }
    }
  }

  puts $out ""
  puts $out "SRAM clock arrival against the registers on its inputs and behind its DOUT pins (offset: SRAM minus register)"
  puts $out [format "%-6s %-5s %-34s %8s %7s %17s %6s %17s" mode corner pin arrival inputs input_offset douts dout_offset]
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner srams_detail]} {
        continue
      }
      foreach row [dict get $results $mode $corner srams_detail] {
        lassign $row pin arrival inputs input_min input_max outputs output_min output_max
        set input_range [format "%.3f..%.3f" [expr {$arrival - $input_max}] [expr {$arrival - $input_min}]]
        set output_range [format "%.3f..%.3f" [expr {$arrival - $output_max}] [expr {$arrival - $output_min}]]
        puts $out [format "%-6s %-5s %-34s %8.3f %7d %17s %6d %17s" $mode $corner $pin $arrival \
          $inputs $input_range $outputs $output_range]
      }
    }
  }

  puts $out ""
  puts $out "earliest and latest five sinks"
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner extremes]} {
        continue
      }
      foreach {name value} [dict get $results $mode $corner extremes] {
        puts $out [format "%-6s %-5s %8.3f  %s" $mode $corner $value $name]
      }
    }
  }

  puts $out ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL $failure"
    }
  } else {
    puts $out "PASS every mode and corner"
  }
  close $out
  set channel [open $report_file]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[llength $failures] > 0}]
}

lassign $::env(CLOCK_JOB) mode corner
source flow/config.tcl
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    foreach sram $srams { lappend libs $sram_dir/lib/${sram}_slow_1p08V_125C.lib }
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    foreach sram $srams { lappend libs $sram_dir/lib/${sram}_fast_1p32V_m55C.lib }
  }
  default { fail "unknown corner $corner" }
}

read_lef [need_file $tech_lef]
foreach lef $cell_lefs { read_lef [need_file $lef] }
foreach lib $libs { read_liberty [need_file $lib] }
read_def $def_file

# timing as after the tree, without derates, so that the figures describe the tree itself
set ::clock_tree_built 1
read_sdc constraints/dmd_chip_$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set spef_variable CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef [need_file $::env($spef_variable)]
  set parasitics "spef [file tail $::env($spef_variable)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set clock [get_clocks -quiet $root_clock]
if {[llength $clock] != 1} {
  fail "no clock $root_clock in mode $mode"
}

# late arrivals of one transition at a pin, by the edge of the root clock that caused them
proc arrivals {pin transition} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> name edge kind]
          && $name eq $::root_clock} {
        if {$kind ne "prop"} {
          $paths finish
          fail "ideal clock at [get_full_name $pin]"
        }
        if {![dict exists $found $edge] || [$path arrival] > [dict get $found $edge]} {
          dict set found $edge [$path arrival]
        }
      }
    }
    $paths finish
  }
  return $found
}

# The insertion delay counts from the pad pin of the clock port, which the board's driver
# reaches late; each edge of the clock is measured from its own arrival there.
set root_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $root_clock]]] {
  if {[get_property $pin direction] eq "input"} {
    lappend root_pins $pin
  }
}
foreach {edge transition} {^ rise v fall} {
  foreach pin $root_pins {
    set found [arrivals $pin $transition]
    if {[dict exists $found $edge]} {
      set root($edge) [dict get $found $edge]
    }
  }
  if {![info exists root($edge)]} {
    fail "no arrival of $root_clock $edge at the pad pin of the $root_clock port"
  }
}

# sinks: register clock pins and both clock pins of every SRAM
set sinks {}
set sram_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_register_clock]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $sram_cells] == 0} {
  fail "no SRAM in $def_file"
}
foreach cell $sram_cells {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] != 1} {
      fail "[get_full_name $cell] has no pin $name"
    }
    dict set sinks [get_full_name $pin] $pin
    lappend sram_pins $pin
  }
}

set late {}
set unclocked {}
dict for {name pin} $sinks {
  set found [arrivals $pin rise]
  if {[dict size $found] == 0} {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked $name
    }
    continue
  }
  set latency {}
  dict for {edge arrival} $found {
    lappend latency [expr {$arrival - $root($edge)}]
  }
  dict set late $name [tcl::mathfunc::max {*}$latency]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock in mode $mode, such as [lindex $unclocked 0]"
}
if {[dict size $late] == 0} {
  fail "no sink of $root_clock in mode $mode"
}

set order [lsort -real -stride 2 -index 1 $late]
set earliest_name [lindex $order 0]
set latest_name [lindex $order end-1]
set extremes {}
foreach {name value} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
  lappend extremes $name [ns $value]
}
set srams_clocked 0
foreach pin $sram_pins {
  if {[dict exists $late [get_full_name $pin]]} {
    incr srams_clocked
  }
}

# registers that feed an SRAM and those behind its DOUT pins
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return {}
}

proc spread {names what} {
  if {[llength $names] == 0} {
    fail "no $what in mode $::mode"
  }
  set values {}
  foreach name $names {
    if {![dict exists $::late $name]} {
      fail "register $name talks to an SRAM but has no $::root_clock arrival"
    }
    lappend values [dict get $::late $name]
  }
  return [list [llength $values] [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
}

set details {}
foreach cell $sram_cells {
  set clock_name [get_full_name $cell]/A_CLK
  if {![dict exists $late $clock_name]} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match *CLK $port]} {
      lappend inputs $pin
    }
  }
  set launching {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name] && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend launching $name
    }
  }
  set capturing {}
  foreach pin [get_fanout -from [get_pins [get_full_name $cell]/A_DOUT*] -endpoints_only] {
    set cell_behind [get_cells -of_objects $pin]
    if {[get_property $cell_behind ref_name] ne [get_property $cell ref_name]} {
      set name [clock_pin $cell_behind]
      if {$name ne ""} {
        lappend capturing $name
      }
    }
  }
  set capturing [lsort -unique $capturing]
  lappend details [list $clock_name [ns [dict get $late $clock_name]] \
    {*}[spread $launching "register on the inputs of [get_full_name $cell]"] \
    {*}[spread $capturing "register behind the DOUT pins of [get_full_name $cell]"]]
}

set out [open $report_file.$mode.$corner w]
puts $out [list sinks [dict size $late] srams $srams_clocked \
  insertion_min [ns [dict get $late $earliest_name]] \
  insertion_max [ns [dict get $late $latest_name]] \
  skew [ns [expr {[dict get $late $latest_name] - [dict get $late $earliest_name]}]] \
  latest $latest_name earliest $earliest_name parasitics $parasitics srams_detail $details extremes $extremes]
close $out
