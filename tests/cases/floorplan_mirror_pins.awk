# Moves req_valid by half an M4 track along the west edge.
$1 == "-" && $2 == "req_valid" { inside = 1 }
inside && $1 == "+" && $2 == "FIXED" {
    $5 += 24
    printf "        %s\n", $0
    inside = 0
    next
}
{ print }
