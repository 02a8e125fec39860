# Swaps the scan inputs of the first two flops in the netlist.
s/\.SI(\([^)]*\))\(\([^.]\|\.[^S]\|\.S[^I]\)*\)\.SI(\([^)]*\))/.SI(\4)\2.SI(\1)/
