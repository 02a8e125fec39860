Integration notes
=================

These notes are for the compute-unit top that places ``smem`` as a hard block.
The block is delivered as a GDS, an abstract LEF with its pins in bus order, a
Liberty timing model for each corner, the routed netlist, its SPEF and the SDC
of each mode. ``make views`` builds them from a clean checkout.

Placement
---------

- The block is a rectangle 1.2 times as wide as it is tall. Its size is given
  in the README and in the LEF.
- The northeast corner holds a 15 x 15 um keep-out for the compute unit's
  process and thermal monitor. The block has no cells there and no routing on
  M1 to M5. The top may route M6 and M7 over it.
- Quadrant returns leave on the north edge (``q0_`` west half, ``q1_`` east
  half) and the south edge (``q2_`` west half, ``q3_`` east half), on M5 and
  M7. Requests and copy-engine writes enter on the west edge, tile stores, APB
  and scan on the east, on M4 and M6. Pins follow bit order along each edge.
- The block uses no layer above M7. The top has no M8 or M9 either.

Clocks and resets
-----------------

- ``clk`` (937 ps) enters the west edge just above the SRAM row. ``pclk``
  (10 ns) enters the east edge. The two are asynchronous.
- Port budgets count from the mean arrival of the clock at the block's
  registers, which the timing model gives as the clock latency. The top must
  balance its own registers against that latency.
- ``rst_n`` and ``presetn`` are synchronous, active low and registered once
  inside the block. Either can be asserted alone, with the results that the
  interface document gives.

Flow control
------------

- A return port that holds its ready low stops the whole block once that port
  holds two tiles and a third tile for it has been read. No other quadrant
  receives a tile and no write completes until the port takes a tile. A matrix
  unit must never wait for one of its own tile stores to be accepted before it
  takes fragments, or the block can deadlock.
- The read latency is at most 8 cycles for a conflict-free read while every
  return port is ready. The block throttles ``req_ready`` to keep that bound.

Power
-----

- The grid ends on M7 straps, with VDD and VSS feed points no more than 40 um
  apart. The top connects to them from its own M7 straps or by pins at those
  points.
- The block's static IR drop is judged with 2.5% of the supply at SS. The
  top's own drop adds to it, so the compute unit must share its budget between
  the two levels. The figures rest on an assumed 3 mW for each SRAM and are
  estimates.

Scan
----

- 17 chains: 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on
  ``pclk`` (``scan_in[16]`` to ``scan_out[16]``). Every chain inverts. Shift
  runs at 100 MHz with ``scan_en`` high, and the chain list is written by the
  flow into the build folder.
