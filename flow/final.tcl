source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/6_eco.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] routing.tcl]

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers {*}$fill_cells] $results/final.v

drt::check_drc -output_file $results/final_drc.rpt
set drc_count [drc_markers $results/final_drc.rpt]
set antennas [check_antennas]
set placed 0
set hold_cells 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr placed
  }
  # the repairs name their hold cells so
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_cells
  }
}
set hold_share [expr {$hold_area / [cell_area]}]

# The scan chains after every repair: from each scan_in pad, through buffers, delay cells and
# pairs of inverters, flop by flop to its scan_out pad.
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match u_pad_scan_out_* [$inst getName]]} {
        lappend found [list $inst $inverted]
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        # the AND with test_mode in front of a scan_out pad
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}] 0]
        if {$output ne "" && $output ne "NULL"} {
          lappend pending $output [expr {$kind eq "inv" ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
set chain_faults {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain reaches [llength $loads] scan inputs after $length flops"
      break
    }
    lassign [lindex $loads 0] inst inverted
    if {$inverted} {
      lappend chain_faults "chain $chain is inverted ahead of [$inst getName]"
    }
    if {[string match u_pad_scan_out_* [$inst getName]]} {
      if {[$inst getName] ne "u_pad_scan_out_$chain"} {
        lappend chain_faults "chain $chain ends at [$inst getName]"
      }
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set chained [$inst getName] 1
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend chain_faults "[dict size $chained] of $scan_flops scan flops are chained"
}

# every scan enable on scan_en through buffers, delay cells and pairs of inverters, which the
# false path from the scan inputs in func and bist rests on
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set stray_enables 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  set inverted 0
  while {$net ne "NULL" && $net ne $scan_en} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } else {
      set net NULL
    }
  }
  if {$net eq "NULL" || $inverted} {
    incr stray_enables
  }
}
if {$stray_enables} {
  lappend chain_faults "$stray_enables scan enable pins are not driven from scan_en"
}

set channel [open $results/final.rpt w]
puts $channel "utilization         [format %.4f [utilization]]"
puts $channel "cell_area_um2       [format %.1f [cell_area]]"
puts $channel "instances           [llength [$block getInsts]]"
puts $channel "unplaced            $placed"
puts $channel "hold_cells          $hold_cells, [format %.1f $hold_area] um2, [format %.2f [expr {100 * $hold_share}]]% of cell area"
puts $channel "scan_chains         $chain_lengths"
puts $channel "router_violations   $drc_count"
puts $channel "antenna_violations  $antennas"
with_output_to_variable wires {
  report_wire_length -summary
}
puts $channel [string trim $wires]
set failures {}
if {$drc_count} {
  lappend failures "$drc_count violations of the routing rules"
}
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
if {$placed} {
  lappend failures "$placed instances not placed"
}
lappend failures {*}$chain_faults
if {$hold_share > $hold_area_max} {
  lappend failures "hold cells take [format %.1f [expr {100 * $hold_share}]]% of the cell area"
}
puts $channel "\nchecks: [expr {[llength $failures] ? "FAILED" : "passed"}]"
foreach failure $failures {
  puts $channel "  $failure"
  puts "check failed: $failure"
}
close $channel
if {[llength $failures]} {
  exit 1
}
