# usage: tclsh scripts/pinout.tcl OUTPUT.rst [DOCUMENT.rst]
# With a document the table between its pinout markers must equal the one written.

proc fail {message} {
  puts stderr "pinout: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

lassign $argv output document
if {$output eq ""} {
  fail "no output file given"
}
set constraints_dir [expr {[info exists env(PINOUT_CONSTRAINTS)] ? $env(PINOUT_CONSTRAINTS) : "constraints"}]

# ports and pads of the top level
set rtl [read_text rtl/dmd_chip.v]
set directions {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+wire\s+(\[\d+:\d+\])?\s*(\w+)} $rtl] {
  if {$range eq ""} {
    dict set directions $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set directions "$name\[$bit\]" $direction
    }
  }
}
set pads {}
foreach {match cell instance connections} [regexp -all -inline -line {^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);} $rtl] {
  set signal ""
  regexp {\.pad\(([^)]+)\)} $connections -> signal
  dict set pads $instance [list $cell [string map {" " ""} $signal]]
}
if {[dict size $pads] != 80} {
  fail "[dict size $pads] pads in rtl/dmd_chip.v, not 80"
}

# package order from the pad ring script
set order {}
set pending ""
foreach line [split [read_text flow/pads.tcl] \n] {
  if {$pending eq "" && ![string match "set pad_sides *" $line]} {
    continue
  }
  append pending $line \n
  if {[info complete $pending]} {
    break
  }
}
if {$pending eq ""} {
  fail "no pad_sides in flow/pads.tcl"
}
set reader [interp create -safe]
$reader eval $pending
set sides {IO_WEST {west south to north} IO_NORTH {north west to east} IO_EAST {east north to south} IO_SOUTH {south east to west}}
foreach {row instances} [$reader eval {set pad_sides}] {
  if {![dict exists $sides $row]} {
    fail "unknown pad row $row"
  }
  foreach instance $instances {
    if {![dict exists $pads $instance]} {
      fail "pad $instance of flow/pads.tcl is not in rtl/dmd_chip.v"
    }
    lappend order [list [lindex [dict get $sides $row] 0] $instance]
  }
}
interp delete $reader
if {[llength $order] != 80 || [llength [lsort -unique [lmap entry $order {lindex $entry 1}]]] != 80} {
  fail "flow/pads.tcl does not place each of the 80 pads once"
}

# The constraints of each mode are run in an interpreter whose SDC commands only record what
# they say about ports. A command that is not known here stops the table.
proc constraints_of {mode} {
  set sdc [interp create]
  $sdc eval {
    set ports {}
    set clocks {}
    set facts {}

    proc port_names {objects} {
      lmap object $objects {
        if {![string match port:* $object]} { continue }
        string range $object 5 end
      }
    }
    proc record {port key value} {
      dict set ::facts $port $key $value
    }
    proc options {spec arguments} {
      set found {}
      set rest {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[dict exists $spec $word]} {
          if {[dict get $spec $word]} {
            dict set found $word [lindex $arguments [incr index]]
          } else {
            dict set found $word 1
          }
        } elseif {[string match -* $word] && ![string is double $word]} {
          error "unknown option $word"
        } else {
          lappend rest $word
        }
      }
      return [list $found $rest]
    }

    proc get_ports {args} {
      set patterns [lindex $args end]
      set matched {}
      foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach port [dict keys $::ports] {
          if {[string match $glob $port]} {
            lappend matched port:$port
          }
        }
      }
      if {[llength $matched] == 0} {
        error "get_ports $patterns matches nothing"
      }
      return $matched
    }
    proc all_inputs {args} {
      set clock_ports [lmap clock [dict values $::clocks] {dict get $clock source}]
      set result {}
      dict for {port direction} $::ports {
        if {$direction eq "input" && !("-no_clocks" in $args && $port in $clock_ports)} {
          lappend result port:$port
        }
      }
      return $result
    }
    proc all_outputs {} {
      set result {}
      dict for {port direction} $::ports {
        if {$direction eq "output"} {
          lappend result port:$port
        }
      }
      return $result
    }
    proc delete_from_list {list items} {
      lmap object $list { if {$object in $items} { continue }; set object }
    }
    proc get_cells {args} { return [list cells:[lindex $args end]] }
    proc get_pins {args} { return {} }
    proc get_clocks {name} { return [list clock:$name] }
    proc all_clocks {} { lmap name [dict keys $::clocks] { string cat clock: $name } }

    proc create_clock {args} {
      lassign [options {-name 1 -period 1} $args] found rest
      dict set ::clocks [dict get $found -name] [list period [dict get $found -period] source [port_names [lindex $rest 0]]]
    }
    proc create_generated_clock {args} {
      lassign [options {-name 1 -source 1 -divide_by 1} $args] found rest
      set source [port_names [dict get $found -source]]
      dict set ::clocks [dict get $found -name] [list divide [dict get $found -divide_by] of $source \
        source [port_names [lindex $rest 0]]]
    }
    proc set_clock_uncertainty {args} {}
    proc set_propagated_clock {args} {}
    proc set_timing_derate {args} {}

    proc set_case_analysis {value objects} {
      foreach port [port_names $objects] { record $port case $value }
    }
    proc set_driving_cell {args} {
      lassign [options {-lib_cell 1 -pin 1} $args] found rest
      foreach port [port_names [lindex $rest 0]] { record $port driver [dict get $found -lib_cell] }
    }
    proc set_input_transition {value objects} {
      foreach port [port_names $objects] { record $port driver "$value ns edge" }
    }
    proc set_load {value objects} {
      foreach port [port_names $objects] { record $port load "$value pF" }
    }
    proc port_delay {args} {
      lassign [options {-clock 1 -min 0 -max 0} $args] found rest
      lassign $rest value objects
      set clock [string range [dict get $found -clock] 6 end]
      if {[string match clock:* [dict get $found -clock]] == 0} {
        set clock [dict get $found -clock]
      }
      foreach port [port_names $objects] {
        record $port clock $clock
        if {![dict exists $found -max]} { record $port min $value }
        if {![dict exists $found -min]} { record $port max $value }
      }
    }
    proc set_input_delay {args} { port_delay {*}$args }
    proc set_output_delay {args} { port_delay {*}$args }
    proc set_max_delay {args} {
      lassign [options {-from 1 -to 1 -ignore_clock_latency 0} $args] found rest
      if {[dict exists $found -from]} {
        foreach port [port_names [dict get $found -from]] { record $port bound [lindex $rest 0] }
      }
    }
    proc set_false_path {args} {
      lassign [options {-from 1 -to 1 -hold 0 -setup 0} $args] found rest
      foreach side {-from -to} {
        if {[dict exists $found $side]} {
          foreach port [port_names [dict get $found $side]] { record $port no_hold 1 }
        }
      }
    }
    proc set_multicycle_path {args} {
      lassign [options {-from 1 -to 1 -setup 0 -hold 0 -start 0 -end 0} $args] found rest
      if {[dict exists $found -setup] && [dict exists $found -to]} {
        foreach port [port_names [dict get $found -to]] {
          record $port multicycle [lindex $rest 0]
          record $port multicycle_from [string map {clock: ""} [dict get $found -from]]
        }
      }
    }
  }
  $sdc eval [list set ports $::directions]
  $sdc eval [list cd [pwd]]
  if {[catch {$sdc eval [list source [file join $::constraints_dir dmd_chip_$mode.sdc]]} message]} {
    fail "constraints of $mode: $message"
  }
  set result [list clocks [$sdc eval {set clocks}] facts [$sdc eval {set facts}]]
  interp delete $sdc
  return $result
}

foreach mode {func bist shift} {
  set constraint($mode) [constraints_of $mode]
}

# budget of a port in one mode: clock, min, max, note
proc budget {mode port} {
  set clocks [dict get $::constraint($mode) clocks]
  set facts [dict get $::constraint($mode) facts]
  dict for {name clock} $clocks {
    if {[dict get $clock source] eq $port} {
      if {[dict exists $clock period]} {
        return [list $name - - "clock, [dict get $clock period] ns"]
      }
      return [list $name - - "[dict get $clock of] / [dict get $clock divide]"]
    }
  }
  if {![dict exists $facts $port]} {
    return {- - - unconstrained}
  }
  set fact [dict get $facts $port]
  set notes {}
  if {[dict exists $fact case]} {
    lappend notes "constant [dict get $fact case]"
  }
  if {[dict exists $fact multicycle]} {
    lappend notes "multicycle [dict get $fact multicycle] from [dict get $fact multicycle_from]"
  }
  set clock [expr {[dict exists $fact clock] ? [dict get $fact clock] : "-"}]
  set low [expr {[dict exists $fact min] ? [dict get $fact min] : "-"}]
  set high [expr {[dict exists $fact max] ? [dict get $fact max] : "-"}]

  # the input delay of a bounded port only anchors its bound
  if {[dict exists $fact bound]} {
    set low -
    set high -
    set clock -
    lappend notes "[dict get $fact bound] ns from the pin"
  }
  if {[dict exists $fact no_hold]} {
    lappend notes "no hold check"
  }
  return [list $clock $low $high [join $notes ", "]]
}

proc board {port} {
  set facts [dict get $::constraint(func) facts]
  foreach key {driver load} {
    if {[dict exists $facts $port $key]} {
      return [dict get $facts $port $key]
    }
  }
  return -
}

set supplies {
  sg13g2_IOPadVdd   {VDD supply}
  sg13g2_IOPadVss   {VSS supply}
  sg13g2_IOPadIOVdd {IOVDD supply}
  sg13g2_IOPadIOVss {IOVSS supply}
}
set rows {}
set lead 0
foreach entry $order {
  lassign $entry side instance
  lassign [dict get $pads $instance] cell signal
  incr lead
  if {[dict exists $supplies $cell]} {
    lassign [dict get $supplies $cell] name kind
    lappend rows [list $lead $side $instance $cell $name $kind - - - - - -]
    continue
  }
  if {![dict exists $directions $signal]} {
    fail "pad $instance carries $signal, which is no port of dmd_chip"
  }
  set direction [string map {input in output out} [dict get $directions $signal]]
  lassign [budget func $signal] clock low high note
  set bist [budget bist $signal]
  if {$bist ne [list $clock $low $high $note]} {
    set note [string trim "$note, [lindex $bist 3] in bist" ", "]
  }
  lassign [budget shift $signal] shift_clock shift_low shift_high shift_note
  if {$shift_low eq "-" && $shift_high eq "-"} {
    set shift $shift_note
  } else {
    set shift "$shift_low / $shift_high"
    if {$shift_note ne ""} {
      append shift ", $shift_note"
    }
  }
  lappend rows [list $lead $side $instance $cell "``$signal``" $direction $clock $low $high [board $signal] \
    [expr {$note eq "" ? "-" : $note}] $shift]
}

# reStructuredText simple table
set header {lead side {pad instance} {pad cell} signal direction clock {min ns} {max ns} board note {shift min / max ns}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list $rule [string trimright [join [lmap column $header width $widths {format %-*s $width $column}] "  "]] $rule]
foreach row $rows {
  lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
}
lappend lines $rule
set table [join $lines \n]

set channel [open $output w]
puts $channel $table
close $channel

if {$document ne ""} {
  set text [read_text $document]
  if {![regexp {\n\.\. pinout table begin\n\n(.*?)\n\n\.\. pinout table end\n} $text -> pasted]} {
    fail "no pinout markers in $document"
  }
  if {$pasted ne $table} {
    fail "the pinout table in $document differs from $output"
  }
  puts "pinout: the table in $document matches the sources"
}
