source scripts/power_session.tcl

set out [need_env POWER_DIR]
file mkdir $out
open_session
read_activity [need_env POWER_SAIF] [need_env POWER_SCOPE]

# VDD fed at its pin shapes on the bond pads, as sign-off feeds it
set dbu [$::block getDbUnitsPerMicron]
set sources [open $out/VDD.vsrc w]
set count 0
foreach bterm [[$::block findNet VDD] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      puts $sources [format "%.3f,%.3f,%.3f,1.2" [expr {($left + $right) / 2.0 / $dbu}] \
        [expr {($bottom + $top) / 2.0 / $dbu}] [expr {($right - $left) / double($dbu)}]]
      incr count
    }
  }
}
close $sources
if {$count == 0} {
  fail "VDD has no pin shapes to feed it"
}

proc worst_drop {label} {
  set voltages $::out/VDD_$label.csv
  with_output_to_variable text {
    analyze_power_grid -net VDD -vsrc $::out/VDD.vsrc -voltage_file $voltages
  }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $text -> drop]} {
    fail "unread report of analyze_power_grid: $text"
  }
  set channel [open $voltages]
  gets $channel
  set lowest {}
  set sram_lowest {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$lowest eq "" || $volts < [lindex $lowest 0]} {
      set lowest [list $volts $inst $x $y]
    }
    if {[string match *.u_macro $inst] && ($sram_lowest eq "" || $volts < [lindex $sram_lowest 0])} {
      set sram_lowest [list $volts $inst]
    }
  }
  close $channel
  if {$lowest eq "" || $sram_lowest eq ""} {
    fail "no pin voltages of cells and SRAMs in $voltages"
  }
  lassign $lowest volts inst x y
  lassign $sram_lowest sram_volts sram
  return [format "%-9s worst drop %.3f mV (%.3f%%) at %s (%.1f, %.1f) um, SRAM pins down to %.3f mV at %s" $label \
    [expr {$drop * 1e3}] [expr {100 * $drop / 1.2}] $inst $x $y [expr {(1.2 - $sram_volts) * 1e3}] $sram]
}

set lines [list [worst_drop unscaled]]

# each SRAM at ten times the power that its models give
set scale [need_env POWER_SRAM_SCALE]
set added 0.0
foreach sram [get_cells -filter "ref_name=~RM_IHPSG13_*" *] {
  with_output_to_variable text {
    report_power -instances $sram -digits 6
  }
  if {![regexp -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} [lindex [split [string trim $text] \n] end] -> power]} {
    fail "unread power of [get_full_name $sram]: $text"
  }
  set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$power * $scale}]
  set added [expr {$added + $power * ($scale - 1)}]
}
lappend lines "SRAMs at $scale times their power, [format %.3f [expr {$added * 1e3}]] mW more" [worst_drop sram_x$scale]

set channel [open $out/ir.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
