source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_3_scan.odb
set block [ord::get_db_block]

# constraints, with every unmatched object kept for the checks
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_log
source [file join [file dirname [info script]] parasitics.tcl]
corner_rc {"" slow}
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]
set_clock_uncertainty -setup $clock_uncertainty [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc utilization {} {
  set dbu [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}
set utilization_start [utilization]

global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] stitch.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
set utilization_placed [utilization]

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers] $results/3_place.v

# report
estimate_parasitics -placement
set report $results/3_place.rpt
set channel [open $report w]
puts $channel "utilization_start   [format %.4f $utilization_start]"
puts $channel "utilization_placed  [format %.4f $utilization_placed]"
puts $channel "corner              slow (sg13g2 1.08 V, 125 C), derate +-[expr {$ocv_derate * 100}]%, setup uncertainty $clock_uncertainty ns"
puts $channel "wns_ns              [format %.3f [sta::worst_slack -max]]"
puts $channel "tns_ns              [format %.3f [sta::total_negative_slack -max]]"
puts $channel ""
set chains [open $results/3_place.chains]
puts $channel [string trimright [read $chains]]
close $chains
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

source [file join [file dirname [info script]] checks.tcl]
