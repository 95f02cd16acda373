# Setup and hold of every core clock gate's enable in func and bist at both corners, with the
# timer's preset and clear arcs turned on, so that an enable decoded from registers of another
# reset domain is timed from the software reset stretchers through the registers' clear pins.
# Sign-off times the enables from the registers' clocks only. Paths are taken from the
# registers on clk: rst_n is asserted without a clock and every enable settles while it is
# held. The report fails on a negative
# slack, on a gate without a timed enable, and when no path from a stretcher is found.
set report_name gate_enable_timing
source [file join [file dirname [info script]] timing_session.tcl]

set corners {slow fast}
set modes {func bist}
if {[info exists ::env(TIMING_MODES)] && $::env(TIMING_MODES) ne ""} {
  set modes $::env(TIMING_MODES)
}

if {![info exists ::env(GATE_JOB)]} {
  set report_file [need_env GATE_REPORT]
  need_file [need_env TIMING_ODB]
  lassign [run_sessions [info script] GATE_JOB $modes $corners $report_file] results failures
  set lines {}
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner]} {
        continue
      }
      set figures [dict get $results $mode $corner]
      foreach key {parasitics gates untimed setup hold reset_setup reset_hold} {
        if {![dict exists $figures $key]} {
          lappend failures "$mode $corner: the session gave no $key"
          continue
        }
      }
      if {[llength $failures]} {
        continue
      }
      dict with figures {}
      if {$gates == 0} {
        lappend failures "$mode $corner: no clock gate found"
      }
      foreach gate $untimed {
        lappend failures "$mode $corner: the enable of $gate has no timed path"
      }
      foreach {name figure} [list setup $setup hold $hold {setup from a reset stretcher} $reset_setup \
                               {hold from a reset stretcher} $reset_hold] {
        if {$figure eq ""} {
          lappend failures "$mode $corner: no $name path to a clock gate's enable"
          continue
        }
        lassign $figure slack pin start
        if {$slack < 0} {
          lappend failures "$mode $corner: $name slack $slack ns at $pin from $start"
        }
        lappend lines [format "%-5s %-5s %-34s %8s ns  at %s  from %s" $mode $corner $name $slack $pin $start]
      }
      lappend lines [format "%-5s %-5s %-34s %s" $mode $corner gates "$gates, [llength $untimed] untimed; $parasitics"]
    }
  }
  set out [open $report_file w]
  puts $out "design      [need_env TIMING_ODB]"
  puts $out "slack       worst over the enables of every clock gate, preset and clear arcs on, derates and propagated clocks as signed"
  puts $out ""
  puts $out [join $lines \n]
  puts $out ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL $failure"
    }
  } else {
    puts $out "PASS every clock gate enable in every mode and corner"
  }
  close $out
  set channel [open $report_file]
  puts -nonewline [read $channel]
  close $channel
  exit [expr {[llength $failures] > 0}]
}

lassign $::env(GATE_JOB) mode corner
set sta_preset_clear_arcs_enabled 1
set parasitics [open_session $mode $corner]

proc figure {path} {
  if {$path eq ""} {
    return {}
  }
  lassign $path slack path_end
  return [list [ns $slack] [get_full_name [$path_end pin]] [get_full_name [[$path_end startpoint] pin]]]
}

# the gates on the core clock; those on adc_clk and spi_sck take enables of their own domain,
# and a path into them from clk registers is a crossing, which the crossing constraints bound
set gate_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
  if {[llength $clocks] == 0} {
    fail "clock gate [get_full_name $cell] has no clock"
  }
  if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] clk] >= 0} {
    lappend gate_cells $cell
  }
}
set enables {}
set untimed {}
foreach cell $gate_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  if {$pin eq ""} {
    fail "clock gate [get_full_name $cell] has no GATE pin"
  }
  lappend enables $pin
  if {![llength [worst_path -to $pin -path_delay max]]} {
    lappend untimed [get_full_name $cell]
  }
}
set stretchers [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*df*"]
set stretchers [lsearch -all -inline -glob [lmap cell $stretchers {get_full_name $cell}] u_core.u_clock_reset.g_stretch*]
if {![llength $stretchers]} {
  fail "no reset stretcher register found"
}
# Startpoints: the registers on clk but the reset synchronizers, whose outputs fall only when
# rst_n is asserted, without a clock; the timer would launch that fall from their clock.
set starts {}
foreach cell [all_registers -clock clk] {
  if {![string match u_core.u_clock_reset.u_*_sync.* [get_full_name $cell]]} {
    lappend starts $cell
  }
}
set figures [list parasitics $parasitics gates [llength $gate_cells] untimed $untimed \
  setup [figure [worst_path -from $starts -to $enables -path_delay max]] \
  hold [figure [worst_path -from $starts -to $enables -path_delay min]] \
  reset_setup [figure [worst_path -from [get_cells $stretchers] -to $enables -path_delay max]] \
  reset_hold [figure [worst_path -from [get_cells $stretchers] -to $enables -path_delay min]]]
set out [open [need_env GATE_REPORT].$mode.$corner w]
puts $out $figures
close $out
