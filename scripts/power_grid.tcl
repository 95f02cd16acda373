source scripts/power_session.tcl

set out [need_env POWER_DIR]
file mkdir $out
open_session
read_activity [need_env POWER_SAIF] [need_env POWER_SCOPE]

# sheet and cut resistances of the technology LEF, by layer
proc lef_resistances {lef} {
  set channel [open $lef]
  set found {}
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [lindex $words 0] eq "RESISTANCE"} {
      set value [lindex $words [expr {[lindex $words 1] eq "RPERSQ" ? 2 : 1}]]
      if {![string is double -strict $value]} {
        fail "unread resistance of $layer in $lef: $line"
      }
      dict set found $layer $value
    }
  }
  close $channel
  return $found
}

# The database keeps the routing layers' resistances of the wire estimates (set_layer_rc),
# 1.2 to 10 times the LEF's sheet resistance, so the LEF's values are put back for the grid.
set tech [ord::get_db_tech]
set kit_ohms [lef_resistances $::tech_lef]
set resistance_lines {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {![dict exists $kit_ohms [$layer getName]]} {
    fail "no resistance of [$layer getName] in $::tech_lef"
  }
  set ohms [dict get $kit_ohms [$layer getName]]
  if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
    set unit [expr {[$layer getType] eq "CUT" ? "ohm" : "ohm/sq"}]
    lappend resistance_lines [format "%s %.4g to %.4g %s" [$layer getName] [$layer getResistance] $ohms $unit]
  }
  $layer setResistance $ohms
}

# The pads' power is mostly their drivers' on IOVDD, and the timer gives no split, so it is
# left out of VDD as sign-off leaves it out.
foreach inst [$::block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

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
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $text -> drop] || ![regexp {Total power\s*:\s*(\S+) W} $text -> watts]} {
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
  return [format "%-9s %.2f mW, worst drop %.3f mV (%.3f%%) at %s (%.1f, %.1f) um, SRAM pins down to %.3f mV at %s" \
    $label [expr {$watts * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / 1.2}] $inst $x $y [expr {(1.2 - $sram_volts) * 1e3}] $sram]
}

set lines [list "kit resistances in place of the database's: [join $resistance_lines {, }]" [worst_drop unscaled]]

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

# Sign-off's own instance powers, when given, put both analyses at the same power. Its
# registers read about 4.6 mW more from the same Liberty.
if {[info exists ::env(POWER_SIGNOFF_INSTANCES)] && $::env(POWER_SIGNOFF_INSTANCES) ne ""} {
  set instances [dict create]
  foreach inst [$::block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open [need_file $::env(POWER_SIGNOFF_INSTANCES)]]
  if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(POWER_SIGNOFF_INSTANCES)"
  }
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![dict exists $instances $name] || ![string is double -strict $total]} {
      fail "unread line of $::env(POWER_SIGNOFF_INSTANCES): $line"
    }
    set inst [dict get $instances $name]
    if {![string match PAD* [[$inst getMaster] getType]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $total
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    fail "no instance powers in $::env(POWER_SIGNOFF_INSTANCES)"
  }
  lappend lines "sign-off's power on $count instances" [worst_drop signoff]
}

set channel [open $out/ir.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
