Apse-SMEM plan
==============

``smem`` is the tile shared memory of one GPU compute unit: 32 KB in eight
banks of one ``fakeram_256x128`` each, fed by a tile read port, the async copy
engine and the matrix units' tile stores, and returning read tiles to four
matrix-unit quadrants. It runs at 937 ps (1.067 GHz) on ASAP7 with M8 and M9
removed, so signals and the power grid share M1 to M7. It is placed flat as
one level. The behaviour at the ports is specified in the interface document.
This note gives the pipeline, the floorplan, the clocks
and power, and the budgets behind them.

Pipeline
--------

A conflict-free read passes these registers, one clock edge each:

====  ===========================  =============================================
Edge  Register                     Place
====  ===========================  =============================================
1     port register (P)            west edge (``req_``, ``cpw_``), east edge (``tst_``),
                                   with bank ids and the same-bank matrix
2     queue entry (Q)              hub, with the multiplicity
3     bank register (I)            bank channel
4     SRAM input latch (S)         macro, with a lane tag register beside it
5     tile register (T)            hub
6     output register (O)          north edge (q0, q1), south edge (q2, q3)
====  ===========================  =============================================

The matrix unit takes the tile at edge 7, so the bare read latency is 6
cycles. The scheduler allows 8, which leaves 2 cycles for issue cycles owed to
earlier tiles. No stage may be added, and T to O must close in one cycle.

The units are:

=====================  =========================================================
Module                 Function
=====================  =========================================================
``smem_intake``        port registers, oldest-first arbiter, read throttle
``smem_swizzle``       bank ids, 28-pair same-bank matrix and multiplicity
``smem_queue``         ``QUEUE_DEPTH`` whole-tile entries
``smem_issue``         pending lane mask, grant, tile start for the counters
``smem_write_xbar``    row-to-bank selection in the hub
``smem_bank`` (x8)     bank register, replay register, lane tag
``smem_sram`` (x8)     wrapper of ``fakeram_256x128``
``smem_read_xbar``     bank-to-lane selection that undoes the swizzle
``smem_transpose``     tile register T and plain or transposed fragment order
``smem_return`` (x4)   output register O and skid register
``smem_regs``          APB slave, mode and counters, crossings
``smem_clock_gate``    wrapper of ``ICGx1_ASAP7_75t_L``
``smem_sync``          two-flop synchronizer
=====================  =========================================================

Issue loop
~~~~~~~~~~

The loop closed in one cycle holds only the pending lane mask of the head
entry. The entry brings its bank ids and the same-bank matrix from the queue,
so a lane's collision flag is an AND-OR over at most seven lower lanes, the
grant is the pending mask without the flagged lanes, and the mask loses the
granted lanes. A tile whose worst bank is shared by ``k`` lanes issues in
``k`` cycles. This is the collision flag per output with fixed input priority
of the reference paper on a demonstration NoC-based SoC with a 4x4 mesh
(section 2.2.2, contention handling), with lane
0 as the highest priority. Its mesh and packet format do not apply.

Stall and replay
~~~~~~~~~~~~~~~~

Each return port has an output register and a skid register, and its ready
input reaches only their load enables. When T holds a complete tile for a port
whose skid register is full, a global stall holds the issue state, the bank
registers, the lane tags and T. The SRAM latches its inputs at every edge and
cannot hold, so under stall each bank presents its previous access again from
the replay register. A repeated read returns the same row and a repeated write
stores the same data. The stall is a function of registers only. It reaches the enables of about 80
clock gates (one per 128-bit lane of the held registers, one per bank) and the
eight replay selects.

Swizzle at the inputs
~~~~~~~~~~~~~~~~~~~~~

The bank ids and the same-bank matrix are computed from the input rows and
stored in the port register, and the multiplicity is formed from the stored
matrix on the way into the queue. Trial synthesis placed the multiplicity
either 278 ps over the input budget, when computed ahead of the port register,
or on the ``req_ready`` output path, when computed behind it. The throttle
needs only whether a port register's multiplicity reaches 2, 3 or 4, which
the stored matrix gives in a few gates. The queue part of the owed cycles is
kept in a counter that adds each entry's multiplicity when it enters and
subtracts one for each issue cycle.

Latency budget
~~~~~~~~~~~~~~

The read throttle counts the issue cycles owed ahead of a read accepted now
(``W``: each waiting tile's worst bank multiplicity, less the cycles it has
already issued). A read issues ``W - 1`` cycles late at most, since the issue
stage works one cycle ahead of the read's entry into the queue, so ``W`` up to
3 keeps every conflict-free read within 6 + 2 cycles. A refused read holds the
write ports' ready low, so writes can not keep ``W`` above 3 forever.

Stage timing at SS
~~~~~~~~~~~~~~~~~~

At SS, 0.63 V and 100 C, an LVT flip-flop gives its output about 55 ps after
the clock and a loaded inverter takes about 18 ps. The SRAM gives data 218 ps
after its clock and needs 50 ps of setup, both taken 10% late because the macro
has only a typical view. A buffered 200 um route on M5 costs 100 to 150 ps. The
usable cycle is 937 ps less 30 ps of uncertainty, with 5% derate on cells and
wires.

==============================  =====  ==================================================
Path                            Est.   Content
==============================  =====  ==================================================
port to P (swizzle)             520    420 ps outside, swizzle XOR, bank compare
P to Q                          420    multiplicity, arbiter mux, 100 um
Q to I (issue)                  400    head select, collision, grant, write crossbar, 110 um
issue loop                      200    collision, grant, mask
stall to replay and gates       500    skid flags, AND, fanout to 80 gates and 1,104 mux selects
I to SRAM                       150    replay mux, channel wire, 55 ps setup
SRAM to T                       440    240 ps macro, 100 um, one-hot lane select
T to O                          290    transpose mux, 200 um, skid mux
O to port                       495    120 ps inside, 375 ps outside
``qN_ready`` to O and skid      480    375 ps outside, enable of 2 clock gates per port
==============================  =====  ==================================================

The estimates all leave more than 400 ps, the issue stage and the stall being
the longest. Port budgets count from the mean clock arrival at the registers,
so the insertion delay of the tree cancels at the ports, and only a port
register's distance from that mean counts. Placed and routed figures are in runs/.

RTL freeze
----------

The RTL is frozen at commit 93fb3f6 (``QUEUE_DEPTH`` 5). Later changes of the
RTL follow the ECO rules of the requirements. The outline that the floorplan
derives from 46% utilization is 238.788 x 198.990 um (47,517 um2).

Size
----

The planned size, before the first synthesis, was about 18,700 flip-flops and
23,800 other cells at ``QUEUE_DEPTH`` 4, or 42,500 instances, and 44,400 at
depth 5. Each queue entry costs about 1,900 cells. The counts from synthesis
are in runs/ and the README, and ``QUEUE_DEPTH`` is set to the depth that
comes nearest 50,000 instances. Nothing is added to reach a size.

Floorplan
---------

Outline
~~~~~~~

The outline is sized for 46% utilization at the floorplan with the SRAMs and
scan flip-flops counted. The floorplan script reads the synthesized netlist,
counts every ``DFFHQN`` at the area of the ``SDFH`` that replaces it, adds the
eight SRAMs (16.72 x 84 um, 1,404.5 um2 each, 11,236 um2 together), and sets
the core to a width of 1.2 times its height for that area. At ``QUEUE_DEPTH``
5 the cells take 10,392 um2 with 19,819 scan flip-flops, so the core needs
47,017 um2 and is 237.708 x 197.910 um. A margin of 0.54 um keeps the strap
ends inside the die, which is 238.788 x 198.990 um (47,517 um2). This is
larger than the plan's first estimate of 228 x 190 um, because the cells came
out at 10,400 um2 against 8,700.

SRAM row and channels
~~~~~~~~~~~~~~~~~~~~~

The SRAMs sit in one row at mid-height (y 58.32 to 142.32 um), in four
mirrored pairs. The left SRAM
of a pair is flipped (MY) and the right one is not (R0), so both pin edges face
the channel between them. The row takes 8 x 16.72 = 133.8 um of SRAM, four
channels of 8.01 um, and 0.216 um between the backs of neighbouring pairs, which
leaves a hub 51.3 um wide and 10.0 um clear at each end. The hub lies between the second and third pair at the centre
of the die, over the full height between the rows of return registers. Both
crossbars select in the hub, because M1 to M4 are blocked over the SRAMs and
only M6 crosses the row sideways. A channel then carries only its two banks'
nets (2 x 137 in, 2 x 128 out) and their hold buffers. The row ends at least
10 um from the west and east edges, so both edges are free over their whole
height for pins and port registers.

Pins
~~~~

=====================  =====  ======  ========================================
Interface              Edge   Layers  Pins
=====================  =====  ======  ========================================
``q0_``                north  M5, M7  1,026, west half
``q1_``                north  M5, M7  1,026, east half, ending at the keep-out
``q2_``                south  M5, M7  1,026, west half
``q3_``                south  M5, M7  1,026, east half
``req_``               west   M4, M6  93
``cpw_``               west   M4, M6  1,114
``clk``, ``rst_n``     west   M4      2, just above the SRAM row
``tst_``               east   M4, M6  1,114
``apb_``               east   M4, M6  81, below the keep-out
``scan_``              east   M4, M6  35, south of the APB pins
``pclk``, ``presetn``  east   M4      2
=====================  =====  ======  ========================================

The north edge is the tightest. With the die 238.8 um wide, 223.8 um lie west
of the keep-out, which is 4,662 M5 tracks at 48 nm, and the edge has 3,731 M7
tracks at 64 nm. The M5 straps take 13.3% and the M7 straps 34%, leaving about
4,040 and 2,460 free tracks west of the keep-out. About two thirds of the
2,052 pins go on every third free M5 track and the rest on free M7 tracks
between straps. Over the keep-out, where M5 is blocked, the q1 pins use M7
only. The floorplan run placed 1,306 north pins on M5 and 746 on M7.

Vertical cuts through the SRAM row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets that cross a vertical line through the row use M2, M4 and M6 above and
below the row and M6 alone over the SRAMs. For a die about 190 um tall, the row
takes 84 um. Over the row M6 gives 1,312 tracks, less 15% for the grid, or
1,115. Above and below it (106 um) M4 gives 2,208 tracks and M6 1,408. M2 is
left out of the count because cell pins use most of it. Each cut has 4,731
tracks.

=====================  =====================================  =====  ======
Cut                    Nets crossing                          Nets   Share
=====================  =====================================  =====  ======
west of the row        intake ``req_``, ``cpw_``              1,207  26%
SRAM 1                 intake, channel 0, q0/q2 returns       2,250  48%
SRAM 3                 intake, channels 0 and 1, returns      3,970  84%
hub                    returns only                           0      0%
SRAM 4                 ``tst_``, channels 2 and 3, returns    3,870  82%
SRAM 6                 ``tst_``, channel 3, returns           2,200  47%
=====================  =====================================  =====  ======

The return nets are counted as if each fragment ran from the hub to its output
register along the shortest path, so that a q0 lane at x crosses every cut
between x and the hub. The cuts next to the hub exceed 70% on M4 and M6 alone,
so the global router must use M2 there, or the return and intake wires must
share the row's M6 better. The first placed design's global route gives the
real figure, and it is recorded in runs/ beside this estimate.

Keep-out
~~~~~~~~

The 15 x 15 um keep-out at the northeast corner is a hard placement blockage
with routing blockages on M1 to M5. Only M6 and M7 cross it.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on the cell rows, M5 straps over the rows and the
SRAMs (whose supply pins are M4 bars), M6 straps within 15% of the M6 tracks and
M7 straps within 40% of the M7 tracks. It is fed at M7 points no more than 40
um apart. The grid script gives these straps and shares:

=====  ========  ==========  ===========  =====
Layer  Width     Pair pitch  Track share  Limit
=====  ========  ==========  ===========  =====
M5     0.120 um  3.60 um     13.3%        none
M6     0.544 um  10.80 um    13.1%        15%
M7     0.544 um  4.00 um     33.8%        40%
=====  ========  ==========  ===========  =====

Each rail is fed at 72 block pins on its M7 straps, in 9 columns and 8 rows, at
most 28.0 um apart across the straps and 24.9 um along them. The M5 pitch is
closer than the first plan (5.4 um) because the drop estimate with 30 feed
points and that pitch came to 20 to 23 mV. A project script reports the
shares on the routed database.

Static IR drop is judged at SS, where 2.5% of 0.63 V is 15.8 mV for each rail.
Each SRAM is assumed to draw 3 mW (4.8 mA). The logic is estimated at 40 to
90 mW, so each rail carries 110 to 150 mA through about 30 feed points, for
an estimated 9 to 13 mV. These figures are estimates that rest on the assumed
SRAM power. Where the block sits in a hierarchy, the compute unit's own drop
adds to this one, so the 2.5% must be shared out between the levels.

Clocks
------

``clk`` enters the west edge just above the SRAM row, and the root buffer of
its tree sits at the hub. ``pclk`` enters the east edge and clocks only the
APB slave and its side of the crossings (43 flip-flops, two levels).

Register map
~~~~~~~~~~~~

The tree is planned from the placed design, whose clock sinks are:

=======================  =====  ======  ===========================================
Registers                Gates  Flops   Where
=======================  =====  ======  ===========================================
return O and skid        64     8,192   north and south edges, 128 in about 13 x 12 um
transpose T              8      1,024   hub
intake lanes             16     2,224   west and east edges
queue lanes and tiles    45     5,740   scattered over the hub and the rows, a
                                        lane's 139 over about 130 x 130 um
bank and replay          8      1,120   scattered, about 100 x 110 um each
intake request, tiles    3      175     west edge
free registers                  1,301   control, issue, counters, crossings
SRAM clock pins                 8       in the channels
=======================  =====  ======  ===========================================

Of the 19,776 flip-flops on ``clk``, 18,475 sit behind 144 clock gates. In
release 1.0 each gate sat where the placer put it and the tree builder gave
each gated net a tree of its own. A gate was reached up to 157 ps before the
last register, so gated and free neighbours parted near the root, and the
worst paths carried up to 40% of the period as insertion delay. With 5% OCV
on both clock paths, the uncommon part of a 370 ps insertion costs up to
35 ps of hold at SS, which most of the 6,400 hold cells of 1.0 paid for.

Leaf clusters
~~~~~~~~~~~~~

A ``SDFHx1`` clock pin is 0.46 fF. A leaf of 32 flip-flops within 60 um
(width plus height) loads its driver with about 15 fF of pins and 10 to 15 fF
of wire. A ``BUFx4f`` or an ``ICGx5`` drives that with a slew near 70 ps at
SS. Release 1.0 read 28.9 ps at TT against a 45 ps aim at SS, or 0.64 of it,
so a 70 ps aim at SS gives about 45 ps at TT, within the 60 ps limit. Larger
leaves than the 20 flip-flops within 25 um of 1.0 halve the leaf count, and
the slew aim lets one cell drive a leaf without a buffer below it.

Clock gates by location
~~~~~~~~~~~~~~~~~~~~~~~

Before the tree is built, each gate's registers are split by place into
groups of at most 32 flip-flops within 60 um, halving the longer side at the
median. A group under 16 flip-flops joins the nearest group of the same gate,
because a gate's clock pin (2.1 fF) costs as much as four flip-flops' and a
clone would save no wire. Each group gets its own copy of the gate at its
centre, with the same enable and test enable, so scan shift still opens every
gate. A gate over 16 flip-flops is an ``ICGx5``, a smaller one an ``ICGx2``,
and neither is resized later. On the placed design this gives 719 gates:

- the return, transpose and intake gates split into groups of 16 to 32 within
  their own area, so a gated leaf is a gate that drives its flip-flops;
- the queue and bank gates split into regional groups, some of them merged
  and wider than a leaf, which the tree builder buffers below the gate.

Gated and free registers in one region then share the tree down to the
level above the leaf. A gate that drives its flip-flops is reached one cell
delay before them. A merged group with buffers below its gate is reached
earlier, up to 119 ps before its last register on run G3, against 157 ps for
the gates of 1.0.

Levels and delay
~~~~~~~~~~~~~~~~

About 720 gated leaves and 40 free ones make about 760 leaves. With fanouts of
8 to 12 above them, two upper levels and the root cover the die, and the trunk
from the west edge to the hub takes one or two more buffers over about 130 um
on M5 to M7. Leaves use ``BUFx4f`` to ``BUFx8`` and the upper levels
``BUFx12f``, and the tree builder sizes each cell by its load. A register is
then 6 to 8 cells from the port. At SS a level costs 30 to 40 ps of cell and
wire, so the insertion delay is expected at 250 to 320 ps, against 330 to 420 ps
in 1.0, with about 700 buffers and 719 gates against 2,769 buffers and 144
gates. The skew limit stays at 15 ps for the tree, with what routing adds on
top.

The routed and extracted layout of run G3 has 692 buffers (407 ``BUFx4f``, 89
``BUFx6f``, 7 ``BUFx8``, 189 ``BUFx12f``) and 719 gates (686 ``ICGx5``, 33
``ICGx2``) on at most 8 levels, 340 um2 of clock cells against 780 um2 in
1.0. The insertion delay at SS is 301 to 361 ps (mean 325 ps), against 336 to
386 ps (mean 367 ps). The tree step had read 282 to 319 ps on placement
estimates, and the routed clock wires add the rest. Run records are in runs/.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are hung on the register tree 50 ps ahead of the register
mean at SS, where the tree is built, to absorb most of the macro's 50 ps hold
without buffer chains. The lead is made of cell and wire delay, so it scales
with the corner. On the routed and extracted design of run F3 it was 55 to
70 ps at SS and 33 to 43 ps at FF. At FF the rest of the hold is padded on the
SRAM inputs with one hold buffer each. A lead of 50 ps at FF would, by the
ratio of the two corners' delays, put the SRAM clocks about 80 ps ahead at SS,
which the SRAM input paths would pay in setup.
Slew at register clock pins stays under 60 ps at TT.

Scan
~~~~

Every register is a scan flip-flop (``SDFH``, which has only an inverted
output, so each link inverts and a chain of odd length inverts end to end). The chains are stitched after the first
global placement and again after the clock tree is built: 16 chains on ``clk``
of 1,236 flip-flops each and one on ``pclk``. Flip-flops are ordered by the net
at their clock pin (a clock gate's output before the tree, a leaf of the tree
after it), leaves under one branch of the tree follow one another, and each
group is taken in serpentine order. Neighbours in a chain then share their
clock path, so a scan link needs no hold buffer unless it crosses between
groups. Gate copies are made before the tree, so the chains follow them. No
chain ends on a synchronizer's first stage. Clock gates and their copies take
``scan_en`` on their test enable.

Threshold voltages
------------------

LVT is the main flavour. SLVT is kept for the issue loop and the long hub
paths, within 35% of cells. RVT may take non-critical logic and hold buffers.

Technology
----------

A script derives the seven-layer technology from the installed ASAP7 platform
into the build folder. It removes M8, M9, V7 and V8 from the technology LEF,
the GDS layer map and the extraction rules. The flow, the router and sign-off
read only these derived files. A project script finds zero shapes on M8, M9,
V7 and V8 in the GDS.

Verification
------------

- The interface document and the reference model (tb/smem_ref.sv) come before
  the RTL, and the testbench is written from the interface document.
- The ordering and replay rules are model-checked in Murphi, as the protocol models note describes.
- Sign-off is the installed ``signoff`` command, configured in signoff/.

Release 1.2: tile counters by ECO
---------------------------------

Release 1.2 adds ``READ_TILES`` and ``WRITE_TILES`` (interface document,
Registers) to the signed-off layout of 1.1 as a functional ECO. The RTL
change is confined to ``smem_regs``, which gains the two saturating counters,
a third bit of the register index and a six-way read mux, and to one new port
of it, ``tile_write``, which ``smem`` ties to the head entry's write flag
beside ``tile_start``. The 1.1 RTL, bench, constraints, synthesis script and
flow stay as they are, so make rebuilds the 1.1 database byte for byte. The
RTL and bench changes are patches in eco/ that make applies to a copy in the
build folder, and the ECO is a script on the routed 1.1 database.

Functional patch
~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen script and constraints. The
patch is then derived by comparing the routed 1.1 netlist with the new one,
register by register:

- Every net of both netlists gets a signature by simulating 4,096 random
  patterns from the same values at registers, ports and macro outputs, in
  eight blocks whose inputs are one with probabilities from 0.03 to 0.97.
- The endpoints are the functional ones with ``scan_en`` held low: register
  data inputs, clock-gate enables, SRAM inputs and output ports. Scan outputs
  are left out, since the RTL ties them low and the layout drives them from
  the chains.
- Only ``smem_regs`` and its ports change in the RTL, so the next state of
  every register under ``u_regs`` and every APB output is settled by a SAT
  call on the miter of its two cones. Elsewhere the signatures must agree, or
  the derivation stops.
- Each changed endpoint gets its fan-in cone from the new netlist. Where a net
  of 1.1 is proved by SAT to carry the same function as a net of the cone, the
  patch uses it instead of a copy. Signatures alone are not trusted for this,
  because near-constant decodes agree on random patterns.
- New registers are scan flip-flops of the same drive as synthesis gave them.
- Gates of 1.1 that drive nothing once the patch is in are removed, with the
  nets they drove.

The final netlist is proved equal to the new synthesized netlist and to the
patched RTL by the sign-off's own checks.

Because the clear now decodes three index bits, a write to ``CLEAR`` and a
write to ``WRITE_TILES`` differ where 1.1 saw the same two bits. So the
next state of every bit of ``CONFLICT_TILES`` and ``EXTRA_CYCLES`` changes
(its clear term), as does the read data register (the mux), the APB
request, response and error registers (the address decode) and the MODE
handshake (``ack``, ``mode_hold``). The patch therefore reaches 106 registers
of 1.1 beside the 65 new ones, and copies the two old counters' cones with
their clear.

Estimate
~~~~~~~~

=====================  ========  ===================================================
Item                   Estimate  Basis
=====================  ========  ===================================================
Changed registers      106       64 old counter bits, 32 read data bits, 10 control
New registers          65        64 counter bits, one index bit on ``pclk``
Gates copied           520       two 32-bit saturating increments with enable and
                                 clear, the same clear on 64 old bits, the read mux
Gates removed          220       the old cones of the changed registers
Repair buffers         150       enable and clear across 128 counter bits, hold on
                                 the new scan links and counter loops
Clock buffers          4         one leaf for each 16 to 24 new core registers
Cells added            750       new registers, copied gates and repair buffers
Nets routed again      1,500     about 600 new nets, 300 nets of 1.1 whose pins
                                 change, repair's nets, and nets that the router
                                 moves beside them
Cells of 1.1 moved     0
=====================  ========  ===================================================

The ECO configuration holds cells added, removed and nets routed again to
twice these figures, and cells moved to 0. The sign-off's count of cells
leaves fill out, so the fill that is taken out and placed again does not
count.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed registers sit near the northeast corner, below the keep-out
(mean place 216, 174 um), among the APB slave and the old counters. Each new
cell starts at the mean place of the pins that its nets reach and is
legalized with every cell of 1.1 locked, within 30 um. Fill is taken out
before and placed again after.

The new core registers are counters whose carry paths run between their own
bits. They get leaves of their own: ``BUFx4f`` cells hung on the parent net
that drives the most leaves of the free core tree within 60 um of the patch,
each driving at most 24 new registers of one group split by place. Launch and
capture then share the tree down to the last level, so 5% OCV touches only
the leaf, and the leaves of 1.1 keep their loads, slew and arrival. Run E8
has four such leaves of 16 registers under ``clkbuf_leaf_63_clk``, whose
other leaves arrive at 311 to 316 ps at SS. The index bit
on ``pclk`` goes on the leaf of its nearest ``pclk`` register. The 64 new core
registers go into chain 12 after the old counter bit nearest to them, in
nearest-neighbour order, and the index bit into chain 16.

Repair
~~~~~~

Only the new cells and the nets that the patch changed may be repaired.
A cell of 1.1 keeps its size and place even where it drives such a net,
which repair may buffer instead. Repair aims at 30 ps of setup at SS and 12 ps
of hold at both corners, on global-route estimates. Cells of 1.1 that the
repairs push aside while legalizing their buffers are put back, and the new
cells are legalized around them. The touched nets are then routed again,
globally and in detail, and the layout is extracted and timed.

Speed grade 1200
----------------

Speed grade 1200 is the block of release 1.2, counters included, closed at
833 ps (1.2 GHz) as a layout of its own on the outline, pins and abstract of
1.1. It uses the limits of the grade (``signoff/smem_1200.limits.toml``): port
budgets keep their share of the period, each SRAM is taken at 3.4 mW, workload
power may reach 100.0 mW and logic cell area 13,500 um2. The clock, Vt, IR and
grid targets and the project's margins (+20 ps setup at SS, +8 ps hold at FF,
both modes) are those of 1.1. The grade is synthesized from the patched RTL of
1.2 with the block's script and flow, its own constraints
(constraints/smem_1200_func.sdc) and its own settings (grade/), and the
outline is fixed at 238.788 x 198.990 um rather than derived.

The 1.2 layout at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The routed and extracted layout of 1.2 was timed unchanged at SS with the
833 ps constraints (flow/slack_classes.tcl, worst path to each endpoint). It
misses on 1,013 endpoints, by -80.9 ps at worst and -20.8 ns in total. Hold
is unchanged. By class of endpoint:

=======================  =======  ==========  ===============================================
Class                    Failing  Worst (ps)  Cause and planned fix
=======================  =======  ==========  ===============================================
Issue loop               0        +149.7      none
Request inputs           39       -31.7       wire from the west pins to the port registers
                                              and swizzle; synthesis and repair at 833 ps
Tile-store inputs        35       -33.9       the same from the east pins
Crossbars                372      -64.2       lane tag and bank data into T, head entry into
                                              the bank registers, over 100 um each;
                                              synthesis, sizing and SLVT at 833 ps
SRAM setup               66       -38.5       skid flags to the replay selects of eight
                                              banks (the stall); the same
SRAM clock-to-output     0        n/a         no endpoint has its worst path from an SRAM
T to O                   310      -80.9       about 100 um from T in the hub to the output
                                              registers at the north and south edges; the same
Quadrant outputs         0        +7.1        none
Ready outputs            3        -19.9       crowding and owed sum to ``req_ready``; the same
Clock-gate enables       52       -31.8       ``cpw_valid`` and ``tst_valid`` reach the
                                              enables of 53 gates; RTL change below
APB crossings            0        +215.1      none
Counters of 1.2          136      -75.1       increments copied by the ECO, mapped for
                                              937 ps; a synthesis at 833 ps
=======================  =======  ==========  ===============================================

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The usable cycle is 833 ps less 30 ps of setup uncertainty, with 5% derate on
cells and wires. Port budgets count from the mean clock arrival at the
registers, so inside the block a port path has:

=======================================  ========  ====================  =====================
Ports                                    Outside   Inside                After the clock's OCV
=======================================  ========  ====================  =====================
``req_``, ``cpw_``, ``rst_n``, scan      373       430                   about 413
``tst_``, ``qN_``                        333       470                   about 453
APB, ``presetn``                         5,000     on ``pclk``, 10 ns
=======================================  ========  ====================  =====================

The OCV term is 5% of the part of the clock path that launch and capture do
not share, about 17 ps with 330 ps of insertion. A clock gate's enable has
less: the gate is clocked ahead of its registers by its own delay and the
leaf below it (100 to 190 ps in trial H1), and ``ICGx5`` asks 55 ps of setup.

The clock tree keeps the block's settings: ``BUFx12f`` root, ``BUFx4f`` to
``BUFx12f`` levels on M5, skew bound 15 ps, slew aim 70 ps at SS for 60 ps at
TT. The insertion is expected at 300 to 430 ps at SS (trial H1: 287 ps after
the tree, 327 ps on global routes). The SRAMs are clocked 50 ps ahead of the
register mean, their hold at every corner.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT stays the main flavour and gives the flip-flops and the clock tree.
Repair may take SLVT for any logic cell, as in 1.1. In the final layout of
1.2, an SLVT cell leaks 0.097 uW at SS and an LVT cell 0.018 uW, and 1,270
SLVT cells (1.6%) leak 0.12 mW of the block's 1.96 mW. Even at the limit of
35% (about 27,000 cells) SLVT would add about 2.2 mW. We expect 5 to 10%.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.2 read 83.25 mW, of which 1.96 mW leakage and 24.0 mW the SRAMs'
assumed power. At 833 ps its switching and internal power scale by
937/833, and the SRAMs go to 8 x 3.4 mW, which gives about 93.9 mW. SLVT adds
up to 2.2 mW and the extra repair buffers about 1 mW, so we expect 95 to
97 mW against the limit of 100.0. The grid is that of 1.1. Its drop of 1.71%
scales with the current, to about 2.06% against the limit of 2.5%.

RTL change
~~~~~~~~~~

Trial H1 took the patched RTL of 1.2 through the flow at 833 ps and stopped
at global route, at -57.7 ps after repair. Timed on a fresh global route of
its database, 118 endpoints failed, and the worst class (50 endpoints, to
-103.4 ps) was the enables of the clock gates of the tile-store port
registers, all fed by ``tst_valid``. The
transfer term ``tst_take`` (``tst_valid & tst_ready``) is formed in the hub,
where ``tst_ready`` is computed, 145 um from the pin in the southeast corner,
and from there reaches gates spread over the south of the die. With the gate
clocked up to 190 ps ahead of the register mean and 55 ps of gate setup, no
placement of that term meets 453 ps. The request and copy ports have the same
structure.

The grade therefore loads each port register whenever its port is ready,
taken or not (grade/rtl.patch, ``smem_intake``). The gate enables are then
functions of registers, and the inputs reach only the held flags and the age
order, a few flip-flops. A register loaded without a transfer leaves its held
flag low, and no logic reads a port register whose flag is low, so the ports
behave as in 1.2. The latency, the throughput and the register map are
unchanged, so no stage is added. The cost is clock power while a port is
ready and idle, which the workload does not see.

Estimate
~~~~~~~~

=======================  ==========================================
Item                     Estimate after routing
=======================  ==========================================
Logic cells              78,000 to 80,000 (1.2: 77,412)
Cell area                12,800 to 13,200 um2
SLVT                     5 to 10% of cells
Power                    95 to 97 mW at SS
IR drop                  about 2.1%
Worst setup at SS        +20 ps after the ECO stage
Worst hold at FF         +10 ps
=======================  ==========================================

Derivative smem64
-----------------

``smem64`` is the function of release 1.2 with 64 KB, for a compute unit that
needs twice the shared memory. Each bank holds 512 rows in two
``fakeram_256x128``, and row bit 11 picks the lower or upper SRAM. It is a
level of its own (top module, abstract and sign-off ``smem64``) with its own
outline, pins, constraints (constraints/smem64_func.sdc, _shift.sdc) and
settings (smem64/), and it uses the limits of the derivative
(``signoff/smem64.limits.toml``): the block's clocks, port budgets, IR and
layers, workload power at most 120.0 mW with each of the sixteen SRAMs at
3 mW, and logic cell area at most 13,500 um2. The sources are the frozen RTL
and bench with the patches of 1.2, then the derivative's own patches
(smem64/rtl.patch, smem64/tb.patch), applied to a copy in the build folder.
The flow is the block's with the derivative's settings, so that 1.1, 1.2 and
1.3 rebuild byte for byte.

Size and queue depth
~~~~~~~~~~~~~~~~~~~~

The first synthesis of the patched RTL at 937 ps gave, by depth:

===============  =========  ==========  ==========  ================
``QUEUE_DEPTH``  Instances  Flip-flops  Area (um2)  Logic area (um2)
===============  =========  ==========  ==========  ================
2                46,579     16,498      29,865      7,393
3                49,016     17,656      30,334      7,862
4                51,262     18,814      30,804      8,332
5                52,458     19,972      31,166      8,694
===============  =========  ==========  ==========  ================

The area includes the sixteen SRAMs (22,472 um2). Depth 3 is nearest 50,000
instances, so ``QUEUE_DEPTH`` is 3, chosen at this first synthesis and kept
at the RTL freeze. With the SRAM clock gates (below) synthesis gives 48,177
instances at depth 3 and 51,249 at depth 4. The depth is decided and nothing
is added or removed to move the count. The architecture note expected
depth 4 from its estimate of 49,700 instances there, and synthesis gave 1,562
more; the difference was not broken down. Every entry costs about 1,160
flip-flops and 1,200 to 2,400 cells. A queue of three entries still holds a
tile of every source while a fourth waits at its port register, so the
throughput and latency figures of the workload run must show whether the
shallower queue costs anything; they are judged by the sign-off goals.

Outline
~~~~~~~

The floorplan script sizes the core exactly as for the block, at 46% with the
sixteen SRAMs and the scan flip-flops counted. At depth 3 the cells take about
9,350 um2 at scan size (7,862 um2 from synthesis and 0.084 um2 more for each
of 17,656 flip-flops), so the core needs about 69,200 um2 and comes to about
290.5 x 240.0 um. The die's width and height must each be 24 nm more than a
multiple of 48 nm (Pins, below), so the script grows the core by rows and
sites until both hold. By hand this gives a core of 290.736 x 241.920 um and a
die of 291.816 x 243.000 um (70,911 um2, 1.2009:1, 45.3% at the floorplan).
The floorplan run's own figures are recorded in runs/.

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

The sixteen SRAMs stand in two rows of four mirrored pairs with the block's
channels (8.01 um between pin edges, 0.216 um between backs) and 10 um clear at
each end. The upper SRAMs of banks 0 to 7 form the north row and the lower
SRAMs the south row, so the two SRAMs of a bank share one column and one
channel. The rows take 168 um of the 241.9 um core. The rest is split into
three bands of about 24.6 um, with each row's origin snapped to 2.16 um (rows
and M4 tracks), so the bands come to 25.4, 24.0 and 24.5 um:

===============  ================  ==================================================
Band             y (um)            Content
===============  ================  ==================================================
north            217.9 to 242.5    q0 and q1 output registers, ``req_`` pins
north row        133.9 to 217.9    upper SRAMs
middle           109.9 to 133.9    bank, replay and read select registers, read muxes
south row        25.9 to 109.9     lower SRAMs
south            0.5 to 25.9       q2 and q3 output registers
===============  ================  ==================================================

The hub is a vertical band about 104.7 um wide at the centre, between the
second and third pairs, through both rows and all three bands. It holds the
intake, the queue, the issue loop and both crossbars as in the block. A bank
register drives the address and write data of both SRAMs of its column up and
down its channel, and the read select flop and the 128 read muxes sit beside
it, so that each bank sends one 128-bit read word to the hub through the
middle band.

Pins
~~~~

The abstract must be placeable in R0, MX, MY and R180 with every pin on the
top's tracks. Two pin layers on one axis cannot both land mirrored (design
review, row D1), so the west and east edges use M4 alone and the north and
south edges M5 alone, and no pin lies over the keep-out. M4 and M5 have a
48 nm pitch at a 12 nm offset, so a copy mirrored about its width W keeps the
M5 pins on track only if W is 24 nm more than a multiple of 48 nm, and
likewise the height for M4.

=====================  =====  ======  =====================================
Interface              Edge   Layer   Pins
=====================  =====  ======  =====================================
``q0_``                north  M5      1,026, west half
``q1_``                north  M5      1,026, east half, ending at the keep-out
``q2_``                south  M5      1,026, west half
``q3_``                south  M5      1,026, east half
``cpw_``               west   M4      1,122, from the south edge to the north row's top
``clk``, ``rst_n``     west   M4      2, just above the north row
``req_``               west   M4      101, north band
``apb_``, ``pclk``,    east   M4      83, below the keep-out
``presetn``
``scan_``              east   M4      35, south of the APB pins
``tst_``               east   M4      1,122
=====================  =====  ======  =====================================

Each group's pins are spread evenly over the free tracks of its stretch. The
north edge is the tightest: 274.8 um lie west of the keep-out (less 1 um at
each end), which is 5,725 M5 tracks, and the M5 straps take 13.3%, leaving
about 4,960 free. The 2,052 pins use 41% of them, about 39% in the west half
and 44% in the east half, against one free track in three on the block. That
leaves 1.4 free tracks between pins on average, and the first global route
must show the edge routable. West and east use about 25%
of their M4 tracks.

Vertical cuts through the SRAM rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets that cross a vertical line through the rows run on M2, M4 and M6 in the
bands and on M6 alone over the SRAMs. Over each row M6 gives 1,312 tracks,
less 13% for the grid, or 1,140. Each band of about 24.6 um gives 513 M4
tracks and 335 free M6 tracks. A full-height cut therefore has about 4,820
tracks on M4 and M6. By cut, with the intake counted where its pins lie (the
``cpw_`` pins spread over 217 um of the west edge, 84 um of it along each
row), the bank nets (137 in, 128 out) crossing to the hub, and the return
fragments running from the hub to output registers spread along their edge:

=====================  =================================  =====  =====  ======
Cut                    Nets crossing                      Full   Rows   Share
                                                                 each   of row
=====================  =================================  =====  =====  ======
west of the rows       intake ``req_``, ``cpw_``          1,225  430    38%
SRAM 1                 intake, bank 0, returns            2,300  480    42%
SRAM 3                 intake, banks 0 to 2, returns      3,850  700    61%
hub                    returns only                       0      0      0%
SRAM 4                 ``tst_``, banks 5 to 7, returns    3,850  700    61%
SRAM 6                 ``tst_``, bank 7, returns          2,300  480    42%
=====================  =================================  =====  =====  ======

The full cut next to the hub reaches about 80% of its M4 and M6 tracks, as
the design review recomputed (80 to 82%). The bands cannot take all of it:
near the hub the middle band carries three banks' 795 nets against 848 tracks
and each return band about 870 fragments against 848, so about 270 nets a
row spill onto the rows' M6, on top of the intake's 430. That puts the rows
near 61% at the cuts beside the hub, under the 70% bar, with the bands near
100% and M2 taking the excess there. The block's estimate for its single row
was 82 to 84% and global route measured 67.6%. The placement step prints the
measured table for both rows from the global route's guides. If a row goes
over 70%, the first remedy is the bands' split (the middle band carries the
least), then the return registers' rows, before the pins are moved.

Keep-out and grid
~~~~~~~~~~~~~~~~~

The keep-out is the block's: 15 x 15 um at the northeast corner, a hard
placement blockage with routing blockages on M1 to M5. The grid keeps the
block's straps and track shares (M5 0.12 um at 3.6 um, M6 0.544 um at
10.8 um and 13.1%, M7 0.544 um at 4.0 um and 33.8%) and its feed pitch of
28 um rather than the 40 um that the specification allows (design review,
row D3). That gives 11 columns by 9 rows of feeds, 99 a rail. The sixteen
SRAMs at 3 mW are 48 mW, and the logic is estimated at 55 to 65 mW (1.2's
59.3 mW, less the flip-flops of two queue entries, plus the second SRAM's
loads and longer wires), so each rail carries 165 to 180 mA, or 1.7 to 1.8 mA a feed against 1.9 mA on 1.2,
whose drop was 1.71%. The estimate is 1.5 to 2.0% against 2.5%.

Clock tree and SRAM lead
~~~~~~~~~~~~~~~~~~~~~~~~

The register tree is planned from the register map as in release 1.1, with
the gates of the same register groups. The macro needs 50 ps of setup and
50 ps of hold on every input and gives its output 218 ps after the clock
(240 ps with the macro's 10% derate). Its inputs come from the bank and
replay registers a few micrometres away, so an input path from clock to pin
is about 70 ps at SS and 40 to 45 ps at FF. The branch splits from the
register tree at the clock port, so the whole register latency at FF (about
215 ps) is unshared and its 5% OCV costs about 21 ps on every SRAM input.
Hold at FF then needs about 40 + 1.05 L >= 21 + 50 + 8 ps of uncertainty, so
the lead L at FF must be at least 37 ps, and 45 to 50 ps leaves the paths
below 40 ps their margin. Release 1.1's lead of 33 to 43 ps at FF (55 to
70 ps at SS, run F3) took 717 hold cells on SRAM inputs. The lead at FF is
about 0.65 of that at SS and at TT about 0.8, so the derivative aims at 75 ps
at SS on the extracted layout (about 49 ps at FF and 60 ps at TT). An input
path then has 937 - 75 - 50 - 30 - 20 = 762 ps at SS with the 20 ps of OCV on
the unshared latency at SS, of which the stall's replay select and its fanout
take about 700 ps (release 1.2 at 833 ps missed by 38.5 ps there), so the
SRAM input paths are among the closest in the design and are judged by the
sign-off's slack. The read path from the SRAM through the read select to T
gains the lead. The check of the clock tree judges the lead at TT and holds it
to 55 +- 15 ps. Register clock slew stays under 60 ps at TT.

SRAM clock branch
~~~~~~~~~~~~~~~~~

Each SRAM has a clock gate of its own (``u_lower_gate``, ``u_upper_gate`` in
the bank), because the macro's clock pin draws 1.345 pJ at every edge,
enabled or not (run K7 read 135.4 mW against 120.0 without them). On K8 the
gates' clock pins were hung on register tree nets chosen by arrival. The taps
lay up to 150 um from the gates on unbuffered wire, which gave 624 ps of
slew at the tap buffers, raised the register mean at SS from 331 ps at the
tree to 597 ps, and spread the SRAM leads over 45 to 268 ps. The derivative
therefore clocks the SRAMs from a branch of their own:

- Each gate is an ``ICGx5`` placed beside its macro's clock pin, on the
  macro's west or east edge as its orientation gives, so that the gated net
  is a stub of a few micrometres. The size drives the macro's clock pin
  within the tree's slew aim (an ``ICGx2`` there read 160 ps).
- The gates' clock pins are taken off the clock before the register tree is
  built. Afterwards a root buffer (``sram_clock_root``, ``BUFx12f``) on the
  clock port net drives a tree that the tree builder makes over the sixteen
  gate clock pins alone, with the register tree's buffers and slew aim. The
  clock port is on the west edge (y = 219 um) and the register tree's root
  buffer stands at it, so the branch root does too, and the 190 um from there
  to the branch's first buffer near the die centre is buffered like any
  other long tree net (below). No register tree net carries branch wire.
- The lead is made at the root. Buffers (``sram_clock_delay_N``, ``BUFx4f``,
  about 15 ps each at SS) go in between the port and the root one at a time
  until the SRAM mean at SS lies within half a stage of the target. The
  stages sit together at the root, so every SRAM gets the same delay and the
  spread over the sixteen is the branch tree's skew.
- The tree step works on estimated wires, which read the lead 13 to 20 ps
  shorter than extraction (runs K9 and K10), so it aims that much short. The
  ECO stage then measures the lead on the extracted layout and adds or
  removes whole stages at the root to bring the SRAM mean at SS within half
  a stage of the register mean less 75 ps. The new nets are routed there with
  the ECO's other changes.
- Gates, root, stages and branch buffers keep their place and size: the
  gates and the root and stages are kept from resizing, and threshold recovery
  leaves every clock buffer alone.
- Both the branch and the register tree are clock buffers on the same wire,
  so the lead follows the corner: run K10 read 58 to 67 ps at SS, 45 to 53 ps
  at TT and 37 to 44 ps at FF on the extracted layout.
- The slew aim is 62 ps at SS on every tree net, the register tree, the
  branch and the gated stubs included (the block's tree aims at 70 ps). The
  tree builder holds it at register pins only, and its upper nets ran 100 to
  118 ps (run K9). A tree net over the aim whose loads are clock cells gets a
  repeater in front of each load, halfway along its wire, so that siblings
  gain the same delay, and a leaf over the aim gets the next larger buffer.
  The tree step prints the worst slew on the register tree and on the branch
  at SS, after the branch is built and after repair.
- A gate's enable (``sram_enable`` and row bit 11) is the macro's own enable
  input. The ``ICGx5`` needs 46 to 57 ps of setup at SS, about the macro's
  50 ps, and samples one gate delay (about 25 ps) ahead of the macro, so its
  enable has about 25 ps less than the macro's inputs. It is a timed endpoint
  like any other. Being clocked ahead of the registers helps its hold.
- In scan shift the test enable holds every gate open, so the SRAMs are
  clocked at every shift cycle. Their contents are not scanned, and what the
  shifting bank registers write into them is don't-care. In capture and in
  the functional mode the gates follow the enable.

Scan and estimate
~~~~~~~~~~~~~~~~~

Scan is the block's: 16 chains on ``clk`` of about 1,100 flip-flops and one on
``pclk``, balanced, stitched after global placement and again along the
tree's leaves.

=======================  ==================================================
Item                     Estimate at ``QUEUE_DEPTH`` 3 after routing
=======================  ==================================================
Synthesis instances      49,016
Logic cells              68,000 to 74,000 (1.2: 75,196 at depth 5)
Cell area                11,300 to 12,300 um2 (goal 13,500)
Power at SS              103 to 113 mW (goal 120.0)
IR drop                  1.5 to 2.0% (limit 2.5%)
Placed setup at SS       -20 to -60 ps; the RTL patch is changed until it
                         is no worse than -47 ps
Final setup at SS        +20 ps after the ECO stage
Final hold at FF         +8 ps
Hold cells               SRAM inputs 300, scan links 200, ports 1,300,
                         functional 1,100
=======================  ==================================================

At depth 4 the same estimate would be 71,000 to 77,000 logic cells and
11,800 to 12,800 um2. The longest new paths are the read select into T
(SRAM clock-to-output, the select mux, the read crossbar and 60 to 120 um of
wire, about 525 ps against 860 to 900 ps) and the hub's bank data to the
middle band (up to 125 um, 25 ps more than on the block).

Register crossing repair
------------------------

The register block's handshake lost track of an abandoned request in two
ways, and both let a later access complete on the answer to an earlier one:

- ``presetn`` cleared the APB side's request while the core still held it.
  A ``MODE`` write waiting for its drain then applied the write data of the
  next access, and that access took the write's acknowledge and the old mode
  as its own answer.
- A core reset cleared the acknowledge while the request was high. After an
  APB reset, a short acknowledge that was still in the synchronizer could
  then be taken as the answer to the next request, which completed while the
  core was in reset and was lost.

The repair keeps every acknowledge whole and adds a second handshake for the
APB reset:

- ``presetn`` raises ``abandon`` on the APB side, beside clearing the request.
  It stays high until the core answers with ``abandon_ack``, which the core
  raises once it sees ``abandon`` and the request low. The core clears its
  acknowledge and drops a held ``MODE`` write while it sees ``abandon``.
- The APB side starts no request until ``abandon``, its answer and the last
  acknowledge have all fallen. So no acknowledge of an abandoned request is
  ever taken as the answer to a later one, and the request's index, write
  flag and data change only while the core reads none of them.
- The core reset no longer clears the acknowledge, so once raised it lasts
  until the request falls. A request that the reset cuts off before its
  acknowledge (a ``MODE`` write still waiting for its drain) is taken again
  after the reset, as the interface document allows.
- ``abandon`` and ``abandon_ack`` are levels of a four-phase handshake, each
  through a two-flop synchronizer. At power-up ``abandon`` rises with the
  first ``presetn`` edge, so the acknowledge and the new registers have known
  values before the core leaves reset, under the same power-up order as
  before.

The crossing waivers of the request fields and of ``core_data`` rest on the
fields being held from before the request rises until the acknowledge falls,
and on the APB side capturing ``core_data`` on the synchronized acknowledge of
its own request. Both hold again: a launch needs every part of the last
handshake to have fallen, and the core loads ``core_data`` only when it takes
a request, before it raises the acknowledge.

Layout by ECO
~~~~~~~~~~~~~

Every configuration carries the same repair, so the four signed-off layouts
(1.1 G3, 1.2 E8, grade 1200 H6 and smem64 K13) are patched as 1.2 was, by the
same derivation and script, and their frozen flows still rebuild them byte
for byte. The change reaches eight registers (``ack``, ``mode_hold``, the
request and its fields) and adds six (``abandon``, ``abandon_ack`` and their
synchronizers), three on each clock. The new registers hang on the clock net
of their nearest register of the same clock and go into that clock's chain.
Chain 12 and chain 16 each grow by three flip-flops, which changes the
polarity that they return.

===================  ========  ====================================================
Item                 Estimate  Basis
===================  ========  ====================================================
Changed registers    8         ``ack``, ``mode_hold``, request, index, write, data
New registers        6         two handshake levels and two synchronizers
Gates copied         30        the launch condition and the core's handshake
Gates removed        25        the old cones of the changed registers
Start cells moved    0
===================  ========  ====================================================

Constraints
~~~~~~~~~~~

Two sign-off checks were weaker than this plan states, and the repaired
layouts are signed off with both restored:

- The SRAM's 10% derate was applied to its delays alone. Its setup and hold
  checks (50 ps on every input) now carry it as well, 1.10 early and late, so
  both grow by 5 ps. The functional constraints of each configuration are
  inputs of its frozen layout, so the derate stands in a file of its own that
  the sign-off and the ECO read after them. Hold into the SRAMs is repaired in
  the ECO wherever the start layout leaves less than 12 ps at FF.
- No mode timed ``scan_en``: shift mode held it at 1 and the layout flow
  removes its setup at 937 ps. Shift mode now leaves it free, with its 5 ns
  budget on ``clk``, so its paths to every scan flip-flop and clock gate on
  ``clk`` are timed at 10 ns. Into the 46 or 47 ``pclk`` registers it would be
  a crossing, which the specification bounds to at most 937 ps and which a
  false path would leave without a bound, so their scan-enable pins take the
  mode's constant and stay untimed.
