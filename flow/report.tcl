source [file join [file dirname [info script]] config.tcl]

# One corner a session, as the generated clock of sym_clk mixes corners otherwise.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $results/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set constraints_dir [file dirname $::env(SDC_FILE)]
foreach mode $modes {
  read_sdc -mode $mode $constraints_dir/dmd_chip_$mode.sdc
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}
source [file join [file dirname [info script]] parasitics.tcl]
corner_rc [concat {*}[lmap mode $modes {list ${mode}_$corner $corner}]]
source [file join [file dirname [info script]] clock_source.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] routing.tcl]

# extracted parasitics on a routed design, else estimates from the placement
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_extracted $results/$stage [concat {*}[lmap mode $modes {list ${mode}_$corner $corner}]]
  set parasitics "extracted by OpenROAD ([file tail $platform/rcx_patterns.rules]), capacitance times [dict get $rc_scale $corner], pin loads alone on the port nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

proc failing_endpoints {scene side} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -slack_max 0 -format end -group_path_count 100000 -endpoint_path_count 1
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

set failures {}
set lines {}
foreach mode $modes {
  set scene ${mode}_$corner
  set_scene $scene
  set setup [sta::worst_slack -max -scene $scene]
  set hold [sta::worst_slack -min -scene $scene]
  lappend lines [format "%-11s setup %7.3f  tns %9.3f  failing %5d  hold %7.3f  tns %9.3f  failing %5d" $scene \
    $setup [sta::total_negative_slack -max -scene $scene] [failing_endpoints $scene max] \
    $hold [sta::total_negative_slack -min -scene $scene] [failing_endpoints $scene min]]
  if {$setup < 0} {
    lappend failures "$scene setup [format %.3f $setup] ns"
  }
  if {$hold < 0} {
    lappend failures "$scene hold [format %.3f $hold] ns"
  }
}
# Slew, capacitance and fanout limits. Ports and the pins of pads that face them carry the
# board's driver and load, which no layout change mends, so they are counted apart.
set electrical {}
set board_side 0
foreach mode $modes {
  with_output_to_variable text {
    report_check_types -scenes ${mode}_$corner -max_slew -max_capacitance -max_fanout -violators
  }
  set rows [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)$} $text]
  if {[llength $rows] / 2 != [regexp -all {VIOLATED} $text]} {
    lappend failures "unread lines in the report of limits in $mode"
  }
  foreach {line pin} $rows {
    if {[string first / $pin] < 0 || [string match u_pad_*/pad $pin] || [string match IO_BOND_*/pad $pin]} {
      incr board_side
    } else {
      lappend electrical "$mode $pin"
    }
  }
}
if {[llength $electrical]} {
  lappend failures "[llength $electrical] slew, capacitance or fanout violations inside the chip, the first: [lindex $electrical 0]"
}
lassign [clock_report [clock_sinks] [list func_$corner shift_$corner]] clock_lines clock_failures
lappend failures {*}$clock_failures

# the worst hold slack at the SRAM inputs, where a margin was kept
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sram_inputs [sta_pin $iterm]
      }
    }
  }
}
set sram_hold {}
foreach mode $modes {
  set worst 1e9
  with_output_to_variable text {
    report_checks -path_delay min -scenes ${mode}_$corner -to $sram_inputs -format end -group_path_count 1
  }
  foreach {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == 1e9} {
    lappend failures "no hold path into the SRAM inputs in $mode"
    lappend sram_hold "$mode none"
  } else {
    lappend sram_hold "$mode [format %.3f $worst]"
  }
}

# The worst setup and hold at the functional endpoints (flop D pins and SRAM inputs), apart
# from the scan data pins, whose bound in func and bist is the crossing limit.
set functional $sram_inputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend functional [sta_pin [$inst findITerm D]]
  }
}
proc worst_to {pins scene side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -to $pins -format end -group_path_count 1
  }
  set worst {}
  foreach {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}
set functional_lines {}
foreach mode $modes {
  set setup [worst_to $functional ${mode}_$corner max]
  set hold [worst_to $functional ${mode}_$corner min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "no functional path in $mode"
    continue
  }
  lappend functional_lines [format "%-11s setup %7.3f  hold %7.3f" ${mode}_$corner $setup $hold]
}

# every endpoint's worst setup and hold slack, with its kind, for the correlation with sign-off
set kinds [dict create]
foreach pin $sram_inputs {
  dict set kinds [get_full_name $pin] sram
}
foreach pin [lrange $functional [llength $sram_inputs] end] {
  dict set kinds [get_full_name $pin] data
}
set channel [open $results/${stage}_${corner}_endpoints.tsv w]
set endpoints 0
foreach mode $modes {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes ${mode}_$corner -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
    }
    set group ""
    set rows 0
    foreach line [split $text \n] {
      if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
        set kind [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "other"}]
        puts $channel [join [list $mode $side $group $kind $pin $slack] \t]
        incr rows
      }
    }
    if {!$rows || $rows != [regexp -all {\((?:MET|VIOLATED)\)} $text]} {
      lappend failures "read $rows of the [regexp -all {\((?:MET|VIOLATED)\)} $text] endpoints of ${mode}_$corner $side"
    }
    incr endpoints $rows
  }
}
close $channel

set report $results/${stage}_$corner.rpt
set channel [open $report w]
puts $channel "stage               $stage"
puts $channel "corner              $corner, parasitics $parasitics"
puts $channel ""
puts $channel "timing by mode, ns"
puts $channel [join $lines \n]
puts $channel "sram input hold     [join $sram_hold {, }]"
puts $channel ""
puts $channel "functional endpoints (flop D pins and SRAM inputs), ns"
puts $channel [join $functional_lines \n]
puts $channel ""
puts $channel "endpoints           $endpoints slacks in [file tail $results/${stage}_${corner}_endpoints.tsv]"
puts $channel "electrical          [llength $electrical] inside the chip, $board_side at ports and pad pins facing the board"
puts $channel ""
puts $channel "clock tree, late arrival of the rising edge in ns"
puts $channel [join $clock_lines \n]
puts $channel "\nchecks: [expr {[llength $failures] ? "FAILED" : "passed"}]"
foreach failure $failures {
  puts $channel "  $failure"
}
puts $channel ""
close $channel
foreach mode $modes {
  set scene ${mode}_$corner
  puts "writing paths of $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
  report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 3 >> $report
  report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 3 >> $report
}
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
