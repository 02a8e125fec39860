0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/
