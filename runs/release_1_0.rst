Release 1.0
===========

Release 1.0 is the design of commit 84ab3f9: the RTL frozen at 93fb3f6, the
flow of aca0902 (the layout of runs F3 and R1), the power-up reset order of
62dd5b5 and the record of F3. It was built and judged in a fresh clone of that
commit with an empty build folder, by ``make signoff SIGNOFF_ARGS=--release``:
synthesis, the flow, the hand-off views, the whole sign-off under the release
bars with six cores, and the project's own checks.

The sign-off took 2 h 12 min, and its largest single tool held 10.2 GB. Its
lines follow, less the one for lock, which had nothing to compare in a clone::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 144 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  size         2 of 2 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  rebuilt      5 of 5 items passed, 178 s
    PASS  structure    7 of 7 items passed, 199 s
    PASS  crossings    5 of 5 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 825 s
    PASS  equiv        6 of 6 items passed, 830 s
    PASS  bench        16 of 16 items passed, 955 s
    PASS  macros       7 of 7 items passed, 955 s
    PASS  parasitics   3 of 3 items passed, 1223 s
    PASS  electrical   13 of 13 items passed, 1224 s
    PASS  corners      14 of 14 items passed, 1228 s
    PASS  slack        36 of 36 items passed, 1230 s
    PASS  power        4 of 4 items passed, 1714 s
    PASS  ir           2 of 2 items passed, 2363 s
    PASS  gatesim      24 of 24 items passed, 2590 s
    PASS  routing      6 of 6 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3942 s
    PASS  mutants      2 of 2 items passed, 3989 s
    PASS  exceptions   3 of 3 items passed, 7864 s
    PASS  clocks       16 of 16 items passed, 7871 s
    PASS  constrained  19 of 19 items passed, 7872 s
    PASS  sdc          23 of 23 items passed, 7885 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smem: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Under the release bars nothing may be open, and the figures are held to the
committed record (F3's): record passed all 19 items. The clone has no locked
limits beside it, so lock had nothing to compare there; it passed in F3's run
in the working checkout. The kit has no antenna rules, and DRC ran on 96 of the
die's 480 windows, as the sign-off samples a die of this size.

Figures of the release run: setup +58.1 ps (func, SS), hold +12.4 ps (FF), 36
of 36 slack items in both modes at SS, TT and FF, 81,061 placed cells,
13,048 um2 of cells on a die of 47,516 um2, 88.1 mW on the workload (of it
51.5 mW the SRAMs' assumed power, so an estimate), static IR drop 1.64% of the
supply on the worst rail (estimate), DRC 0, bench 1000 read and 1000 write
tiles per 1,000 cycles and a read latency of 7 cycles.

``make check-own`` then passed every own check, with the figures of F3 and
R1, and ``make signoff`` ended with status 0::

    CHECK scan PASS 17 chains, 3369 bits compared, none wrong
    CHECK reset PASS 9 control outputs known in all 81 samples after reset
    CHECK reset_netlist PASS 9 control outputs known in all 81 samples after reset
    CHECK clock PASS TT: register clock slew 28.9 ps (limit 60), SRAM lead 51.9 ps (50 +/- 25)
    CHECK vt PASS SLVT 6.2% of 81061 cells (limit 35%)
    CHECK grid_tracks PASS M6 13.1% (limit 15%), M7 33.8% (limit 40%)
    CHECK upper_layers PASS no shape above M7 (M8 0, M9 0, V7 0, V8 0, V9 0)
    CHECK feeds PASS feed points cover the core at a spacing of VDD 28.2 um, VSS 28.5 um (limit 40 um)
