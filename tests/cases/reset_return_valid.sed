# Drops the reset of the return port's valid flag.
/^ *held <= 1'b0;$/d
