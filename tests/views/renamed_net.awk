# the first net of the name map renamed
!done && /^\*1 / { $0 = $0 "_renamed"; done = 1 }
1
