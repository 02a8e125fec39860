source smem64/settings.tcl
set sram_master fakeram_missing
