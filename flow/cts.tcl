source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a netlist may not give a cell and a net one name, so callers name cells apart
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set site [expr {round($::site_width * $::dbu)}]
  set row [expr {round($::row_height * $::dbu)}]
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] + round(double($x - [$core xMin] - $width / 2) / $site) * $site}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# clock nets of the mission clocks
set clock_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set test_muxes {}
set gated_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm A1] getNet] eq $clock_root} {
    lappend test_muxes $inst
  }
}
if {[llength $test_muxes] != 2} {
  error "expected the two test clock multiplexers on the clk net, found [llength $test_muxes]"
}

# Trunk from the clk pad up the clock corridor and across to the core centre, a buffer
# every clock_trunk_step. Its nets get double width and spacing.
set core [$block getCoreArea]
lassign [pin_centre [[$block findInst u_pad_clk] findITerm p2c]] pad_x pad_y
set corridor_x [expr {[$core xMin] + round(($clock_corridor - $macro_halo) / 2 * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set path [list [list $pad_x $pad_y] [list $corridor_x $pad_y] [list $corridor_x $centre_y] [list $centre_x $centre_y]]
set length 0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {max(2, int(ceil(double($length) / $dbu / $clock_trunk_step)))}]

proc along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      set share [expr {$leg ? double($distance) / $leg : 0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_cells {}
set trunk_nets [list $clock_root]
set net $clock_root
for {set stage 1} {$stage <= $stages} {incr stage} {
  lassign [along $path [expr {$length * $stage / $stages}]] x y
  set next [odb::dbNet_create $block [expr {$stage == $stages ? "clock_tap_core" : "clock_trunk_$stage"}]]
  $next setSigType CLOCK
  lappend trunk_cells [add_buffer clock_trunk_buf_$stage $clock_trunk_cell $x $y $net $next]
  lappend trunk_nets $next
  set net $next
}
set tap_core $net

# Each test clock multiplexer takes clk from its own tap, test_tap_back stages before the end
# of the trunk, so that its tree can be balanced against the core tree in shift mode.
set test_source [lindex $trunk_nets end-$test_tap_back]
lassign [[lindex $trunk_cells end-[expr {$test_tap_back - 1}]] getLocation] x y
set test_taps {}
set test_drivers {}
foreach mux $test_muxes {
  set name clock_tap_[string map {u_core.u_clock_reset.u_ {} _mux.u_cell {}} [$mux getName]]
  set tap [odb::dbNet_create $block $name]
  $tap setSigType CLOCK
  set y [expr {$y + round(2 * $row_height * $dbu)}]
  lappend test_drivers [add_buffer ${name}_buf $clock_tap_cell $x $y $test_source $tap]
  lappend test_taps $tap
}

foreach iterm [$clock_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq [lindex $trunk_cells 0]} {
    continue
  }
  $iterm disconnect
  set index [lsearch -exact $test_muxes $inst]
  if {$index >= 0} {
    $iterm connect [lindex $test_taps $index]
  } else {
    $iterm connect $tap_core
  }
}
# A falling clk edge leaves the pad later than a rising one, so a falling-edge flop behind a
# test multiplexer gets a multiplexer of its own beside its inverter, fed in shift mode from an
# earlier trunk tap than its domain's tree.
set inverted_source [lindex $trunk_nets end-$inverted_tap_back]
lassign [[lindex $trunk_cells end-[expr {$inverted_tap_back - 1}]] getLocation] tap_x tap_y
set inverted_muxes {}
foreach mux $test_muxes {
  set domain [string map {u_core.u_clock_reset.u_ {} _mux.u_cell {}} [$mux getName]]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inverter [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      continue
    }
    set name clock_falling_${domain}_[llength $inverted_muxes]
    set tap [odb::dbNet_create $block ${name}_tap]
    $tap setSigType CLOCK
    set tap_y [expr {$tap_y + round(2 * $row_height * $dbu)}]
    lappend test_drivers [add_buffer ${name}_buf $clock_tap_cell $tap_x $tap_y $inverted_source $tap]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    lassign [$inverter getLocation] x y
    set cell [odb::dbInst_create $block [$db findMaster $inverted_mux_cell] ${name}_mux]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A0] connect [[$mux findITerm A0] getNet]
    [$cell findITerm A1] connect $tap
    [$cell findITerm S] connect [[$mux findITerm S] getNet]
    [$cell findITerm X] connect $branch
    $iterm disconnect
    [$inverter findITerm A] connect $branch
    set flops {}
    foreach sink [[[$inverter findITerm Y] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend flops $sink
      }
    }
    lappend inverted_muxes [list $cell $flops]
  }
}

foreach trunk_net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
global_connect
detailed_placement
foreach inst [concat $trunk_cells $test_drivers] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $trunk_cells $test_drivers] {$inst getName}]

# The tree builder balances a net against the trees already standing behind its sinks, so
# the trees are built from the leaves up: behind the clock gates, behind the test
# multiplexers and from the adc_clk and spi_sck pads, then from the taps.
set mux_nets {}
foreach mux $test_muxes {
  lappend mux_nets [[$mux findITerm X] getNet] [[$mux findITerm A0] getNet]
}
# Gates stand in series (a unit's root gate feeds the gates inside the unit), so the gated
# nets are built by depth: the gates furthest from the clock root first.
proc gate_depth {net} {
  set depth 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $depth
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $depth
    }
    if {$depth > 8} {
      error "clock gates nested more than eight deep behind [$net getName]"
    }
  }
}
set gated_levels [dict create]
foreach net $gated_nets {
  dict lappend gated_levels [gate_depth $net] $net
}
set gated_groups {}
foreach depth [lsort -integer -decreasing [dict keys $gated_levels]] {
  lappend gated_groups [dict get $gated_levels $depth]
}
puts "clock gates by depth: [join [lmap depth [lsort -integer -decreasing [dict keys $gated_levels]] {list $depth [llength [dict get $gated_levels $depth]]}] {, }]"
foreach nets [concat $gated_groups [list $mux_nets [concat $test_taps [list $tap_core]]]] {
  clock_tree_synthesis -clk_nets [lmap net $nets {$net getName}] -sink_clustering_size $cts_cluster_size
}
set ::clock_tree_built 1
read_constraints
time_enables_through_resets
estimate_parasitics -placement

# Delay cells in front of a clock pin until a measure of its arrival reaches the target.
proc pad_clock {name loads measure target} {
  set cells {}
  while {[set late [{*}$measure]] < $target - $::balance_tolerance} {
    if {[llength $cells] >= 12} {
      error "$name still [format %.3f [expr {$target - $late}]] ns early after [llength $cells] delay cells"
    }
    set cell [insert_buffer -buffer_cell $::balance_cell -load_pins $loads \
      -buffer_name ${name}_[llength $cells] -net_name ${name}_[llength $cells]]
    lappend cells [get_full_name $cell]
    estimate_parasitics -placement
  }
  return $cells
}

proc domain_mean {pins scene} {
  return [lindex [spread $pins $scene] 1]
}

# A clock buffer left with no load once a pin moves to another leaf is removed, and so are
# the buffers above it that then drive nothing.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "removed the idle clock buffer [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

lassign [clock_sinks] core_pins sram_pins test_pins inverted_pins
set core_mean [domain_mean $core_pins func_slow]

# SRAM clock pins lead the flops by sram_lead, which the read path from the SRAM outputs
# to the registers needs, and stay inside the skew window.
set balance_cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
# the tree builder may hang the two clock pins of a macro on different leaves
foreach inst $macros {
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_clock [$inst findITerm A_BIST_CLK]
  if {[$bist_clock getNet] ne $clock_net} {
    set old_net [$bist_clock getNet]
    $bist_clock disconnect
    $bist_clock connect $clock_net
    remove_idle_buffers $old_net
  }
}
foreach inst $macros {
  set loads [lmap name {A_CLK A_BIST_CLK} {sta_pin [$inst findITerm $name]}]
  set name clock_[string map {u_core. {} .u_macro {}} [$inst getName]]
  lappend balance_cells {*}[pad_clock $name $loads [list arrival [lindex $loads 0] func_slow clk] \
    [expr {$core_mean - $sram_lead}]]
}

# In shift mode the flops behind each test multiplexer arrive with the core flops on average.
foreach mux $test_muxes tap $test_taps {
  set domain [string range [$tap getName] [string length clock_tap_] end]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lassign [clock_source [$inst findITerm CLK]] source inverted
      if {$source eq $domain && !$inverted} {
        lappend pins [sta_pin [$inst findITerm CLK]]
      }
    }
  }
  set name clock_test_$domain
  lappend balance_cells {*}[pad_clock $name [list [sta_pin [$mux findITerm A1]]] \
    [list domain_mean $pins shift_slow] $core_mean]
}

# the latest flop of each falling-edge branch meets the core mean
proc latest_inverted {pins scene} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {inverted_arrival $pin $scene}]]
}
foreach entry $inverted_muxes {
  lassign $entry cell flops
  lappend balance_cells {*}[pad_clock [$cell getName] [list [sta_pin [$cell findITerm A1]]] \
    [list latest_inverted [lmap flop $flops {sta_pin $flop}] shift_slow] $core_mean]
  lappend balance_cells [$cell getName]
}
detailed_placement
set_dont_touch $balance_cells

# repair at both corners in every mode
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
sram_hold_margin $sram_hold_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_cells
  }
}
sram_hold_margin 0
detailed_placement
estimate_parasitics -placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

# report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [clock_report [clock_sinks] {func_slow func_fast shift_slow shift_fast}] clock_lines failures
if {$hold_area > $hold_area_max * $cell_area} {
  lappend failures "hold cells take [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"
}
set channel [open $results/4_cts.rpt w]
puts $channel "utilization         [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $channel "cell_area_um2       [format %.1f $cell_area]"
puts $channel "trunk               $stages x $clock_trunk_cell, [format %.0f [expr {double($length) / $dbu}]] um"
puts $channel "balance_cells       [llength $balance_cells]"
puts $channel "hold_cells          $hold_cells, [format %.1f $hold_area] um2, [format %.2f [expr {100 * $hold_area / $cell_area}]]% of cell area"
puts $channel ""
puts $channel "clock tree, late arrival of the rising edge in ns"
puts $channel [join $clock_lines \n]
puts $channel ""
puts $channel "timing by scene, placement parasitics"
puts $channel [join [scene_slacks] \n]
puts $channel "\nchecks: [expr {[llength $failures] ? "FAILED" : "passed"}]"
foreach failure $failures {
  puts $channel "  $failure"
  puts "check failed: $failure"
}
close $channel
if {[llength $failures]} {
  exit 1
}
