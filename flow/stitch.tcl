set dbu [$block getDbUnitsPerMicron]

proc clock_inverted {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $inverted
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# Each chain takes a band of the core, from south to north, and runs through it in stripes
# so that it starts and ends at the west side, where the scan pads are.
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $dbu}]
  set stripes [expr {max(2, 2 * round($height / $scan_stripe / 2))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $band [expr {$stripe * $length / $stripes}] [expr {($stripe + 1) * $length / $stripes - 1}]]
    if {$stripe % 2} {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    }
  }

  # Falling-edge flops go first so that every flop shifts once a cycle. A synchronizer's
  # first stage must not drive scan_out.
  set falling {}
  set rising {}
  foreach entry $order {
    if {[clock_inverted [lindex $entry 0]]} {
      lappend falling [lindex $entry 0]
    } else {
      lappend rising [lindex $entry 0]
    }
  }
  set order [concat $falling $rising]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $sync_first_stage [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}

# stitch from scan_in to scan_out
set chain_report [open $results/3_place.chains w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set source_pin [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
  set net [$source_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_core_$chain]
    $source_pin connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  # the netlist ties scan_out low
  set pad [$block findInst u_pad_scan_out_$chain]
  set kept [$pad isDoNotTouch]
  $pad setDoNotTouch 0
  set sink [$pad findITerm c2p]
  set tie [$sink getNet]
  if {$tie ne "NULL"} {
    $sink disconnect
    if {[$tie getITermCount] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
      }
    }
  }
  $sink connect $net
  $pad setDoNotTouch $kept
  puts $chain_report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $chain_report
