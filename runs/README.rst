Runs
====

One row for each run that decided something. Slacks are in ps at SS unless
the row says otherwise. Before the clock tree they use ideal clocks and
estimated wires. The record of each run is in the file named in the last
column.

=====  ========  ==========  ============  ======  =======  =====  ========  =====  ======  ==========================  ==============================
Run    Commit    Queue       Stage         WNS     TNS      Hold   Overflow  DRC    Cells   Area (um2)                  Record
                 depth
=====  ========  ==========  ============  ======  =======  =====  ========  =====  ======  ==========================  ==============================
T1     (2)       4           placement     -149    n/a      n/a    n/a       n/a    n/a     n/a                         trial_placement.rst
T2     57ed0eb   5           placement     +9.2    0        -7.0   (1)       n/a    50,786  22,749 cells and macros     trial_placement.rst
F1     1e28ba7   5           ECO, GDS      +30.7   0        +10.0  0         0      90,576  25,034 cells and macros     first_full_pass.rst
F2     e642d3e   5           ECO, GDS      +27.2   0        +12.5  0         0      83,826  13,218 cells                closure.rst
F3     aca0902   5           sign-off      +58.1   0        +12.4  0         0      81,061  13,048 cells                closure.rst
R1     62dd5b5   5           sign-off      +58.1   0        +12.4  0         0      81,061  13,048 cells                closure.rst
1.0    84ab3f9   5           release       +58.1   0        +12.4  0         0      81,061  13,048 cells                release_1_0.rst
CT     (3)       5           clock tree    n/a     n/a      n/a    n/a       n/a    n/a     n/a                         release_1_1.rst
G1     (3)       5           ECO, GDS      +17.8   0        +13.2  0         0      77,437  12,491 cells                release_1_1.rst
G2     501d9b1   5           ECO, GDS      +36.5   0        +13.1  0         0      76,919  12,482 cells                release_1_1.rst
G3     d18e026   5           ECO, GDS      +23.1   0        +13.1  0         0      76,919  12,482 cells                release_1_1.rst
R11    8303b70   5           sign-off      +26.3   0        +12.4  0         0      76,919  12,482 cells                release_1_1.rst
1.1    1f2cbad   5           release       +26.3   0        +12.4  0         0      76,919  12,482 cells                release_1_1.rst
E1     (4)       5           ECO, GDS      +23.1   0        +11.6  0         0      n/a     n/a                         release_1_2.rst
E2     (4)       5           ECO, GDS      +17.8   0        +11.4  0         0      n/a     n/a                         release_1_2.rst
E3     (4)       5           ECO, GDS      -121.6  -9,886   +13.1  0         0      n/a     n/a                         release_1_2.rst
E4     (4)       5           ECO, GDS      -102.5  -8,449   +12.2  0         0      n/a     n/a                         release_1_2.rst
E5     (4)       5           ECO, GDS      -101.0  -9,395   +12.8  0         0      n/a     n/a                         release_1_2.rst
E6     (4)       5           ECO, GDS      +22.7   0        +13.1  0         0      77,425  12,548 cells                release_1_2.rst
E7     (4)       5           ECO, GDS      +7.9    0        +13.1  0         0      n/a     n/a                         release_1_2.rst
E8     e4901f9   5           ECO, GDS      +23.1   0        +13.1  0         0      77,412  n/a                         release_1_2.rst
R12    a3f153d   5           sign-off      +26.1   0        +12.4  0         0      77,412  12,547 cells                release_1_2.rst
1.2    3a8be5e   5           release       +26.1   0        +12.4  0         0      77,412  12,547 cells                release_1_2.rst
H1     (5)       5           global route  -57.7   -403     +12.1  0         n/a    n/a     n/a                         grade_1200.rst
H2     add8719   5           ECO, GDS      +19.1   0        +13.0  0         0      n/a     n/a                         grade_1200.rst
H3     7554ab3   5           ECO, GDS      +27.9   0        +12.8  0         0      n/a     n/a                         grade_1200.rst
H4     (5)       5           ECO, GDS      +24.3   0        +12.7  0         0      75,586  n/a                         grade_1200.rst
H5     c888ba3   5           ECO, GDS      +5.9    0        +12.0  0         0      n/a     n/a                         grade_1200.rst
H6     75fd0d0   5           ECO, GDS      +28.6   0        +12.0  0         0      75,196  n/a                         grade_1200.rst
R13    b68c2f6   5           sign-off      +27.7   0        +11.5  0         0      75,196  12,536 cells                release_1_3.rst
1.3    f589d68   5           release       +27.7   0        +11.5  0         0      75,196  12,536 cells                release_1_3.rst
K1     (6)       3           ECO, GDS      +17.3   0        +11.7  0         0      80,272  n/a                         smem64.rst
K2     (6)       3           ECO, GDS      +22.8   0        +11.6  0         0      82,090  n/a                         smem64.rst
K3     (6)       3           global route  -10.2   n/a      +12.0  0         n/a    n/a     n/a                         smem64.rst
K4     (6)       3           ECO, GDS      +22.1   0        +11.6  0         0      79,389  n/a                         smem64.rst
K5     (6)       3           ECO, GDS      +18.0   0        +12.2  0         0      79,286  n/a                         smem64.rst
K6     (6)       3           placement     -137.2  -1,356   +1.7   n/a       n/a    n/a     n/a                         smem64.rst
K7     5efeeb1   3           sign-off      +9.3    0        +10.6  0         0      80,450  12,083 cells                smem64.rst
K8     (7)       3           ECO, GDS      +22.3   0        +12.2  0         0      80,505  n/a                         smem64.rst
K9     (8)       3           final         +19.7   0        +0.9   0         0      77,457  n/a                         smem64.rst
K10    (8)       3           ECO, GDS      +23.0   0        +11.8  0         0      n/a     n/a                         smem64.rst
K11    (8)       3           ECO, GDS      +23.1   0        +11.8  0         0      n/a     n/a                         smem64.rst
K12    (8)       3           ECO, GDS      +22.2   0        +12.1  0         0      77,700  n/a                         smem64.rst
K13    1c1ff27   3           ECO, GDS      +22.2   0        +12.1  0         0      77,700  n/a                         smem64.rst
R14    1c1ff27   3           sign-off      +20.7   0        +11.8  0         0      77,700  11,956 cells                release_1_4.rst
1.4    a7ff62f   3           release       +20.7   0        +11.8  0         0      77,700  11,956 cells                release_1_4.rst
C1     (10)      5           ECO, GDS      +23.2   0        +12.9  0         0      76,941  n/a                         crossing_repair.rst
C2     (10)      5           ECO, GDS      +23.6   0        +12.9  0         0      77,428  n/a                         crossing_repair.rst
C3     (10)      5           ECO, GDS      +24.9   0        +12.0  0         0      75,210  n/a                         crossing_repair.rst
C4     (10)      3           ECO, GDS      +22.1   0        +12.1  0         0      77,713  n/a                         crossing_repair.rst
R15    f606396   5           sign-off      +26.6   0        +11.1  0         0      77,428  12,550 cells (1.2)          crossing_repair.rst
R15    f606396   5           sign-off      +28.1   0        +11.3  0         0      75,210  12,539 cells (grade)        crossing_repair.rst
R16    362ae18   5           sign-off      +26.5   0        +11.2  0         0      76,941  12,486 cells (1.1)          crossing_repair.rst
R16    362ae18   5           sign-off      +26.6   0        +11.1  0         0      77,428  12,550 cells (1.2)          crossing_repair.rst
R16    362ae18   5           sign-off      +28.1   0        +11.3  0         0      75,210  12,539 cells (grade)        crossing_repair.rst
R16    362ae18   3           sign-off      +20.7   0        +11.8  0         0      77,713  11,958 cells (smem64)       crossing_repair.rst
=====  ========  ==========  ============  ======  =======  =====  ========  =====  ======  ==========================  ==============================

Runs F1 and F3 give the sign-off's worst setup (func, SS) and hold (FF), and
F2 the flow's own after the ECO stage. The DRC count is the router's checker
after the ECO route; F3's sign-off DRC found no marker either. Cells are logic
cells after layout, without taps and fill, and F2 and F3 count the final DEF
(F1's DEF held 93,173 by that count). F1's area includes the SRAMs. F3's whole
sign-off failed only gate simulation from one random start, which the
power-up reset order of commit 62dd5b5 mends (see its record). R1 is the
whole flow and sign-off from a clean clone of 62dd5b5, with the same layout
as F3, and ends with SIGNOFF PASS. Release 1.0 is the same layout judged
under the release bars from a clean clone of 84ab3f9, also SIGNOFF PASS.

(1) Placement's congestion estimate: no global-route overflow once routing is
allowed to exceed the adjusted capacity, with 7,969 gcells above the
adjustment of 0.25. Every one of them still has free tracks.

(2) An RTL version before the first commit, whose paths decided the change A1.

(3) Trials CT1 to CT12: the clock tree step of commit 501d9b1 with its
settings changed by hand for each, on the placed design of 1.0. Their figures
are in the record. G1 is the same flow before the
hold-chain step and the ECO's setup margin of 22 ps were added.

Runs G1 to G3 give the flow's own figures after the ECO (setup at SS, hold at
FF), and R11 the sign-off's (func, SS and FF). R11 is the whole flow and
sign-off from a clean clone of 8303b70 with ``--record``, with the layout of
G3, and ends with SIGNOFF PASS. Release 1.1 is the same layout judged under
the release bars from a clean clone of 1f2cbad, also SIGNOFF PASS. The power and area of G2 and G3 are the sign-off's, from runs of its
placement, power and slack checks alone (85.036 mW and 83.865 mW).

(4) Runs of the ECO stage of release 1.2 on the final layout of 1.1, with
the stage script changed between them as their record says, before its
commit. E8 is the committed stage. E1 to E8 give the flow's own figures after the ECO's detailed route
(setup at SS, hold at FF), and E6 the sign-off's cell area and cell count from
a run of its placement, power and frozen checks alone. Cells count the logic
cells of the final DEF without taps and fill.

R12 is the whole flow, ECO and sign-off of both
layouts from a clean clone of a3f153d with ``--record``, with the layout of
E8, and ends with SIGNOFF PASS for ``smem`` and ``smem_eco1``; its row gives
the ECO layout's sign-off figures. Release 1.2 is the same two layouts judged under the
release bars from a clean clone of 3a8be5e, also SIGNOFF PASS for both.

(5) Runs of speed grade 1200 at 833 ps (runs/grade_1200.rst), each the whole
flow of the grade in a build folder of its own, with the settings changed
between them as the record says. H1 ran before the grade's RTL patch, and H4
before its change of the ECO's slew repair was committed. H1 gives the flow's
setup and hold after repair on global routes, the others the flow's own
figures after the ECO (setup at SS, hold at FF). Cells count the logic cells
of the final DEF by ``check-vt``.

R13 is the whole flow, ECO, grade and sign-off of the three layouts from a
clean clone of b68c2f6 with ``--record``. Its row gives the grade's sign-off
figures (func at SS, FF). Two of its three sign-offs were killed when the
machine ran out of memory and were run again in the same clone, and the
grade's failed ``sdc`` until commit 1b54a47 (release_1_3.rst).

(6) Runs of the derivative ``smem64`` (runs/smem64.rst), each the whole flow
of the derivative with its settings changed between them as the record says,
before their commit. K5 ran in a folder of its own with K4's settings and
another SRAM tap weight. K6 had an RTL change that was taken back. K7's row
gives its sign-off figures (func, SS and FF). K8 is the first full pass:
K7 with a clock gate on each SRAM. Hold is at FF after the ECO stage, except for
K3 (after global route) and K6 (at placement, ideal clocks, SS).

(7) The commit that lands K8 with its sign-off record; runs/smem64.rst
gives its sign-off figures.

(8) Closure runs of the derivative (runs/smem64.rst, Closure), each the whole
flow from the same placement with the clock plan's SRAM branch, before the
commit that lands them: 12dd2a8 lands the flow of K11, f3bb248 and 1c1ff27
that of K13. K9 stopped after the final stage (hold before the ECO), and K12
differs from K13 only in the names of the chain's nets. K13 is the closure
layout. Cells of K9 are the final stage's count, of K12 and K13
``check-vt``'s.

(9) R14 is the whole flow of the four layouts and their sign-offs from a
clean clone of 1c1ff27 with ``--record``, and 1.4 the same from a clean clone
of a7ff62f with ``--release``. Their rows give the derivative's sign-off
figures (func at SS, FF) on the layout of K13.

(10) Runs of the register crossing repair (runs/crossing_repair.rst), each
the ECO of one released layout: C1 on G3, C2 on E8, C3 on H6 and C4 on K13.
They ran before the commits that land their flow and constraints, up to
f606396, and make rebuilds each final DEF byte for byte at 362ae18. Their
slacks are the flow's after the ECO (setup at SS, hold at FF), and their
cells the logic cells of the final DEF by ``check-vt``. R15 and R16 are
sign-offs of the repaired layouts with ``--record``, one row for each
configuration (func at SS, FF). R15 judged 1.2 and the grade in the working
build, and its runs of 1.1 and smem64 were stopped before a verdict. R16
rebuilt the four layouts in an empty build folder and signed off all four,
and its rows are those of ``runs/signoff.csv``.
