Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it, working concrete cases through it. Rows C1
and C2 come from the same kind of review of the clock structure of release
1.1 (clock gates copied by location, sized leaves), given the requirements
and the changed plan alone. Rows E1 to E9 come from the review of the ECO of
release 1.2, given the requirements, the changed interface document and the
plan's section on the ECO alone. Every
finding below was fixed in the plan before the RTL was written, or is kept as a
stated design choice. Row A1 is a later change of the architecture, checked
the same way against the cases above (mode change, latency bound, input
budget). The last column names the test or run that covers it.
Bench runs are named by their ``+test`` argument (tb/smem_tb.sv), and Murphi
models by their file under model/.

========  ========  ==============================================  ==============================================  ==============================================
Case      Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ==============================================
R1        high      With the return ready registered before any     ``qN_ready`` drives the load enables of its     ``backpressure`` (ready toggling every cycle
                    logic, a one-cycle drop of ready either loses   own output and skid registers directly. Only    and in random bursts, each port),
                    the held tile or presents it twice, so only     the global stall is a function of registers.    ``random``, model/smem_pipeline.m with a free
                    every other cycle is safe.                                                                      ready
R2        high      A round-robin arbiter lets a later read of row  Oldest port register first, and ``req_``,       ``order``, model/smem_messages.m
                    40 overtake an earlier store to it, so the      ``cpw_``, ``tst_`` for registers loaded at the
                    read returns old data.                          same edge. Acceptance order is queue order.
R3        high      A read that loses arbitration twice returns     Bare latency of 6 with T to O in one cycle,     ``workload`` (``read_latency_cycles``), the
                    after 8 cycles with no conflict, and after one  same-edge ties to ``req_``, and ``req_ready``   latency assertion in every run with all ports
                    conflict a saturated stream never recovers.     throttled on the issue cycles owed ahead.       ready, model/smem_pipeline.m
R4        medium    One window that counts reads and writes over    Separate read-only and write-only windows,      ``workload``
                    one issue slot can never reach 1000 for both.   latency from a mixed window.
R5        medium    One return port held low stops every port and   Kept as a design choice and stated in the       ``port_hold``
                    every write after two tiles, which can          interface document and the integration notes.
                    deadlock a matrix unit that waits for its
                    store before taking fragments.
R6        high      A reset input that falls just before an edge    Each domain resets from a registered copy of    ``core_reset``, ``apb_reset``, the four-state
                    while a registered ready is high lets a         its reset input, which also gates every ready,  reset simulation
                    transfer through at the edge that clears the    valid and ``apb_pready``. A transfer accepted
                    port register.                                  as the reset falls is discarded one edge
                                                                    later.
R7        medium    A swizzle mode change with a write queued       A new mode is applied only with the block       ``swizzle``, model/smem_messages.m
                    sends a later read of the same row to another   empty, every ready held low meanwhile.
                    bank.
R8        high      With the write crossbar sliced into the         Both crossbars select in the hub, a channel     the trial placement record in runs/ (congestion per cut of
                    channels, every channel needs all eight rows    carries only its two banks' nets, and the plan  first placed design)
                    and the cut through SRAM 3 needs 146% of the    gives a track budget for each cut.
                    M6 tracks over the macro.
R9        medium    Four 10 um channels and eight SRAMs leave the   Channels of 6 to 10 um, 10 um clear at each     checks/ floorplan check in CI, the placed
                    west edge covered by SRAM 0, so ``clk`` and     row end, ``clk`` just above the row, and the    picture
                    ``rst_n`` land on its obstruction.              hub over the full height.
S1        medium    After one four-way conflict, a write on each    A refused read holds ``cpw_ready`` and          ``read_starve``
                    write port every cycle keeps three entries      ``tst_ready`` low until it is accepted.
                    queued, so ``req_ready`` never rises.
A1        medium    Trial synthesis: the multiplicity computed      Bank ids and the same-bank matrix are computed  ``conflicts``, ``swizzle``, ``workload``
                    behind the port register lies on the            at the inputs and stored in the port register.  (``read_latency_cycles``), model/smem_pipeline.m
                    ``req_ready`` path, and ahead of it misses the  A tile takes its mode at acceptance, and a
                    input budget by 278 ps.                         mode change waits only for the port registers
                                                                    and the queue to empty.
C1        medium    Counted from the clock at the ``clk`` pin, a    None in the plan. Port budgets count from the   sign-off ``clocks`` and ``slack`` of release
                    return output needs 1.05 x (I + 120) + 375 +    mean clock arrival at the registers (reference  1.1
                    30 <= 937 ps, so an insertion delay I over      pin of the constraints), so I cancels and only
                    387 ps at SS fails, and ``tst_`` input hold     a register's distance from the mean counts,
                    misses by 12 ps at I = 370 ps.                  which the sign-off holds within 5% of the
                                                                    period. The plan now says so.
C2        low       "Every chain inverts" is false for a chain of   The documents state that each link inverts and  ``make check-scan``, which takes each chain's
                    even length: a 1 shifted into a ``clk`` chain   that a chain inverts end to end only at odd     polarity from its length
                    of 1,236 flip-flops comes out as 1.             length.
E1        high      New registers added to leaves that already      A leaf takes new registers only until it        ``make eco-check-own`` (``check-clock``, slew
                    drive about 32 registers would give 56 on a     drives 24 registers in all. The leaves chosen   at TT), the sign-off's hold slack of the ECO
                    leaf, 65 to 76 ps of clock slew at TT against   drove 10 to 20. The plan now says so.           layout
                    60, and later clocks for the 1.1 registers
                    there, whose hold repair may not touch.
E2        medium    Chain 16 goes from 43 to 44 flip-flops, so      The interface document and the integration      ``make eco-check-own`` (``check-scan``,
                    ``scan_out[16]`` returns its data true in 1.2   notes give each chain's length and polarity in  polarity from each chain's length)
                    and inverted in 1.1, and a shift test written   1.1 and 1.2.
                    for 1.1 fails.
E3        medium    "Starts to issue at that edge" reads two ways,  The interface document defines the edge (the    ``apb`` (a clear at -2 to +4 edges from a tile
                    and the edge at which the core sees a request   one that ends the first issue cycle, the        start on each source), ``conflicts``
                    is not tied to the ports, so a clear racing a   second after acceptance in an empty block) and
                    tile can only be checked to within about 85     when the core sees a request (third ``clk``
                    tiles.                                          edge after the ``pclk`` edge that samples
                                                                    ``apb_psel``, or one later).
E4        medium    A counter read that the core has taken when     The interface document states both outcomes     ``core_reset`` (a read of each counter and a
                    ``rst_n`` is first seen low can complete with   and that which one is not specified. The RTL    clear, taken by the core 0 to 30 edges before
                    the count from before the reset, or be taken    is that of 1.1 here.                            the reset, with resets of 1 to 40 cycles; both
                    again after it. The document only covered an                                                    outcomes occur)
                    access made during the reset.
E5        medium    Saturation at 2^32-1 needs about 4.3e9 tiles,   None in the bench, which only drives the        Not covered. The sign-off allows no bench that
                    and the counters cannot be written, so no run   ports. The final netlist is proved equal to     reaches inside the block, so no run can preset
                    from the ports reaches it and a counter that    the patched RTL, so the RTL's saturation logic  a counter, and the mutant of bit 22 of
                    wraps survives.                                 stands for it.                                  ``write_tiles`` survives.
                                                                                                                    ``make eco-check-counters`` proves the
                                                                                                                    saturating step on the RTL.
E6        medium    The RTL ties ``scan_out`` low while the layout  The derivation compares functional endpoints    Run E1 and every later derivation
                    drives it from the chains, so their signatures  with ``scan_en`` low and leaves the scan        (eco/derive_patch.py)
                    differ and a rule that every signature outside  outputs out. The plan now says so.
                    the register block must agree stops the
                    derivation.
E7        low       Fill is taken out and placed again over the     The sign-off's frozen check leaves fill out of  Sign-off ``frozen``: 718 cells added, 212
                    die, over 10^5 cells, which would break the     its counts. The plan now says so.               removed, 0 moved
                    ECO's limits on cells added and removed if
                    counted.
E8        low       The plan's module table put the conflict        The table is corrected: ``smem_issue`` gives    The derivation finds the 106 changed registers
                    counters in ``smem_issue``, while the ECO       the tile start, and the counters are in         under ``u_regs``
                    takes them as registers under ``u_regs``.       ``smem_regs``.
E9        low       A ``MODE`` write that waits through a core      The interface document states that the core     ``core_reset`` (a ``MODE`` write made during
                    reset holds every ready low from the cycle      sees a waiting access at the first edge after   the reset, a tile on every source in the first
                    after the core sees it, which could refuse the  it leaves reset, so the first-cycle transfer    cycle after it, every ready low until the mode
                    transfer offered in the first cycle after the   is still accepted.                              applies, and rows read back under both modes)
                    reset.
========  ========  ==============================================  ==============================================  ==============================================

Notes that were not faults:

- The kit's SRAM model ORs a write into the row and drives X when ``ce_in`` is
  low. The project's simulations use their own model (tb/fakeram_256x128.sv).
- SRAM hold at FF was estimated at only +5 to +7 ps with the SRAM clock 50 ps
  early. It must be checked after the clock tree.
- Logic power may be nearer 90 mW than 60 mW, which would raise the IR estimate
  from about 9 to 13 mV of the 15.8 mV limit.

Notes from the review of the clock structure that were not faults:

- After the gates are copied, the stall reaches about 460 gate enables
  instead of 80. The gating checks are part of the sign-off's slack.
- With the macro's typical-only view derated by 10% and 8 ps of uncertainty,
  SRAM hold at FF needs about 63 ps, so one hold cell on each SRAM input is
  still expected.
- The 45 ps clock slew at TT is derived from a ratio. ``make check-clock``
  measures it at TT on the routed design.
- CI proves the placed netlist, which has no gate copies yet. The sign-off's
  equivalence checks prove the final netlist, copies included.

Notes from the review of the ECO that were not faults:

- A 30 um reach around the patch, clear of the keep-out and the SRAM row,
  holds about 1,650 um2, against about 100 um2 of new cells.
- A recount from the RTL change gives 400 to 430 gates copied, 120 to 150
  removed and 530 to 600 cells added, under the plan's estimate. The derived
  patch came out between the two (519 copied, 212 removed).
- ``tile_write`` must come from the same cycle as ``tile_start``. Both are
  taken from the head entry in the cycle in which it issues.
- Software that tells 1.1 from 1.2 must read 0x010 or 0x014, since a write to
  either fails in both releases.
- A saturated counter gives no flag, and after saturation the ratio of the
  counters is no longer the conflict rate of the same tiles.
- Chain 12 grows to 1,300 flip-flops, so a shift of every chain takes about 5%
  longer.

Speed grade 1200
----------------

Rows S1 to S5 of this section come from the review of the grade's limits and
work order, read with concrete cases before they were locked (the earlier S1
above is the read starvation row). Rows P1 to P13 come from a fresh reviewer
given the requirements, the grade's limits and the plan's section on the grade
alone, after trial H1. The reviewer took the port registers for a queue (P6)
and assumed some delays, which the rows say. Runs H1 to H5 and their figures
are in runs/grade_1200.rst.

========  ========  ==============================================  ==============================================  ==============================================
Case      Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ==============================================
S1        medium    A 1.2 reset case that fails would have blocked  A failing case goes on the pending list of      ``core_reset`` on 1.2 and on the grade (both
                    every sign-off with no rule for it.             ``smem_eco1`` and is fixed in the grade's RTL   pass, so no row is pending)
                                                                    patch.
S2        medium    The first draft had no bound on cell area,      The goal of 13,500 um2.                         Sign-off ``goals`` of ``smem_1200``, and the
                    while the speed push adds sizing and buffers                                                    global-route congestion of each trial
                    in a hub already at 141% global-route demand.
S3        low       ``presetn`` matched the core default and        A ``presetn`` entry at 5 ns.                    Sign-off ``sdc`` of ``smem_1200``
                    could have been timed at 373 ps.
S4        low       The instance ceiling of 100,000 lets synthesis  Kept: the ceiling is twice the planned size,    The synthesis record of the grade (50,090
                    reach 150,000.                                  and the count after synthesis is the figure     cells)
                                                                    held near 50,000.
S5        low       A scan-chain preload cannot reach the counters  A deposit by RTL name was asked for. The        Not covered: the saturation mutant survives
                    in the RTL, where the mutants run.              sign-off's ``design`` check fails a bench that  in ``smem_eco1`` and ``smem_1200``, and
                                                                    reaches inside the block (``bench/inside``),    ``make eco-check-counters`` proves saturation
                                                                    and allows twelve runs, so no deposit was       on the RTL
                                                                    added.
P1        high      An idle port that is ready clocks its port      Measured on the layout rather than estimated.   Sign-off ``power``: 94.5 mW in H2 and
                    registers every cycle with the RTL change,                                                      95.3 mW in H6, against 100.0
                    which may add 2.6 to 5.3 mW and take the
                    total to 100.4 mW.
P2        high      The estimate of +20 ps after the ECO had no     Trials H2 to H5 went through routing and        Runs H2 to H5, the class tables in
                    basis, H1's repair and a fresh global route     extraction, with the class table of             runs/grade_1200.rst, sign-off ``slack``
                    differed by 46 ps, and the crossbar and T to O  flow/slack_classes.tcl after each.
                    classes are wire-bound.
P3        high      Quadrant outputs at +7.1 ps are under the       The budgets count from the register nearest     The class table of the final layout, sign-off
                    margin, and suggest that outputs are timed      the mean arrival (constraints, PORT BUDGETS),   ``slack``
                    from the ideal edge.                            so insertion cancels. The +7.1 ps path runs
                                                                    from the reset register, not from O.
P4        medium    Hold at FF with a deeper tree was not           The ECO holds 8 ps at both corners, and the     Sign-off hold at FF in both modes,
                    budgeted: the SRAM lead shrinks at FF, scan     SRAMs stay 50 ps ahead at SS.                   ``check-clock`` (SRAM lead)
                    links across gates and inputs at 0 ps need
                    padding.
P5        medium    The new enables (``*_ready``) had no budget.    Registers only feed ``*_ready``. The enables    Class ``clock_gate_enable`` in the tables of
                                                                    are timed as any gate enable.                   runs/grade_1200.rst
P6        medium    If the port registers were a queue, loading on  Not a fault: each port register holds one       Read of ``smem_intake``, ``make
                    ready would overwrite held entries, and flags   tile, the held flags and the age order are on   grade-lockstep``
                    or age order under a gate would miss the        the free clock and change on the transfer.
                    reset.
P7        medium    "Nothing reads a port register whose flag is    A lock-step bench runs the grade beside 1.2     ``make grade-lockstep`` (8 seeds pass),
                    low" was not shown, and idle data or X now      with random or unknown idle data and compares   ``make grade-lockstep-bad``
                    enters the registers.                           every output before each edge. Unqualified
                                                                    readers exist (the queue's payload and tags,
                                                                    SRAM write data on reads), and none reaches an
                                                                    output.
P8        medium    The budget table leaves out the margin, the     Kept as a table of the constraints' budgets.    Sign-off ``slack``
                    skew offset and the data derate.                The margins are goals of the configuration.
P9        low       The issue loop holds with 130 ps to spare.      None needed.                                    Class ``issue_loop``
P10       low       The class table has no rows for ``rst_n``,      ``rst_n`` and the scan inputs fall in the       Class tables of runs/grade_1200.rst
                    scan enable and ``qN_ready``.                   request class, ``qN_ready`` has its own.
                                                                    Functional mode holds ``scan_en`` at 0.
P11       low       The base of the 1.71% drop is not stated.       It is the sign-off's figure for release 1.2     Sign-off ``ir`` of the grade
                                                                    at 83.25 mW.
P12       low       The power base is 93.60 mW, not 93.9, and the   Measured on the layout.                         Sign-off ``power`` of the grade
                    term for repair buffers has no basis.
P13       low       No routing figure was given for the trial.      The record gives overflow, gcell edges over     runs/grade_1200.rst, ``check-grid``
                                                                    the adjusted capacity and track shares.
========  ========  ==============================================  ==============================================  ==============================================

Derivative smem64
-----------------

Rows D1 to D5 come from the review of the derivative's plan, limits and work
order before they were locked. Rows Q1 to Q10 come from a fresh reviewer
given the requirements, the derivative's limits and the plan's section on the
derivative alone, after the section was written and before the first
routing. Where the reviewer's arithmetic was wrong, the row says so. Runs of
the derivative are in runs/smem64.rst.

========  ========  ==============================================  ==============================================  ==============================================
Case      Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ==============================================
D1        high      With M4 and M6 pins on west and east, and M5    M4 alone on west and east, M5 alone on north    ``make smem64-check-top`` in R0, MX, MY and
                    and M7 on north and south, no placement of a    and south, no pin over the keep-out, die width  R180; ``smem64-check-floorplan`` (pin sides,
                    mirrored copy puts both layers of an axis on    and height each 24 nm more than a multiple of   die residue); pin-edge congestion at the first
                    the top's tracks (M4 and M6 residues differ by  48 nm.                                          global route
                    8 nm modulo 16).
D2        medium    A read select taken from the bank register, or  The select is a flop per bank loaded at the     Bench cases of the derivative (alternating
                    a select flop loaded from it every edge, picks  SRAM input edge from the same bank-or-replay    SRAMs under a held return port), the sign-off's
                    the wrong SRAM when a stall makes the macro     source that drives ``ce_in`` and the address.   gate simulation
                    read again from the replay register, and T
                    captures X.
D3        medium    At the 40 um feed pitch that the                The block's pitch of about 28 um is kept: 99    Sign-off ``ir`` of smem64, ``check-feeds``
                    specification allows, each feed serves twice    feeds a rail in 11 columns and 9 rows.
                    the area and the drop is estimated at 2.3 to
                    3.1%.
D4        low       The nearest-50,000 rule was expected to pick    Estimates at the depth chosen. Synthesis gave   Synthesis record (plan, Size and queue depth),
                    depth 4, while the draft's estimates were made  49,016 instances at depth 3 and 51,262 at       sign-off ``goals``
                    at depth 5.                                     depth 4, so the depth is 3. Cell-area goal
                                                                    13,500 um2.
D5        medium    The released block in R180 needs Y + H to be    ``make check-top`` is run on the released       ``make check-top`` of ``smem`` in R180
                    24 mod 48 nm for M4 and 32 mod 64 nm for M6,    abstract in R180 and the integration note says
                    which no Y meets, so the note's "R0 or R180"    what it shows. The block does not change.
                    is not shown.
Q1        low       The outline rule grows the core until both      No change. The floorplan run gave 291.816 x     ``smem64-check-floorplan`` (utilization 46 +-
                    residues hold, so utilization ends below 46%.   243.000 um, 1.201:1, 45.6%. The reviewer's      1 %, aspect 1.2 +- 0.01)
                                                                    smaller outline (289.224 um wide) is 1.190:1,
                                                                    not 1.2.
Q2        medium    Near the hub the middle band carries three      Measured by cut at global route: the middle     ``make smem64-band-cut`` (runs/smem64.rst,
                    banks' nets and about 124 ``cpw_`` nets         band's worst cut is 75.1%, and the north band   Middle band and mirrored copies)
                    against about 826 tracks, so the band, not the  beside the hub is the fullest at 84.1%, routed
                    return bands, overflows first.                  clean (run K12). No change.
Q3        medium    The SLVT share has no estimate, and repair      The project's Vt check holds the share to 35%   ``smem64-check-own`` (``check-vt``)
                    may move paths to SLVT.                         on the routed layout.
Q4        medium    The mapping of row bit 11 to SRAM, bank and     The interface document gives the map for every  Bench cases of the derivative (rows differing
                    word was not stated for every swizzle mode.     mode: bit 11 enters no swizzle and picks the    only in bit 11, read after write across rows
                                                                    SRAM; the word is row bits 10 to 3.             2,047 and 2,048, every mode over 4,096 rows)
Q5        medium    A mirrored copy presents its M6 and M7 straps   The integration note lists the straps and       ``flow/grid_orientations.py`` on the closure
                    and feeds at mirrored places, which a top's     feeds of each orientation: R0 and MX keep the   layout (doc/integration.rst, smem64)
                    grid must meet.                                 M7 straps, MY and R180 put each 0.096 um east
                                                                    of the other rail's R0 strap.
Q6        medium    Depth 3 may cost throughput.                    The rule of the architecture note picks 3.      ``workload`` (``FIGURE`` lines), sign-off
                                                                    Throughput does not depend on the depth there,  ``goals``
                                                                    and the workload run measures it.
Q7        low       A lead tolerance of 25 ps lets the SRAM lead    The clock check holds the derivative's lead at  ``smem64-check-own`` (``check-clock``),
                    fall to 45 ps at SS, 1.1's regime of 717 hold   TT to 55 +- 15 ps (70 ps at SS), and the tree   hold cells by class (runs/smem64.rst)
                    cells.                                          step aims at 80 ps at SS.
Q8        low       Clock slew is judged at TT, a corner that       No change: the specification sets the 60 ps     ``check-clock`` at TT
                    sign-off does not time.                         limit at TT, and the project's check reads it
                                                                    there.
Q9        low       The power range did not add up (48 + 55 to 65   Range corrected to 103 to 113 mW, with the      Sign-off ``power`` and ``goals``
                    is 103 to 113 mW).                              basis of the logic's share.
Q10       low       Bands were called equal and snapped, and the    Text corrected: row origins snap to 2.16 um,    Floorplan log (runs/smem64.rst)
                    pins were said to have two or three free        bands of 25.4, 24.0 and 24.5 um, 1.4 free
                    tracks between them. The reviewer's hub width   tracks between north pins. The hub is 104.3 um
                    of 120.1 um leaves out the four channels.       by the floorplan run.
========  ========  ==============================================  ==============================================  ==============================================

Rows S1 to S11 come from a fresh reviewer given the requirements and the
plan's derivative section with the SRAM clock branch, after that section was
written and before the closure layouts were routed. The rows' fixes went into
the plan before run K12.

========  ========  ==============================================  ==============================================  ==============================================
Case      Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ==============================================
S1        high      The minimum lead of 28 ps at FF leaves out the  The plan's derivation counts the OCV: the lead  Hold cells by class, SRAM inputs
                    5% OCV on the latency that the branch and the   at FF must be at least 37 ps, and the aim is    (runs/smem64.rst); sign-off slack; check-clock
                    register tree do not share, which is all of it  75 ps at SS on the extracted layout (about 49   at TT
                    with the split at the port (about 16 to 21 ps   ps at FF).
                    at FF).
S2        high      The 777 ps input budget leaves out the OCV on   The budget is restated with 20 ps of OCV at SS  Sign-off slack (func, SS) of the closure run
                    the unshared latency and the ECO's setup        and the stall path at about 700 ps, and the
                    margin, and takes the stall path at 350 ps      SRAM input paths are named among the closest,
                    where release 1.2 measured about 700 ps.        judged by the sign-off's slack.
S3        medium    The gate's setup was taken as about 30 ps,      Plan corrected with the library's figure. The   Sign-off slack (func, SS)
                    while the library gives the ICGx5 46 to 57 ps   gate enable is timed as an endpoint like any
                    at SS, so its enable has about 25 ps less than  other.
                    the macro's inputs.
S4        medium    The lead is set against the register mean,      Kept against the register mean, which the       Hold cells by class, SRAM inputs; clock-
                    while each SRAM's inputs come from its own      clock check judges. Hold repair sees each SRAM  report, class sram_input
                    bank and replay registers, whose latency may    input against its own launching register, and
                    lie 30 ps from the mean.                        the clock report names the worst SRAM input
                                                                    hold end at each corner.
S5        medium    The TT window of 55 +- 15 ps maps to a lead at  1.1's figures corrected (55 to 70 ps at SS, 33  check-clock at TT; clock-report at SS, TT and
                    FF as low as 1.1's, and the plan quoted 1.1's   to 43 ps at FF). The aim sits at about 60 ps    FF (runs/smem64.rst)
                    lead as 47 to 55 ps at SS where run F3 read 55  at TT, and the record gives the lead at SS, TT
                    to 70 ps.                                       and FF of the extracted layout.
S6        medium    The branch root beside the register tree's      The root stands at the clock port on the west   Tree slew lines of the tree step's log
                    root leaves its tap point unstated. A long      edge, beside the register tree's root. Its 190
                    unbuffered wire from it repeats K8's slew.      um to the branch's first buffer is buffered by
                                                                    the tree step's repeaters (108 ps before,
                                                                    under 62 ps after).
S7        medium    The pin heights and the rows' orientation       Stated in the record: both rows are R0 and MY,  Sign-off slack; gate placement lines of the
                    about x are not given, so the upper row's pins  with clock pins at y 109.5 um (lower row, at    tree step
                    may lie 84 um from the middle band.             the middle band) and 217.5 um (upper row, at
                                                                    the north band). The outline and floorplan are
                                                                    frozen, so no change.
S8        medium    The chain is tuned on placement estimates,      The ECO stage retunes the chain on the          ECO log line ``sram branch eco start``; clock-
                    which routing changes, and the gates and        extracted layout by whole stages. Gates, root   report of the closure run
                    branch buffers are not protected.               and stages are kept from resizing, and
                                                                    threshold recovery leaves clock buffers alone.
S9        low       The stub's slew is not shown, and the plan      One aim, 62 ps at SS, on every tree net of the  Tree slew lines of the tree step's log
                    gave two slew aims (62 and 70 ps).              derivative (70 ps is the block's). The ICGx5
                                                                    stub read 53.4 ps at SS (run K10).
S10       low       The insertion delay that a top must match, and  The integration notes give the register         doc/integration.rst (smem64); clock-report
                    which sinks the models' latency counts, are     insertion at SS, TT and FF, the SRAMs' lead
                    not given.                                      and the reference pin of the port budgets.
S11       low       The gates save at most 23.0 mW of K7's 135.4    The sign-off's workload power is the figure of  Sign-off power and goals
                    mW, so the power estimate is not reconciled     record (108 mW on K8, with the gates). The
                    with K7.                                        estimate is not reworked.
========  ========  ==============================================  ==============================================  ==============================================
