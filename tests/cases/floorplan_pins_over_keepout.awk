# Moves q1_valid along the north edge to 5 um from the east end, over the
# keep-out.
$1 == "DIEAREA" { east = $7 }
$1 == "-" && $2 == "q1_valid" { inside = 1 }
inside && $1 == "+" && $2 == "FIXED" {
    $4 = east - 5000
    printf "        %s\n", $0
    inside = 0
    next
}
{ print }
