Release 1.4: derivative smem64
==============================

Release 1.4 adds the derivative ``smem64``, the function of release 1.2 with
64 KB in sixteen SRAMs on an outline of its own (plan, Derivative smem64),
closed on run K13 (runs/smem64.rst, Closure). Releases 1.1, 1.2 and 1.3 stay
as they are, and the same make rebuilds their final DEFs byte for byte and
signs them off again. The derivative's targets are its locked limits
(``signoff/smem64.limits.toml``), with the outline at RTL freeze as a goal
(``die_area_um2`` at most 70,912), and setup at SS at least +20 ps and hold
at FF at least +8 ps in both modes as goals of ``signoff/smem64.toml``.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 1c1ff27 with
an empty build folder and the lock beside it (run R14). It rebuilt the four
layouts in 31 minutes, and the final DEFs of 1.1, 1.2, 1.3 and of the
derivative's closure run passed their checks. The sign-offs ran two at a
time, 1.1 beside 1.2 and the grade beside the derivative, and every one ended
``SIGNOFF PASS``. The own checks of the four layouts then passed, the
derivative's top fit included. The make took 2 h 52 min and ended with exit
status 0. Its rows of ``runs/signoff.csv`` were committed alone as a7ff62f:
the derivative's changed from K8's (setup +20.7 ps, hold +11.8 ps, power
108.19 mW, cell area 11,955.6 um2), and the other three stayed the same.

=============  ==========  ==========  ===========================================
Sign-off       Wall time   Peak RSS    Verdict
=============  ==========  ==========  ===========================================
smem           58.3 min    8.8 GB      SIGNOFF PASS smem: 29 passed
smem_eco1      61.4 min    10.9 GB     SIGNOFF PASS smem_eco1: 30 passed
smem_1200      65.2 min    9.0 GB      SIGNOFF PASS smem_1200: 29 passed
smem64         58.1 min    9.9 GB      SIGNOFF PASS smem64: 29 passed
=============  ==========  ==========  ===========================================

Peak RSS is that of the largest single process of each sign-off, as GNU time
reports it. The machine's used memory read 32 GB with the first pair running.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran uninterrupted in a clean clone
of a7ff62f with an empty build folder and the lock beside it (run 1.4), from
17:31 to 20:07. It rebuilt the four layouts, and ``eco-final``,
``grade-final`` and ``smem64-final`` passed: the final DEFs of 1.1, 1.2 and
1.3 byte for byte, and that of the derivative equal to its closure run K13.
Every sign-off ended ``SIGNOFF PASS``, and every own check passed on the four
layouts, the derivative's top fit in R0, MX, MY and R180 included (largest
difference 6.64 ps). The make took 2 h 35 min and ended with exit status 0.
Its figures equal those of R14 in every row of ``runs/signoff.csv``.

=============  ==========  ==========  ===========================================
Sign-off       Wall time   Peak RSS    Verdict
=============  ==========  ==========  ===========================================
smem           57.2 min    9.2 GB      SIGNOFF PASS smem: 30 passed
smem_eco1      59.7 min    12.7 GB     SIGNOFF PASS smem_eco1: 31 passed
smem_1200      58.6 min    9.0 GB      SIGNOFF PASS smem_1200: 30 passed
smem64         53.3 min    9.9 GB      SIGNOFF PASS smem64: 30 passed
=============  ==========  ==========  ===========================================

Under ``--release`` the ``record`` check compares the figures with the
committed rows, so each configuration counts one check more than in R14.

==============  ========================  ==================================
Own check       Configuration             Result
==============  ========================  ==================================
``check-own``   1.1, 1.2, 1.3, smem64     0 of 7 targets failed, each
clock at TT     1.1, 1.2, 1.3             SRAM lead 42.9, 43.0, 46.4 ps
                                          (50 +- 25), slew 54.6 to 55.5 ps
clock at TT     smem64                    SRAM lead 59.4 ps (55 +- 15),
                                          slew 46.7 ps
counters        1.2                       proof by k-induction passed
top fit         smem64                    R0, MX, MY, R180 within 6.64 ps
==============  ========================  ==================================

The release commit a7ff62f carries the tag ``v1.4``.

Figures of the four configurations
----------------------------------

Sign-off figures of the release run (func at SS for setup, FF for hold, both
modes equal at FF), with the own checks' figures where marked.

==========================  ==============  ==============  ==============  ==============
Figure                      1.1             1.2             1.3             1.4 (smem64)
==========================  ==============  ==============  ==============  ==============
core clock                  937 ps          937 ps          833 ps          937 ps
cells after synthesis       50,778          50,438          50,082          48,161
placed cells                76,919          77,412          75,196          77,700
logic cell area (um2)       12,482          12,547          12,536          11,956
die area (um2)              47,516          47,516          47,516          70,911
workload power at SS        83.87 mW        83.25 mW        95.33 mW        108.19 mW
leakage at SS               1.94 mW         1.96 mW         2.28 mW         2.89 mW
setup at SS (func)          +26.3 ps        +26.1 ps        +27.7 ps        +20.7 ps
setup at SS (shift)         +392.4 ps       +337.2 ps       +179.4 ps       +237.3 ps
hold at FF                  +12.4 ps        +12.4 ps        +11.5 ps        +11.8 ps
IR drop, worst rail         1.72%           1.71%           1.95%           1.25% (7.9 mV)
wire length                 1.571 m         1.579 m         1.535 m         1.971 m
DRC                         0 markers       0 markers       0 markers       0 markers
read latency                7 cycles        7 cycles        7 cycles        7 cycles
SRAM lead at TT             not taken       not taken       46.4 ps         59.4 ps
(``check-clock``)                                           (release 1.3)   (K13)
==========================  ==============  ==============  ==============  ==============

The derivative's own checks on K13 passed: scan shift over 17 chains, reset
on RTL and netlist, clock (slew 46.7 ps and lead 59.4 ps at TT), SLVT 0.8%,
grid tracks M6 12.9% and M7 33.8%, no shape above M7, feeds 28.2 and
28.5 um apart, and the top fit in R0, MX, MY and R180 within 6.64 ps.

Final DEFs
----------

==============  ================================================================  ==========
Configuration   SHA-256 of the final DEF                                          Layout
==============  ================================================================  ==========
smem 1.1        185a85d4e070196efd6bfb76fabb4c60fe8b2b60819952df6b47cb92061139e2  G3
smem_eco1 1.2   e6d2bb9b70b3325803da814f524a295660e40ac1ba3d0c79b5dd8f83e4cc20db  E8
smem_1200 1.3   c49859327e1627866c3ce6b2917ddc24df3cd32994cdb13bc3acf015bce950ad  H6
smem64 1.4      8d9fca792784b6cc9431ddf36bce1b54e3a4c940e40f0f9d82140bf10924c973  K13
==============  ================================================================  ==========

CI
--

``.ci/run`` passed 18 of 18 steps on a clean clone of a7ff62f with an empty
HOME, in 17.0 min of steps while the release run's builds took the machine's
cores.

Open
----

What stays open from 1.1 to 1.3 is listed in their records and the README.
The derivative's open items are at the end of runs/smem64.rst: the input
ports' hold cells over the plan's figure, the heavy input pins outside the top
fit's sample, and the top grid that a mirrored copy needs.
