Protocol models
===============

The ordering and replay rules of ``smem`` are checked with two Murphi models
in model/. Rumur turns each model into a C checker that visits every reachable
state. The message model follows tiles through the block one step at a time
and checks data, order and the swizzle mode change. The pipeline model steps
the issue pipeline one clock edge at a time and checks the replay under stall,
the latency bound and progress. Both run at the smallest size at which
requests collide, so every figure below is for that size.

``make model`` builds and runs both models into build/model and fails when
either finds an error or cannot run. ``make model-bad`` applies each patch in
model/cases to a copy of its model and requires the checker to fail, for the
reason named on the patch's first line. Both targets use 4 threads.

Message model
-------------

The message model (model/smem_messages.m) has three sources, two banks of two
words, two-lane tiles and four rows. Row ``r`` sits at word ``r[1]`` of bank
``r[0] ^ f``, with ``f`` = 0 in mode 0 and ``f`` = ``r[1]`` in mode 1, which are
the first two modes of the interface document scaled to two banks. Rows 0 and
2 share bank 0 in mode 0, and in mode 1 row 3 lands on the word that held row
2, so rows collide both within a bank and across modes.

Each transfer into the block is one step. A step accepts one source, or two
sources at one edge, and loads their port registers with their age order. The
other steps move the oldest port register into the queue, issue one cycle of
the queue head (collision flag, lane 0 first, with the SRAM accesses done in
the same step), move a complete T into the return port, let the quadrant take
a tile, write ``MODE`` and apply it. Port registers keep the bank ids formed
under the mode in force at acceptance. A ``MODE`` write holds every ready low
until the port registers and the queue are empty, then applies. A message
that the receiving state does not expect (a transfer into a full port
register or while ``MODE`` is pending, a lane for T from another tile, a lane
that reaches T twice) is an error.

Data is checked on one watched row per run. Writes to it carry 0 or 1, with
different values on the two lanes so that the surviving lane shows. Writes to
other rows carry a third value, so a write that lands on the watched word is
seen by the next read. When a read is accepted it takes the value of the last
accepted write to the watched row as its expected data. A mode change that
alters the map leaves the row unspecified until it is written again. Rows 1
and 3 are rows 0 and 2 with the banks swapped, so runs on rows 0 and 2 cover
all four.

===============================  ===============================================
Property                         Check
===============================  ===============================================
Data                             Every lane read from the watched row returns
                                 its expected data.
Order                            The quadrant takes reads in acceptance order.
No loss or duplication           Every accepted read is in the block exactly
                                 once until it is taken.
One mode per tile                Bank ids come from the mode at acceptance, and
                                 no tile is accepted while ``MODE`` is pending.
Drain                            Until the block is empty, some internal step
                                 is enabled. Each moves a tile on, so the block
                                 drains while the quadrant takes tiles.
===============================  ===============================================

To bound the states, the model leaves out the following:

- Cycle timing. Units step independently, so any relative timing is allowed,
  and the read throttle and the refused-read rule are left to the pipeline
  model.
- More than four tiles inside the block at once (port registers, queue, T and
  return port). The sources hold back at four. Port registers can wait any
  number of steps, so a queue of one entry orders tiles as a deeper one does.
- Three sources at one edge. A tie only orders two port registers, and every
  pair is checked.
- Quadrant and transpose fields, the conflict counters, the APB crossing and
  reset.

Pipeline model
--------------

The pipeline model (model/smem_pipeline.m) has one rule, a rising edge of
``clk``. At each edge every source offers nothing, a conflict-free tile
(lane 0 on row 0, lane 1 on row 1) or a conflicted tile (both lanes on row 0),
and the quadrant's ready takes either value. A refused source keeps its valid
high until it is accepted. Row ``r`` is the one word of bank ``r``.

The registers are those of the plan and no others:

- port registers P for ``req_``, ``cpw_`` and ``tst_``, with age bits,
- the request queue, two entries here (``QUEUE_DEPTH`` is 5 in the design),
- the pending mask of the head, with the one-cycle grant by collision flag,
- per bank the bank register I, the replay register, the SRAM input latch and
  the lane tag beside it (S),
- the tile register T, and the output register O and skid register of one
  return port.

The stall, the grants, the arbiter choice and the readies are worked out from
these registers after each edge. ``req_ready`` is high while the read's port
register is free or moves this edge and the owed issue cycles ``W`` (port
registers, the queue entries and the head's pending lanes) are at most 3. The
write readies are high while their port register is free or moves and no read
was refused at the previous edge. A port register moves into the queue only
when the queue has room before the edge, as in the RTL.

Data is checked on row 0. Its writes are numbered newest first, and after each
edge only the numbers that some read still expects are kept, so that one order
of writes and reads is one state. Each read carries a latency counter from the
edge at which it is accepted. The counter is dropped at any edge with ready
low, because ready low breaks the bound by design.

===============================  ===============================================
Property                         Check
===============================  ===============================================
Data through the replay          A read in the SRAM stage sees the write that
                                 its acceptance order gives, and the SRAM latch
                                 holds the access that its lane tag names.
No loss or duplication           Every lane of every accepted read is in the
                                 block exactly once until it is taken.
Order                            O presents reads in acceptance order.
Latency                          A read accepted at an edge with ready high,
                                 and with ready high at every edge after, is
                                 taken within 8 cycles, or 9 with both lanes on
                                 one bank. Into an empty block it takes exactly
                                 6.
Progress                         One edge with ready high and no new tile
                                 either lets a refused read in or moves some
                                 lane on (the sum over lanes of the stages
                                 still to pass falls). The write ports offer
                                 tiles at that edge while a read is refused,
                                 and none may get in.
===============================  ===============================================

The progress check bounds every wait, so with ready high a refused read is
accepted and the block empties, whatever the write ports offer.

The model leaves out the swizzle and the mode change, eight lanes and banks,
the other three return ports, tiles with both lanes on row 1 or with lane 0
on row 1, and the APB side and reset. With every port ready the other ports
add nothing, and a port held low stalls the block as this one does. With
``W`` at most 3 a read never waits for queue room at a depth of 4 or more, so
the depth of 2 shows every case of the design's 5 that bears on latency.

Results
-------

The figures are from ``make model`` with 4 threads, on a machine that was
running other jobs.

=================  ==========  ===========  ===========  ==========  =======
Model              States      Rules fired  State size   Memory      Time
=================  ==========  ===========  ===========  ==========  =======
smem_messages.m    9,854,496   23,070,696   171 bits     0.6 GB      82 s
smem_pipeline.m    633,820     9,180,022    377 bits     0.1 GB      110 s
=================  ==========  ===========  ===========  ==========  =======

Neither model finds an error. Generating and compiling the two checkers
takes under a minute more.

Two more figures come from a separate run of the pipeline model in which every
state is followed, edge by edge with every ready high, until the refused read
is in and the block is empty. At this size a refused read is accepted within 8
cycles of the first edge at which it was refused, while both write ports offer
a tile every cycle, and the block empties within 15 cycles once no new tile
comes. These bounds grow with the lane count and the queue depth, so they hold
for the model only.

Findings
--------

Latency and the read throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- With ``W`` at most 3 the bound of 8 cycles holds and is reached (case
  pipeline_latency_limit_7 fails). Into an idle block, a conflicted copy and
  a conflict-free store accepted at one edge leave 3 cycles owed, and a
  conflict-free read accepted at the next edge is taken 8 cycles later. With
  both writes conflicted 4 cycles are owed, and a read let in then would take
  9 (pipeline_owed_limit_4).
- The bound needs every ready high only from the edge at which the read is
  accepted. Tiles left in O and the skid register by an earlier low ready
  leave one per cycle once ready is high and do not delay the read past 8.
- A read into an empty block takes exactly 6 cycles, and a read with both
  lanes on one bank at most 9, as the interface document gives.
- The throttle counts the port registers, including one that moves into the
  queue at that edge, and the queue, with the head counting its pending lanes.
  Tiles in the bank registers and later stages do not count.
- Without the refused-read rule, writes keep a read out for ever
  (pipeline_writes_pass_refused_read).

Stall and replay
~~~~~~~~~~~~~~~~

- The lane tags must hold under the stall with the bank registers and T, as
  the plan has it. If they load from the bank registers, T later takes the
  replayed read's data under the next access's tag
  (pipeline_tags_move_under_stall).
- Without the replay register, the SRAM performs the held bank register's
  access during the stall and again after it (pipeline_no_replay).
- In the message model, an issue past a complete T whose port is full sends a
  lane of the next tile into T (messages_issue_past_full_tile).

Acceptance order
~~~~~~~~~~~~~~~~

- An arbiter by fixed priority lets a later read overtake an earlier store
  held in its port register, and the read returns old data (review case R2,
  messages_arbiter_by_priority and pipeline_arbiter_by_priority).
- A tie at one edge must go to ``req_``, then ``cpw_``. With the tie given to
  the later source, a read accepted at the same edge as a store sees the store
  (messages_tie_to_later_source).

Mode change
~~~~~~~~~~~

- With the bank ids formed in the port register under the mode in force at
  acceptance, every tile runs wholly under one mode whatever the drain does.
  The message model also passes with the mode applied at the edge at which
  the write is seen and no ready held low: 14,957,616 states with at most
  three tiles inside, and 173 million states with four before the run was
  stopped at 25 minutes, a few states short of its end. We keep the drain as
  specified, since it costs only its own cycles.
- If the ids were formed on the way into the queue, as before review row A1,
  a drain that waits only for the queue returns wrong data (review case
  R7, messages_ids_from_live_mode). A drain that also waits for the port
  registers passes.
- The interface document (section Addressing and banks) says that a row
  written and read back under one mode always returns its data. That fails
  once the mode has changed in between, because a write under the other mode
  can land on the same word (messages_mode_rule_as_written). With the real map: under mode 0 write row
  8 (bank 0, word 1), change to mode 1, write row 9, which mode 1 also places
  in bank 0 at word 1, change back to mode 0, and a read of row 8 returns row
  9's data. The model's reference treats every row as unspecified from a
  change of mode until it is written again.

Bad cases
~~~~~~~~~

Each case in model/cases changes one rule of a model and must fail as shown.

=========================================  ======================================================
Case                                       Failure
=========================================  ======================================================
messages_arbiter_by_priority               read returns the wrong data
messages_ids_from_live_mode                read returns the wrong data
messages_issue_past_full_tile              lane of another tile reaches T
messages_mode_rule_as_written              read returns the wrong data
messages_tie_to_later_source               read returns the wrong data
pipeline_arbiter_by_priority               read in the SRAM sees the data it expects
pipeline_empty_latency_5                   read into an empty block not at the bare latency
pipeline_latency_limit_7                   read over its latency bound
pipeline_no_replay                         SRAM latch holds the access its tag names, or every
                                           edge with ready high moves the block on
pipeline_owed_limit_4                      read over its latency bound
pipeline_tags_move_under_stall             SRAM latch holds the access its tag names, or every
                                           edge with ready high moves the block on
pipeline_writes_pass_refused_read          every edge with ready high moves the block on
=========================================  ======================================================

The two cases with a choice fail on whichever check a thread reaches first.
``make model-bad`` takes about 12 minutes, most of it in
pipeline_owed_limit_4, whose failing read lies deep in the state space.
