# clock pad behind a clock pin in mission mode, and whether the edge is inverted on the
# way; a test clock multiplexer is followed through its mission input A0
proc clock_source {pin} {
  set inverted 0
  set net [$pin getNet]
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
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [string range [$cell getName] 6 end] $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set pin A
    } elseif {[string match sg13g2_buf_* $master]} {
      set pin A
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set pin CLK
    } elseif {[string match sg13g2_mux2_* $master]} {
      set pin A0
    } else {
      break
    }
    set net [[$cell findITerm $pin] getNet]
  }
  error "no clock pad found behind [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# the timer's pin of a database pin
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
