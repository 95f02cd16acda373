# every buffer and inverter takes the name of a hold buffer, as an overdone hold repair would leave them
s/^\( *- \)\([^ ]*\) \(sg13g2_\(buf\|inv\)_[0-9]*\) /\1hold_\2 \3 /
