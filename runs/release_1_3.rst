Release 1.3: speed grade 1200
=============================

Release 1.3 adds speed grade 1200, the function of release 1.2 closed at
833 ps (1.2 GHz) as a layout of its own on the outline, pins and abstract of
1.1 (plan, Speed grade 1200). Releases 1.1 and 1.2 stay as they are: the
frozen flow rebuilds the final DEF of 1.1 (``185a85d4...1139e2``, ``make
eco-start``) and the ECO that of 1.2 (``e6d2bb9b...cc20db``, ``make
eco-final``) byte for byte. The grade's targets are its locked limits
(``signoff/smem_1200.limits.toml``) with setup at SS at least +20 ps and hold
at FF at least +8 ps in both modes as goals of ``signoff/smem_1200.toml``.
The grade's limits scale the port budgets with the period, count each SRAM
at 3.4 mW, and allow at most 100.0 mW of workload power and 13,500 um2 of
logic cells. Its runs H1 to H6 are recorded in runs/grade_1200.rst.

1.2 beside 1.3
--------------

Release 1.2 is the layout of run E8 with R12's sign-off figures. Release 1.3
is the layout of run H6, rebuilt byte for byte by R13 (the grade's final DEF
has SHA-256 ``c4985932...bce950ad``), with R13's sign-off figures unless marked
as an own check's.

==============================  ========================  ========================
Figure                          1.2                       1.3 (grade 1200)
==============================  ========================  ========================
core clock                      937 ps                    833 ps
registers                       19,884                    19,884
cells after synthesis           50,438                    50,082
logic cells after layout        77,412                    75,196
logic cell area                 12,547 um2                12,536 um2 (limit 13,500)
SLVT share                      1.6%                      10.8% (``check-vt``)
workload power at SS            83.25 mW (SRAMs 3 mW)     95.33 mW (SRAMs 3.4 mW,
                                                          limit 100.0)
leakage at SS                   1.96 mW                   2.28 mW
setup at SS (func)              +26.1 ps                  +27.7 ps
setup at SS (shift)             +337.2 ps                 +283.4 ps
hold at FF (both modes)         +12.4 ps                  +11.5 ps
hold at SS and TT (func)        +20.4 ps, +19.9 ps        +27.0 ps, +18.2 ps
register clock latency at SS    301 to 361 ps             364 to 402 ps
                                (``clock-report``)        (``check-clock``)
register clock slew at TT       54.6 ps                   55.5 ps (``check-clock``)
SRAM clock lead at TT           43.0 ps                   46.4 ps (``check-clock``)
IR drop, worst rail             1.71%                     1.95% (VDD, 12.3 mV;
                                                          limit 2.5%)
wire length                     1.579 m                   1.535 m
DRC                             0 on 96 of 480 windows    0 on 96 of 480 windows
gate simulation                 24 of 24                  24 of 24
mutants                         28 of 30, 18 of 20        28 of 30, 18 of 20
read latency                    7 cycles, 6.6 ns          7 cycles, 5.8 ns
scan chains                     15 x 1,236, 1,300 and 44  16 x 1,240 and 44
grid tracks, M6 and M7          13.1%, 33.8%              13.1%, 33.8%
M7 feeds                        28.2 and 28.5 um apart    28.2 and 28.5 um apart
abstract and pin order          those of 1.1              those of 1.1
==============================  ========================  ========================

The grade's four mutant survivors are those of 1.2: bit 22 of
``write_tiles`` stuck at 0 (out of the bench's reach, runs/release_1_2.rst),
``g_bank[4].u_bank.replay_write`` stuck at 0, ``g_return[1].u_return.deliver``
stuck at 1 and ``g_bank[5].u_bank.access`` stuck at 1, the three of 1.1.

Record run R13
--------------

R13 is a clean clone of commit b68c2f6 with the locked limits beside it and
an empty build folder, given ``make signoff SIGNOFF_ARGS=--record``. The make
rebuilt the three layouts in 20 min: the final DEFs of 1.1 and 1.2 passed
``eco-start`` and ``eco-final``, and the grade's final DEF equalled that of
H6. It then started the three sign-offs side by side at five jobs each, as
that commit's Makefile did, and in their first minutes the machine ran out of
its 47 GB: the kernel killed the sign-offs of ``smem`` and ``smem_1200``, and
that of ``smem_eco1`` went on. The make ended with exit 2 after every own
check had passed on all three layouts (``check-own``, ``eco-check-own`` and
``grade-check-own``, the counters' proof in both). Its wall time was
1 h 33 min.

The two killed sign-offs were then run again in the same clone with
``--record``, the grade's beside the end of 1.2's and that of 1.1 after it:

- ``smem_eco1``: SIGNOFF PASS, 30 passed (not applicable: antenna, levels,
  faults, record), every figure as in R12.
- ``smem_1200``: SIGNOFF FAIL, 28 passed, failed ``sdc``::

      fail limits/shift: set_max_delay: 0.937 (at most 0.833)

  The grade had taken the block's shift constraints, whose crossings keep the
  block's bound of 937 ps, while the grade's limits bound every mode to
  833 ps. Commit 1b54a47 gives the grade shift constraints of its own. They
  change no layout. The grade's ``slack`` and ``sdc`` checks, then its
  ``exceptions`` check, were run again in the same clone with them and
  ``--record``: slack 36 of 36, sdc 23 of 23 and exceptions 3 of 3 passed, and
  the recorded bound on the crossings became 0.833 ns (1.77 before, the sum
  of both modes' bounds).
- ``smem``: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, levels,
  faults, record), every figure as in the 1.1 release run.

runs/signoff.csv took the grade's 17 rows from these runs (commit f589d68).

Since then, ``make signoff`` runs the sign-offs of 1.1 and the grade side by
side at five jobs and that of 1.2 after them at ten. One sign-off at five jobs
held up to 18 GB.

CI passed on commit b68c2f6 in a clean clone with an empty HOME (11 steps,
8.7 min).

Release run
-----------

The release run is a clean clone of commit cd2eb48 with the locked limits
beside it and an empty build folder. There ``make build/pnr/7_eco.gds views
eco-views eco-sources grade-views grade-sources`` built the three layouts and
their views in 24 min, while R13's last sign-offs ran: the final DEFs of 1.1,
1.2 and the grade came out with the sums above, and the grade's timing models
equal those in views/g1200. The clone then took commit b9aa21e, which changes
only the order of the sign-offs in the Makefile, and ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` ran. ``eco-start`` and ``eco-final``
passed, the sign-offs of 1.1 and 1.2 ran side by side (56.6 min each, 9.5 GB
and 11.6 GB at most) and that of the grade after them at ten jobs (38.2 min,
12.2 GB). The make took 1 h 42 min and ended with::

    SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS smem_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL smem_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
            error run: runs/signoff.csv has no row for smem_1200: run once with --record, and commit it

and ``check-own``, ``eco-check-own`` and ``grade-check-own`` passed on the
three layouts, the counters' proof in both. The grade's record rows (commit
f589d68) reached the clone only after its sign-off had read the file, so
every check of the grade passed but the one that compares its figures with
them. Its figures equal the rows (setup +27.7 ps, hold +11.5 ps, 95.332 mW,
12,536 um2, 0.833 ns on the crossings).

The grade's sign-off was then run again in the same clone, now at commit
f589d68, alone at twelve jobs under ``--release`` (49.7 min, 11.9 GB), and ended::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smem_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 is the layout of H6 under commit f589d68, with releases 1.1 and
1.2 rebuilt byte for byte beside it.

Left open
---------

- The worst vertical cut through the SRAM row reads 75.5% of the M4 and M6
  tracks in the grade's placement (H2 to H6), above the plan's aim of 70% and
  the 67.6% of 1.0. Global route ends with no overflow and one gcell edge
  above the adjusted capacity, and detailed routing with no violation. The
  cut is a placement estimate, and no figure of it at global route exists.
- The floorplan check on the grade's placed design passes 32 of 33 items.
  ``chain_wiring`` failed when read against the chain file that the tree step
  wrote again, which no longer matches the placed wiring, so it was not
  judged on the grade.
- The grade's equivalence to 1.2 at the ports rests on the lock-step bench
  (8 seeds) and is not proved. The sign-off's ``equiv`` and ``rtl`` prove the
  grade's netlist equal to the grade's RTL.
- The plan's section on the grade was written after trial H1, and its RTL
  change follows H1's report.
- Whatever releases 1.1 and 1.2 left open stays open.
