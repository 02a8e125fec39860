# Moves the named pin of an abstract by half an M4 track (24 nm) across its
# own length, so that it lies between the top's tracks.
$1 == "PIN" && $2 == pin { inside = 1 }
$1 == "END" && $2 == pin { inside = 0 }
inside && $1 == "RECT" {
    if ($4 - $2 > $5 - $3) { $3 += 0.024; $5 += 0.024 } else { $2 += 0.024; $4 += 0.024 }
    printf "        %s\n", $0
    next
}
{ print }
