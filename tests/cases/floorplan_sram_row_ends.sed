0,/\(fakeram_256x128 + FIXED ( \)[0-9]* /s//\1540 /
