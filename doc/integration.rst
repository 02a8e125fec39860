Integration notes
=================

These notes are for the compute-unit top that places ``smem`` as a hard block
on the same seven-layer stack (M1 to M7). ``make views`` builds what the top
needs from the final database of the flow, into ``build/views``:

==================================  ================================================================
View                                Contents
==================================  ================================================================
``smem.gds``                        Layout merged with the cells, on the seven-layer layer map
``smem.lef``                        Abstract on the seven-layer technology (committed as ``views/``)
``smem.pins``                       Pin order: edge, layer, offset in um, name (committed)
``smem_SS.lib``, ``_TT``, ``_FF``   Timing model of the functional mode at each corner (committed)
``smem.v``, ``smem_supply.v``       Routed netlist, without and with supply pins and physical cells
``smem_SS.spef``, ``_TT``, ``_FF``  Parasitics of the routed block
``smem_func.sdc``, ``_shift``       Constraints of each mode, as read on the routed block
``tech/``                           Seven-layer technology LEF, RC rules and layer map
==================================  ================================================================

Every configuration is handed off from its repaired layout (section Register
crossing repair). ``make eco2-smem-views`` builds the same views from the
repaired 1.1 into ``build/eco2/smem/views``, and ``eco2-smem_eco1-views``,
``eco2-smem_1200-views`` and ``eco2-smem64-views`` do so for 1.2, the grade
and the derivative. ``make views`` still builds those of the frozen 1.1.

The technology files are made by ``flow/tech.tcl``, which derives them from the
installed ASAP7 platform without M8, M9 and their vias. That script is part of
the hand-off, since the top must use the same stack. ``make check-top`` places
the abstract in an empty top in each orientation of ``TOP_FIT_ORIENTS`` (R0 and
MX by default), routes a sample of pins on every edge, and times the port arcs
against the block's own timing. With ``TOP_FIT_ROUTE=detailed`` it also routes
the sample in detail and requires every signal pin on the top's tracks.

Register crossing repair
------------------------

Every configuration carries the repair of the register block's handshake,
as an ECO on its signed-off layout (plan, Register crossing repair). At the
boundary:

- The abstracts, pin orders, outlines and grids are unchanged, byte for
  byte. The timing models are those of the repaired layouts.
- The first register access after ``presetn`` rises waits for the abandoned
  handshake to end (interface document, Reset). Other accesses keep their
  timing.
- Three flip-flops join one chain on each clock, so those chains change the
  polarity that they return (sections below and interface document, Scan).
- The functional constraints of the hand-off carry the SRAM's check derate
  (``constraints/sram_checks.sdc``) after the configuration's own.

Release 1.2
-----------

Release 1.2 is release 1.1 with two more registers, ``READ_TILES`` at 0x010
and ``WRITE_TILES`` at 0x014 (interface document, Registers), added by an ECO
on the 1.1 layout. For the top:

- The abstract, the pin order, the outline, the SRAM places and the grid are
  those of 1.1, byte for byte. ``make eco2-smem_eco1-views`` builds the views
  of 1.2 into ``build/eco2/smem_eco1/views``, and its timing models are
  committed in ``views/eco1``.
- The timing models of 1.2 differ from those of 1.1 by 1 to 2 ps on most
  arcs at SS, with one entry of the ``q1_data[986]`` tables 17 ps later, and
  the APB input arcs by up to 245 ps (``apb_paddr[3]``), from the longer
  address decode, against their 5 ns budget.
- Chain 12 has 1,303 flip-flops and chain 16 has 47, so ``scan_out[12]`` and
  ``scan_out[16]`` return the shifted data inverted in 1.2, where 1.1 returns
  chain 16 true. The order is in ``build/eco2/smem_eco1/pnr/scan_chains.txt``.
- Software that runs on both releases can tell them apart by a read of 0x010,
  which fails with ``apb_pslverr`` in 1.1.

Speed grade 1200
----------------

Speed grade 1200 is the function of release 1.2 closed at 833 ps (1.2 GHz)
as a layout of its own, for the same slot. For the top:

- The abstract and the pin order equal those of 1.1 and 1.2 byte for byte,
  and the outline, keep-out and grid are the same. The SRAMs, the cells and
  the clock tree are placed anew, so the GDS is the grade's own.
- ``make eco2-smem_1200-views`` builds its views into
  ``build/eco2/smem_1200/views``. The timing
  models are committed in ``views/g1200``, and the constraints of the
  functional mode are ``constraints/smem_1200_func.sdc``: ``clk`` at 833 ps,
  373 ps budgets on ``req_``, ``cpw_``, ``rst_n`` and the scan ports, 333 ps
  on ``tst_`` and the quadrant ports, 5 ns on the APB and ``presetn``. Scan
  shift is unchanged at 10 ns.
- The top must balance its registers at the grade's ports to the grade's
  clock latency, midway between early and late arrival on the final layout
  (run H6, ``make grade-check-own``):

  ======  =====================  ====================  ====================
  Corner  Mean at the registers  Registers             SRAM clock pins
  ======  =====================  ====================  ====================
  SS      379.9 ps               364.1 to 402.1 ps     64.0 ps ahead
  TT      283.2 ps               271.0 to 299.7 ps     46.4 ps ahead
  FF      228.2 ps               216.9 to 244.0 ps     36.6 ps ahead
  ======  =====================  ====================  ====================

  That is 55 ps later than 1.1 at SS and 29 ps later at FF.
- Read latency stays 6 cycles of ``clk`` into an empty block (5.0 ns at
  833 ps), and at most 8 with every return port ready.
- The scan chains are 16 of 1,240 flip-flops on ``clk``, but chain 11 of
  1,243, and one of 47 on ``pclk``, so ``scan_out[11]`` and ``scan_out[16]``
  return the shifted data inverted. The order is in
  ``build/eco2/smem_1200/pnr/scan_chains.txt``.

Outline and pins
----------------

- The die is 238.788 x 198.990 um (47,517 um2). The LEF gives the outline, the
  pins at their drawn layer and position, and one obstruction per layer.
- The northeast corner holds a 15 x 15 um keep-out for the compute unit's
  process and thermal monitor. The block has no cells there and no metal on M1
  to M5, and the abstract leaves those layers open over it. The grid's M6 and
  M7 straps cross the keep-out, so the monitor must connect on M5 or below and
  reach the top's wiring around the corner, not through M6 or M7 above it.
- Pins by edge and layer:

  =====  ======  =====  ==================================================
  Edge   Layer   Pins   Ports
  =====  ======  =====  ==================================================
  North  M5      1306   ``q0_`` (west half) and ``q1_`` (east half)
  North  M7      746
  South  M5      1370   ``q2_`` (west half) and ``q3_`` (east half)
  South  M7      682
  West   M4      809    ``clk``, ``rst_n``, ``req_``, ``cpw_``
  West   M6      400
  East   M4      824    ``pclk``, ``presetn``, ``tst_``, ``apb_``, ``scan_``
  East   M6      408
  =====  ======  =====  ==================================================

- ``smem.pins`` lists every pin as ``edge layer offset name``. Offsets are the
  pin centres, from the west end of the north and south edges and from the
  south end of the west and east edges, with the block in R0. Pins follow bit
  order along each edge.
- Place the block in R0, with its lower left corner at a multiple of
  0.192 um in x and y, where every signal pin lands on the top's tracks. No
  other orientation has such a place. Mirrored in y (MX or R180), the M4 pins
  need that corner at 42 nm modulo 48 nm and the M6 pins at 18 nm modulo
  64 nm, and no y meets both, because the two residues differ modulo 16 nm.
  Mirrored in x (MY or R180), the M5 pins need 36 nm modulo 48 nm and the M7
  pins 28 nm modulo 64 nm, with the same result. A mirrored block would need
  a pin placement of its own.
- ``make check-top TOP_FIT_ORIENTS="R0 MX MY R180" TOP_FIT_ROUTE=detailed``
  on the released abstract, with the block's corner at (8.640, 8.640) um in
  each orientation, gives:

  ===========  ======  =====  ======  ======  =============================================
  Orientation  M4      M6     M5      M7      Detailed route of the 47 sampled nets
  ===========  ======  =====  ======  ======  =============================================
  R0           1633    808    2676    1428    clean, 0 violations
  MX           0       0      2676    1428    stopped, 31 west and east pins without access
  MY           1633    808    0       0       stopped, 16 north and south pins without access
  R180         0       0      0       0       stopped, 47 pins without access
  ===========  ======  =====  ======  ======  =============================================

  The layer columns count the signal pins on the top's tracks, out of 1633 on
  M4, 808 on M6, 2676 on M5 and 1428 on M7. Global routing reaches all 47
  sampled pins in every orientation, since it does not need them on track.

Clocks
------

``clk`` (937 ps) enters the west edge just above the SRAM row, and ``pclk``
(10 ns) the east edge. The two are asynchronous, and every crossing is inside
the block. Port budgets count from the mean arrival of the clock at the
block's registers, so the top must balance its own registers at the block's
ports to that latency. Insertion delay on the routed, extracted block of
release 1.1 (run G3, ``make clock-report``), midway between the early and late
arrivals:

======  =========================  ====================  ==========================
Corner  Mean at the registers      Registers             SRAM clock pins
======  =========================  ====================  ==========================
SS      324.8 ps                   301.3 to 361.4 ps     46.7 to 55.4 ps ahead
TT      243.7 ps                   225.3 to 270.7 ps     34.0 to 43.0 ps ahead
FF      199.0 ps                   182.7 to 220.6 ps     27.4 to 36.3 ps ahead
======  =========================  ====================  ==========================

The same report on release 1.0 gives means of 366.7, 277.7 and 228.7 ps, so a
top that balanced to 1.0 must move its clock 30 to 42 ps earlier. At TT
the 719 clock gates' mean arrivals spread by 41.6 ps, and the registers on
port paths lie within 36.2 ps of the mean at every corner (the
sign-off's port skew).

The timing models carry the latency as their clock tree paths. Their setup
and hold checks include the block's derates (0.95 early, 1.05 late). The
clock-to-output arcs are written without them, so the top must time those
arcs under the same derates, as it does its own cells; without that the
output arcs read 18 to 36 ps off and hide hold misses. Clock uncertainty is
left to the top. ``pclk`` reaches its 43 registers through a tree of its own.

In scan shift both clocks run at 100 MHz with ``scan_en`` high, which opens
every clock gate. ``clk`` shifts chains 0 to 15 and ``pclk`` chain 16.

Port budgets
------------

Each budget is the share of the cycle that the top may use outside the block,
counted from the mean clock arrival. The block meets these with the top's
load of 5 fF and a ``BUFx2`` driver on each port.

================================================  ======================  ==================
Interface                                         Input, max (min)         Output, max (min)
================================================  ======================  ==================
``req_``, ``cpw_``, ``rst_n``, scan on ``clk``    420 ps (0)              420 ps (0)
``tst_``, ``qN_``                                 375 ps (0)              375 ps (0)
``apb_``, ``presetn``                             5 ns (0)                5 ns (0)
scan shift, every port                            5 ns (0)                5 ns (0)
================================================  ======================  ==================

A minimum of 0 means that an input may change at the mean clock arrival. The
block pads its own input paths for that, which costs about 1,700 hold buffers
behind the input ports, so the top need not delay its outputs into the block.

Resets and flow control
-----------------------

- ``rst_n`` and ``presetn`` are synchronous, active low and registered once
  inside the block on their own clocks. At power-up both are asserted, and
  ``rst_n`` must stay low until ``presetn`` has been seen low at two rising
  edges of ``pclk`` and for two more edges of ``clk``, or the core can carry
  out a register request that the APB side holds from its power-up state.
  Later, either can be asserted alone. While
  the core is in reset, ``req_ready``, ``cpw_ready``, ``tst_ready`` and every
  ``qN_valid`` are low, reads not yet returned are lost and stored rows keep
  their data. An APB access made then waits until the core leaves reset.
  ``presetn`` alone leaves the mode, the counters and tile traffic as they
  are. The interface document gives the full rules.
- A return port that holds its ready low stops the whole block once that port
  holds two tiles and a third tile for it has been read. No other quadrant
  receives a tile and no write completes until the port takes a tile. So one
  return port held low stalls every port, and a matrix unit must never wait
  for one of its own tile stores to be accepted, or for a tile of another
  quadrant, before it takes fragments.
- A conflict-free read returns within 8 cycles while every return port is
  ready. The block throttles ``req_ready`` to keep that bound.

Power grid
----------

- VDD and VSS straps run on M6 (horizontal, 0.544 um wide, 10.8 um pair pitch,
  first strap 1.0 um from the core edge) and on M7 (vertical, 0.544 um wide,
  4.0 um pair pitch, first strap 1.0 um from the core edge), with M5 straps of
  0.12 um at 3.6 um below them. The grid uses no layer above M7.
- The top feeds each rail at 72 points on the block's M7 straps (9 columns and
  8 rows), no more than 28.0 um apart across and 24.9 um along the straps. The
  abstract gives these points as the supply pins. The top must bring each of
  them to its own supply with less drop than its share of the budget.
- The block's own static drop at SS, fed at those points with ideal supplies,
  is judged against 2.5% of the supply for each rail. The top's drop adds to
  it, so the compute unit must share the 2.5% between the two levels. All IR
  figures are estimates, because they rest on an assumed 3 mW for each SRAM.

Scan
----

- 17 chains: 16 on ``clk`` of 1,236 flip-flops each, but chain 12 of 1,239
  (``scan_in[15:0]`` to ``scan_out[15:0]``), and one on ``pclk`` of 46
  (``scan_in[16]`` to ``scan_out[16]``). Each link inverts, because the scan
  flip-flops have only an inverted output, so the chains of even length return
  the shifted data true and chain 12 returns it inverted. The ECO writes the
  order of each chain to ``build/eco2/smem/pnr/scan_chains.txt``.
- Shift runs at 100 MHz with ``scan_en`` high. The shift constraints time
  ``scan_en`` on its 5 ns budget at 10 ns to every scan flip-flop and clock
  gate on ``clk``. Its paths into the 46 ``pclk`` scan flip-flops are not
  timed, so the top must settle ``scan_en`` well before it shifts chain 16. Chains 0 to 15 are ordered by
  the leaves of the clock tree, so adjacent flip-flops share their clock path.

Not checked
-----------

- The timing models and all figures that involve the SRAMs rest on the
  macro's typical-only view, taken 10% early and late, and are estimates.
- Flat timing of a top with the block's netlist and SPEF was run only in the
  small test of ``make check-top``, not in a real compute unit.
- A block mirrored in any way (MX, MY or R180) cannot be routed in detail in
  that test, as said above.
- IR drop is static, with the SRAM power assumed. No dynamic drop or
  electromigration was checked.
- The monitor in the keep-out and its connection were not drawn.

Derivative smem64
-----------------

``smem64`` is the function of release 1.2 with 64 KB in sixteen SRAMs, in two
rows of eight, on a die of 291.816 x 243.000 um. It is a block of its own,
with its own abstract, pin order and timing models (``views/smem64``), built
by ``make eco2-smem64-views`` into ``build/eco2/smem64/views``. The clocks, port budgets
and resets are those of the block (sections Clocks, Port budgets and Resets
and flow control above), and the constraints are ``constraints/smem64_func.sdc`` and
``constraints/smem64_shift.sdc``. The committed timing models are those of
run C4, the repaired closure layout K13, whose abstract and pin order equal
those committed before (6,569 signal pins).

Orientations
~~~~~~~~~~~~

The top may place the block in R0, MX, MY or R180. Every signal pin is on M4
(west and east) or M5 (north and south), no pin lies over the keep-out on any
layer, and the width and the height are each 24 nm more than a multiple of
48 nm. So with the lower left corner of the placed copy at a multiple of
0.048 um in x and y, every signal pin lands on the top's M4 and M5 tracks in
each of the four orientations.

``make smem64-check-top`` places the abstract and the timing models in an
empty top in all four orientations, with the corner at (8.640, 8.640) um,
routes a sample of 47 nets from every edge in detail, and compares the port
arcs at the top with the block's models within 10 ps:

======  ==========================================  ======================================
Run     Pins on track and detailed route            Port arcs against the models
======  ==========================================  ======================================
K8      every pin on track, 47 nets clean, in each  806 arcs over 10 ps, up to 19.6 ps
        orientation                                 (fail)
K13     every pin on track, 47 nets clean, in each  every arc within 6.64 ps (``scan_out[15]``
        orientation                                 late output at SS in MX), pass
======  ==========================================  ======================================

On K8 the model's ``clk`` pin carried 63.1 fF, because two SRAM tap buffers
hung on the port's net, and the top's wire to it moved every clock arc. On
K13 the pin is 3.8 fF. Note that 261 inputs carry 5 to 23 fF of the block's
own wire (measured on K10), so a top that drives them from far away sees up
to 12.3 ps more than the models at those pins.

Pin order
~~~~~~~~~

``views/smem64/smem64.pins`` lists every pin as edge, layer, offset and name.
Offsets are the pin centres in um with the block in R0, from the west end of
the north and south edges and from the south end of the west and east edges.
Buses follow bit order, and each group's pins are spread evenly over the free
tracks of its stretch. The valid and ready pins of ``cpw_`` and ``tst_`` sit at
the north end of their group, next to the hub's ready logic.

=====  =====  ===========  =====  ================  =============================================
Edge   Layer  Group        Pins   Offsets (um)      Order along the edge
=====  =====  ===========  =====  ================  =============================================
North  M5     ``q0_``      1026   1.260 to 145.356  valid, ready, data
North  M5     ``q1_``      1026   146.460 to        valid, ready, data, ending about 1 um short
                                  275.724           of the keep-out
South  M5     ``q2_``      1026   1.260 to 145.356  valid, ready, data
South  M5     ``q3_``      1026   146.460 to        valid, ready, data
                                  290.748
West   M4     ``cpw_``     1122   1.116 to 217.308  row, data, valid, ready
West   M4     ``clk``      1      219.180           just above the north SRAM row
West   M4     ``rst_n``    1      219.660
West   M4     ``req_``     101    221.052 to        valid, ready, row, quadrant, transpose
                                  241.884
East   M4     ``tst_``     1122   1.068 to 203.628  row, data, valid, ready
East   M4     ``scan_``    35     204.732 to        ``scan_en``, ``scan_in``, ``scan_out``
                                  210.924
East   M4     ``pclk``     1      212.076
East   M4     ``presetn``  1      212.268
East   M4     ``apb_``     81     212.460 to        psel, penable, pwrite, paddr, pwdata,
                                  226.908           prdata, pready, pslverr
=====  =====  ===========  =====  ================  =============================================

Clock insertion
~~~~~~~~~~~~~~~

As on the block, the port budgets count from the mean arrival of the clock at
the registers, so the top must balance its registers at the block's ports to
that latency. The constraints take the mean at a reference pin, the clock pin
of the ungated register whose arrival lies nearest the mean at all corners
(``constraints/clock_reference.tcl``). A port path that reaches a gate's
enable would otherwise gate the clock ahead of its own reference. The pin
can change with every layout. On K13 it is ``g_bank[4].u_bank.replay_data[122]``
for ``clk`` and ``u_regs.read_data[28]`` for ``pclk``.

Insertion delay of ``clk`` at the 17,612 register clock pins of the routed,
extracted closure layout K13 (``make smem64-clock-report``), midway between
the early and late arrivals. The top must match the mean at each corner.

======  ========  =========  ========  =======
Corner  Min (ps)  Mean (ps)  Max (ps)  Spread
                                       (ps)
======  ========  =========  ========  =======
SS      334.9     357.2      384.5     49.7
TT      252.2     269.0      292.0     39.7
FF      205.4     219.3      240.2     34.7
======  ========  =========  ========  =======

``pclk`` reaches its 44 registers through a tree of its own (seven buffers on
three levels).

SRAM clock branch
~~~~~~~~~~~~~~~~~

The sixteen SRAMs are clocked from a branch of their own, which starts at the
``clk`` port beside the register tree's root. A chain of delay buffers
(``sram_clock_delay_N``, three on K13) feeds a root buffer
(``sram_clock_root``), a small tree and a clock gate beside each macro. The
chain sets how far the SRAM clock runs ahead of the register mean, which keeps
the SRAM inputs nearly free of hold cells. On K13 the SRAM clock pins are
65.2 to 72.5 ps ahead of the register mean at SS, 50.1 to 56.5 ps at TT and
42.1 to 47.8 ps at FF. The port budgets count from the registers, not from
the SRAMs, so the top does not balance to the SRAM branch.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The grid is the block's (Power grid, above) on the derivative's die, with no
layer above M7. Each rail is fed at 99 points on its M7 straps, in 11 columns
and 9 rows, at most 28.0 um apart across and 27.0 um along the straps (grid
stage of K13), and the abstract gives these points as the supply pins.

===========================  ======================  ======  ====
Figure                       Value                   Limit   Run
===========================  ======================  ======  ====
workload power (sign-off)    108 mW                  120.0   K8
static IR drop               1.49%                   2.5%    K7
static IR drop               passed, figure not      2.5%    K8
                             recorded
===========================  ======================  ======  ====

The power and the IR figures count each of the sixteen SRAMs at the
specification's 3 mW, an assumed figure, so the IR figures are estimates. As
on the block, the top's drop adds to the block's, and the compute unit must
share the 2.5% between the two levels. A mirrored copy presents its straps
and feeds at mirrored places, which the next subsection lists for each
orientation.

.. generated by flow/grid_orientations.py, begin

Power grid by orientation
~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection is generated from the final DEF of run K13, and is replaced as
a whole by the command below. Positions are centres in um from the lower left
corner of the copy as placed (W 291.816, H 243.000), so x becomes W - x in MY
and R180 and y becomes H - y in MX and R180::

    python3 flow/grid_orientations.py /var/cache/smem64-k13/pnr/7_eco.def --run K13 --update doc/integration.rst

=====  ===  =====  =====  ======  ==================
Layer  Net  Count  Width  Pitch   Centres in R0
=====  ===  =====  =====  ======  ==================
M7     VDD  73     0.544  4.000   x 2.180 to 290.180
M7     VSS  73     0.544  4.000   x 1.540 to 289.540
M6     VDD  23     0.544  10.800  y 2.180 to 239.780
M6     VSS  23     0.544  10.800  y 1.540 to 239.140
=====  ===  =====  =====  ======  ==================

The feeds are pins of 0.544 x 2.000 um on the M7 straps, 99 on VDD and 99 on
VSS, in 11 columns and 9 rows:

===========  ===============================================================================================
Feeds        Centres in R0
===========  ===============================================================================================
VDD columns  x 14.180, 38.180, 66.180, 94.180, 118.180, 146.180, 174.180, 198.180, 226.180, 250.180, 278.180
VSS columns  x 13.540, 41.540, 65.540, 93.540, 117.540, 145.540, 173.540, 197.540, 225.540, 253.540, 277.540
Rows         y 13.500 to 229.500, 27.000 apart, for both nets
===========  ===============================================================================================

Strap and feed centres of each orientation:

===========  ================  ================  ================  ================  =================  =================
Orientation  M7 VDD x          M7 VSS x          M6 VDD y          M6 VSS y          VDD feeds x        VSS feeds x
===========  ================  ================  ================  ================  =================  =================
R0           2.180 to 290.180  1.540 to 289.540  2.180 to 239.780  1.540 to 239.140  14.180 to 278.180  13.540 to 277.540
MX           2.180 to 290.180  1.540 to 289.540  3.220 to 240.820  3.860 to 241.460  14.180 to 278.180  13.540 to 277.540
MY           1.636 to 289.636  2.276 to 290.276  2.180 to 239.780  1.540 to 239.140  13.636 to 277.636  14.276 to 278.276
R180         1.636 to 289.636  2.276 to 290.276  3.220 to 240.820  3.860 to 241.460  13.636 to 277.636  14.276 to 278.276
===========  ================  ================  ================  ================  =================  =================

Against a top whose straps keep the pitch and offset of the block in R0:

===========  ==============================  ================================  =========================================  =========
Orientation  M7 straps                       M6 straps                         Feed columns                               Feed rows
===========  ==============================  ================================  =========================================  =========
R0           as R0                           as R0                             as R0                                      as R0
MX           as R0                           VDD 1.040 north, VSS 2.320 north  as R0                                      as R0
MY           VDD 0.544 west, VSS 0.736 east  as R0                             on the other net's R0 columns, 0.096 east  as R0
R180         VDD 0.544 west, VSS 0.736 east  VDD 1.040 north, VSS 2.320 north  on the other net's R0 columns, 0.096 east  as R0
===========  ==============================  ================================  =========================================  =========

- R0: Every strap and feed lines up with a top built for R0.
- MX: The M6 straps do not line up with the top's. VDD lies 1.040 um north and
  VSS 2.320 um north of the top's strap of the same net. That is the R0
  pattern with the nets swapped and moved 1.680 um north. The M7 straps, feed
  columns and feed rows lie where they lie in R0, so they line up with a top
  built for R0.
- MY: The M7 straps do not line up with the top's. VDD lies 0.544 um west and
  VSS 0.736 um east of the top's strap of the same net, so each overlaps the
  top's strap of the other net by 0.448 um. That is the R0 pattern with the
  nets swapped and moved 0.096 um east. Each feed column lies 0.096 um east of
  the other net's column in R0. The M6 straps and feed rows lie where they lie
  in R0, so they line up with a top built for R0.
- R180: The M7 straps do not line up with the top's. VDD lies 0.544 um west
  and VSS 0.736 um east of the top's strap of the same net, so each overlaps
  the top's strap of the other net by 0.448 um. That is the R0 pattern with
  the nets swapped and moved 0.096 um east. The M6 straps do not line up with
  the top's. VDD lies 1.040 um north and VSS 2.320 um north of the top's strap
  of the same net. That is the R0 pattern with the nets swapped and moved
  1.680 um north. Each feed column lies 0.096 um east of the other net's
  column in R0. The feed rows lie where they lie in R0, so they line up with a
  top built for R0.

.. generated by flow/grid_orientations.py, end

Open items
~~~~~~~~~~

- The top fit samples 47 pins. Input pins with 5 to 23 fF of the block's own
  wire lie outside the models' accuracy by up to 12.3 ps (above).
- No top has been built with a mirrored copy. A top whose M7 grid meets the
  block's straps or feeds on the pattern of R0 would join VDD to VSS at an MY
  or R180 copy, so its grid there must follow the tables above.
- IR drop is static, with the SRAM power assumed. No dynamic drop or
  electromigration was checked.
