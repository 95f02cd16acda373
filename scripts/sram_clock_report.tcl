set report_name sram_clock_report
source [file join [file dirname [info script]] timing_session.tcl]

set corners {slow fast}
set modes {func shift bist}
if {[info exists ::env(TIMING_MODES)] && $::env(TIMING_MODES) ne ""} {
  set modes $::env(TIMING_MODES)
}

proc rst_table {header rows} {
  set widths [lmap column $header {string length $column}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [string trimright [join [lmap column $header width $widths {format %-*s $width $column}] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

if {![info exists ::env(SRAM_JOB)]} {
  set report_file [need_env SRAM_REPORT]
  set rst_file [need_env SRAM_RST]
  need_file [need_env TIMING_ODB]
  lassign [run_sessions [info script] SRAM_JOB $modes $corners $report_file] results failures

  set lines {}
  set input_rows {}
  set output_rows {}
  set parasitics {}
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner]} {
        continue
      }
      set figures [dict get $results $mode $corner]
      lappend parasitics "$mode $corner: [dict get $figures parasitics]"
      lappend failures {*}[lmap failure [dict get $figures failures] {string cat "$mode $corner: " $failure}]
      foreach row [dict get $figures rows] {
        lassign $row pin arrival launch capture
        set sram [lindex [split $pin .] end-1]
        set clock_pin [lindex [split $pin /] end]
        set line [format "%-6s %-5s %-34s %7s" $mode $corner $pin $arrival]
        foreach {side figures_of_side rows_variable} [list in $launch input_rows out $capture output_rows] {
          if {$figures_of_side eq ""} {
            append line [format "  %-3s %s" $side "none"]
            continue
          }
          lassign $figures_of_side count low mean high setup hold
          set difference [format %.3f [expr {$arrival - $mean}]]
          set range [format "%.3f..%.3f" [expr {$arrival - $high}] [expr {$arrival - $low}]]
          append line [format "  %-3s %4d %7s %7s %7s %7s %15s  setup %7s hold %7s" $side $count \
            $low $mean $high $difference $range $setup $hold]
          lappend $rows_variable [list $sram $clock_pin $mode $corner $arrival $count $low $mean $high $difference $setup $hold]
        }
        lappend lines $line
      }
    }
  }

  set out [open $report_file w]
  puts $out "design      [need_env TIMING_ODB]"
  puts $out "parasitics  [join $parasitics "\n            "]"
  puts $out "arrival     late arrival of the rising clk edge at the pin in ns, counted from the clk port edge,"
  puts $out "            with the derates and propagated clocks of the constraints"
  puts $out "in, out     flops that drive the SRAM inputs checked at the pin, and flops behind A_DOUT:"
  puts $out "            count, min, mean and max arrival, SRAM pin minus the mean, SRAM pin minus each flop,"
  puts $out "            and the worst setup and hold slack of those paths"
  puts $out ""
  puts $out [join $lines \n]
  puts $out ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL $failure"
    }
  } else {
    puts $out "PASS every SRAM clock pin in every mode and corner"
  }
  close $out

  set header {SRAM pin mode corner arrival flops min mean max difference setup hold}
  set out [open $rst_file w]
  puts $out "Flops that drive the SRAM inputs:\n"
  puts $out [rst_table $header $input_rows]
  puts $out "\nFlops behind A_DOUT:\n"
  puts $out [rst_table $header $output_rows]
  close $out

  set channel [open $report_file]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[llength $failures] > 0}]
}

lassign $::env(SRAM_JOB) mode corner
set parasitics [open_session $mode $corner]

proc arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r [^ ]+:([-0-9.]+)} $text -> late]} {
    fail "no arrival of the rising clk edge at [get_full_name $pin] in $::mode $::corner"
  }
  return $late
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

proc spread {clock_pins} {
  set values [lmap pin $clock_pins {arrival $pin}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] \
    [format %.3f [tcl::mathfunc::max {*}$values]]]
}

proc slacks {args} {
  set figures {}
  foreach side {max min} {
    set worst [worst_path {*}$args -path_delay $side]
    if {$worst eq ""} {
      lappend figures none
    } else {
      lappend figures [ns [lindex $worst 0]]
    }
  }
  return $figures
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $sram_cells] == 0} {
  fail "no SRAM in the design"
}
set block_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr block_count
  }
}
if {$block_count != [llength $sram_cells]} {
  fail "[llength $sram_cells] SRAMs found by name, $block_count macros in the database"
}

# A_CLK checks the functional inputs and launches A_DOUT; A_BIST_CLK checks the BIST inputs
# and launches nothing in the kit's model, and is clocked only in bist.
set clock_pins {A_CLK}
if {$mode eq "bist"} {
  lappend clock_pins A_BIST_CLK
}

set rows {}
set failures {}
foreach cell $sram_cells {
  set name [get_full_name $cell]
  foreach clock_name $clock_pins {
    set pin [get_pins $name/$clock_name]
    set arrival [format %.3f [arrival $pin]]

    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_property $input lib_pin_name]
      if {[string match *CLK $port]} {
        continue
      }
      if {[string match A_BIST_* $port] == ($clock_name eq "A_BIST_CLK")} {
        lappend inputs $input
      }
    }
    set launching {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $start is_register_clock]
          && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $start] ref_name]]} {
        lappend launching $start
      }
    }
    if {[llength $launching] == 0} {
      lappend failures "no flop drives the inputs of $name/$clock_name"
      set launch {}
    } else {
      set launch [concat [spread $launching] [slacks -to $inputs]]
    }

    set capture {}
    if {$clock_name eq "A_CLK"} {
      set capturing {}
      set outputs [get_pins $name/A_DOUT*]
      foreach end [get_fanout -from $outputs -endpoints_only] {
        set flop [clock_pin [get_cells -of_objects $end]]
        if {$flop ne "" && [get_full_name $flop] ni [lmap known $capturing {get_full_name $known}]} {
          lappend capturing $flop
        }
      }
      if {[llength $capturing] == 0} {
        lappend failures "no flop behind the A_DOUT pins of $name"
      } else {
        set capture [concat [spread $capturing] [slacks -through $outputs]]
      }
    }

    foreach {side figures} [list inputs $launch outputs $capture] {
      if {$figures eq ""} {
        continue
      }
      lassign $figures count low mean high setup hold
      foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack eq "none"} {
          lappend failures "$name/$clock_name: no $kind path on the $side"
        } elseif {$slack < 0} {
          lappend failures "$name/$clock_name: $kind slack $slack ns on the $side"
        }
      }
      set offset [expr {max(abs($arrival - $low), abs($arrival - $high))}]
      if {$offset > $skew_max} {
        lappend failures "$name/$clock_name: [format %.3f $offset] ns from a flop on the $side, over the skew limit of $skew_max ns"
      }
    }
    lappend rows [list [get_full_name $pin] $arrival $launch $capture]
  }
}

set out [open [need_env SRAM_REPORT].$mode.$corner w]
puts $out [list parasitics $parasitics rows $rows failures $failures]
close $out
