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

The sign-offs of the repaired layouts ran with ``--record`` in the working
build, on the sign-off inputs of commit f606396 (later commits change only
documents and a make target), two at a time (run R15). Each took about
2.5 hours, most of it in the timing audits of both modes, which now time
the functional paths in shift mode too.

=============  ==========  ==========  ===========================================
Sign-off       Wall time   Peak RSS    Verdict
=============  ==========  ==========  ===========================================
smem_eco1      2 h 26 min  11.8 GB     SIGNOFF PASS smem_eco1: 30 passed
smem_1200      2 h 34 min  12.0 GB     SIGNOFF PASS smem_1200: 30 passed
smem           not ended   n/a         running when these records were written
smem64         not ended   n/a         running when these records were written
=============  ==========  ==========  ===========================================

==========================  ==============  ==============
Figure (sign-off)           1.2 (C2)        1.3 (C3)
==========================  ==============  ==============
setup at SS (func)          +26.6 ps        +28.1 ps
hold at FF                  +11.1 ps        +11.3 ps
workload power at SS        83.26 mW        95.18 mW
logic cell area             12,550 um2      12,539 um2
cells after synthesis       50,398          50,112
==========================  ==============  ==============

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

Not done: the sign-offs of the repaired 1.1 (C1) and smem64 (C4) had not
reached a verdict when this record was written, and their rows in
``runs/signoff.csv`` are still those of release 1.4.
