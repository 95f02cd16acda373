set failures {}

set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $sdc_log]
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
}

with_output_to_variable setup_log {
  check_setup -unconstrained_endpoints -verbose
}
# The port of a forwarded clock is where its generated clock starts, so it is no data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:[ \t]+\S+\n?)*)} $setup_log -> count listed]} {
  set endpoints [lmap line [split [string trim $listed] \n] {string trim $line}]
  set open_endpoints [lmap endpoint $endpoints {expr {$endpoint in $clock_ports ? [continue] : $endpoint}}]
  if {[llength $endpoints] != $count} {
    lappend failures "$count unconstrained endpoints, of which [llength $endpoints] could be read"
    puts $setup_log
  } elseif {[llength $open_endpoints]} {
    lappend failures "[llength $open_endpoints] unconstrained endpoints, the first: [lindex $open_endpoints 0]"
    puts $setup_log
  }
} elseif {[regexp {unconstrained endpoint} $setup_log]} {
  lappend failures "unread report of unconstrained endpoints"
  puts $setup_log
}

# macro legality and halos
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is [$inst getOrient], not R0 or MX"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] - $halo < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo
        && [$box yMin] - $halo < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo} {
      lappend failures "macro $name is within the halo of [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supply pins of cells, macros and pads
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
        if {[incr open_supplies] <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net_name {VDD VSS IOVDD IOVSS} {
  if {[catch {check_power_grid -net $net_name} connected] || $connected != 1} {
    lappend failures "the grid of $net_name leaves shapes or pins unconnected"
  }
}

# each sram's Metal4 supply pins reach the Metal5 stripes by vias
set sram_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend sram_vias [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach via $sram_vias {
      lassign $via net x y
      if {$net eq $net_name && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        incr found
      }
    }
    if {!$found} {
      lappend failures "macro [$inst getName] has no $net_name via to its Metal5 stripes"
    }
  }
}

set channel [open $report a]
puts $channel "\nchecks: [expr {[llength $failures] ? "FAILED" : "passed"}]"
foreach failure $failures {
  puts $channel "  $failure"
  puts "check failed: $failure"
}
close $channel
if {[llength $failures]} {
  exit 1
}
