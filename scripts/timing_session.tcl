proc fail {message} {
  puts stderr "$::report_name: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Each mode and corner is timed in a session of its own, so that no constraint or library of
# another leaks in. A session writes its figures as a dictionary, and the caller gets them by
# mode and corner, with a failure for every session that gave none.
proc run_sessions {script job_variable modes corners report_file} {
  set results {}
  set failures {}
  foreach mode $modes {
    foreach corner $corners {
      set part $report_file.$mode.$corner
      file delete $part
      set ::env($job_variable) "$mode $corner"
      if {[catch {exec -ignorestderr [info nameofexecutable] -exit $script >& $part.log}]} {
        lappend failures "$mode $corner: the timing session failed, see $part.log"
        continue
      }
      if {![file readable $part]} {
        lappend failures "$mode $corner: no figures, see $part.log"
        continue
      }
      set channel [open $part]
      dict set results $mode $corner [read $channel]
      close $channel
    }
  }
  unset ::env($job_variable)
  return [list $results $failures]
}

# routed database, the corner's libraries, the mode's constraints with propagated clocks and
# derates, and the extracted parasitics of every net (the port nets may keep their pin loads)
proc open_session {mode corner} {
  uplevel #0 {source flow/config.tcl}
  switch $corner {
    slow { set libs $::slow_libs }
    fast { set libs $::fast_libs }
    default { fail "unknown corner $corner" }
  }
  set spef [need_file [need_env TIMING_SPEF_[string toupper $corner]]]
  set constraints [need_file [file join [need_env TIMING_CONSTRAINTS] dmd_chip_$mode.sdc]]

  read_lef [need_file $::tech_lef]
  foreach lef $::cell_lefs { read_lef [need_file $lef] }
  foreach lib $libs { read_liberty [need_file $lib] }
  read_db [need_file [need_env TIMING_ODB]]
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $constraints]
  read_spef $spef

  # The port nets may be left out, as the flow and sign-off leave them (pin loads alone); any
  # other driver without parasitics fails the session.
  set port_nets [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set port_nets [$net getName] 1
    }
  }
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
          -> unannotated listed partial partly]} {
    fail "unread annotation report: $text"
  }
  set drivers [concat [string trim $listed] [string trim $partly]]
  if {[llength $drivers] != $unannotated + $partial} {
    fail "unread annotation report: [llength $drivers] drivers listed for $unannotated and $partial: $text"
  }
  set left_out [dict create]
  foreach driver $drivers {
    set object [get_ports -quiet $driver]
    if {$object eq ""} {
      set object [get_pins -quiet $driver]
    }
    if {$object eq ""} {
      fail "unread driver $driver in the annotation report"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || ![dict exists $port_nets [get_full_name $net]]} {
      fail "$unannotated nets without parasitics and $partial partly annotated in [file tail $spef], $driver not on a port net"
    }
    dict set left_out [get_full_name $net] 1
  }
  if {[dict size $left_out]} {
    return "[file tail $spef], every net annotated but [dict size $left_out] port nets, which keep their pin loads"
  }
  return "[file tail $spef], every net annotated"
}

# worst slack of the paths that find_timing_paths gives for the arguments, and its path end
proc worst_path {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [lindex $worst 0]} {
      set worst [list [$path_end slack] $path_end]
    }
  }
  return $worst
}
