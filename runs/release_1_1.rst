Release 1.1: a clock tree designed for its load, hold cells at their cause
==========================================================================

Release 1.1 keeps the frozen RTL (93fb3f6), the outline, the pins and the
SRAM places of release 1.0, and changes the clock tree, the hold repair and
the ECO stage. The targets are the locked goals of 85.0 mW of workload power
at SS and 12,600 um2 of logic cells, with setup at SS at least +20 ps and hold
at FF at least +8 ps in the sign-off.

Before and after
----------------

Release 1.0 is run F3 (its release run rebuilt the same layout), release 1.1
is run G3, rebuilt by R11 and by the 1.1 release run. Power is the sign-off's
workload power at SS with each SRAM at its assumed 3 mW, setup and hold the
sign-off's worst, and the tree figures those of ``make clock-report`` on the
final layouts.

==============================  ========================  ========================
Figure                          1.0                       1.1
==============================  ========================  ========================
workload power at SS            88.08 mW                  83.87 mW
logic cell area                 13,048 um2                12,482 um2
logic cells                     81,061                    76,919
clock tree buffers              2,741 on ``clk``          692 on ``clk``
clock gates                     144                       719 (575 copies)
clock cells, area               780 um2                   340 um2
levels from the port            10                        8
insertion delay at SS           336 to 386 ps, mean 367   301 to 361 ps, mean 325
insertion delay at TT           258 to 295 ps, mean 278   225 to 271 ps, mean 244
insertion delay at FF           215 to 248 ps, mean 229   183 to 221 ps, mean 199
SRAM lead at SS                 55 to 70 ps               47 to 55 ps
hold cells                      6,408                     3,240
setup at SS (sign-off)          +58.1 ps                  +26.3 ps
hold at FF (sign-off)           +12.4 ps                  +12.4 ps
register clock slew at TT       28.9 ps                   54.6 ps
==============================  ========================  ========================

Other targets, 1.0 and 1.1
--------------------------

Release 1.1 keeps the netlist and the placement of 1.0, so the figures of
synthesis and placement are those of 1.0. The last column names the runs
that gave the figures of 1.0 and of 1.1.

==============================  ==========================  ==============================  ==============
Figure                          1.0                         1.1                             Runs
==============================  ==========================  ==============================  ==============
setup after placement           +9.2 ps, TNS 0 (ideal)      the same placement              T2
worst cut through SRAM row      67.6% at placement          the same placement              T2
cells after synthesis           50,786 at depth 5           the same netlist                93fb3f6
taps and SRAMs                  7,376 and 8                 7,376 and 8                     F3, G3
SLVT share                      6.2%                        1.2%                            F3, G3
scan chains                     16 x 1,236 and 43           16 x 1,236 and 43               F3, G3
static IR drop (estimate)       worst rail 10.3 mV (1.64%)  VDD 10.8 mV (1.72%),            1.0, R11
                                                            VSS 10.4 mV (1.65%)
DRC at sign-off                 0 on 96 of 480 windows      0 on 96 of 480 windows          1.0, R11
top fit, port arcs              within 6.8 ps               within 5.9 ps                   F3, G3
==============================  ==========================  ==============================  ==============

What 1.0 spent
--------------

The tree builder of 1.0 had one buffer, ``BUFx12f``, for every level, leaves
of at most 20 flip-flops within 25 um, and the 144 clock gates where the
placer had put them. It made 2,733 buffers over 8 to 10 levels, 483 of them
with five loads or fewer, and each gated net got a tree of its own below its
gate. A gate was reached up to 157 ps before the last register (CTS-0927), so
gated and free neighbours parted near the root. The insertion delay was 336
to 386 ps at SS on the final layout, and the 5% derates on the uncommon part
of it set most of the 6,408 hold cells.

Trials at the clock tree step
-----------------------------

Each trial ran the clock tree step on the placed design of 1.0 (the same
``3_place.odb``), up to setup and hold repair. Figures are the step's own,
on placement parasitics. Cell area is that of all logic cells after the
step's repairs, against 12,702 um2 for 1.0 at the same step. Latency is in
ps, the hold TNS at SS in ps before hold repair, and area in um2.

=====  ==========================================  =====  ======  ======  ============  ===========  =======
Trial  Change against 1.0                          Gates  Buffer  Levels  SS latency    SS hold TNS  Area
=====  ==========================================  =====  ======  ======  ============  ===========  =======
1.0    one size, leaves of 20 within 25 um         144    2,733   8-10    333-354       -16,274      12,702
CT1    gates copied, groups of 32 within 30 um     1,880  514     7-9     285-304       -8,069       12,742
CT2    builder copies the gates itself             775    1,857   8-10    359-376       -16,836      12,371
CT3    groups of 16 to 32 within 60 um             719    1,342   8-9     292-312       -11,237      12,567
CT4    sized buffers, leaves of 32, no copies      144    2,523   8-11    362-384       -16,872      12,329
CT5    CT3, gates fixed at ICGx1 and ICGx2         719    2,001   7-9     290-311       -9,839       12,446
CT6    CT5 within 40 um                            690    2,061   7-8     286-308       -10,256      12,458
CT7    CT5, gates fixed at ICGx2 and ICGx5         719    1,178   7-9     303-327       -13,460      12,390
CT8    CT7, root from all four sizes               719    1,194   8-9     364-388       -16,669      12,404
CT11   CT5 with a 70 ps slew aim                   719    1,771   7-9     341-365       -18,047      12,463
CT12   CT7 with a 70 ps slew aim                   719    684     6-8     292-319       -15,427      12,278
=====  ==========================================  =====  ======  ======  ============  ===========  =======

What the trials showed:

- Sized buffers alone (CT4) cut the tree's area by half but left the depth
  and the latency of 1.0.
- Copies of the gates shorten the tree by about 60 ps (CT3, CT5) and halve the
  hold misses at the step, because a gate then sits about one cell above its
  flip-flops.
- Left free, the repair sized the copies up to ``ICGx8DC`` (0.70 um2 each),
  which cost more than the buffers saved (CT1, CT3). The copies are now sized
  by their flip-flops and kept.
- The builder puts one buffer under every gate that cannot drive its group
  within the slew aim. At a 45 ps aim that was every gate (CT5: 719 gates each
  driving one buffer). 1.0 read 28.9 ps at TT for a 45 ps aim at SS, so the aim
  was raised to 70 ps, and an ``ICGx5`` then drives up to 32 flip-flops itself
  (CT12: 684 buffers in all).
- A root taken from all four sizes was small and slow (CT8, 60 ps later).

CT12 became the flow (commits f67ec8c and 501d9b1). The plan's clock section
gives its derivation.

Flow runs
---------

G1 took CT12 through routing and the ECO. Its final layout had 12,476 um2 of
logic cells and setup of +17.8 ps at SS, the worst path being
``u_intake.cpw_same[8]`` to ``req_ready``, which started 58 ps after the
register mean behind a gate copy. The ECO kept only 5 ps of setup. G2 added
the hold-chain step and an ECO setup margin of 22 ps, so that the sign-off,
which read 5 to 7 ps more than the flow on 1.0, keeps its 20 ps.

G2's final layout (flow figures): 12,482 um2, setup +36.5 ps at SS, hold
+13.1 ps at FF, 3,240 hold cells in 2,865 links (1.0: 6,408 in 4,333). A
sign-off run of placement, power and slack on it (S2) read:

::

    PASS  power        4 of 4 items passed, 1084 s
    PASS  slack        36 of 36 items passed, 1126 s
    fail power_mw: 85.036 (at most 85)
    figures: cell_area_um2=12482 power_mw=85.036 setup_slack_ns=0.03925 hold_slack_ns=0.011859

Power by group against 1.0, from the sign-off's ``power/instances.tsv`` (mW,
workload at SS, SRAMs without their assumed 3 mW each):

==========================  ======  ======  ======
Group                       1.0     G2      G3
==========================  ======  ======  ======
SRAMs (Liberty)             27.49   27.43   27.41
flip-flops                  11.35   11.45   11.47
clock tree buffers          7.79    3.54    3.54
clock gates                 0.36    1.48    1.48
inverters                   6.98    7.17    6.72
other logic                 5.47    5.48    4.96
other buffers               3.98    3.94    3.73
hold cells                  0.66    0.56    0.56
total with 24 mW of SRAMs   88.08   85.04   83.87
==========================  ======  ======  ======

The tree saved 3.1 mW, of which the gate copies gave back 1.1 mW, since each
copy's clock pin (2.1 fF) toggles in every cycle. Under the gates the
buffers toggle at about a quarter of the rate of those above them, so the
workload leaves most gated flip-flops idle.

G2 missed the power goal by 0.04 mW. The router's own power recovery
(``repair_timing -recover_power``) was tried first. On the global routes of
trial CT5 with a 15 ps setup margin it changed no cell (CT10; CT9 was not
used), and on G2's final layout with a 30 ps margin it resized 57,193 cells,
lost 18 ps of setup and took them all back. The rest of the clock that could
go was small against the margin we wanted: every gate copy already drives its group or one
buffer, and the buffers that stay answer the slew aim. So G3 adds to the ECO
a swap of logic cells with setup slack to spare to RVT, and of SLVT cells to
LVT (commit d18e026). A cell whose output then falls under the 22 ps setup
margin goes back. The flavours of a cell share their pins, so no net is
routed again for a swap. On G3 the ECO kept 28,959 cells on RVT and 2,887 on
LVT. The sign-off's power check on G3 (S3) read:

::

    PASS  power        4 of 4 items passed, 1054 s
    PASS  slack        36 of 36 items passed, 1101 s
    figures: cell_area_um2=12482 power_mw=83.865 setup_slack_ns=0.026333 hold_slack_ns=0.012395

Against G2, internal power fell from 37.49 to 36.78 mW and leakage from 2.33
to 1.94 mW (the SRAMs' 1.03 mW included), with switching unchanged. Logic on
LVT now leaks 0.77 mW, on SLVT 0.10 mW and on RVT 0.04 mW. Setup at SS fell
from +39.3 to +26.3 ps in the sign-off, which keeps the 20 ps of the target.

Buffers by the step that made them
----------------------------------

Cells of the final layout, by the name that each step gives its cells:

======================  ======  ======  ==========================================
Step                    1.0     G3      Why
======================  ======  ======  ==========================================
port buffers            6,177   6,177   a buffer at each switching port (sign-off's electrical check)
clock tree              2,748   697     ``clk`` and ``pclk`` trees, SRAM clock buffers
gate copies             0       575     copies of the 144 gates by location
setup repair            2,940   2,676   paths that missed setup at the tree, global route or ECO
slew and load repair    1,114   1,276   Liberty's slew and capacitance limits
hold repair             6,408   3,240   hold at SS and FF with its margin
======================  ======  ======  ==========================================

The port buffers, the slew and load buffers and the setup buffers each answer
a limit. No step was found that adds buffers that no limit needs: the
1,000-odd extra BUFx12f of 1.0 were the tree's, and the chains of hold cells
are now one cell where one cell covers the miss.

Hold ends by class
------------------

Worst end of each class before hold repair at the tree step (ps), 1.0 and
the same layout as G3 in R11:

====================  =====  =====  ======  ======  ======  =======  ======  ======
Class                 Ends          Worst           Derates          Hold time
--------------------  ------------  --------------  ---------------  --------------
\                     1.0    G3     1.0     G3      1.0     G3       1.0     G3
====================  =====  =====  ======  ======  ======  =======  ======  ======
scan, one group       0      0      n/a     n/a
scan, across groups   17     2      -12.1   -2.2    12.1    6.1      3.8     6.6
scan, from its port   3      2      -33.1   -31.2   34.1    29.7     6.3     12.8
functional            838    808    -49.4   -60.7   34.0    30.1     4.0     12.4
SRAM input            0      52     n/a     -4.3
====================  =====  =====  ======  ======  ======  =======  ======  ======

Up to G3 the tree step counted SRAM inputs as functional ends, because the
SRAM's Liberty does not mark it a macro, so 1.0's 838 functional ends may
include its SRAM inputs. The class now finds them by their cell (commit
8401caa), and R11 lists 52 SRAM inputs, the worst at -4.3 ps. The derate on the uncommon clock path fell by
4 ps at the worst ends, and the scan links across groups nearly vanished. The worst functional ends are still
the request port registers (``u_intake.req_word``), whose inputs may change at
the mean clock arrival and share no clock path with it, so the whole derate
counts. Their hold time rose from 4 to 12 ps with the slower clock edge (70 ps
aim), which is the price of a gate driving its flip-flops without a buffer.

Hold cells of the final layout by class (``make hold-buffers``):

====================  ======  ======
Class                 1.0     G3
====================  ======  ======
scan, one group       2       2
scan, across groups   303     176
scan, from its port   13      8
functional            3,255   1,086
port input            1,712   1,200
output port           563     51
SRAM input            560     717
total                 6,408   3,240
links of 2 to 5       1,423   273
====================  ======  ======

The hold-chain step made 73 chains one cell at the ECO. The 273 links that
keep two or more cells miss by more than one ``HB4xp67`` gives at FF (55 ps).
The SRAM inputs take one cell more often than in 1.0 because the SRAM clock
lead came out 47 to 55 ps at SS (1.0: 55 to 70 ps), since the new tree has
fewer nets near the target arrival to hang the SRAM buffers on.

Hold cells on the worst setup paths
-----------------------------------

In 1.0 the second worst setup path (``req_row[5]`` to
``u_intake.req_bank[2]``) carried an ``HB4xp67`` and an ``HB2xp67``. On G3
the five worst paths of ``clk`` at SS in the flow's final report carry no
hold cell: ``u_transpose.g_lane[1].row[28]`` to
``g_return[0].u_return.g_lane[1].output_row[28]`` (+23.1 ps, T to O across
the SRAM row), and ``cpw_valid`` and ``cpw_data[286]`` into the intake lane
2 and 3 registers and into the enables of their gate copies (+25.9 to
+26.6 ps). The five worst of ``pclk`` carry ``HB1xp67`` cells on APB inputs,
with 4.5 ns of slack. In R11's sign-off (func, SS) the worst paths are
``tst_row[17]`` into ``u_intake.tst_same[16]`` (+26.3 ps) and ``cpw_valid``
into the enables of three copies of the lane 2 and 3 gates (+29.4 to
+30.2 ps), none with a hold cell. The enables of the gate copies now stand among the
worst paths because an enable fans out to up to eight copies of its gate.

Whole sign-off from a clean clone
---------------------------------

R11 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
8303b70 with the locked limits beside it and an empty build folder, on six
cores. The flow made the layout of G3 again (``6_final.def`` and
``7_eco.def`` identical byte for byte, and the committed views equal to the
rebuilt ones).

It ended with ``SIGNOFF PASS``, the locked limits compared, in 2 h 14 min
for the sign-off itself (largest tool 9.6 GB)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 682 s
    PASS  slack        36 of 36 items passed, 1049 s
    PASS  power        4 of 4 items passed, 2528 s
    PASS  gatesim      24 of 24 items passed, 3092 s
    PASS  ir           2 of 2 items passed, 3128 s
    PASS  drc          3 of 3 items passed, 3557 s
    PASS  mutants      2 of 2 items passed, 3615 s
    PASS  clocks       16 of 16 items passed, 7989 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=12482 wire_length_um=1.5711e+06 power_mw=83.865 setup_slack_ns=0.026333 hold_slack_ns=0.012395 timed_endpoints=91230 ...
    SIGNOFF PASS smem: 29 passed; not applicable: frozen, antenna, levels, faults, record

Frozen, levels and faults have nothing to judge, antenna has no rules in the
kit, and record wrote the figures that runs/signoff.csv now holds. DRC ran on
96 of the die's 480 windows, as the sign-off samples a die of this size, and
found no marker beyond the 12 rules that stock blocks break. The same three
mutants survive as in 1.0, each stated free in the interface document. Every
own check of ``make check-own`` passed in the same run (scan, reset, reset on
the netlist, clock slew 54.6 ps at TT, SLVT 1.2%, grid M6 13.1% and M7 33.8%,
no shape above M7, feed points 28.2 and 28.5 um apart). Other figures of the
run: IR drop 10.8 mV (1.72%) on the worse rail, clock latency 325 ps, port
skew 36.2 ps (1.0: 26.2 ps), clock slew 52.6 ps.

``make check-top`` on the views of G3 passed: 45 port arcs placed in R0 and
MX at SS, TT and FF lie within 5.9 ps of the block's own timing.

Release run
-----------

Release 1.1 is the design of commit 1f2cbad: the layout of G3 and the
record of R11, with later commits that changed only documents and two
report-only parts of the flow (the hold classes moved into one file that the
tree step and the clock report share, and an unused list dropped from the
gate copying step). It was built and judged in a fresh clone of that commit,
with the locked limits beside it and an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release``: synthesis, the flow, the hand-off views, the whole
sign-off under the release bars with six cores, and the project's own checks.

The whole make took 1 h 41 min: 11 min for synthesis, the flow and the views,
1 h 25 min for the sign-off (largest tool 9.5 GB) and 5 min for the own
checks. This machine ran the flow and sign-off faster than the one of R11.
The layout and the views came out as R11's: the rebuilt abstract, pin order
and three timing models equal the committed ones, and the sign-off's figures
equal runs/signoff.csv. The final DEF of the release run
(``build/pnr/7_eco.def``) has the SHA-256 sum ``185a85d4...1139e2``, which
the sign-off's report lists among its inputs. Its lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      5 of 5 items passed, 52 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  crossings    5 of 5 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  lvs          7 of 7 items passed, 391 s
    PASS  rtl          6 of 6 items passed, 432 s
    PASS  macros       7 of 7 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  bench        16 of 16 items passed, 616 s
    PASS  parasitics   3 of 3 items passed, 684 s
    PASS  electrical   13 of 13 items passed, 684 s
    PASS  corners      14 of 14 items passed, 686 s
    PASS  slack        36 of 36 items passed, 687 s
    PASS  power        4 of 4 items passed, 1354 s
    PASS  routing      6 of 6 items passed, 1773 s
    PASS  ir           2 of 2 items passed, 2037 s
    PASS  gatesim      24 of 24 items passed, 2349 s
    PASS  drc          3 of 3 items passed, 2525 s
    PASS  mutants      2 of 2 items passed, 2563 s
    PASS  exceptions   3 of 3 items passed, 5097 s
    PASS  constrained  19 of 19 items passed, 5098 s
    PASS  clocks       16 of 16 items passed, 5098 s
    PASS  sdc          23 of 23 items passed, 5109 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=12482 wire_length_um=1.5711e+06 power_mw=83.865 setup_slack_ns=0.026333 hold_slack_ns=0.012395 timed_endpoints=91230 ...
    SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults

Under the release bars nothing may be open, and record held all 19 items to
runs/signoff.csv, which R11 wrote. Lock compared the project's limits with the
locked ones, goals passed both goals of 1.1 (83.865 mW against 85.0 and
12,482 um2 against 12,600) with the four of the specification, and the same
three mutants survive, each stated free in the interface document. Setup is
+26.3 ps (func, SS) and hold +12.4 ps (FF), so the margins of +20 and +8 ps
hold. All 7 targets of ``make check-own`` passed in the same make (scan, reset,
reset on the netlist, clock slew 54.6 ps at TT, SLVT 1.2%, grid M6 13.1% and
M7 33.8%, no shape above M7, feed points 28.2 and 28.5 um apart).

Left open
---------

- The registers on port paths lie up to 36.2 ps from the mean clock arrival
  (1.0: 26.2 ps), within the sign-off's 5% of the period, because gated
  branches arrive later than free ones.
- 273 hold links keep two to four cells, each missing by more than one
  ``HB4xp67`` gives at FF.
- The SRAM clock lead came out 47 to 55 ps at SS (1.0: 55 to 70 ps), so 717
  SRAM inputs take a hold cell (1.0: 560).
- The enables of the gate copies are among the worst setup paths (+25.9 ps in
  the flow), and the hold time of the flip-flops behind a gate that drives
  them directly rose by up to 8 ps with the slower clock edge.
- Register clock slew at TT is 54.6 ps against the limit of 60 ps (1.0:
  28.9 ps).
- After its repairs, global routing of G3 reports 29% of the die asking for
  more than detailed routing can fill, up to 141% near (145.9, 65.0) um
  (GRT-9012; 1.0: 28%, up to 145%). Detailed routing closed with no
  violation.
- The ECO's swaps are judged on the ECO session's parasitics, extracted for
  untouched nets and estimated for the nets that it routes again; the flow's
  final setup came out 23.1 ps against the 22 ps margin.
