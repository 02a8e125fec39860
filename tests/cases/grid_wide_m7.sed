# Doubles the width of every M7 supply strap.
/^SPECIALNETS/,/^END SPECIALNETS/s/ M7 544 / M7 1088 /
