# Turns every LVT cell into its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /
