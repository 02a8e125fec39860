First full pass
===============

Run F1 takes the full-size netlist (``QUEUE_DEPTH`` 5, RTL of commit 93fb3f6)
from synthesis to GDS with the flow of commit 1e28ba7 (``make eco``, 17
minutes on 8 threads), and then runs the whole sign-off
(``signoff run signoff/smem.toml``) and the project's own checks.

Layout
------

====================  ==========  =========  ==========  =========  ==========================
Stage                 Setup SS    Hold SS    Setup FF    Hold FF    Notes
====================  ==========  =========  ==========  =========  ==========================
clock tree, bare      -78.6       -41.5      +87.5       -32.5      6,446 port buffers
clock tree, repaired  +30.7       +16.4      +224.4      +4.5       10,106 hold buffers
global route          -156.7      -17.6      +203.7      -11.2      before repair
global route, rep.    +11.9       +21.7      +216.4      +12.0      overflow 0
final                 +22.4       +17.4      +233.8      +1.4       0 router violations
ECO                   +22.2       +24.9      +233.8      +10.6      2,658 cells, 5,286 nets
====================  ==========  =========  ==========  =========  ==========================

Slacks are in ps from the flow's own timing, with estimated parasitics up to
global route and extracted ones after. The clock tree puts the registers at
323.6 ps mean latency at SS (311.9 to 334.5), with the SRAM clock pins 32 to
35 ps ahead. After routing the spread grew to 22 ps around the mean and the
SRAMs lead by 37 to 45 ps at SS and 22 to 26 ps at FF, short of the planned
50 ps. Hold repair covers the SRAM inputs instead.

The first route had two M4 spacing markers between the backs of SRAMs 1 and 2
and of SRAMs 5 and 6, which the row's site snapping had left 20 nm apart. No
routing can clear a marker between two macros, so the backs are now placed
0.216 um apart (``sram_back_gap``), and the route ends with no marker.

The layout holds 90,576 logic cells against 50,786 after synthesis. About
19,800 are hold buffers, most of them on scan links between flip-flops under
different clock gates, and 6,446 are port buffers.

Sign-off
--------

The whole sign-off ran from the configuration of commit 1e28ba7, with
``-j 4``. These are its lines for every check that finished before the results
were committed (``build/signoff/smem``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  size         2 of 2 items passed, 115 s
    PASS  placement    4 of 4 items passed, 125 s
    FAIL  structure    5 of 6 items passed, 150 s
            fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, apb_pwdata[10], ...
    PASS  grid         7 of 7 items passed, 199 s
    ERROR coverage     1 of 2 items passed, 213 s
            error run: run test=read_starve of smem_tb does not pass: BENCH FAIL read_starve: 10 errors ...
    PASS  macros       7 of 7 items passed, 317 s
    FAIL  crossings    1 of 2 items passed, 391 s
            fail unlisted/func: 362 crossings with no [[crossing]] entry: u_regs.ack (clk) to u_regs.u_ack_sync.meta (pclk), ...
    PASS  lvs          7 of 7 items passed, 775 s
    PASS  equiv        6 of 6 items passed, 817 s
    PASS  rtl          6 of 6 items passed, 1019 s
    PASS  parasitics   3 of 3 items passed, 1582 s
    PASS  electrical   13 of 13 items passed, 1583 s
    PASS  corners      14 of 14 items passed, 1590 s
    PASS  slack        36 of 36 items passed, 1590 s
    PASS  bench        16 of 16 items passed, 1634 s
    PASS  power        4 of 4 items passed, 3017 s
    PASS  routing      6 of 6 items passed, 3815 s
    PASS  ir           2 of 2 items passed, 4025 s
    PASS  gatesim      24 of 24 items passed, 5484 s

The static drop at the workload's power, fed at the 72 M7 block pins of each
rail, is an estimate that rests on the assumed 3 mW for each SRAM::

    VDD  Worstcase IR drop: 9.80e-03 V   Percentage drop  : 1.56 %
    VSS  Worstcase IR drop: 9.53e-03 V   Percentage drop  : 1.51 %

The worst slacks read from its reports (``timing/MODE/CORNER``), in ps:

=====  ======  ======  ======  =====
Mode   Corner  Setup   Hold    TNS
=====  ======  ======  ======  =====
func   SS      +30.7   +24.4   0
func   TT      +177.6  +15.2   0
func   FF      +243.7  +10.0   0
shift  SS      +460.5  +24.4   0
shift  TT      +600.1  +15.2   0
shift  FF      +677.4  +10.0   0
=====  ======  ======  ======  =====

By class, the failures were configuration entries and a bench edit, not the
design:

- structure: ``apb_penable`` and ``apb_pwdata[31:2]`` are unread by design
  (the slave starts on ``psel``, and only bits 1 and 0 carry data). Commit
  85a6615 lists them under ``[[allow]]`` with the reason.
- crossings: the register handshake had no ``[[crossing]]`` entries. Commit
  85a6615 names the two synchronized levels and the two qualified groups.
- coverage: the run started while the ``read_starve`` run of the bench was
  being extended, and read a half-edited bench.

A separate run of those three checks with the configuration of 85a6615 and
the bench of 60f2e07 passes::

    PASS  structure    7 of 7 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  crossings    5 of 5 items passed, 195 s

Not finished when the results were committed: drc, clocks, sdc, constrained, exceptions, mutants,
goals and record. The timing audit behind sdc, constrained, exceptions and
clocks took over 30 minutes for each mode and corner on one thread. So F1 has
no verdict, and the block is not signed off. The CI run of commit 85a6615
passed lock, design, bench, coverage and mutants (29 of 30, and 18 of 20 in
control logic), and ``signoff run --early`` on the placed design passed sdc,
constrained, exceptions and the tap rule.

Own checks
----------

``make check-own`` on the F1 layout (7_eco), 8 minutes:

::

    CHECK scan PASS 17 chains, 3369 bits compared, none wrong
    CHECK reset PASS 9 control outputs known in all 81 samples after reset
    CHECK reset_netlist PASS 9 control outputs known in all 81 samples after reset
    CHECK clock PASS TT: register clock slew 27.0 ps (limit 60), SRAM lead 33.8 ps (50 +/- 25)
    CHECK vt PASS SLVT 2.7% of 93173 cells (limit 35%)
    CHECK grid_tracks PASS M6 13.1% (limit 15%), M7 33.8% (limit 40%)
    CHECK upper_layers PASS no shape above M7 (M8 0, M9 0, V7 0, V8 0, V9 0)
    CHECK feeds PASS feed points cover the core at a spacing of VDD 28.2 um, VSS 28.5 um (limit 40 um)

The clock check reports 144 clock gates whose mean arrivals spread by 15.3 ps
at TT, and at most 23.4 ps within one gate's registers. Each check was seen to
fail on its bad input (``make check-own-bad``).

What to fix first
-----------------

- Stitch the scan chains by clock-gate group and by location together, so
  that fewer scan links cross between gated branches. That should remove most
  of the 19,800 hold buffers and give the placer back about 2,500 um2.
- Lead the SRAM clock pins by the planned 50 ps, so that the SRAM inputs need
  fewer hold buffers.
- The hub's lower half asks for up to 139% of the routing that detailed
  routing can fill (26% of the die is over 100% in the global router's map).
  It routed clean, but it is the first place to look if the design grows.
