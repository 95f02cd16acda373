set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_source.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lassign [clock_source [$inst findITerm CLK]] domain inverted
    if {[lsearch -exact $scan_domains $domain] < 0} {
      error "[$inst getName] is clocked from $domain, which is not in scan_domains"
    }
    lappend flops [list $inst $x $y $domain $inverted]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

proc serpentine {entries stripes} {
  set length [llength $entries]
  set entries [lsort -integer -index 2 $entries]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $entries [expr {$stripe * $length / $stripes}] [expr {($stripe + 1) * $length / $stripes - 1}]]
    if {$stripe % 2} {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 1 $part]
    }
  }
  return $order
}

proc stripe_count {entries} {
  if {[llength $entries] < 2} {
    return 2
  }
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set height [expr {double([lindex $ys end] - [lindex $ys 0]) / $::dbu}]
  return [expr {max(2, 2 * round($height / $::scan_stripe / 2))}]
}

# The flops of each clock domain stay together, in the order of scan_domains, so that
# only a few links of the chains cross domains in mission mode. Falling-edge flops go
# first so that every flop shifts once a cycle.
set lead {}
foreach inverted {1 0} {
  foreach domain [lrange $scan_domains 0 end-1] {
    set group [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 4 $flops $inverted] $domain]
    lappend lead {*}[serpentine $group [stripe_count $group]]
  }
}
set main_domain [lindex $scan_domains end]
set main [lsearch -all -inline -exact -index 3 $flops $main_domain]
set falling [lsearch -all -inline -exact -index 4 $main 1]
set main [lsort -integer -index 2 [lsearch -all -inline -exact -index 4 $main 0]]
set lead [concat [serpentine $falling [stripe_count $falling]] $lead]

# Each chain takes a band of the main domain's flops, from south to north, and runs
# through it in stripes so that it starts and ends at the west side, where the scan
# pads are. The first chain starts with the other domains.
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set head {}
  if {$chain == 0} {
    set head $lead
    set length [expr {$length - [llength $lead]}]
    if {$length < 2} {
      error "the first chain has no room left for the main domain after [llength $lead] flops"
    }
  }
  set band [lrange $main $first [expr {$first + $length - 1}]]
  incr first $length
  set order [lmap entry [concat $head [serpentine $band [stripe_count $band]]] {lindex $entry 0}]

  # a synchronizer's first stage must not drive scan_out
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
foreach entry $flops {
  set domain_of([lindex $entry 0]) [lindex $entry 3]
}

# stitch from scan_in to scan_out; the scan ports are timed on the main clock
set chain_report [open $results/3_place.chains w]
set db [ord::get_db]
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
  error "the test_mode pad drives no net"
}
set crossings {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set from scan_in\[$chain\]
  set from_domain $main_domain
  set source_pin [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
  set net [$source_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_core_$chain]
    $source_pin connect $net
  }
  foreach inst $order {
    if {$domain_of($inst) ne $from_domain} {
      lappend crossings [list $chain $from $from_domain [$inst getName] $domain_of($inst)]
    }
    set from [$inst getName]
    set from_domain $domain_of($inst)
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  # The chain's last flop reaches scan_out through an AND with test_mode, so that the pad
  # stays low in func and bist, as the RTL's tied-off port does, instead of following
  # a working register onto the board.
  set last [lindex $order end]
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_cell] scan_out_gate_$chain]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block scan_out_core_$chain]
  [$gate findITerm X] connect $net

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
  if {$from_domain ne $main_domain} {
    lappend crossings [list $chain $from $from_domain scan_out\[$chain\] $main_domain]
  }
  puts $chain_report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
foreach link $crossings {
  lassign $link chain from from_domain to to_domain
  puts $chain_report "crossing chain $chain from $from ($from_domain) to $to ($to_domain)"
}
close $chain_report
