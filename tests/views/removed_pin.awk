# the pin sym_valid taken out of the abstract
/^  PIN sym_valid$/ { skip = 1 }
!skip
/^  END sym_valid$/ { skip = 0 }
