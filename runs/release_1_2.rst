Release 1.2: tile counters as a functional ECO on the 1.1 layout
================================================================

Release 1.2 adds ``READ_TILES`` and ``WRITE_TILES`` to the signed-off layout
of release 1.1 by a functional ECO (plan, Release 1.2). The frozen flow
rebuilds the final DEF of 1.1 byte for byte (SHA-256 ``185a85d4...1139e2``),
``make eco-start`` checks that sum, and the ECO stage (eco/eco1.tcl) patches
that database. The targets are the locked limits of the block, unchanged,
with setup at SS at least +20 ps and hold at FF at least +8 ps in both modes,
and the ECO's own goals: no cell of 1.1 moved, and cells added, cells removed
and nets routed again at most twice the plan's estimate.

The RTL and bench of 1.1 stay frozen. The changes of 1.2 are patches in
``eco/`` that make applies to a copy in the build folder, and the sign-off
judges the result with ``signoff/smem_eco1.toml``. The abstract and pin order
are those of 1.1.

Before and after
----------------

Release 1.1 is run G3 (rebuilt by its release run), release 1.2 is run E8
(commit e4901f9), rebuilt by R12, the whole flow and sign-off from a clean
clone of commit a3f153d with ``--record``, and by the release run of commit
3a8be5e. Figures are R12's sign-off's
unless marked as the flow's or an own check's.

==============================  ========================  ========================
Figure                          1.1                       1.2
==============================  ========================  ========================
registers                       19,819                    19,884
logic cells                     76,919                    77,412
cells added, removed            (start)                   705, 212
cells resized, moved            (start)                   0, 0
nets routed again               (start)                   1,519
logic cell area                 12,482 um2                12,547 um2
workload power at SS            83.87 mW                  83.25 mW
setup at SS (flow, func)        +23.1 ps                  +22.7 ps
setup at SS (sign-off, func)    +26.3 ps                  +26.1 ps
hold at FF (sign-off)           +12.4 ps                  +12.4 ps
register clock slew at TT       54.6 ps                   54.6 ps (``check-clock``)
setup, shift mode, SS           +392.4 ps                 +337.2 ps
IR drop, worst rail (estimate)  1.72%                     1.71%
DRC (router, after the ECO)     0                         0
scan chains                     16 x 1,236 and 43         15 x 1,236, 1,300 and 44
==============================  ========================  ========================

The patch
---------

The patched RTL synthesizes to 50,446 cells and 19,884 registers (1.1:
50,786 and 19,819). Synthesis maps the whole block afresh, so the new netlist
differs from the old one well beyond the register block, and only a
comparison by function can tell which registers changed. ``make eco-patch``
(eco/derive_patch.py) reported::

    derive: 4096 random patterns at one-probabilities [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
    derive: 106 changed endpoints, 65 new registers, 73 endpoints in scope proved unchanged, 351 SAT calls, 45 reuse candidates refuted
    derive: 519 gates copied, 194 nets of the database reused, 584 new nets
    derive: 212 cells of the database removed (5 hold buffers)

A first version compared signatures alone and found 67 changed endpoints. It
missed, among others, the APB request and response registers, whose new
decode differs only when ten address bits take one value, and half the bits
of the old counters, whose clear differs only on a write to ``WRITE_TILES``
with bit 0 set. SAT calls now settle every endpoint under ``u_regs`` and every
APB output, and every net reused from 1.1. Of the reuse candidates whose
signatures agreed, 45 were refuted. The sign-off's equivalence checks prove
the result: ``equiv`` (final netlist against the new synthesized one) and
``rtl`` (against the patched RTL) both pass on E1 and E6.

Runs of the ECO stage
---------------------

E1 ran the stage with every net timed on global-route estimates and with the
drivers of touched nets free to be resized. The flow read +23.1 ps of setup
at SS, but the sign-off's ``frozen`` check failed::

    fail placement: 271 changes: _047729_ (was 223.236 175.23 MX, is 223.29 175.23 MX), ...
    fail listed: 1 frozen.except names that match no change: FILLER_*

The 271 were the 212 swept gates, which the configuration did not list, and
59 cells of 1.1 that moved. A report of moved cells after each step showed
that the repairs move them: ``repair_design`` pushed 18 aside to legalize its
buffers and ``repair_timing`` 41 more. The fill needs no entry, since the
check leaves fill out.

E2 locked every cell of 1.1 during repair. Nothing moved, but setup at SS
fell to +17.8 ps on the carry path of the new counter::

    u_regs.write_tiles[0]$_DFFE_PP_/CLK  349.5  (clkbuf_leaf_95_clk, late)
    u_regs.write_tiles[9]$_DFFE_PP_/CLK  308.3  (clkbuf_leaf_148_clk, early)
    clock reconvergence pessimism         14.7

The two bits sat on leaves that part at the second level of the tree, so OCV
on 230 ps of uncommon clock cost about 40 ps.

E3 chose leaves within a 6 ps window of arrival and timed the nets that the
patch did not touch on the extraction of 1.1. It ended at -121.6 ps. Leaves
filled to 32 registers gave 105 to 114 ps of clock slew at SS, and repair,
now timing on two kinds of parasitics, took only its few-cell steps before it
stopped. E4 (leaves under one parent, at most 24 registers, and the repair's
area price raised) ended at -101.0 ps. E5 put pushed cells back after repair
instead of locking them and also ended at -101.0 ps, so the locking was not
the cause.

Trials on the patched database of E5 then ran setup repair alone, with the
new cells free. With every net on global-route estimates the new endpoints
ended at +38.5 ps (read on the extraction of 1.1 for untouched nets). With
that extraction read before repair they ended at -273 ps, after a buffering
step that read +26.6 ps inside the repair. So the repairs must time every net
the same way.

E6 repairs on global-route estimates alone, holds every cell of 1.1 at its
size and place (repair may buffer their nets), puts back the cells that the
repairs push aside and legalizes the new cells around them. The flow read::

    timing eco final: slow (SS) setup WNS 22.7 ps TNS 0.0 ps, hold WNS 23.7 ps TNS 0.0 ps
    timing eco final: fast (FF) setup WNS 219.8 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
    eco route: 0 violations

and the sign-off's ``frozen`` passed with 718 cells added, 212 removed (the
listed ones), 0 resized, 0 moved and 1,431 nets routed again. Its ``slack``
passed 36 of 36 and ``electrical`` 13 of 13. E7 was E6 without the raised area
price of the repair, which now stands in the tool layer's hook. It read
+7.9 ps, so the price stays.

E6's ``make eco-check-own`` then failed the clock check::

    CHECK clock FAIL TT: register clock slew 64.0 ps (limit 60), SRAM lead 43.0 ps (50 +/- 25)

The leaves of 1.1 that took new registers drove up to 24 and their drivers
keep their size, as the review of the ECO had warned (row E1). E8 gives the
64 new core registers three leaves of their own, ``BUFx4f`` cells hung on the
parent net that drives the most leaves near the patch. The leaves of 1.1 then
keep their loads, slew and arrival.

E8 kept E6's flow, and its new registers no longer touch the leaves of 1.1::

    eco: new leaf eco1_clkbuf_leaf_0 for 16 registers at (215.2, 173.9) um
    ...
    timing eco final: slow (SS) setup WNS 23.1 ps TNS 0.0 ps, hold WNS 23.7 ps TNS 0.0 ps
    timing eco final: fast (FF) setup WNS 219.8 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
    CHECK clock PASS TT: register clock slew 54.6 ps (limit 60), SRAM lead 43.0 ps (50 +/- 25)

R12 rebuilt 1.1 and E8 from a clean clone of a3f153d with the locked limits
beside it (``make signoff SIGNOFF_ARGS=--record``). ``make eco-start``
found the final DEF of 1.1 with its release SHA-256, the ECO stage made E8's
layout again, and the two sign-offs, run side by side (1 h 6 min and
1 h 10 min, 9.4 GB and 13.9 GB at most), ended::

    SIGNOFF PASS smem: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS smem_eco1: 30 passed; not applicable: antenna, levels, faults, record

The ECO's ``frozen`` check gave 705 cells added, 212 removed, 0 resized,
0 moved and 1,519 nets routed again, within the goals of 1,500, 440, 0 and
3,000. ``mutants`` caught 28 of 30 and 18 of 20 and left the same three
survivors of 1.1 logic (``replay_write``, ``deliver``, ``access``) and one
in the new counter, bit 22 of ``write_tiles`` stuck at 0, which only a count
near 2^22 shows. ``make check-own`` passed on the 1.1 layout, and ``make eco-check-own`` on the ECO layout, the counters' proof included. The whole
make took 1 h 36 min. The final DEF of the ECO has the SHA-256 sum
``e6d2bb9b...cc20db``, the same as E8's own build, for the next rebuild to
compare against.

The new registers' clocks and worst paths (build/eco1/pnr/8_eco1_registers.txt,
SS) show launch and capture on leaves of one parent::

    register                           arrival  worst launch into it               arrival  slack  worst capture from it              arrival  slack
    u_regs.read_tiles[0]$_DFFE_PP_       333.1  u_queue.read_slot[0]$_DFFE_PP_       318.5   76.4  u_regs.read_tiles[11]$_DFFE_PP_      330.6   28.9
    u_regs.read_tiles[31]$_DFFE_PP_      333.2  u_regs.read_tiles[0]$_DFFE_PP_       333.1   63.0  u_regs.core_data[31]$_DFFE_PP_       314.7  520.7
    u_regs.write_tiles[0]$_DFFE_PP_      328.1  u_queue.read_slot[0]$_DFFE_PP_       318.5   71.3  u_regs.write_tiles[16]$_DFFE_PP_     330.5   29.1
    u_regs.write_tiles[31]$_DFFE_PP_     333.2  u_regs.write_tiles[0]$_DFFE_PP_      328.1   93.1  u_regs.core_data[31]$_DFFE_PP_       314.7  539.4

The new core registers arrive at 328 to 335 ps at SS. Their counter partners
arrive within 5 ps of them, the queue registers that launch into them 10 to
15 ps earlier and the read data registers that capture from them 14 to 18 ps
earlier. No path of a new register keeps less than 28.9 ps at the flow's
extraction.

Release run
-----------

The release run is the same make under ``--release`` from a clean clone of
commit 3a8be5e with the locked limits beside it and an empty build folder.
It rebuilt the final DEF of 1.1 (``185a85d4...1139e2``) and the ECO's final
DEF (``e6d2bb9b...cc20db``) byte for byte, and the two sign-offs, side by side
(1 h 11 min and 1 h 7 min, 9.4 GB and 12.9 GB at most), ended::

    SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS smem_eco1: 31 passed; not applicable: antenna, levels, faults

``record`` held all 19 figures of each to runs/signoff.csv, ``goals`` passed
14 of 14 for the ECO (the frozen counts, the margins in both modes, power and
area), and ``make check-own`` and ``make eco-check-own`` passed on the two layouts, the
counters' proof included. The whole make took 1 h 41 min.

Bench cases added after the release
-----------------------------------

Review rows E4 and E9 were run after the release, as sections of the
existing ``core_reset`` run, since the sign-off allows twelve runs and 1.1
has twelve (doc/verification.rst). A counter read or a clear taken by the
core 0 to 30 edges before ``rst_n`` is first seen low gives either the count
from before the reset or 0, and both outcomes occur for every counter. A
``MODE`` write made during a core reset waits, the tiles offered in the first
cycle after the reset are accepted under the old mode, and the write then
holds every ready low while it applies. The 1.2 RTL passes both, so nothing
is pending on ``smem_eco1``. The bench, coverage and mutants checks of
``smem_eco1`` passed again with the new cases (16 of 16 bench items, 100% of
lines and branches, 28 of 30 and 18 of 20 mutants). The layout of 1.2 is
unchanged.

Left open
---------

- The new core registers hang on four new leaves under an existing parent,
  not on existing leaves as first planned, because the leaves of 1.1 could
  not take them within the 60 ps clock slew at TT (E6, 64.0 ps).
- Saturation at 2^32-1 is out of reach of the bench. ``make
  eco-check-counters`` proves the saturating step of all four counters on the
  patched RTL from every start value, and the equivalence checks carry it to
  the netlist, but the sign-off's mutant of the saturation terms (bit 22 of
  ``write_tiles`` stuck at 0) survives. A start value deposited into the
  counter registers by their RTL names was tried on a copy of the bench, and
  the sign-off's ``design`` check failed it (``bench/inside``: the bench may
  not reach inside the block), as it fails a thirteenth run. From the ports,
  bit 22 takes about 4.2 million write tiles at one a cycle, 50 s or more of
  simulation against the 40 s that all runs share. So the bench of
  1.2 has no saturation case, and the survivor stays.
- ``make eco-equivalence`` ended without a verdict (exit 2, "no relation
  between the registers was found", 17,863 registers without a partner).
  ``make equivalence`` on the final netlist of 1.1 ends the same way, so the
  project's own equivalence job does not serve final netlists with clock-gate
  copies. The sign-off's ``equiv`` and ``rtl`` checks prove the ECO's final
  netlist instead.
- The floorplan check, which CI runs on the placed design, fails two items on
  the ECO layout: ``chain_balance`` (chain 12 has 1,300 flip-flops against
  1,236) and ``chain_wiring``, which fails on the final layout of 1.1 as well,
  because hold buffers sit on scan links. The scan shift simulation passes
  through every chain of both layouts.
- The sign-off's DRC ran on 96 of the die's 480 windows of 11.2 um, as for
  1.1. ``make eco-drc-windows`` read the windows of the release run against
  the cells that the ECO added (fill left out). Six windows hold added cells,
  and window 0, which the sign-off placed over the patch, holds 490 of them::

      drc windows: 96 windows checked; 705 cells added, from (34.7, 145.0) to (236.9, 180.1) um
      drc windows: window 0 (208.3, 168.5) to (219.5, 179.7) um holds 490 added cells
      drc windows: window 67 (208.3, 178.5) to (219.5, 189.6) um holds 67 added cells
      drc windows: window 88 (208.3, 158.6) to (219.5, 169.8) um holds 96 added cells
      drc windows: 522 of 705 added cells lie in a checked window

  The patch's area is therefore among the checked windows. The other 183
  added cells, repair and hold buffers spread west along the rows, lie outside
  them, and only the router's checker, which found no violation after the
  ECO's route, saw them.
- The plan's section on the ECO, with its estimate, was written after runs E1
  to E6, from the derived patch and their counts, and not before the first run.
- Whatever release 1.1 left open stays open (runs/release_1_1.rst).
