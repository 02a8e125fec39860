Speed grade 1200: runs H1 to H6
===============================

Speed grade 1200 is the block of release 1.2 closed at 833 ps (plan, Speed
grade 1200). Each run below is the whole flow of the grade, from synthesis of
the patched RTL to the ECO stage, in a build folder of its own, except H6,
which repeats only the ECO stage on the database of H5. Slacks are the flow's
own at SS unless marked, and the class tables come from
``flow/slack_classes.tcl``, which times one corner on the database and names
the class of the worst path to each endpoint. The commit messages of these
runs call them G1 to G6, a name that release 1.1 had already given to its own
runs.

=====  ====================================================  ===========  ===========  ===========  ===========
Run    Change                                                Placement    Global       Final        After ECO
                                                                          route
=====  ====================================================  ===========  ===========  ===========  ===========
H1     RTL of 1.2, the block's settings, 833 ps constraints  -204.5       -57.7        not routed   not routed
H2     port registers load on ready (grade/rtl.patch)        -23.2        -17.0        +12.3        +19.1
H3     SLVT port buffers, ECO setup aim 30 ps                -23.2        +10.2        +13.1        +27.9
H4     slew repaired again after the ECO's Vt swaps          -23.2        +10.2        +13.1        +24.3
H5     clock tree slew aim 62 ps at SS (block: 70)           -23.2        +23.3        +33.4        +5.9
H6     setup repaired again after that slew repair           -23.2        +23.3        +33.4        +28.6
=====  ====================================================  ===========  ===========  ===========  ===========

Placement slacks use ideal clocks. Hold at FF after the ECO was +13.0, +12.8,
+12.7, +12.0 and +12.0 ps in H2 to H6.

H1: the port enables
--------------------

The 1.2 layout timed at 833 ps fails on 1,013 endpoints (plan, The 1.2 layout
at 833 ps). H1 took the patched RTL of 1.2 through the block's flow with the
grade's constraints. Synthesis gave 50,089 cells and estimated the clock met
with 1 ps to spare. The flow stopped at global route, because setup after
repair (-57.7 ps) was below the -20 ps at which detailed routing starts. On a
fresh global route of its database, 118 endpoints failed:

======================  =======  ==========  ==================================================
Class                   Failing  Worst (ps)  Worst path
======================  =======  ==========  ==================================================
Clock-gate enables      50       -103.4      ``tst_valid`` to a tile-store lane gate
Crossbars               16       -80.9       T's quadrant to a bank register (the stall)
Tile-store inputs       34       -25.4       ``tst_row`` to ``tst_same``
Request inputs          12       -22.1       ``cpw_row`` to ``cpw_same``
Ready outputs           4        -26.9       a queue register to ``scan_out[6]``
T to O                  2        -3.7        ``tile_transpose`` to an output register
======================  =======  ==========  ==================================================

The enable path ran from the pin in the southeast corner 145 um north to the
AND of ``tst_take`` in the hub, next to the logic of ``tst_ready``, and back
south to gates spread over 90 um, and each gate is clocked ahead of its
registers. H2 therefore changes the RTL (plan, RTL change).

H2: RTL change
--------------

With the enables taken from ``*_ready``, the inputs reach only the held flags
and the age order. Placement went from 154 failing endpoints to 8, and
the clock tree step ended at +25.8 ps. Global route repaired to -17.0 ps,
detailed routing gave no violation, and the ECO ended at +19.1 ps against its
aim of 22 ps. The sign-off of H2, stopped after its power check, passed slack
and failed electrical on eight loads of one net at 0.330 ns (limit 0.32) and
on ``cpw_valid``, whose port buffer the tree step had folded into a gate.
Workload power was 94.5 mW. The worst classes after the ECO were port paths::

    class setup slow tile_store_input   0 failing, worst 18.5 ps  tst_row[39] -> u_intake.tst_same[9]$_DFF_P_/D
    class setup slow ready_output       0 failing, worst 20.0 ps  u_intake.tst_same[2]$_DFF_P_/QN -> req_ready

H3 and H4: port buffers and slew
--------------------------------

Every port path passes the port buffer of the flow, an LVT ``BUFx2`` that took
50 ps on ``req_ready`` in H1. H3 makes it SLVT, 6,407 cells, and raises the
ECO's setup aim to 30 ps. Global route then repaired to +10.2 ps and the ECO
ended at +27.9 ps. The sign-off of H3, stopped after its bench check, failed
electrical on the same net as H2 at 0.323 ns: the ECO's Vt recovery had moved
its driver, an ``INVx1``, from SLVT to RVT. H4 lets the ECO repair slew again
after the swaps, with a 10% margin, and passed electrical and slack at
sign-off (+24.3 ps by the flow). Its own checks failed ``check-clock``::

    clock: TT clk gated registers       18475    286.6    306.9    335.9     49.3     61.5
    CHECK clock FAIL TT: register clock slew 61.5 ps (limit 60), SRAM lead 49.4 ps (50 +/- 25)

Three leaves that the tree builder put under queue lane gates drove 8 and 16
flip-flops at 80 ps at SS against the aim of 70.

H5 and H6: clock tree aim
-------------------------

H5 aims the tree at 62 ps at SS. The tree came out at 321 to 354 ps at SS after
the tree step (H4: 352 to 395 ps), and global route repaired to +23.3 ps, with
no overflow and one gcell edge above the adjusted capacity. The final layout
read +33.4 ps, but the ECO ended at +5.9 ps. Its Vt recovery had moved eight
cells of the ``tile_transpose`` select from SLVT to LVT, and the slew repair
after it then added an RVT ``BUFx2`` on the same path, which no setup repair
followed::

    2   12.6   98.4   92.4  924.3 ^ rebuffer25154/Y (INVx3_ASAP7_75t_L)
    2   17.3  145.4  110.3 1034.6 ^ load_slew32941/Y (BUFx2_ASAP7_75t_R)

H6 keeps the hold cells out of that slew repair and repairs setup after it.
The ECO then ended at +28.6 ps at SS and +12.0 ps of hold at FF.

Endpoints by class, before and after
------------------------------------

Before is the layout of 1.2 timed at 833 ps (plan, The 1.2 layout at 833 ps),
after the final layout of H6, both extracted and timed at SS by
``flow/slack_classes.tcl``:

=======================  ===================  ===================
Class                    1.2 at 833 ps        H6
=======================  ===================  ===================
Issue loop               0, +149.7            0, +202.1
Request inputs           39, -31.7            0, +31.8
Tile-store inputs        35, -33.9            0, +32.3
Crossbars                372, -64.2           0, +43.8
SRAM setup               66, -38.5            0, +33.9
SRAM clock-to-output     0                    0, +327.3
T to O                   310, -80.9           0, +28.6
Quadrant outputs         0, +7.1              0, +49.0
Quadrant ready inputs    0, +134.7            0, +131.4
Ready outputs            3, -19.9             0, +19.7
Clock-gate enables       52, -31.8            0, +38.2
APB crossings            0, +215.1            0, +163.6
Other registers          136, -75.1           0, +33.5
=======================  ===================  ===================

Each cell gives the failing endpoints and the worst slack in ps. The script
takes the port reference from one corner, so its ready output reads +19.7 ps
where the sign-off of H6 reads +27.7 ps as the worst setup of the functional
mode at SS. The sign-off's figure is the one held to the margin.
