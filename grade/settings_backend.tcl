# PORT BUFFERS
# At 833 ps the worst paths of trial H2 are port paths, and a buffer of every
# port lies on each of them.
set port_buffer BUFx2_ASAP7_75t_SL

# ECO
# Trial H2's ECO aimed at 22 ps and ended at 19.1 ps after routing.
set eco_setup_margin 30

# Trial H3 ended with eight loads of one net 1% over the slew limit at SS,
# after its driver had moved from SLVT to RVT.
set eco_recovery_repair {-slew_margin 10}
