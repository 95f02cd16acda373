source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/4_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
read_constraints
time_enables_through_resets

# global route; an overflow stops the stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $results/5_route_congestion.rpt
if {[catch {global_route -congestion_report_file $results/5_route_congestion.rpt} message]} {
  puts "route: global routing stopped, see $results/5_route_congestion.rpt for the overflow"
  puts $message
  exit 1
}
set congested 0
if {[file exists $results/5_route_congestion.rpt]} {
  set congested [drc_markers $results/5_route_congestion.rpt]
}
estimate_parasitics -global_routing
set global_slacks [scene_slacks]

# repair on the global routes, at both corners in every mode
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
sram_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
sram_hold_margin 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
estimate_parasitics -global_routing
set repaired_slacks [scene_slacks]

# Detailed routing only starts from a global route that meets timing within route_slack_limit
# in every scene; a larger miss goes back to the tree or placement.
set misses {}
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    foreach side {max min} {
      set slack [sta::worst_slack -$side -scene $scene]
      if {$slack < -$route_slack_limit} {
        lappend misses "$scene [expr {$side eq "max" ? "setup" : "hold"}] [format %.3f $slack] ns"
      }
    }
  }
}
if {[llength $misses]} {
  puts "route: timing at global route is not met closely enough for detailed routing:"
  puts [join $misses \n]
  puts [join $repaired_slacks \n]
  exit 1
}

# plain fillers only, since decap cells break M1.b
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_signal_layer -droute_end_iter $droute_end_iter -verbose 1
set drc_count [drc_markers $results/5_route_drc.rpt]

write_db $results/5_route.odb
write_def $results/5_route.def

# report
set channel [open $results/5_route.rpt w]
puts $channel "utilization         [format %.4f [utilization]]"
puts $channel "congested_edges     $congested over the adjusted capacity, none over the tracks"
puts $channel "router_violations   $drc_count"
puts $channel "antenna_violations  [check_antennas]"
puts $channel ""
puts $channel "timing by scene at global route, before repair"
puts $channel [join $global_slacks \n]
puts $channel ""
puts $channel "timing by scene at global route, after repair"
puts $channel [join $repaired_slacks \n]
with_output_to_variable wires {
  report_wire_length -summary
}
puts $channel [string trim $wires]
close $channel
