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
# derates, and the extracted parasitics of every net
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

  with_output_to_variable text {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unread annotation report: $text"
  }
  if {$unannotated || $partial} {
    fail "$unannotated nets without parasitics and $partial partly annotated in [file tail $spef]"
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
