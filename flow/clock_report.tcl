# Insertion delay and skew from the clk pin, over the rising-edge flops of the clk domain and
# the SRAM clock pins, and in shift mode over the flops behind the test multiplexers too,
# the falling-edge ones among them measured from the falling edge at the pin.
proc clock_sinks {} {
  set core {}
  set sram {}
  set test {}
  set inverted {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      foreach name {A_CLK A_BIST_CLK} {
        lappend sram [sta_pin [$inst findITerm $name]]
      }
    } elseif {[$master findMTerm SCD] ne "NULL"} {
      set clock_pin [$inst findITerm CLK]
      lassign [clock_source $clock_pin] domain is_inverted
      if {$is_inverted} {
        lappend inverted [sta_pin $clock_pin]
      } elseif {$domain eq "clk"} {
        lappend core [sta_pin $clock_pin]
      } else {
        lappend test [sta_pin $clock_pin]
      }
    }
  }
  return [list $core $sram $test $inverted]
}

# late arrival of the rising clock edge at a pin, in one scene
proc arrival {pin scene clock} {
  return [edge_arrival $pin $scene $clock ^ r]
}

# late arrival at a pin of one transition caused by one edge of the clock
proc edge_arrival {pin scene clock edge transition} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  set pattern "\\($clock [string map {^ \\^} $edge]\\) r \[^ \]+:(\[-0-9.\]+|---) f \[^ \]+:(\[-0-9.\]+|---)"
  if {![regexp $pattern $text -> rise fall] || [set late [expr {$transition eq "r" ? $rise : $fall}]] eq "---"} {
    error "no arrival of $clock $edge at [get_full_name $pin] in $scene: $text"
  }
  return $late
}

# rising edge at a falling-edge flop, moved by the pin's fall to rise difference, so that it
# compares with the rising-edge sinks
proc inverted_arrival {pin scene} {
  set pad [get_pins u_pad_clk/pad]
  return [expr {[edge_arrival $pin $scene clk v r] - [edge_arrival $pad $scene clk v f] \
    + [edge_arrival $pad $scene clk ^ r]}]
}

proc spread {pins scene} {
  set values [lsort -real [lmap pin $pins {arrival $pin $scene clk}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# One line a scene: min, mean and max arrival of each group, late derate included. The
# insertion delay counts from the pad pin of clk, which the board's driver reaches late once
# the capacitance of the pad and its bond pad is extracted.
proc clock_report {sinks scenes} {
  lassign $sinks core sram test inverted
  set lines {}
  set failures {}
  foreach scene $scenes {
    set pin [arrival [get_pins u_pad_clk/pad] $scene clk]
    lassign [spread $core $scene] core_min core_mean core_max
    lassign [spread $sram $scene] sram_min sram_mean sram_max
    set low [expr {min($core_min, $sram_min)}]
    set high [expr {max($core_max, $sram_max)}]
    set line [format "%-10s pin %.3f  insertion %.3f  skew %.3f  flops %.3f..%.3f mean %.3f  srams %.3f..%.3f" \
      $scene $pin [expr {$high - $pin}] [expr {$high - $low}] $core_min $core_max $core_mean $sram_min $sram_max]
    if {[string match shift_* $scene]} {
      lassign [spread $test $scene] test_min test_mean test_max
      set low [expr {min($low, $test_min)}]
      set high [expr {max($high, $test_max)}]
      foreach sink $inverted {
        set value [inverted_arrival $sink $scene]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        append line [format "  falling %.3f" $value]
      }
      append line [format "  test %.3f..%.3f mean %.3f  skew with test %.3f" $test_min $test_max $test_mean [expr {$high - $low}]]
    }
    if {$high - $pin > $::insertion_max} {
      lappend failures "$scene insertion [format %.3f [expr {$high - $pin}]] ns over $::insertion_max"
    }
    if {$high - $low > $::skew_max} {
      lappend failures "$scene skew [format %.3f [expr {$high - $low}]] ns over $::skew_max"
    }
    lappend lines $line
  }
  return [list $lines $failures]
}
