source scripts/power_session.tcl

set out [need_env POWER_DIR]
file mkdir $out
open_session
lassign [read_activity [need_env POWER_SAIF] [need_env POWER_SCOPE]] window_ns nets_found nets_total pins_set

# at least the share of pins that sign-off asks of its workload must carry their own activity
with_output_to_variable text {
  report_activity_annotation
}
set counts [dict create]
foreach {match source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $text] {
  dict set counts $source $count
}
if {![dict exists $counts unannotated] || [dict size $counts] < 2} {
  fail "unread activity annotation report: $text"
}
set unannotated [dict get $counts unannotated]
set all_pins [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $out/activity.txt w]
puts $channel "window_ns $window_ns"
puts $channel "nets $nets_found of $nets_total"
puts $channel "pins $all_pins unannotated $unannotated"
close $channel
if {$unannotated > 0.05 * $all_pins} {
  fail "$unannotated of $all_pins pins have no activity of their own"
}

# groups and every instance
report_power -digits 4 > $out/groups.rpt
report_power -instances [get_cells *] -digits 4 > $out/instances.rpt

# SRAM control pins, for the model check in the record
set channel [open $out/sram_pins.tsv w]
foreach inst [get_cells -filter "ref_name=~RM_IHPSG13_*" *] {
  foreach pin {A_CLK A_MEN A_WEN A_REN A_BIST_CLK A_BIST_EN A_BIST_MEN} {
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/$pin]]]]
    if {![dict exists $::net_activity $net]} {
      fail "no activity on $net at [get_full_name $inst]/$pin"
    }
    lassign [dict get $::net_activity $net] density duty
    puts $channel [join [list [get_full_name $inst] [get_property $inst ref_name] $pin [expr {$density * 1e9}] $duty] \t]
  }
}
close $channel

# connectivity for the assignment to units and clock gates
set channel [open $out/netlist.tsv w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    set kind macro
  } elseif {[string match sg13g2_IOPad* $master]} {
    set kind pad
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    set kind clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind cell
  }
  puts $channel [join [list inst [get_full_name $cell] $master $kind] \t]
}
foreach net [get_nets *] {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [get_property $pin direction] {
      output { lappend driver [get_full_name $pin] }
      input { lappend loads [get_full_name $pin]:[expr {[get_property $pin is_register_clock] ? "c" : "d"}] }
    }
  }
  puts $channel [join [list net [get_full_name $net] [join $driver " "] [join $loads " "]] \t]
}
close $channel

# Clock pins alone: every other pin of the registers is held at its duty with no toggle, so
# that their internal power is the clock pin's own. The duties are read before the first
# change, and pins of one duty are set together, since a read after a change costs a pass
# over the design.
set registers [get_cells -filter "is_sequential" *]
set by_duty [dict create]
foreach register $registers {
  if {[string match *lgcp* [get_property $register ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      dict lappend by_duty [format %.3f [lindex [get_property $pin activity] 1]] $pin
    }
  }
}
dict for {duty pins} $by_duty {
  set_power_activity -pins $pins -density 0 -duty $duty
}
report_power -instances $registers -digits 4 > $out/clock_pins.rpt
puts "power: window [format %.1f [expr {$window_ns / 1000.0}]] us, $nets_found nets, $unannotated of $all_pins pins unannotated"
