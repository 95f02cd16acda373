set report_name port_timing
source [file join [file dirname [info script]] timing_session.tcl]

set corners {slow fast}
set modes {func bist shift}
if {[info exists ::env(TIMING_MODES)] && $::env(TIMING_MODES) ne ""} {
  set modes $::env(TIMING_MODES)
}

# Port groups as the constraints set them: name, modes, direction, ports, and whether a hold
# check is given. The bounded inputs and the scan inputs of func and bist carry a false
# hold path in the constraints. The scan outputs are held low by test_mode in func and bist
# (held): they must have no timed path there.
set port_groups {
  {{ADC samples}     {func bist}       in  {adc_i[*] adc_q[*]}                       hold}
  {{SPI data in}     {func bist}       in  spi_mosi                                  hold}
  {{SPI select}      {func bist}       in  spi_cs_n                                  none}
  {{SPI data out}    {func bist}       out spi_miso                                  hold}
  {{symbol port}     {func bist}       out {sym_valid sym_data[*]}                   hold}
  {{status}          {func bist}       out {lock irq bist_done bist_fail}            hold}
  {{test inputs}     {func bist}       in  {test_mode scan_en bist_en scan_in[*]}    none}
  {{scan outputs}    {func bist}       out {scan_out[*]}                             held}
  {{reset}           {func bist shift} in  rst_n                                     none}
  {{tester inputs}   {shift}           in  {test_mode scan_en bist_en scan_in[*] adc_clk adc_i[*] adc_q[*]
                                            spi_sck spi_cs_n spi_mosi}               hold}
  {{tester outputs}  {shift}           out {scan_out[*] spi_miso sym_clk sym_valid sym_data[*]
                                            lock irq bist_done bist_fail}            hold}
}

if {![info exists ::env(PORT_JOB)]} {
  set report_file [need_env PORT_REPORT]
  set rst_file [need_env PORT_RST]
  need_file [need_env TIMING_ODB]
  lassign [run_sessions [info script] PORT_JOB $modes $corners $report_file] results failures

  set lines {}
  set rst_rows {}
  foreach group $port_groups {
    lassign $group name group_modes direction patterns hold
    foreach mode $modes {
      if {$mode ni $group_modes} {
        continue
      }
      set cells [list $name $mode]
      set ports ""
      foreach corner $corners {
        if {![dict exists $results $mode $corner]} {
          lappend cells - -
          continue
        }
        set figures [dict get $results $mode $corner]
        if {![dict exists $figures groups $name]} {
          lappend failures "$mode $corner: no figures for the group $name"
          lappend cells - -
          continue
        }
        lassign [dict get $figures groups $name] count timed setup hold_path
        set ports "$count ($timed timed)"
        if {$hold eq "held"} {
          if {$timed || $setup ne "" || $hold_path ne ""} {
            lappend failures "$mode $corner: $name has a timed path though test_mode holds it"
          }
          lappend cells "held low" "held low"
          lappend lines [format "%-15s %-6s %-5s %-15s held low by test_mode" $name $mode $corner $ports]
          continue
        }
        if {$setup eq ""} {
          lappend failures "$mode $corner: $name has no timed path"
          set setup_text none
        } else {
          lassign $setup slack port
          set setup_text [format %.3f $slack]
          if {$slack < 0} {
            lappend failures "$mode $corner: $name setup $setup_text ns at $port"
          }
        }
        if {$hold eq "hold" && $hold_path eq ""} {
          lappend failures "$mode $corner: $name has no hold path"
          set hold_text none
        } elseif {$hold eq "none" && $hold_path ne ""} {
          lappend failures "$mode $corner: $name has a hold path that the constraints declare false"
          set hold_text [format %.3f [lindex $hold_path 0]]
        } elseif {$hold eq "none"} {
          set hold_text "false path"
        } else {
          lassign $hold_path slack port
          set hold_text [format %.3f $slack]
          if {$slack < 0} {
            lappend failures "$mode $corner: $name hold $hold_text ns at $port"
          }
        }
        lappend lines [format "%-15s %-6s %-5s %-15s setup %8s  %-28s hold %10s  %s" $name $mode $corner $ports \
          $setup_text [lindex $setup 1] $hold_text [lindex $hold_path 1]]
        lappend cells $setup_text $hold_text
      }
      lappend rst_rows [linsert $cells 2 $ports]
    }
  }
  dict for {mode by_corner} $results {
    dict for {corner figures} $by_corner {
      foreach port [dict get $figures ungrouped] {
        lappend failures "$mode $corner: port $port is in no group"
      }
      foreach port [dict get $figures doubled] {
        lappend failures "$mode $corner: port $port is in two groups"
      }
    }
  }

  set out [open $report_file w]
  puts $out "design      [need_env TIMING_ODB]"
  foreach corner $corners {
    foreach mode $modes {
      if {[dict exists $results $mode $corner parasitics]} {
        puts $out "parasitics  $mode $corner: [dict get $results $mode $corner parasitics]"
      }
    }
  }
  puts $out "slack       worst over the group in ns, with the port that has it; derates and propagated clocks as signed"
  puts $out ""
  puts $out [join $lines \n]
  puts $out ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL $failure"
    }
  } else {
    puts $out "PASS every port group in every mode and corner"
  }
  close $out

  set header {group mode ports {setup slow} {hold slow} {setup fast} {hold fast}}
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rst_rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set out [open $rst_file w]
  puts $out $rule
  puts $out [string trimright [join [lmap column $header width $widths {format %-*s $width $column}] "  "]]
  puts $out $rule
  foreach row $rst_rows {
    puts $out [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  puts $out $rule
  close $out

  set channel [open $report_file]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[llength $failures] > 0}]
}

lassign $::env(PORT_JOB) mode corner
set parasitics [open_session $mode $corner]

proc figure {path direction} {
  if {$path eq ""} {
    return {}
  }
  lassign $path slack path_end
  if {$direction eq "in"} {
    set pin [[$path_end startpoint] pin]
  } else {
    set pin [$path_end pin]
  }
  return [list [ns $slack] [get_full_name $pin]]
}

set groups {}
set grouped {}
set doubled {}
foreach group $port_groups {
  lassign $group name group_modes direction patterns hold
  if {$mode ni $group_modes} {
    continue
  }
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set timed 0
  foreach port $ports {
    if {[get_full_name $port] in $grouped} {
      lappend doubled [get_full_name $port]
    }
    lappend grouped [get_full_name $port]
    if {[llength [worst_path $side $port -path_delay min_max]]} {
      incr timed
    }
  }
  dict set groups $name [list [llength $ports] $timed \
    [figure [worst_path $side $ports -path_delay max] $direction] \
    [figure [worst_path $side $ports -path_delay min] $direction]]
}

# every port outside the groups must be the source of a clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ungrouped {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $grouped && $name ni $clock_ports} {
    lappend ungrouped $name
  }
}

set out [open [need_env PORT_REPORT].$mode.$corner w]
puts $out [list parasitics $parasitics groups $groups ungrouped $ungrouped doubled $doubled]
close $out
