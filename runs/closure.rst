Closure: hold buffers, port budgets and a whole sign-off
========================================================

Runs F2 and F3 take the frozen RTL (93fb3f6, ``QUEUE_DEPTH`` 5) through the
whole flow again after two changes of the clock-tree step, and F3 goes through
one whole sign-off (``make signoff SIGNOFF_ARGS=--record``, six cores). F1 is
the first full pass, recorded in ``first_full_pass.rst``.

Hold buffers
------------

F1 had 19,881 hold buffers among 93,173 logic cells. Before its hold repair
the tree step listed 3,483 scan inputs and 710 data pins that missed hold. The
scan chains had been stitched in serpentine bands across the die, so nearly
every scan link joined two flip-flops under different clock gates or leaves.
Such a link has almost no data delay (clock to QN and a short wire), and its
slack is the skew between two branches plus the derate on their uncommon
clock path.

The tree step now takes the hold ends apart by class before repair
(``flow/hold_report.tcl``), and ``make hold-buffers`` counts the buffers of
the final layout by the kind of path that they delay
(``flow/hold_buffers.py``). The worst end of each class at the tree step of
F3, in ps:

====================  ====  ======  ======  =========  =======  ===========  =========
Class                 Ends  Worst   Corner  Skew       Derates  Uncertainty  Hold time
====================  ====  ======  ======  =========  =======  ===========  =========
scan, one group       0     n/a
scan, across groups   17    -12.1   FF      36.2       12.1     8.0          3.8
scan, from its port   3     -33.1   SS      62.7       34.1     8.0          6.3
functional            838   -49.4   SS      60.6       34.0     8.0          4.0
SRAM input            0     n/a
====================  ====  ======  ======  =========  =======  ===========  =========

Skew is the capture clock's arrival less the launch clock's, after the credit
for the common path. Derates is the part of it that the 0.95 and 1.05 derates
make on the uncommon clock path. A scan link inside one group meets hold with
the cell's own hold time (about 4 ps) and the uncertainty, so no scan link
needs a delay for the cell alone. The worst functional ends are inputs such as
``req_word[6]``: their budget lets the input change at the mean clock arrival
(minimum 0), and that reference has no clock path in common with the capture
register, so the whole derate counts.

The fix was made at the cause, in two steps:

- F2 (commit e642d3e) orders the chains by the net at each flip-flop's clock
  pin, groups and flip-flops in serpentine order, and stitches them again
  after the tree along its leaves, before the port buffers and the repair. The
  chains keep 1,236 flip-flops each. Scan links across groups that missed hold
  at the tree step fell to 289.
- F3 (commit aca0902) also keeps the leaves under one branch of the tree
  together, so that a link between two groups shares most of its clock path.
  Scan links across groups that miss hold fell to 17.

Hold buffers of the final layout by class (``make hold-buffers``):

====================  ======  ======  ======
Class                 F1      F2      F3
====================  ======  ======  ======
scan, one group       1       4       2
scan, across groups   14,285  2,125   303
scan, from its port   17      13      13
functional            2,293   2,902   3,255
input ports           1,732   1,575   1,712
output ports          926     1,629   563
SRAM inputs           627     548     560
all                   19,881  8,796   6,408
links with 1 buffer   9,455   4,180   2,910
links with 2 to 5     5,028   2,036   1,423
logic cells           93,173  83,826  81,061
logic cell area, um2  13,734  13,218  13,048
====================  ======  ======  ======

F1's classes use its own clock groups, so almost all its scan links count as
across groups. Logic cells and area are those of the final DEF without taps,
fill and SRAMs. The scan links now hold 5% of the hold buffers. The rest are
functional paths between gated and ungated branches, and the port paths,
whose minimum budget of 0 against the mean arrival needs up to 50 ps at SS.

Links with two to five buffers remain, nearly all on functional and port
paths, where a single ``HB4xp67`` (the largest delay cell) gives less than the
miss. The repair picks the cells, and a chain of small cells was not replaced
by one cell in this pass.

The SRAM clock pins lead the register mean by 55 to 70 ps at SS and 33 to 43
ps at FF on the routed, extracted F3 layout. The lead is set at SS and scales
with the corner, so the plan now says so, with the reason not to set it at FF.

Port budgets against an ungated register
----------------------------------------

The port budgets count from the register whose clock arrival is nearest the
mean. In F1 that register was a spare-row register of a return port, behind a
clock gate whose enable the port's ready reaches, so an input gated the clock
ahead of the reference pin. ``constraints/clock_reference.tcl`` now picks the
register nearest the mean that no clock gate drives
(``g_bank[2].u_bank.replay_data[21]`` in F3).

The timing audit
----------------

The sign-off's timing audit (sdc, constrained, exceptions, clocks) took over
30 minutes for each mode in F1. Its log shows where: for each of the 6,511
ports it searches the paths from that port, once before the path exceptions
and once after. A session of our own on the F1 layout (FF parasitics, one
thread) timed that search for twelve ports of every interface:

=================================  ==============  ==============  ==============
Search from one port, seconds      Before the      After the       Repeated
                                   exceptions      exceptions
=================================  ==============  ==============  ==============
F1 reference pin, 4 ports          0.88 to 1.00    1.11 to 1.26    not run
ungated reference, 12 ports        0.85 to 0.97    0.86 to 1.41    0.89 to 1.33
ungated, narrowed exceptions       0.84 to 1.19    0.84 to 0.93    0.86 to 1.26
=================================  ==============  ==============  ==============

The first search after the exceptions took 18 to 26 s (left out of the
table), which is the timer propagating the new exception states once. The
narrowed exceptions start at the six crossing registers of the APB side and the
33 of the core side instead of at whole clocks. Neither they nor the reference
pin changed the time of a search by more than its scatter. So the time goes into one search a port, about 2 x 6,511
searches in each mode, which is the command's way of auditing a block with this
many ports. The run below records how long it took.

Congestion
----------

The global router's map of F3 after repair: 28% of the die asks for more than
the adjusted capacity that detailed routing can fill, up to 145% near (91.2,
66.1) um, the west end of the hub's lower half (F1: 26% and 139%). Only 2 gcell
edges exceed the adjusted capacity by more than their free tracks, and the
router reports every edge within its real tracks. The demand comes from the
read and write crossbars, which meet in the 51 um hub between the second and
third SRAM pair, where M4 is blocked over the SRAMs on both sides. Detailed
routing closed with no violation in each run, so no change was made; a wider
hub would cost die area against the frozen outline.

Mutants
-------

Of the three survivors of F1, the bank-enable mutant (an SRAM enabled in every
cycle) was caught by a monitor bound to the SRAM macros, but the sign-off's
design check refuses a bench that reaches inside the design, so the monitor
was taken out again. The interface document now says which behaviour each
survivor changes and why it is free: the payload of a port while valid is low,
a write repeated under a stall carried out as a read, and the cycles in which
an SRAM is enabled, which are not seen at the ports and set only the power.

Flow runs
---------

====================  ========  =======  ========  =======  ==============================
Stage of F3           Setup SS  Hold SS  Setup FF  Hold FF  Notes
====================  ========  =======  ========  =======  ==============================
clock tree, bare      -73.2     -45.1    +172.8    -33.4    2,022 leaf groups
clock tree, repaired  +29.5     +20.2    +218.2    +5.8     2,388 hold buffers
global route          -227.5    +1.7     +184.6    -8.9     before repair
global route, rep.    +38.4     +28.0    +220.1    +10.9    3,227 hold buffers, overflow 0
final                 +50.5     +11.1    +235.0    -0.8     0 router violations
ECO                   +50.9     +31.7    +235.0    +12.6    605 cells, 1,055 nets
====================  ========  =======  ========  =======  ==============================

Slacks are in ps from the flow's own timing (estimated parasitics up to global
route, extracted after). F2 ended at +27.2 ps setup (SS) and +12.5 ps hold
(FF). ``make eco`` took 13 minutes on 8 threads.

Whole sign-off of F3
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran on the F3 layout with the
configuration of commit f57c859, six cores and ``patience = 6``. It took
2 h 17 min. The largest single tool held 9.4 GB, and the machine had at most
33.7 GB in use, with a second run of the flow beside it for part of the time.
Every check ran to its end::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      5 of 5 items passed, 134 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  size         2 of 2 items passed, 145 s
    PASS  structure    7 of 7 items passed, 171 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  crossings    5 of 5 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 642 s
    PASS  macros       7 of 7 items passed, 833 s
    PASS  bench        16 of 16 items passed, 918 s
    PASS  equiv        6 of 6 items passed, 920 s
    PASS  rtl          6 of 6 items passed, 974 s
    PASS  parasitics   3 of 3 items passed, 1184 s
    PASS  electrical   13 of 13 items passed, 1185 s
    PASS  corners      14 of 14 items passed, 1191 s
    PASS  slack        36 of 36 items passed, 1192 s
    PASS  power        4 of 4 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 2140 s
    PASS  routing      6 of 6 items passed, 2808 s
    FAIL  gatesim      16 of 24 items passed, 2833 s
            fail final/test=apb: fails from seed2: BENCH FAIL apb: 1 errors,
              after: 48.800 ns [apb] ERROR MODE reads 00000002, expected 0
            fail final/test=core_reset: fails from seed2: ... lane 0 row 1642:
              got c9a800c981e3813c221914f905de756d, expected 5a6057abb10852df...
            (and conflicts, order, backpressure, port_hold, apb_reset and
            read_starve, each from seed2 only)
    PASS  drc          3 of 3 items passed, 3468 s
    PASS  mutants      2 of 2 items passed, 3503 s
    PASS  exceptions   3 of 3 items passed, 8196 s
    PASS  clocks       16 of 16 items passed, 8198 s
    PASS  constrained  19 of 19 items passed, 8199 s
    PASS  sdc          23 of 23 items passed, 8211 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smem (not signed off): 28 passed; failed: gatesim; not
    applicable: frozen, antenna, levels, faults, record

The timing audit behind sdc, constrained, exceptions and clocks ran from about
30 minutes into the run to its end, in one session per mode. The drc check ran
the deck on 96 of the die's 480 windows of 10 um, found no marker outside the
rules that stock blocks break, and counted 109,669 markers in those. The kit
has no antenna rules, so antenna has nothing to judge.

The figures of the run: setup +58.1 ps (func, SS), hold +12.4 ps (FF), 81,061
placed cells, 13,048 um2 of cells, 88.2 mW on the workload (51.5 mW of it the
SRAMs' assumed power), IR drop 1.65% (10.4 mV), clock latency 370 ps at SS
with 48.5 ps of skew and 26.2 ps at the port registers, and register clock
slew 28 ps at TT.

One class failed: gate simulation of the final netlist from one random start
(seed2). Seeds 1 and 3, the all-ones start and the synthesized netlist passed.

Gate simulation from one random start
-------------------------------------

Every failing run read ``MODE`` as 2 right after reset, or showed what mode 2
does to the bank mapping (wrong rows, extra conflict cycles). The bench held
both resets for 8 core cycles (7.5 ns) and then released ``rst_n``. With
``pclk`` at 10 ns, the APB side had seen at most one edge of ``presetn`` by
then, so its request register still held its power-up value. From seed2 that
value was a pending ``MODE`` write, and the core, already out of reset, carried
it out with the power-up value of the request's data. The synthesized netlist
and F1 start from other values, because the random start follows the order of
the registers in each netlist.

The block needs its APB side reset before the core leaves reset, which the
interface document did not say. It now states the power-up order: ``rst_n``
stays low until ``presetn`` has been seen low at two rising edges of ``pclk``
and for two more edges of ``clk``. The bench follows it, and the integration
notes repeat it for the top. The RTL is unchanged. ``signoff run --only
gatesim,bench`` on the F3 layout with that bench (commit 62dd5b5)::

    PASS  bench        16 of 16 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 399 s

A core that ignored a request until it had seen the request low once after its
reset would not depend on the order. That is an RTL change, left for a later
revision.

Own checks on F3
----------------

``make signoff`` then ran ``make check-own`` on the same layout. Each check
passes, and each was seen to fail on its bad input earlier
(``make check-own-bad``)::

    CHECK scan PASS 17 chains, 3369 bits compared, none wrong
    CHECK reset PASS 9 control outputs known in all 81 samples after reset
    CHECK reset_netlist PASS 9 control outputs known in all 81 samples after reset
    CHECK clock PASS TT: register clock slew 28.9 ps (limit 60), SRAM lead 51.9 ps (50 +/- 25)
    CHECK vt PASS SLVT 6.2% of 81061 cells (limit 35%)
    CHECK grid_tracks PASS M6 13.1% (limit 15%), M7 33.8% (limit 40%)
    CHECK upper_layers PASS no shape above M7 (M8 0, M9 0, V7 0, V8 0, V9 0)
    CHECK feeds PASS feed points cover the core at a spacing of VDD 28.2 um, VSS 28.5 um (limit 40 um)

Hand-off views of F3
--------------------

``make views`` took about a minute with two sessions at a time, and a second
build into another folder came out identical. ``make check-top`` placed the
abstract in an empty top in R0 and MX, reached sample pins on every edge by
global route, and timed 45 ports against the block's own timing with its
netlist and SPEF (worst port of each kind, ps; the differences are the top's
less the block's, R0 and MX)::

    corner arc        block      R0      MX   difference
    SS     setup     253.95  253.02  253.48   -1.26  +1.58
    SS     hold      289.00  288.15  288.17   -0.85  +1.57
    SS     out_late  786.09  791.82  791.82   +4.39  +6.83
    SS     out_early 145.87  150.50  150.50   +3.28  +4.80
    TT     setup     168.93  168.04  168.53   -1.21  +1.51
    TT     hold      221.60  220.88  220.90   -0.72  +1.50
    TT     out_late  585.11  589.32  589.32   +3.67  +5.05
    TT     out_early 103.94  107.30  107.30   +2.74  +3.96
    FF     setup     121.99  121.18  121.68   -1.15  +1.33
    FF     hold      187.17  186.61  186.62   -0.56  +1.40
    FF     out_late  472.82  476.49  476.49   +3.21  +4.20
    FF     out_early  79.81   82.71   82.71   +2.55  +3.63

The output arcs read up to 6.8 ps later in the top, from the top's own wires
to the sampled pins. Detailed routing to the pins of the mirrored block was not
clean, because one of the two layers on each mirrored edge falls between the
top's tracks; the integration notes say so.

Whole sign-off from a clean clone (R1)
--------------------------------------

Run R1 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
62dd5b5, with an empty build folder: synthesis, the flow, the views, the whole
sign-off with six cores and the project's own checks, all from committed files.
The flow came out the same as F3's (the ECO stage's DEF is byte for byte
F3's). The sign-off took 2 h 24 min, and its largest single tool held 9.9 GB.
It ran beside the second half of F3's audit for part of the time. Its lines
follow, less the one for lock, which had nothing to compare in a clone::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 139 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  size         2 of 2 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  structure    7 of 7 items passed, 176 s
    PASS  rebuilt      5 of 5 items passed, 176 s
    PASS  macros       7 of 7 items passed, 284 s
    PASS  crossings    5 of 5 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 769 s
    PASS  equiv        6 of 6 items passed, 839 s
    PASS  rtl          6 of 6 items passed, 919 s
    PASS  bench        16 of 16 items passed, 1140 s
    PASS  parasitics   3 of 3 items passed, 1283 s
    PASS  electrical   13 of 13 items passed, 1284 s
    PASS  slack        36 of 36 items passed, 1290 s
    PASS  corners      14 of 14 items passed, 1290 s
    PASS  power        4 of 4 items passed, 2041 s
    PASS  ir           2 of 2 items passed, 2775 s
    PASS  routing      6 of 6 items passed, 3158 s
    PASS  gatesim      24 of 24 items passed, 3347 s
    PASS  drc          3 of 3 items passed, 4134 s
    PASS  mutants      2 of 2 items passed, 4208 s
    PASS  exceptions   3 of 3 items passed, 8633 s
    PASS  clocks       16 of 16 items passed, 8635 s
    PASS  constrained  19 of 19 items passed, 8636 s
    PASS  sdc          23 of 23 items passed, 8651 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone has no locked limits beside it, so lock had nothing to compare
there, as in CI. In the working checkout, F3's run passed it. The figures
equal F3's, except the bench's cycle count (4,911, from the longer power-up
reset) and the workload power (88.1 mW). ``make check-own`` then passed every
own check with the same figures as on F3, and ``make signoff`` ended with
status 0. R1 wrote ``runs/signoff.csv``, which is committed as the reference
of the record check.

Left open
---------

- Hold buffers on functional and port paths (5,500 of 6,408) stay as the
  repair made them, including 1,423 links with two to five buffers.
- The hub's lower half asks for up to 145% of what detailed routing can fill.
- Three mutants survive in the sign-off's draw of F3 and of the release run
  (``g_bank[4].u_bank.replay_write`` stuck at 0, ``g_return[1].u_return.deliver``
  stuck at 1, ``g_bank[5].u_bank.access`` stuck at 1), each changing only
  behaviour that the interface document leaves free: a write repeated under a
  stall carried out as a read, the payload of a port while valid is low, and
  the cycles in which an SRAM is enabled.
- The power-up reset order rests on the integrator; the RTL does not enforce
  it.
