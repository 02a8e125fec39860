# Widens the die by 12 nm, off the residue that mirrored placement needs.
$1 == "DIEAREA" { $7 += 12 }
{ print }
