Derivative smem64: trial netlist, first full pass and closure
=============================================================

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

Closure
-------

The closure keeps the RTL of the freeze and the outline, and changes the
clock plan (plan, SRAM clock branch, reviewed in rows S1 to S11 of the
design review). Runs K9 to K13 take the whole flow from the same placement
(+36.5 ps, worst row cut 65.7%). Slacks are the flow's own, setup at SS and
hold at FF after the ECO stage. The SRAM lead is the spread over the sixteen
SRAMs at SS on the extracted layout.

=====  ==========================================  =========  ========  =======  ===========  ======
Run    Change                                      Register   SRAM      Setup,   Worst tree   Hold
                                                   mean at    lead at   hold     slew at SS   cells
                                                   SS (ps)    SS (ps)   (ps)     (ps)
=====  ==========================================  =========  ========  =======  ===========  ======
K8     taps on register tree nets (first pass)     597        45-268    +22.3,   624          4,610
                                                                        +12.2
K9     SRAM branch from the clock port, gates at   343        95-101    +19.7,   118          n/a
       the macros, one delay stage                                      +0.9 *
K10    repeaters on tree nets over 62 ps, aim      353        58-67     +23.0,   63.8         n/a
       26 ps short for routing                                          +11.8
K11    ECO stage retunes the chain (-1 stage)      353        74-83     +23.1,   63.8         n/a
                                                                        +11.8
K12    aim 75 ps, leaf gate over the aim sized up  357        65-72     +22.2,   61.2         2,476
                                                                        +12.1
K13    K12 with the chain's nets renamed           357        65-72     +22.2,   61.2         2,476
                                                                        +12.1
=====  ==========================================  =========  ========  =======  ===========  ======

\* K9 is the final stage without the ECO stage's repair. K9 was started
from the flow change a few minutes before the plan's section was committed,
and served, like the trials of the tree step on K8's placement before it, to
measure the branch. K10 to K13 follow the committed plan, and K13 is the
closure layout. Its sign-off in the record run R14 and the release run 1.4
ended ``SIGNOFF PASS smem64`` with every goal met (setup +20.7 ps at SS,
hold +11.8 ps at FF in both modes, 108.19 mW, 11,956 um2 of logic cells,
70,911 um2 of die), see runs/release_1_4.rst.

Tree-net slew
~~~~~~~~~~~~~

K8's sign-off failed ``electrical`` on the SRAM tap buffers, fed by long
unbuffered wires from high tree nets (624 ps at SS against 320 ps). The taps
are gone: each SRAM gate (``ICGx5``) stands 2.3 to 3.5 um from its macro's
clock pin and hangs on a branch of its own. The tree builder holds its slew
aim at register pins only, and the upper nets of the register tree read up to
118 ps at SS on K9 (``clkbuf_3_0__f_clk/A`` 115.5 ps), and the branch's first
net, 190 um from the port to the die centre, 108 ps. The tree step now puts a
repeater halfway along each such net in front of every load (98 on the
register tree, 5 on the branch) and sizes up a leaf over the aim (one clock
gate, ``ICGx8DC``). From the tree step's log of K13::

    tree slew after repair: register worst 61.2 ps at slow (g_return\[2\].u_return.g_lane\[0\].output_row\[55\]$_DFF_P_/CLK), 0 of 18910 inputs over the aim of 62.0 ps
    tree slew after repair: branch worst 53.4 ps at slow (g_bank\[0\].u_bank.u_sram_lower.u_macro/clk), 0 of 44 inputs over the aim of 62.0 ps

A repair of the clock nets by the router's own command was tried on K9 and
dropped: it put 198 buffers on 87 nets and left the register latency at 588
to 953 ps.

SRAM lead
~~~~~~~~~

The lead is made by a chain of ``BUFx4f`` stages at the branch root, set at
the tree step and retuned by whole stages in the ECO stage on the extracted
layout, because the tree step's estimate read the lead 13 to 20 ps shorter
than extraction (K9, K10). On K13 the tree step put two stages (lead 61 to
70 ps at SS on estimated wires), and the ECO stage added one::

    sram branch eco start: register mean 356.9 ps, SRAM mean 270.3 ps at slow, target 281.9 ps, 2 stages, +1

=======================  ===============  ==============  ==============
Lead over the register   K8               K13             Plan
mean (ps)
=======================  ===============  ==============  ==============
SS                       45 to 268        65.2 to 72.5    75
TT                       87.9 (check)     50.1 to 56.5    about 60,
                                                          check 55 +- 15
FF                       25 to 185        42.1 to 47.8    about 49
Spread at SS             223              7.3
=======================  ===============  ==============  ==============

The corner figures are ``make smem64-clock-report`` on K13. The own clock
check, which takes the lead its own way, read 59.4 ps at TT on K13 (60.7 ps
on K12) and passed.

Register tree insertion
~~~~~~~~~~~~~~~~~~~~~~~

``make smem64-clock-report`` (K13, mean of early and late arrival at the
17,612 register clock pins):

======  ===============================  =========================
Corner  K13 min / mean / max (ps)        K8 mean (ps)
======  ===============================  =========================
SS      334.9 / 357.2 / 384.5            597 (K7: 421)
TT      252.2 / 269.0 / 292.0            not recorded
FF      205.4 / 219.3 / 240.2            352
======  ===============================  =========================

The repeaters added about 10 ps to the mean at SS (344.5 ps at the tree step
against 335.0 ps without them, K9) and spread the registers by 10 ps more.

Top fit
~~~~~~~

``make smem64-check-top`` on K12 and on K13 passed in R0, MX, MY and R180: every pin on
track, the 47 sampled nets routed clean, and the port arcs at the top within
6.64 ps of the models (``scan_out[15]`` late output at SS in MX), against
19.6 ps on K8. K8's cause was its clock pin: the tap pick had hung two bank 7
tap buffers on the clock port's net, which made the model's ``clk`` pin
63.1 fF (K12: 3.8 fF), and at the top the 8.64 um wire to it gave every
clock arc 8 ps more delay and 24.5 ps of slew. The models themselves match the
block within 1.3 ps when the top's wires are made ideal (K7, K8 and K10).
The remaining differences come from input pins with 5 to 23 fF of wire
inside the block, from placement repair buffers 96 to 113 um from the pin
(261 inputs over 5 fF on K10, and 279 on the released block). Sampled at the
eight heaviest of them, the check fails by up to 12.3 ps (K10). This is
listed below.

Hold cells by class after the closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make smem64-hold-buffers`` on K13's final DEF:

====================  =====  =====  ==================
Class                 K8     K13    Plan
====================  =====  =====  ==================
SRAM inputs           9      2      300
scan links            119    105    200
input ports           1,964  1,573  1,300 (both port
                                    classes)
output ports          866    5
functional            1,652  791    1,100
all                   4,610  2,476  2,900
====================  =====  =====  ==================

The new tree halved the count: the SRAM inputs, the output ports and the
functional class are now under the plan. The input ports are not (1,573
against 1,300 for both port classes). The cause was measured on K10's
extracted layout at FF, where every hold link has its least slack (median
and 90th percentile, in ps):

==============  ===========  ================  ===========  ===========
Class           Requirement  OCV on unshared   Path         Slack above
                             latency           without      0 after
                                               hold cells   repair
==============  ===========  ================  ===========  ===========
input ports     46.7 / 57.4  20.8 / 21.9       21.2 / 55.0  36.2 / 55.7
functional      35.9 / 40.4  20.2 / 21.2       53.3 / 56.9  33.0 / 38.5
scan links      27.1 / 41.1  7.6 / 20.7        35.6 / 48.8  28.4 / 40.2
output ports    36.1 / 36.3  20.9 / 21.0       56.3 / 57.9  46.5 / 49.3
==============  ===========  ================  ===========  ===========

- An input port's budget counts from the reference register, and the
  capture register sits 1.7 ps after it (90th percentile 11.1 ps). The
  requirement is the 5% OCV on both 216 ps clock paths, the shared trunk
  included (10.9 ps, which no timer credits back on a path from an input
  delay with a reference pin), the 8 ps uncertainty and the library hold.
  With 21 ps of path, each input port needs about one cell, as planned.
- The rest is padding. The router's hold repair also pads ends that already
  meet its margin, and the global-route step repairs to 12 ps on estimates
  that read the register tree 27 ps slower than extraction, and nothing
  removes cells that the extracted layout does not need.

A trial from K10's placement (settings of commit 12dd2a8, not in the
closure layout) repaired only missed ends at every step, repaired to 4 ps on
global routes and, in the ECO stage, took each hold cell out on trial and
kept it out where hold still met 8 ps at both corners. It ended with 1,386
hold cells, at +8.1 ps hold at FF and +28.1 ps setup at SS in the flow's
timing, against 2,476 cells. It was not carried into the closure layout, for
lack of time before the release run and because it leaves no hold margin
above the sign-off's 8 ps, so the input ports stay over the plan's figure
and are listed below.

Middle band and mirrored copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make smem64-band-cut`` on K12's global routes measures the bands between
and beside the SRAM rows by vertical cuts on M2, M4 and M6 (row Q2). The
middle band's worst cut is 75.1% at x 73.0 um (banks 2 and 3), and the hub's
77.5% on M4 and M6 alone. The north band beside the hub is the fullest, at
84.1% (90.9% on M4 and M6), with 7 gcell edges above the adjusted capacity by
one track each, and it routed clean. The plan's concern that the middle band
would fill first did not hold. The feeds and straps of each orientation
(row Q5) are listed in the integration notes: R0 and MX keep the M7 straps,
while MY and R180 put each M7 strap 0.096 um east of the other rail's R0
strap.

Left open
---------

- Input ports keep 1,573 hold cells against the plan's 1,300 for both port
  classes. The measured cause and a trial that halves the padding are under
  Hold cells by class after the closure.
- 261 input pins carry 5 to 23 fF of wire inside the block (K10), from
  placement repair buffers far from the pin. The top-fit check passes on its
  sample of 47 pins, and fails by up to 12.3 ps when sampled at the eight
  heaviest. Buffering each input at its pin is the fix, not tried in full.
- A mirrored copy in MY or R180 needs a top grid of its own on M7 (0.096 um
  off the R0 straps of the other rail). The integration notes list it.
- Q2's concern is measured and did not hold. Q5 is listed. ``QUEUE_DEPTH`` 3
  is decided at the first synthesis and kept.
