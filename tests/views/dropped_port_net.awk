# the parasitics of the sym_valid port net taken out
/^\*NAME_MAP/ { names = 1 }
names && $2 == "sym_valid" { index_of = $1 }
/^\*PORTS/ { names = 0 }
/^\*D_NET / && index_of != "" && $2 == index_of { skip = 1 }
!skip
skip && /^\*END/ { skip = 0 }
