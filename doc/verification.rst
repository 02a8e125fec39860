Verification
============

The testbench drives ``smem`` at its ports only. It checks every returned
tile, every ready and every register read against a reference model of the
interface document. Each run is named by its ``+test`` argument. Release 1.2
keeps the frozen bench of release 1.1 and adds its cases by a patch, which
``make eco-sources`` applies to a copy in the build folder together with the
RTL patch.

The sign-off allows at most twelve runs and no reference from the bench into
the block. Release 1.1 already has twelve runs, so the cases of 1.2 are added
to existing runs.

Cases of release 1.2
--------------------

===============  ==========================================================
Run              Case
===============  ==========================================================
every run        All four counters are read with the block drained and
                 must match the model at one clear point.
``conflicts``    Writes to ``READ_TILES`` and ``WRITE_TILES`` during
                 traffic fail and change no count.
``apb``          The new addresses and the unmapped ones next to them,
                 back-to-back reads, and a tile on each source accepted -2
                 to +4 edges from the setup edge of a counter read or a
                 clear.
``apb_reset``    A read of ``READ_TILES`` and a write to ``WRITE_TILES``
                 abandoned by the APB reset.
``core_reset``   Reads of ``READ_TILES`` and ``WRITE_TILES`` made during a
                 core reset return 0 after it.
``core_reset``   A counter read or a clear that the core has taken when
                 ``rst_n`` is first seen low (design review, row E4).
``core_reset``   A ``MODE`` write that waits through a core reset (design
                 review, row E9).
``random``       Each counter read during traffic, and a clear in traffic.
===============  ==========================================================

Register crossing repair
------------------------

The repair's bench patch extends ``apb_reset`` in every configuration, 1.1
included, and the patched bench is what each sign-off runs. On the old
register block the run fails in every configuration, and on the repaired one
it passes.

===========================  ==================================================
Case                         Sweep and checks
===========================  ==================================================
``MODE`` write abandoned in  ``MODE`` holds 1, three reads stop the block on
its drain                    quadrant 0 and three tile writes queue behind
                             them. A ``MODE`` write of 2 waits for the drain,
                             a one-cycle APB reset abandons it, and the next
                             access reads a counter or ``MODE`` with
                             ``apb_pwdata`` 3. ``q0_ready`` rises 8 edges
                             before to 96 edges after the reset, and the read
                             starts as ``presetn`` rises or a cycle later
                             (12 trials). ``MODE`` must end as 1 or 2, the
                             counter must lie within the model's range and a
                             ``MODE`` read must equal the value that follows.
Read abandoned around a      A read waits while the core is in reset, a
spell out of core reset      one-cycle APB reset abandons it and ``rst_n`` is
                             high for 2 to 6 edges, 2 to 12 edges after that
                             reset (55 placements). A ``MODE`` write of 2 made
                             as ``presetn`` rises must complete only after the
                             core's last release, and ``MODE`` must then
                             read 2.
===========================  ==================================================

On the old register block, 6 of the 12 trials of the first case fail (those
in which ``q0_ready`` rises after the next access has started, where ``MODE``
then reads 3) and 20 to 21 of the 55 placements of the second, with a failing
placement for every spell length. These counts come from copies of the bench
with one case each and no error limit, since the run itself stops after ten
errors. The bench stays at twelve runs, and ``apb_reset`` takes about 26,000
cycles, 28,500 at 833 ps, against its watchdog of 40,000.

The repair's bench patch of 1.1 also adds counter reads to ``apb`` that the
1.1 bench lacked. Twelve reads of ``CONFLICT_TILES`` and ``EXTRA_CYCLES`` are
made while both write ports stream conflicting tiles, and the model, which
knows the ``clk`` edge at which each tile starts to issue, accepts only the
count held before the third or the fourth ``clk`` edge after the read's setup
edge (interface document, Registers). The sign-off's mutation check on 1.1
had found a survivor that reloads ``core_data`` in every cycle but the one that
takes the request. On that mutant every read fails (``CONFLICT_TILES`` 126
where 118 is expected), and on the repaired block every read passes. Since
Verilator resolves every synchronizer at once, the fourth edge is allowed but
never used.

A ``MODE`` write that waits through a core reset and meets a spell of two or
more edges out of reset is carried out in that spell, so its acknowledge
stands and the write completes even while the core is back in reset, and the
next reset clears ``MODE`` to 0. That is the interface document's rule for an
access that the core has taken before a reset. The second case keeps clear of
it, because its write starts after the spell.

Access taken before a core reset
--------------------------------

The block is drained with a known, non-zero count in every counter. A counter
read or a clear is then started, and ``rst_n`` is first seen low 0 to 30
edges, in steps of 3, after the last edge at which the core can take the
request. That edge is the fourth after the ``pclk`` edge that samples the
setup phase. The resets last 1, 3, 12 or 40 cycles, and each counter and the
clear get eleven trials. A tile is offered on every source in the first cycle
after the reset and must be accepted there.

A read must give either the count from before the reset or, once the core has
left reset, 0. The tiles of the first cycle start two edges after the core
takes the access again, so they are not in a count from after the reset. Any
other value fails, and so does 0 returned while the core is still in reset.
After a clear, the counters must hold exactly the tiles of the first cycle,
which catches a clear that is taken again too late. On the 1.2 RTL both
outcomes occur for every counter, with 3 to 5 of the 11 reads giving the count
from before the reset.

Mode write through a core reset
-------------------------------

With mode 3 in force, a ``MODE`` write of 1 is made 4 cycles into a core reset
of 64 cycles. The write must not complete during the reset. A
tile offered on every source in the first cycle after the reset must be
accepted at the first edge and runs under mode 0, the reset value. Two writes
offered from the next cycle wait. From that cycle every ready must be low for
at least one cycle, until the mode is applied, and the waiting writes must go
in at the first edge after it. The write completes only once the mode is
applied.

The rows used are unaligned groups of eight on odd words, which fall in other
banks under mode 1 than under mode 0. The writes that waited are read back
under mode 1 and those of the first cycle under mode 0, so a tile run under the
wrong mode returns wrong data.

Counter saturation
------------------

A counter stops at 2^32-1, about 4.3e9 tiles, and no run from the ports gets
near it. The block takes at most one tile per cycle and the runs simulate
60,000 to 80,000 cycles per second, so even bit 22 of a counter needs 4.2e6
tiles and 50 to 70 s, against 40 s for all runs together. The counters cannot be
written over APB and the RTL has no scan chain, and a bench that presets them
by name inside the block fails the sign-off. The mutant that holds bit 22 of
``write_tiles`` at 0 therefore survives the sign-off's mutation check.

``make eco-check-counters`` proves instead, by induction on the patched
register block, that each of the four counters steps and saturates as
specified from every start value. ``make eco-check-counters-bad`` shows that
the proof fails on a counter that wraps.

Speed grade 1200 against 1.2
----------------------------

The RTL of speed grade 1200 loads each port register whenever its port is
ready, where 1.2 loads it only on a transfer (plan, RTL change). The grade's
bench is that of 1.2 and passes unchanged. ``make grade-lockstep`` runs the
grade's RTL beside the RTL of 1.2 under one random stimulus and compares
every output before each edge of both clocks, valid or not. ``pclk`` is kept
off the ``clk`` grid, so the synchronizers of the two copies see the same
crossings. The stimulus covers:

- the power-up reset order, then every row written once;
- random transfers, with random or unknown data whenever valid is low, on
  the request, copy and tile-store ports, the APB bus and the scan inputs;
- random back-pressure on every return port, phases that fill the queue
  against stopped ports and phases that drain it;
- ``MODE`` writes, counter reads, ``CLEAR`` writes and unmapped addresses in
  traffic;
- core resets and APB resets alone in traffic, the APB one abandoning an
  access in flight.

Eight seeds of 12,500 to 14,800 cycles pass. A seed spends about 1,400 to
1,900 cycles on each port with the port ready and no transfer, the cycles in
which the grade loads without a transfer, and about 2,000 with an unknown
port register behind a low flag. ``make grade-lockstep-bad`` opens every port
gate (tests/cases/lockstep_bad.sed) and must fail, and does, on ``req_ready``
at cycle 285.

Port registers are read without their flag in three places: the queue takes
``cpw_payload`` whenever the tile-store port is not the oldest, and the
request's quadrant and transpose flags on every push. In the grade these
carry idle or unknown data into the queue and, on reads, to the SRAMs' write
data pins with the write enable low. None of it reaches an output. A check
that compares the SRAM pins of the two releases would see them differ.

Derivative smem64
-----------------

The derivative's bench is that of release 1.2, adapted by the patch
``smem64/tb.patch``, which ``make smem64-sources`` applies after the patches
of 1.2. The reference model stores 4,096 rows, one location per bank, word and
SRAM, and takes bit 11 into no swizzle mode, so lanes whose rows differ only
in bit 11 count towards the degree of their bank. The bench drives 96-bit row
buses, and its random rows, strides, word ranges and row fills span all 4,096
rows. The bench overrides no parameter, so it runs the RTL's default
``QUEUE_DEPTH`` (3) and no other depth. It keeps the twelve runs of 1.2, and
the new cases sit in them:

================  ==============================================================
Run               Case
================  ==============================================================
every run         Every row is written once before the test, and any unknown
                  bit on ``qN_data`` while ``qN_valid`` is high fails.
``swizzle``       In every mode, tiles of the mode's own stride that straddle
                  row 2,048, and conflict-free tiles with bit 11 inverted on
                  random lanes, must run without conflict (the counters are
                  checked).
``swizzle``       In every mode, a tile in the lower half and the same bank
                  words in the upper half get different data, written in
                  either order, and are read back whole and with the halves
                  mixed over the lanes.
``conflicts``     Groups of two to eight lanes on one bank word, spread over
                  both SRAMs with equal rows among them, are written and read.
                  Each row must hold the data of its highest lane. Some of these
                  tiles are also read alone, where the latency gives the degree,
                  and ahead of a read, which the owed issue cycles delay.
``port_hold``     Eight rounds of 24 tiles alternate between an aligned group
                  in the lower half and the same words in the upper half, so
                  every bank changes SRAM in every issue cycle, reads and
                  writes. Port 0 is held low, toggled or randomly ready, and
                  the bench checks that the block was stopped in every round
                  where port 0 was not toggling (design review, row D2).
``order``         A write accepted at one edge and, at the next, a read of the
                  same rows or of their bank words in the other SRAM, on
                  unaligned groups across rows 2,047 and 2,048 and their
                  copies across rows 4,095 and 0.
``workload``      Aligned groups over all 512 words, and strided tiles with bit
                  11 inverted on random lanes. The three figures and their
                  limits are those of the block.
================  ==============================================================

Note that the sign-off runs the bench in a two-state simulator, where the
SRAM model's unknown read data of a disabled macro appears as a fixed random
value. There the data check catches it, because every row is written before it
is read. The check on unknown bits acts in four-state simulation, where all
twelve runs pass on the derivative's RTL (``make sim`` with the derivative's
sources).

Each new case was seen to fail on a copy of the patched RTL with one line
changed. The cases were run alone on each copy, and the full bench was run
too:

====================  ================================================  ==================================
File                  Change                                            Case that fails
====================  ================================================  ==================================
``smem_bank.sv``      upper SRAM enabled by every write                 ``swizzle``, words in both halves
                      (``sram_enable & (sram_word[8] | sram_write)``)
``smem_swizzle.sv``   same-bank pair also needs equal bit 11            ``conflicts``, bit 11 lanes
``smem_bank.sv``      read select loaded from ``access_word[8]``,       ``port_hold``, row 2,056 read as
                      the bank register (design review, row D2)         unknown data after a stop
``smem_bank.sv``      read select loaded from ``replay_word[8]``,       ``order``, reads right after
                      one access late                                   writes across row 2,048
``smem_swizzle.sv``   mode 3 takes bit 11 into ``f``                    ``swizzle``, modes over all rows
                                                                        (conflict counters, latency)
``smem_intake.sv``    ``req_ready`` low while the held read has bit     ``workload``, 714 read tiles in
                      11 set in lane 0                                  1,000 cycles
====================  ================================================  ==================================

In four-state simulation the two read-select copies fail on the check of
unknown bits first.

The sign-off's mutation check on the derivative catches 28 of 30 mutants over
all modules and 18 of 20 in control logic. The four survivors change nothing
that the interface document fixes, so no test can catch them:

- a stopped bank repeats a write as a read (``replay_write`` stuck at 0),
  which the interface leaves free;
- a bank's SRAM is enabled in idle cycles with the last access again
  (``access`` stuck at 1 in the SRAM enable), which the interface leaves free
  as well;
- return port 1 loads its output register while it has no tile to deliver,
  which changes ``q1_data`` only while ``q1_valid`` is low;
- bit 22 of ``WRITE_TILES`` stuck at 0, which needs 4.2e6 tiles, as in
  release 1.2.
