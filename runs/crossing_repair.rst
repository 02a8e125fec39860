Register crossing repair
========================

The register block's handshake is repaired in every configuration, and each
signed-off layout is patched by ECO (plan, Register crossing repair). Two
sign-off checks that were weaker than the plan are restored at the same time:
the SRAM's 10% derate now reaches its setup and hold checks, and shift mode
times ``scan_en``.

Cause
-----

``presetn`` cleared the APB side's request while the core could still hold
it, and a core reset cleared the acknowledge while the request was high. In
both cases the APB side no longer knew that an answer to an old request could
still come, so the next access started, overwrote the request fields and took
the old answer as its own:

- A ``MODE`` write abandoned in its drain applied the next access's
  ``apb_pwdata`` (``MODE`` then read 3, a value never written), and that
  access, a read, returned the old mode.
- A read abandoned while the core was in reset was taken during a short spell
  out of reset. Its acknowledge, cut short by the next reset, was still in the
  synchronizer when the next access (a ``MODE`` write) started, so the write
  completed while the core was in reset and was lost.

The crossing waivers of the request fields and of ``core_data`` rested on the
fields being held until the acknowledge fell and on the APB side capturing
``core_data`` on its own acknowledge, and neither held after ``presetn``.

Fix
---

``presetn`` raises ``abandon``, which stays high until the core answers that
it has seen the request low. No request starts until ``abandon``, its answer
and the last acknowledge have all fallen. The core drops a held ``MODE`` write
and its acknowledge while it sees ``abandon``, and a core reset no longer
clears the acknowledge. The bench's ``apb_reset`` run covers both cases and
fails on the old register block in every configuration (doc/verification.rst,
Register crossing repair).

ECO runs
--------

Each ECO derives its patch against the configuration's signed-off layout,
which make rebuilds byte for byte, and runs ``eco2/eco2.tcl`` at eight
threads. No SRAM input was under the 12 ps hold margin at the start, with the
new check derate, so the ECOs added no SRAM hold buffer. Slacks are the
flow's, after extraction.

=====  ==========  ========  =====  ======  =======  =======  =====  ============  ============
Run    Start       Changed   New    Gates   Start    Repair   Nets   Setup at SS   Hold at FF
                   regs      regs   copied  cells    cells    to     start, final  start, final
                                            removed  added    route  (ps)          (ps)
=====  ==========  ========  =====  ======  =======  =======  =====  ============  ============
C1     1.1, G3     8         6      29      23       10       80     +23.6, +23.2  +12.9, +12.9
C2     1.2, E8     9         6      25      26       11       80     +23.5, +23.6  +12.9, +12.9
C3     1.3, H6     9         6      29      29       9        91     +29.0, +24.9  +12.0, +12.0
C4     1.4, K13    9         6      27      29       10       87     +22.4, +22.1  +12.1, +12.1
=====  ==========  ========  =====  ======  =======  =======  =====  ============  ============

The changed registers are ``ack``, ``mode_hold``, the request and its index
(two bits in 1.1, three after), write flag and data bits. The new ones are
``abandon`` and its synchronizer on ``pclk`` and ``abandon_ack`` and its
synchronizer on ``clk``, each hung on the clock net of its nearest register
of the same clock and stitched into one chain of that clock. Every detailed
route ended with 0 violations, and no cell of a start layout moved.

Constraints
-----------

The SRAM's check derate and the timing of ``scan_en`` were tried on the
final database of 1.1 before its ECO stage, then on the repaired layouts:

- With ``-cell_check`` 1.10 early and late on the SRAM, its setup and hold
  requirements grew by 5 ps each (SRAM input hold at FF 14.1 to 9.1 ps and
  setup at SS 121.9 to 116.9 ps on that database). On the final layouts the
  ECO found no SRAM input under its 12 ps margin.
- With ``scan_en`` free in shift mode, its worst path on ``clk`` read
  +1,044 ps of setup at SS and +28.3 ps of hold at FF on C1.
- Its paths into the ``pclk`` registers could not be bounded. A second input
  delay on ``pclk`` with false paths between the clocks failed the sign-off's
  ``constrained`` check ("no bound on the paths to u_regs.error ... and 41
  more"), and a 10 ns ``set_max_delay`` into ``pclk`` failed its ``sdc``
  check ("set_max_delay: 10 (at most 0.937)"), both in the early run on the
  1.1 placement. So the ``pclk`` registers take ``scan_en`` as the shift
  mode's constant at their scan-enable pins, which passed both, and those 46
  or 47 pins stay untimed.
- That constant makes the request fields look unqualified to the crossing
  search in shift mode (the first sign-offs of the grade and smem64 failed
  ``crossings`` there), so they have a shift-mode entry of scheme other.

Sign-off
--------

The repaired layouts were signed off with ``--record``, two at a time, in
two runs:

- R15 ran in the working build on the sign-off inputs of commit f606396.
  1.2 and the grade ended ``SIGNOFF PASS`` after about 2.5 hours each, with
  a third sign-off or the own checks beside them for part of the time. The
  runs of 1.1 and smem64 were stopped before a verdict, and their rows
  stayed those of release 1.4.
- R16 ran in an empty build folder on the inputs of commit 362ae18, which
  differ from those of f606396 only in documents, a make target and the rows
  of 1.2 and the grade. ``make eco2-CONFIG-sources eco2-CONFIG-views``
  rebuilt the four released layouts and their repairs in 42 minutes, and
  each final DEF equalled that of its ECO run byte for byte. The sign-offs
  were then started with the command line of ``make signoff``, 1.1 beside
  smem64 and then 1.2 beside the grade, and all four ended ``SIGNOFF
  PASS``. Their rows of ``runs/signoff.csv`` are R16's. ``make signoff``
  itself was not run as one make.

=============  ==========  ==========  ===========================================
Sign-off R16   Wall time   Peak RSS    Verdict
=============  ==========  ==========  ===========================================
smem           73.9 min    13.5 GB     SIGNOFF PASS smem: 30 passed
smem_eco1      75.4 min    12.6 GB     SIGNOFF PASS smem_eco1: 30 passed
smem_1200      73.4 min    11.8 GB     SIGNOFF PASS smem_1200: 30 passed
smem64         65.8 min    12.6 GB     SIGNOFF PASS smem64: 30 passed
=============  ==========  ==========  ===========================================

The slack check's worst endpoints of 1.1 (R16), with the SRAM's check
derate in the functional mode and ``scan_en`` free in shift mode::

    setup/func/SS   0.026486 ns (at least 0), tst_row[17] to u_intake.tst_same[16]$_DFF_P_/D
    hold/func/FF    0.011164 ns (at least 0), g_bank[4].u_bank.replay_write$_DFF_P_/QN to g_bank[4].u_bank.u_sram.u_macro/we_in
    setup/shift/SS  0.38688 ns (at least 0), u_regs.request_index[1]$_DFFE_PP_/QN to u_regs.conflict_tiles[14]$_DFFE_PP_/D
    hold/shift/FF   0.011164 ns (at least 0), g_bank[4].u_bank.replay_write$_DFF_P_/QN to g_bank[4].u_bank.u_sram.u_macro/we_in

The SRAM and ``scan_en`` figures below are the worst entries of the
sign-off's own tables of endpoint slack (``timing/MODE/CORNER/sta.tsv`` in
its output folder): SRAM input pins in the functional mode, and endpoints
that start at ``scan_en`` in shift mode, setup at SS and hold at FF.

===============================  ============  ============  ============  ============
Figure (R16)                     1.1 (C1)      1.2 (C2)      1.3 (C3)      smem64 (C4)
===============================  ============  ============  ============  ============
setup at SS (func)               +26.5 ps      +26.6 ps      +28.1 ps      +20.7 ps
hold at FF                       +11.2 ps      +11.1 ps      +11.3 ps      +11.8 ps
SRAM input setup at SS           +67.7 ps      +67.8 ps      +43.4 ps      +60.2 ps
SRAM input hold at FF            +11.2 ps      +11.2 ps      +11.3 ps      +16.1 ps
``scan_en`` endpoints on clk     20,498        20,562        20,570        18,286
``scan_en`` setup at SS          +1,094 ps     +1,094 ps     +1,799 ps     +1,406 ps
``scan_en`` hold at FF           +27.6 ps      +23.4 ps      +35.5 ps      +49.2 ps
workload power at SS             83.87 mW      83.26 mW      95.18 mW      108.20 mW
logic cell area                  12,486 um2    12,550 um2    12,539 um2    11,958 um2
cells after synthesis            50,004        50,398        50,112        48,878
timed endpoints                  111,752       112,076       112,100       103,000
===============================  ============  ============  ============  ============

The rows of 1.2 and the grade came out equal to R15's in every figure. The
rows of 1.1 and smem64 replace those of release 1.4. Their timed endpoints
grew from 91,230 and 84,690, because shift mode now times ``scan_en`` and
the functional paths. The synthesis of the repaired 1.1 RTL has 50,004 cells
against release 1.1's 50,786, because the synthesizer mapped the whole
design afresh (its multiplexer trees came out in other cells). The ECO copies
only the changed registers' cones into the layout, so the layout's cell area
grew by 3.4 um2.

Own checks
----------

On the rebuilt layouts of R16, ``make eco2-CONFIG-check-own`` passed every
target in every configuration, and ``make eco2-smem64-check-top`` passed::

    CHECK scan PASS 17 chains, 3414 bits compared, none wrong                     (1.1)
    CHECK clock PASS TT: register clock slew 54.6 ps (limit 60), SRAM lead 42.9 ps (50 +/- 25)
    CHECK vt PASS SLVT 1.2% of 76941 cells (limit 35%)
    CHECK top_fit PASS 45 ports in R0, MX, MY, R180 at SS, TT, FF, largest difference 6.64 ps (tolerance 10)

The floorplan check (``checks/check_floorplan.tcl``), run by hand on each
final DEF with its configuration's settings, floorplan and chain list,
passes every keep-out item (no cell, hard placement and routing blockages
on M1 to M5, no grid shape, no pin below M7 over it). It fails
``chain_balance`` on the four repaired layouts, because one chain on ``clk``
is longer than the rest (by 3 flip-flops in 1.1 and the grade, by 3 or 4 in
smem64 and by 67 in 1.2), and ``chain_wiring``, as on
every routed layout, because hold buffers sit on scan links. G3 itself fails
only ``chain_wiring``.

``make eco2-CONFIG-drc-windows`` counts the cells that the repair added
inside the sign-off's DRC windows: 5 of 45 in 1.1, 5 of 42 in 1.2, 9 of 43 in
the grade and 7 of 42 in smem64. The deck runs on a fifth of the windows,
and the repair lies in one band across the north of the die, so only the
router's checker (0 violations) saw the other cells.

What failed on the way, in runs that were stopped:

- The first sign-offs of 1.1 and 1.2 used a 10 ns ``set_max_delay`` for
  ``scan_en`` into ``pclk``, which breaks the specification's longest max
  delay. They were stopped once the early check showed it.
- The first sign-offs of the grade and smem64 failed ``crossings`` in shift
  mode, which the shift-mode entry mended (commit f606396).
- A third sign-off beside two others ran the machine out of memory twice: the
  watch script stopped one at 2.4 GB free, and the kernel killed smem64's at
  08:22. Two side by side is the limit.
- On 1.1 the first run's mutation check showed a survivor in the counter read
  (``first_seen`` inverted for ``core_data``), which the new counter reads in
  ``apb`` catch.
- R15 stopped before a verdict for 1.1 and smem64, and its sign-offs took
  about 2.5 hours each, against 66 to 75 minutes in R16.

Not done
--------

- No ``--release`` run was made on the repaired layouts. The figures above
  meet the release margins of +20 ps of setup and +8 ps of hold at FF, which
  are goals of the sign-off only for 1.2 and the grade.
- The DRC deck ran on the sign-off's sample of windows only, as above.
- Power and IR drop are estimates, because the SRAM's power is the assumed
  3 mW (3.4 mW in the grade).
