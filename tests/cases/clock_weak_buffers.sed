# Gives every buffer and clock inverter the weakest drive of its kind.
/^COMPONENTS/,/^END COMPONENTS/{
s/ BUFx[0-9a-z]*_ASAP7_75t_\(L\|R\|SL\) / HB1xp67_ASAP7_75t_\1 /
s/ CKINVDCx[0-9a-z]*_ASAP7_75t_\(L\|R\|SL\) / INVxp33_ASAP7_75t_\1 /
}
