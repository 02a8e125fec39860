# Opens the port gates of the intake in every cycle.
s/^\( *\.enable *\)(\(req\|cpw\|tst\)_ready)/\1(1'b1)/
