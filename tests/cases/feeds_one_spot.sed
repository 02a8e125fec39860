# Gathers every supply feed point at one spot near the southwest corner.
/^ *- V\(DD\|SS\) + NET/,/;$/s/+ FIXED ( [0-9-]* [0-9-]* )/+ FIXED ( 20000 20000 )/
