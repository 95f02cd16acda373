# the first name of the name map renamed
names && !done && /^\*[0-9]+ / { $0 = $0 "_renamed"; done = 1 }
/^\*NAME_MAP/ { names = 1 }
1
