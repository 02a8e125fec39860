Apse-SMEM interface
===================

The block ``smem`` is the 32 KB tile shared memory of one compute unit. It
takes 8x8 tiles of 16-bit elements from three sources, stores them as 16-byte
rows in eight single-port banks, and returns read tiles to one of four
matrix-unit quadrants as 32 lane fragments of 32 bits, in plain or transposed
order. Everything below is seen at the ports and registers. The internal
pipeline and floorplan are in the plan.

Clocks and resets
-----------------

===========  =====  ========================================================
Port         Dir    Description
===========  =====  ========================================================
``clk``      in     Core clock, 937 ps (833 ps in speed grade 1200). Every
                    port except ``apb_*`` is timed on its rising edge.
``rst_n``    in     Core reset, active low, synchronous to ``clk``.
``pclk``     in     APB clock, 10 ns, asynchronous to ``clk``.
``presetn``  in     APB reset, active low, synchronous to ``pclk``.
===========  =====  ========================================================

``pclk`` may stop between register accesses once the power-up reset is
done. Tile traffic and core resets do not need it.

The core has one parameter, ``QUEUE_DEPTH`` (request queue entries, 2 to 5).
It changes no behaviour described here except how many tiles can be waiting.

Ports
-----

A row address is 11 bits and names one 16-byte row of the 2048 in the block.
Lane ``i`` (0 to 7) of a tile uses bits ``[11i+10:11i]`` of a row bus and bits
``[128i+127:128i]`` of a data bus. Fragment ``l`` (0 to 31) of a return port
sits at bits ``[32l+31:32l]``.

==================  =====  =======  ==========================================
Port                Dir    Width    Description
==================  =====  =======  ==========================================
``req_valid``       in     1        Tile read request valid
``req_ready``       out    1        Tile read request accepted when high
``req_row``         in     88       Row address of each lane
``req_quadrant``    in     2        Return port that receives the tile
``req_transpose``   in     1        Return the tile transposed
``cpw_valid``       in     1        Copy-engine tile write valid
``cpw_ready``       out    1        Copy-engine write accepted when high
``cpw_row``         in     88       Row address of each lane
``cpw_data``        in     1024     Row data of each lane
``tst_valid``       in     1        Matrix-unit tile store valid
``tst_ready``       out    1        Tile store accepted when high
``tst_row``         in     88       Row address of each lane
``tst_data``        in     1024     Row data of each lane
``qN_valid``        out    1        Return port N (0 to 3) holds a tile
``qN_ready``        in     1        Quadrant N takes the tile
``qN_data``         out    1024     Fragments of the tile
``apb_psel``        in     1        APB select
``apb_penable``     in     1        APB enable
``apb_pwrite``      in     1        APB write
``apb_paddr``       in     12       APB byte address
``apb_pwdata``      in     32       APB write data
``apb_prdata``      out    32       APB read data
``apb_pready``      out    1        APB ready
``apb_pslverr``     out    1        APB error
``scan_en``         in     1        Scan shift enable, low in functional mode
``scan_in``         in     17       Scan chain inputs
``scan_out``        out    17       Scan chain outputs
==================  =====  =======  ==========================================

Every ``req_``, ``cpw_``, ``tst_`` and ``qN_`` port uses valid/ready
handshakes. A transfer takes place at a rising edge of ``clk`` at which both
valid and ready are high. A source must hold valid and its payload stable from
the cycle in which it raises valid until the transfer. The block does the same
on its return ports. While valid is low the payload is undefined and may change
in any cycle, on the return ports as on the inputs, because a sink samples the
payload only at a transfer. Ready may rise and fall freely while valid is low,
and the block never makes its own ready depend on the valid of the same port in
the same cycle.

Scan chains 0 to 15 are on ``clk`` and chain 16 on ``pclk``. In the RTL the
scan outputs are tied low and the chains are stitched during layout. Each link
inverts, because the scan flops have only an inverted output, so a chain
returns the shifted data inverted only when its length is odd.

Addressing and banks
--------------------

A row ``r`` is stored in bank ``b = r[2:0] ^ f``, at word ``r[10:3]`` of that
bank's SRAM, where ``f`` is picked by the swizzle mode:

======  ==========  ==================================
Mode    ``f``       Tiles without conflicts
======  ==========  ==================================
0       ``3'b000``  rows 16 bytes apart
1       ``r[5:3]``  rows 128 bytes apart
2       ``r[6:4]``  rows 256 bytes apart
3       ``r[7:5]``  rows 512 bytes apart
======  ==========  ==================================

The mapping is one to one within each mode, so a read returns the data of the
last write to its row if the mode has not changed since that write. After a
change of mode every row reads back unspecified until it is written again,
because rows written under another mode can land in the same bank word.

Each bank is one single-port SRAM macro (``fakeram_256x128``). In which
cycles a bank's SRAM is enabled is not seen at the ports, so this document
leaves it free. It sets only the power of the macros, which is judged on the
workload of the layout.

Two lanes of one tile are in conflict when their rows map to the same bank.
The tile then takes as many issue cycles as the largest number of its lanes
that share one bank. In each cycle every bank serves the lowest-numbered lane
that still waits for it. Lanes with equal rows conflict like any others.

Tile reads
----------

A read of lanes ``0..7`` returns a tile whose row ``i`` is the 128-bit row at
``req_row`` lane ``i``. Element ``(i, c)`` of the tile is bits
``[16c+15:16c]`` of row ``i``. The tile is returned on ``q<req_quadrant>``:

- plain (``req_transpose`` low): element ``(i, c)`` at ``qN_data[128i+16c+15:128i+16c]``,
  so fragment ``l`` holds elements ``(l/4, 2(l%4))`` and ``(l/4, 2(l%4)+1)``.
- transposed (``req_transpose`` high): element ``(i, c)`` at
  ``qN_data[128c+16i+15:128c+16i]``.

An FP8 pair moves as one 16-bit element.

Tile writes
-----------

A copy-engine write or a tile store writes data lane ``i`` to row lane ``i``
for every lane. Both sources behave alike. When two lanes of one write name the
same row, the higher lane's data remains.

Ordering
--------

The block keeps one order, the acceptance order:

- Transfers accepted at different edges are ordered by their edge.
- Transfers accepted at the same edge are ordered ``req_``, then ``cpw_``, then ``tst_``.
- Tiles take effect in acceptance order. A read returns every row as left by
  all writes accepted before it, on either write port, and by no write
  accepted after it.
- Read tiles are returned in acceptance order. Tiles for one quadrant leave its
  port in that order. A quadrant must take its tiles without waiting for a
  tile of another quadrant, because a port with two tiles waiting stops the
  whole block once a third tile for it has been read.

Throughput and latency
----------------------

With every return port ready, the block accepts and completes one
conflict-free tile per cycle, read or write, from any mix of sources: 128 bytes
per cycle, or 136 GB/s at 1.067 GHz.

The read latency is counted from the edge at which the read is accepted to the
edge at which its return port transfers it. It is 6 cycles into an empty block.
``req_ready`` is held low whenever a read accepted now could be delayed beyond
8 cycles by issue cycles already owed to earlier tiles. So while every return
port is ready, every conflict-free read returns within 8 cycles, whatever the
write ports do. A read with conflicts takes one more cycle for each extra issue
cycle of its own.

The owed issue cycles ``W`` are counted over the tiles held inside the block
that will issue ahead of a read accepted now: each tile counts its largest
same-bank lane count, less the cycles that it has already issued. An issue
cycle counts as issued only once the edge that ends it has passed, so the tile
issuing in the current cycle still counts that cycle. The tiles counted are
those in the port registers, one that moves into the queue at that edge
included, and those in the request queue. Tiles accepted at the same edge as
the read are behind it and do not count. Reads are
accepted while ``W`` is at most 3 and the read port register is empty or moves
into the queue at that edge. One port register moves at each edge, the oldest
first, and only when the queue has room before the edge. The bound on ``W``
leaves at most 2 cycles above the empty-block latency.

Writes are limited only by space in the block. To keep writes from shutting
reads out, a read that is refused (``req_valid`` high and ``req_ready`` low at
an edge) holds ``cpw_ready`` and ``tst_ready`` low from the next cycle until
the read is accepted.

Return ports and backpressure
-----------------------------

Each return port holds up to two tiles, the one presented on ``qN_data`` and
one spare. ``qN_ready`` acts in the same cycle: a tile is taken at every edge
at which ``qN_valid`` and ``qN_ready`` are high, and a port may be offered a
new tile in the cycle after it took one, so a port that is always ready takes
one tile per cycle.

When a port has two tiles waiting and a third tile for that port has been
read, the whole block stops: no other port receives a tile and no tile, read or
write, issues until that port takes a tile. The sources keep being accepted
until the request queue (``QUEUE_DEPTH`` tiles) and the port registers (one
tile for each source) are full, reads only while ``W`` is at most 3. Nothing is lost or repeated. A quadrant that
waits for its own tile store to be accepted before it takes fragments can
therefore deadlock the block, as the integration notes say.

The SRAM macro cannot hold its read data. So while the block is stopped, a
bank that had an access in the cycle before the stop repeats that access in
every cycle of the stop. A repeated read returns the same row. Whether a
repeated write stores its data again or only reads the row back is not
specified. Either way the row keeps the data of the write, and no lane takes
the read data of a write.

Registers
---------

The APB slave follows AMBA APB with wait states and error response. Addresses
are byte addresses of 32-bit registers. Bits not listed read 0 and are ignored
on write.

=======  ==================  ======  =====  =====================================
Offset   Name                Access  Reset  Description
=======  ==================  ======  =====  =====================================
0x000    ``MODE``            RW      0      ``[1:0]`` swizzle mode
0x004    ``CLEAR``           W       \-     Write with bit 0 high to clear all
                                            four counters. Reads 0.
0x008    ``CONFLICT_TILES``  R       0      Tiles that met a bank conflict,
                                            saturating at ``2^32-1``
0x00C    ``EXTRA_CYCLES``    R       0      Issue cycles beyond one per tile,
                                            summed over tiles, saturating
0x010    ``READ_TILES``      R       0      Read tiles, saturating
0x014    ``WRITE_TILES``     R       0      Copy-engine writes and tile
                                            stores, saturating
=======  ==================  ======  =====  =====================================

Release 1.1 has only the first four registers. There ``READ_TILES`` and
``WRITE_TILES`` are unmapped, so a read of 0x010 or 0x014 completes without
wait states, with ``apb_pslverr`` high and ``apb_prdata`` zero. Software that
must run on both releases can tell them apart by that error.

Every register lives in the core domain. An access to one of the six
addresses crosses to the core and back over a four-phase request and
acknowledge handshake and completes with wait states. At the rated clocks an
access made with at least one idle ``pclk`` cycle before it completes with 3
wait states, five cycles with its setup phase, and one that directly follows
the completion of another with 4. Each synchronizer that resolves late can
add one. A ``MODE`` write also waits for its drain, as below, and an access
made while the core is in reset waits until the core leaves it. An access to any other address completes without wait states, with
``apb_pslverr`` high and ``apb_prdata`` zero. An address whose bits [1:0] are
not zero is unmapped, and so is every address from 0x018 up. A write to any of
the four counters crosses like any other access, completes with
``apb_pslverr`` high and changes nothing. A read of ``CLEAR`` returns 0
without error. The slave starts an access in its setup phase, on
``apb_psel``, and registers every response, so ``apb_penable`` is not read.
An access whose setup phase directly follows the completion of another, with
``apb_psel`` kept high, starts one ``pclk`` edge later, in its access phase,
because the acknowledge of the previous one has not yet fallen on the APB
side.
As AMBA APB has it, ``apb_pslverr`` and ``apb_prdata`` have a meaning only in
the cycle in which ``apb_pready`` is high.

The four counters count when a tile starts to issue, so a tile that replays
is counted once. A tile starts to issue at the edge that ends its first issue
cycle, which is the edge at which the counters move. In an empty block that is
the second ``clk`` edge after the tile is accepted. A read tile adds 1
to ``READ_TILES`` and a write tile, from either write port, adds 1 to
``WRITE_TILES``. A tile whose largest same-bank lane count is ``k`` also adds 1
to ``CONFLICT_TILES`` if ``k`` is 2 or more, and adds ``k-1`` to
``EXTRA_CYCLES``. All four move at the same edge, so ``CONFLICT_TILES`` over
the sum of ``READ_TILES`` and ``WRITE_TILES`` is the conflict rate of the same
tiles. Each counter stops at ``2^32-1``. A clear takes effect at the first
``clk`` edge at which the core sees the request, and a tile that starts to
issue at that edge is lost in all four. A counter read returns the count held
before the first ``clk`` edge at which the core sees the request, so it leaves
out a tile that starts at that edge. The four are read one at a time, so two
reads can see different tiles when traffic runs in between. The core sees a
request at the third ``clk`` edge after the ``pclk`` edge at which the slave
samples ``apb_psel``, or the ``pclk`` edge after it when the access directly
follows the completion of another. It can see it one ``clk`` edge later when
the request rises close to a ``clk`` edge, because it crosses a two-flop
synchronizer. So a test that drives
traffic during the access knows that edge to within one cycle.

A write to ``MODE`` takes effect only when the port registers and the request
queue are empty. From
the cycle after the core sees the write until the mode is applied, every source
port holds its ready low, for at least one cycle even when the block is empty.
The mode is applied at the first edge after the one at which the core sees the
write that finds the port registers and the request queue empty, and the
readys are high from that edge.
Tiles that have started to issue carry their bank numbers with them, so the
mode does not reach them. Tiles accepted before are completed under the old
mode, and tiles accepted after run under the new one. So each tile runs wholly
under one mode. The write completes after the mode is applied, which can take
as long as the return ports hold the block stopped.

Reset
-----

Each domain resets from a copy of its reset input registered on its own clock.
``rst_n`` is sampled at every edge of ``clk``, and the core is in reset from the
edge after the first edge at which ``rst_n`` is seen low, until the edge at
which it is seen high again.

At power-up both resets are asserted together, and ``rst_n`` must stay low
until ``presetn`` has been seen low at two rising edges of ``pclk`` and then for
at least two more rising edges of ``clk``. Until then the APB side may hold a
register request from its power-up state, which a core already out of reset
would carry out. Later resets of either side need no such order.

From the edge at which ``rst_n`` is first seen low until the core leaves
reset, ``req_ready``, ``cpw_ready``, ``tst_ready`` and every ``qN_valid`` are
low. A transfer accepted at the edge at which ``rst_n``
is first seen low is discarded by the reset one edge later. Every tile
accepted before the reset is either written or not, and every read not yet
returned is lost, including a tile waiting on a return port. The stored rows
keep their contents, except the rows of writes in flight. Such a row holds its
old data or the write's data, and when several lanes of the write name it, the
data of any one of them. After ``rst_n`` is seen
high, the ports are ready from the next cycle, and a transfer offered in that
first cycle is accepted. A read offered through the reset does not count as
refused. The core reset clears ``MODE`` and all four counters. A tile that
starts to issue at the edge at which the reset takes effect is not counted.

While the APB side is in reset, ``apb_pready`` is low and ``apb_pslverr`` low.
``presetn`` alone does not touch the core: the mode and counters keep their
values and tile traffic goes on. A register access in flight when
``presetn`` falls is abandoned. Whether an abandoned ``MODE`` write or
``CLEAR`` takes effect is not specified. A ``MODE`` write that waits for its
drain is dropped once the core sees the APB reset, so it never takes the data
of a later access. The APB side is in reset from the edge after the first
edge at which ``presetn`` is seen low until the edge at which it is seen high
again.

The next access after ``presetn`` rises waits until the abandoned handshake
has ended, and then completes normally. The handshake ends once the core has
seen the APB reset and the abandoned request low, whatever the core is
doing, so the wait does not depend on tile traffic or on the core's reset.
At the rated clocks the slave starts that access at most 7 ``pclk`` edges
after ``presetn`` rises, and it completes with at most 9 wait states, or 7
when ``presetn`` was low at three edges or more. Each synchronizer that
resolves late can add one. The core sees it at the third ``clk`` edge after the
``pclk`` edge at which the slave starts it, or one edge later. An access to an
unmapped address does not wait for the handshake. It completes without wait
states, or with one when its setup phase falls in the first ``pclk`` cycle
after ``presetn`` rises, because the APB side is still in reset at that
edge.

An APB access to a register while the core is in reset waits (``apb_pready``
low) until the core leaves reset, and then completes against the reset
values. The core sees such a waiting access at the first edge after it leaves
reset, so a transfer offered in the first cycle after the reset is still
accepted even when the access is a ``MODE`` write. An access that the core has
already taken when ``rst_n`` is first seen low completes either with the values
from before the reset or, taken again after the reset, with the values from
after it. So a ``MODE`` write or ``CLEAR`` that the core carries out in a short
spell out of reset completes even while the core is in reset again, and the
next reset clears what it set. Which of the two is not specified. A clear or mode write made that way acts on the core as it leaves
reset, and a mode write then holds every ready low for the cycles it takes to
apply, as any mode write does.

Scan
----

With ``scan_en`` high every register of the block shifts, one position per
rising edge of its clock, from ``scan_in[n]`` to ``scan_out[n]``. Every
clock gate passes the clock while ``scan_en`` is high. Shift runs at 100 MHz on
both clocks. In functional mode ``scan_en`` must be low, and the scan inputs are
ignored.

==========  =====  ========  =========  ===========
Chains      Clock  1.1       1.2        Returns
==========  =====  ========  =========  ===========
0 to 11     clk    1,236     1,236      true
12          clk    1,239     1,303      inverted
13 to 15    clk    1,236     1,236      true
16          pclk   46        47         true in 1.1, inverted in 1.2
==========  =====  ========  =========  ===========

The new registers of 1.2 sit in chains 12 and 16, and so do the three on each
clock that the register crossing repair adds, so those two chains return
their data with the polarity that their length gives. Speed grade 1200 has
1,240 flip-flops in each chain on ``clk`` but chain 11, which has 1,243 and
returns its data inverted, and 47 on ``pclk``, also inverted.

Derivative smem64
-----------------

The derivative ``smem64`` is the block of release 1.2 with 64 KB in 4,096
rows. Each of the eight banks holds two ``fakeram_256x128`` macros, a lower
and an upper one, so the derivative has sixteen. Everything in the sections
above holds for ``smem64`` as well, except what this section changes. Text
that names release 1.1 or speed grade 1200 does not apply to it.

The top module is ``smem64``. Its parameter ``QUEUE_DEPTH`` takes 2 to 5 and
its default is set by the derivative's synthesis. As in the block, it changes
only how many tiles can be waiting.

Ports
~~~~~

A row address is 12 bits. Lane ``i`` (0 to 7) uses bits ``[12i+11:12i]`` of a
row bus. The three row buses are wider, and every other port, data bus, width
and handshake is that of the block.

==============  =====  =====  ==================================
Port            Dir    Width  Description
==============  =====  =====  ==================================
``req_row``     in     96     Row address of each lane
``cpw_row``     in     96     Row address of each lane
``tst_row``     in     96     Row address of each lane
==============  =====  =====  ==================================

Addressing and banks
~~~~~~~~~~~~~~~~~~~~

Row ``r`` is stored in bank ``b = r[2:0] ^ f`` at word ``r[10:3]``, with
``f`` taken from the mode table of the block. Bit ``r[11]`` picks the SRAM
within the bank: the lower one when it is 0 and the upper one when it is 1.
Bit 11 enters no swizzle mode. Rows 0 to 2,047 therefore land in the same
bank and word as in the block, and code written for 32 KB runs unchanged in
the lower half.

The mapping is one to one over all 4,096 rows within each mode. Row ``r`` and
row ``r ^ 2048`` share bank and word but sit in different SRAMs, so each keeps
its own data. As in the block, every row reads back unspecified after a change
of mode until it is written again.

Conflicts
~~~~~~~~~

A bank still takes one access per cycle, to either of its SRAMs. Two lanes are
in conflict when their rows map to the same bank, whatever their bit 11. Lanes
whose rows differ only in bit 11 are therefore always in conflict, in every
mode. They replay like any other conflict: in each issue cycle every bank
serves the lowest-numbered lane that still waits for it, and a tile takes as
many issue cycles as the largest number of its lanes on one bank. That number
is also the degree used by the counters and by the owed issue cycles ``W``
that throttle ``req_ready``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The outcomes below follow from the rules of the block and hold in both halves.

- A write and a read of one row from two sources take effect in acceptance
  order. At one edge the order is ``req_``, ``cpw_``, ``tst_``, so a read
  offered with a write of its row at the same edge returns the old data, and
  a copy-engine write and a tile store of one row at one edge leave the tile
  store's data.
- Two lanes of one write that name the same row leave the data of the higher
  lane. This also holds when lanes on the other row of that bank word (bit 11
  inverted) lie between them.
- Two lanes of one write whose rows differ only in bit 11 write two rows, one
  per SRAM. Each row gets the data of its own lane. The order in which they
  are written is not visible at the ports.
- Two lanes of one read on the same row, or on rows that differ only in bit
  11, each return their own row.
- Successive accesses of one bank may alternate between its two SRAMs in
  every cycle, reads and writes, with no extra cycle. A read right after a
  write to the other SRAM of that bank returns its own row.
- A stop of the block by a return port changes no returned row and no stored
  row, whichever SRAM each bank was using when it began.

Throughput, latency, registers and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Throughput (one conflict-free tile per cycle, read or write), the read latency
(6 cycles into an empty block, at most 8 with every return port ready), the
return ports and the ordering are those of the block. The register map,
access timing and reset values are those of release 1.2, with all six
registers. ``CONFLICT_TILES`` and ``EXTRA_CYCLES`` count conflicts on bit 11
like any other. Both resets act as in release 1.2. A core reset leaves the rows
of both SRAMs of every bank as stated for the block.

The derivative has the same 17 scan chains, 16 on ``clk`` and one on
``pclk``. Their lengths come from its own synthesis and are not those of the
table above.
