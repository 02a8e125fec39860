Derivative smem64: trial netlist and first full pass
====================================================

The derivative ``smem64`` is the function of release 1.2 with 64 KB in
sixteen SRAMs (plan, Derivative smem64). Runs K1 to K8 below each take the
patched RTL through the whole flow, synthesis to the ECO stage and GDS, in
about five minutes at eight threads, unless the table says where a run
stopped. Slacks are the flow's own at SS in ps, placement slacks use ideal
clocks, and the cut is the worst vertical cut through either SRAM row at the
placement step's global route (plan, Vertical cuts through the SRAM rows).

Trial netlist
-------------

The first synthesis of the derivative at 937 ps, at every queue depth, is
tabulated in the plan (Size and queue depth). Depth 3 gave 49,016 instances
and depth 4 gave 51,262, so ``QUEUE_DEPTH`` is 3. The cells take 9,606.5 um2
at scan size with 17,656 flip-flops, and the floorplan made a die of
291.816 x 243.000 um (1.201:1, 45.6% at the floorplan), two SRAM rows at
y 25.92 and 133.92 um, bands of 25.38, 24.00 and 24.54 um and a hub 104.3 um
wide. The equivalence check proved the placed netlist of K1 equal to the
derivative's RTL (``make smem64-equivalence``, 16 SRAMs compared at their
pins).

Runs
----

=====  ==========================================  ======  =====  ========  =======  =======  ============  ======
Run    Change                                      Place   Cut    After     Global   Final    SRAM lead at  Logic
                                                                  tree      route             SS (ps)       cells
=====  ==========================================  ======  =====  ========  =======  =======  ============  ======
K1     block settings, SRAM lead 70 ps             -18.9   71.9%  +37.3     +21.6    +17.3    42 to 86      80,272
K2     placement density 0.50                      -175.8  67.1%  +28.0     +18.0    +22.8    31 to 77      82,090
K3     output slew limit 80 ps at placement, tap   -149.0  66.7%  -10.4     -10.2    stopped  -38 to 141    n/a
       weight 0.05 ps per um
K4     handshake pins at the north end, tap        -73.9   68.3%  +19.7     +1.0     +22.1    54 to 79      79,389
       weight back to 0.25
K5     K4 with a tap weight of 0.12                -73.9   68.3%  +13.5     -0.2     +18.0    49 to 92      79,286
K6     RTL: crowding bits registered at the ports  -137.2  68.0%  stopped   stopped  stopped  n/a           n/a
K7     K4 RTL and pins, setup repair at            +51.7   68.3%  +18.9     +17.9    +21.3    44 to 106     80,450
       placement, SRAM lead aim 80 ps
K8     K7 with a clock gate on each SRAM           +36.5   65.7%  +11.3     +5.3     +22.3    45 to 268     80,505
=====  ==========================================  ======  =====  ========  =======  =======  ============  ======

Hold at FF after the ECO stage was +11.0 to +11.7 ps in every finished run,
global route ended with no overflow, and detailed routing with no violation.
K5 ran in a folder of its own with K4's settings and a different tap weight,
and was not carried on.

K1: the block's settings
~~~~~~~~~~~~~~~~~~~~~~~~

K1 met the placement bar (-18.9 ps against -47 ps) and routed clean, but the
cut through SRAM 3 of the south row (x 85.4 um) read 71.9% of its tracks
against the plan's 70%, with 832 nets on M6. A count of those nets by driver
and load found the copy-engine data path: 120 port nets and about 470
buffers that carry ``cpw_data`` from the west pins to its port registers,
which the placer had bunched in the lower hub. Its sign-off ran 19 checks
before it was stopped. ``electrical`` failed on one port (``cpw_valid``),
whose buffer the route step's repair had merged into logic, and ``lvs``
failed because the GDS had no vias: the layer map named the technology
folder by a path from an earlier build folder, and the stream warned only.
The Makefile now rebuilds the technology when its folder moves.

K2 and K3: density and the ready outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A placement density of 0.50 spread the hub and took the cut to 67.1%, but
placement then read -175.8 ps on ``tst_ready``: ``mode_hold`` in the hub to
the ready logic and 360 um of wire to the pin, which the tile-store group
had at the south end of the east edge. K3 limited the slew at the output
ports during placement, which helped by 27 ps. It also lowered the weight
that the SRAM tap pick gives to wire length (0.05 ps a micrometre), and the
SRAM buffers then hung far-off tree nets, so that register latencies spread
over 99 ps from the mean and the SRAM leads from -38 to 141 ps. The weight
went back to the block's 0.25.

K4 to K6: pins and the read throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K4 put the valid and ready pins of the copy and store ports at the north end
of their stretch (``handshake_pins_north``), next to the hub's ready logic.
The worst placed path became ``req_ready`` at -73.9 ps: the read throttle
from ``cpw_same`` through the crowding sums and ``owed_ahead`` is 449 ps of
logic against 487 ps, and two buffers to the north-west pin add 112 ps. K6
registered the crowding bits with the same-bank pairs in the RTL patch. The
throttle path went, but the bank sums then sat on the swizzle inputs, and
placement read -137.2 ps (``cpw_same`` to ``owed``) and -122.6 ps
(``u_regs.mode`` to ``cpw_crowded``). The RTL change was taken back.

K7: setup repair at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K7 repairs setup on the placed design (``place_setup_repair``) and aims the
SRAM taps at 80 ps, because K4's taps came out 5 to 20 ps short of a 70 ps
aim. Placement ended at +51.7 ps with the worst cut at 68.3%, the tree step
at +18.9 ps, global route at +17.9 ps with 33 gcell edges over the adjusted
capacity, and the ECO stage at +21.3 ps of setup at SS and +11.0 ps of hold
at FF, with 80,450 logic cells.

K7's sign-off and the SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of K7 (``make smem64-signoff``, 38 minutes at five jobs,
10.4 GB) ended ``SIGNOFF FAIL smem64: 27 passed; failed: rebuilt, goals,
record``. The committed views were those of K1, there was no row of the
derivative in runs/signoff.csv yet, and the power goal failed: 135.39 mW
against 120.0. Setup was +9.3 ps (func, SS) and hold +10.6 ps, cell area
12,083 um2, IR 1.49%, DRC 0 on 150 of 750 windows, LVS clean, gate
simulation 24 of 24 and mutants passed.

The power check gives 98.09 mW to the sixteen SRAMs: the 48 mW that the
limits add (3 mW each) and 50.1 mW from the macro's Liberty, whose clock pin
draws 1.345 pJ on each edge, enabled or not (2.87 mW an SRAM at 937 ps). The
plan had counted the SRAMs at 3 mW alone, and 1.2's 27.3 mW of the same kind
inside its "logic" share. The logic itself took 37.3 mW (1.2: 31.9 mW).

K8 gives each SRAM a clock gate of its own in the RTL patch (``smem_bank``,
enable equal to the macro's ``ce_in``), so that only the addressed SRAM sees
an edge. The tree step hangs the gate's clock input on the register tree
instead of the SRAM's pin. The power check alone on K8 read 108 mW. The tap
pick did not carry over well: with the gate's delay the taps sit higher in
the tree, the long wires to them slowed the register tree to a mean of
597 ps at SS (K7: 421 ps), and the SRAM leads spread from 45 to 268 ps. Setup
and hold still close (+22.3 ps at SS, +12.2 ps at FF). K8 is the layout of
this pass, and its tree is the first item of the closure.

Worst cuts through the rows at K7's placement (K8: 65.7% at SRAM 3 of the
south row, 61.1% at SRAM 4):

=========  =================  =======  =======  =======  =======  ======
Row        Cut                M4 used  M4 free  M6 used  M6 free  Share
=========  =================  =======  =======  =======  =======  ======
south      SRAM 3 (85.4 um)   3        0        791      1,162    68.3%
south      SRAM 4 (206.4 um)  4        0        723      1,162    62.6%
south      hub (145.9 um)     905      1,750    561      1,162    50.3%
north      SRAM 3 (85.4 um)   0        0        490      1,161    42.2%
north      SRAM 4 (206.4 um)  0        0        402      1,161    34.6%
=========  =================  =======  =======  =======  =======  ======

The south row carries the intake: the hub's port registers and queue sit in
its lower half. The plan estimated 61% beside the hub. The middle band was
not measured by cut (design review, row Q2); global route ended with no
overflow there.

Hold cells by class
-------------------

``make smem64-hold-buffers`` on the final DEFs, with the plan's estimate:

====================  =====  =====  =====  =========
Class                 K8     K7     K4     Plan
====================  =====  =====  =====  =========
SRAM inputs           9      5      0      300
scan links            119    114    197    200
input ports           1,964  886    436    1,300
output ports          866    1,852  123    (with the inputs)
functional            1,652  1,910  993    1,100
all                   4,610  4,767  1,749  2,900
====================  =====  =====  =====  =========

The SRAM lead keeps the SRAM inputs nearly free of hold cells, as planned.
The port classes are larger than planned and vary between runs with the same
floorplan, with the latency of the ports' registers against the mean arrival
that their budgets count from. This was not analysed further in this pass.

Own checks on K8
----------------

``make smem64-check-own``, ``smem64-check-floorplan``,
``smem64-check-floorplan-cases`` (on K7's placement) and ``smem64-check-top``
on the layout of K8:

====================================  ======  ==============================================
Check                                 Result  Figure
====================================  ======  ==============================================
floorplan (35 items)                  pass    45.6% at the floorplan, 1.201:1, keep-out,
                                              pin sides, die 24 nm over a multiple of 48 nm,
                                              6,569 pins on track mirrored, chain wiring
floorplan bad cases (8)               pass    every case fails its item (K7)
scan shift                            pass    17 chains, 3,237 bits compared
reset, RTL, four states               pass    9 control outputs known in all 81 samples
reset, gate netlist                   pass    the same on the final netlist
clock tree                            fail    register clock slew 47.4 ps at TT (limit
                                              60) passes; SRAM lead 87.9 ps at TT against
                                              55 +- 15 (K7: 69.0 ps, pass)
SLVT share                            pass    1.4% of 80,644 cells (limit 35%)
grid tracks                           pass    M6 12.9%, M7 33.8%
M8 and M9                             pass    no shape above M7
feeds                                 pass    28.2 um (VDD), 28.5 um (VSS), limit 40 um
own checks' bad cases (7)             pass    each fails on its bad input (K7)
top fit, R0, MX, MY, R180             fail    every pin on track and the 47 sampled nets
                                              routed clean in each orientation; 806 port
                                              arcs at the top differ from the block's
                                              models by more than 10 ps (up to 19.6 ps,
                                              ``req_valid`` setup at SS 12.8 ps)
====================================  ======  ==============================================

On K7 the same checks passed except the top fit, whose arcs differed by up
to 10.5 ps (``tst_data[0]`` setup), and on K1's views by 10.7 ps
(``apb_pslverr`` in MX). The larger differences on K8 follow its slower
register tree, whose latency the models carry. Both failures of K8 are the
tree's, and stay open for the closure.

K8's sign-off
-------------

``make smem64-signoff SIGNOFF_ARGS=--record`` on K8 (both modes) ended
``SIGNOFF FAIL smem64: 28 passed; failed: electrical``. Its figures went to
runs/signoff.csv. Setup +19.6 ps (func, SS), hold +11.9 ps, power 108 mW
(goal 120.0), cell area 12,172 um2 (goal 13,500), synthesis 48,161 cells,
die 70,911 um2, goals 5 of 5, slack 36 of 36, DRC, LVS, IR, gate simulation
and mutants passed. ``electrical`` failed on slew: up to seven inputs of the
SRAM tap buffers (worst ``g_bank_7_u_bank_u_sram_lower_u_macro_clkbuf/A``,
624 ps at SS against 320 ps), the long wires from high tree nets described
above. This is the failing class of the pass, with the SRAM lead and the
top fit.

RTL freeze
----------

The derivative's RTL is frozen at the RTL patch of commit de2a8e9 (K8),
``QUEUE_DEPTH`` 3, on an outline of 291.816 x 243.000 um (70,911 um2), which
can join the limits as the goal on ``die_area_um2``. Note that with the SRAM
clock gates synthesis gives 48,177 instances at depth 3 and 51,249 at depth
4, so the nearest-50,000 rule, applied at the first synthesis (49,016 and
51,262), would now pick depth 4. The freeze keeps depth 3, and this is open.

Left open
---------

- The tree's hang of the gated SRAMs: tap-buffer slew, SRAM lead 87.9 ps at
  TT and the top fit's arc differences.
- CI passed (16 steps, 10.9 min, clean clone of 5efeeb1, empty HOME) before
  the SRAM clock gates; it was not run again on de2a8e9.
- The middle band was not measured by cut (row Q2), and a mirrored copy's
  feeds were not listed for the top (row Q5).
