# every tenth net of a SPEF left out, with its whole section
/^\*D_NET / {
  nets++
  skip = (nets % 10 == 0)
}
!skip { print }
/^\*END/ && skip { skip = 0 }
