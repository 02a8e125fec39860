# Apse-SMEM

Apse-SMEM (`smem`) is the tile shared memory of one GPU compute unit: 32 KB in
eight banks of one 256x128 SRAM each, with a tile read port, the async copy
engine's writes and the matrix units' tile stores coming in, and read tiles
going back to four matrix-unit quadrants as 32-bit lane fragments, plain or
transposed. It is built flat, at about 50,000 instances after synthesis, on
ASAP7 with M8 and M9 removed, for a 937 ps (1.067 GHz) core clock.

Release 1.2 (`smem_eco1`) adds two read-only APB counters, `READ_TILES` and
`WRITE_TILES`, to the routed layout of 1.1 by a functional ECO. Speed grade
1200 (`smem_1200`, release 1.3) is the function of 1.2 closed at 833 ps
(1.2 GHz) as a layout of its own on the same outline, pins and abstract. The
derivative `smem64` (release 1.4) holds 64 KB in sixteen SRAMs on an outline
of its own.

Every configuration carries the register crossing repair: an APB reset
starts a handshake of its own with the core, so that no later register access
can take the answer to an abandoned one, and a core reset no longer cuts the
acknowledge short. It is added to each released layout by a functional ECO
(runs C1 to C4, [runs/crossing_repair.rst](runs/crossing_repair.rst)), and
the delivered layouts are these four repaired ones.

![Routed layout of 1.1, run G3](doc/images/routed_small.png)

The picture is run G3, the layout of 1.1 that C1 starts from: SRAMs in four
mirrored pairs at mid-height, the hub between the second and third pair, the
keep-out at the northeast corner and the M7 grid straps as vertical stripes.
See also [G3 at full size](doc/images/routed.png), [the placed
design](doc/images/placed.png), [the ECO patch of E8](doc/images/eco1_patch.png),
[grade 1200, run H6](doc/images/g1200_routed.png) and [smem64, run
K13](doc/images/smem64_routed.png). The repair adds about 45 cells near the
northeast corner of each and moves none, so the pictures of the start
layouts show the delivered ones at this scale.

## Targets and results

The figures are those of the four repaired layouts, the delivered ones.
Each names its run ([runs/README.rst](runs/README.rst)). R16 is the
sign-off of all four on the inputs of commit 362ae18, whose figures are the
rows of `runs/signoff.csv`. C1 to C4 are the repaired layouts, measured by
the project's own checks at the same commit, and T2, H6 and K13 the
placements that the repair keeps. Slacks are at SS unless marked. The
slacks at the SRAM pins and of `scan_en` are the worst of the sign-off's
tables of endpoint slack.

| Target | Specification | smem 1.1, 937 ps | smem_eco1 1.2, 937 ps | smem_1200 1.3, 833 ps | smem64 1.4, 937 ps |
|---|---|---|---|---|---|
| Setup after placement, ideal clocks, kept by the repair | no worse than -47 ps | +9.2 ps (T2) | +9.2 ps (T2) | -23.2 ps (H6) | +36.5 ps (K13) |
| Setup at sign-off (func) | no negative slack with 5% OCV and 30 ps uncertainty (releases keep +20 ps) | +26.5 ps (R16) | +26.6 ps (R16) | +28.1 ps (R16) | +20.7 ps (R16) |
| Hold at sign-off (FF) | no negative slack at SS, TT and FF with 8 ps uncertainty (releases keep +8 ps at FF) | +11.2 ps (R16) | +11.1 ps (R16) | +11.3 ps (R16) | +11.8 ps (R16) |
| Slack at the SRAM pins (func) | no negative slack, with Liberty's setup and hold 10% larger | setup +67.7 ps, hold at FF +11.2 ps (R16) | setup +67.8 ps, hold at FF +11.2 ps (R16) | setup +43.4 ps, hold at FF +11.3 ps (R16) | setup +60.2 ps, hold at FF +16.1 ps (R16) |
| `scan_en` in shift mode | timed on `clk`, on its 5 ns budget at 10 ns, to every scan flip-flop and clock gate | 20,498 pins, setup +1,094 ps, hold at FF +27.6 ps (R16) | 20,562 pins, setup +1,094 ps, hold at FF +23.4 ps (R16) | 20,570 pins, setup +1,799 ps, hold at FF +35.5 ps (R16) | 18,286 pins, setup +1,406 ps, hold at FF +49.2 ps (R16) |
| Workload power at SS, SRAMs at 3 mW | 85.0 mW (1.1 and 1.2), 100.0 mW (grade), 120.0 mW (smem64) | 83.9 mW (R16) | 83.3 mW (R16) | 95.2 mW, SRAMs at 3.4 mW (R16) | 108.2 mW (R16) |
| Logic cell area | 12,600 um2 (1.1 and 1.2), 13,500 um2 (grade, smem64) | 12,486 um2 (R16) | 12,550 um2 (R16) | 12,539 um2 (R16) | 11,958 um2 (R16) |
| Read and write throughput, read latency | 1000 tiles each in 1,000 cycles, at most 8 cycles | 1000, 1000, 7 (R16) | 1000, 1000, 7 (R16) | 1000, 1000, 7 (R16) | 1000, 1000, 7 (R16) |
| Instances after synthesis | about 50,000 (`QUEUE_DEPTH` 2 to 5) | 50,004 (R16) | 50,398 (R16) | 50,112 (R16) | 48,878 (R16) |
| Outline, kept by the repair | 1.2 : 1, 46% at floorplan | 238.788 x 198.990 um, 46.0% (G3) | the same (E8) | the same (H6) | 291.816 x 243.000 um, 45.6%, 1.201 : 1 (K13) |
| Die area at RTL freeze | 47,520 um2 (smem64: 70,912 um2) | 47,516 um2 (R16) | 47,516 um2 (R16) | 47,516 um2 (R16) | 70,911 um2 (R16) |
| Keep-out of 15 x 15 um at the northeast corner, top layers | no cells and no M1 to M5 in it, no shape on M8, M9, V7, V8 | held, none (C1) | held, none (C2) | held, none (C3) | held, none (C4) |
| Worst vertical cut through an SRAM row, kept by the repair | under 70% of M4 and M6 tracks | 67.6% at placement (T2) | 67.6% at placement (T2) | 75.5% at placement (H6) | 65.7% at placement (K13) |
| Static IR drop, estimate at 3 mW per SRAM | at most 2.5% per rail | VDD 1.72% (10.8 mV), VSS 1.65% (10.4 mV) (R16) | VDD 1.71% (10.8 mV), VSS 1.63% (10.3 mV) (R16) | VDD 1.95% (12.3 mV), VSS 1.74% (11.0 mV), SRAMs at 3.4 mW (R16) | VDD 1.21% (7.6 mV), VSS 1.25% (7.9 mV) (R16) |
| Register clock slew at TT | at most 60 ps | 54.6 ps (C1) | 54.6 ps (C2) | 55.5 ps (C3) | 46.7 ps (C4) |
| Electrical | slew and load within their limits | pass (R16) | pass (R16) | pass (R16) | pass (R16) |
| SLVT share | at most 35% of cells | 1.2% of 76,941 (C1) | 1.6% of 77,428 (C2) | 10.8% of 75,210 (C3) | 0.8% of 77,713 (C4) |
| Grid share of M6 and M7, M7 feed spacing (VDD, VSS) | at most 15%, 40%, 40 um | 13.1%, 33.8%, 28.2 and 28.5 um (C1) | 13.1%, 33.8%, 28.2 and 28.5 um (C2) | 13.1%, 33.8%, 28.2 and 28.5 um (C3) | 12.9%, 33.8%, 28.2 and 28.5 um (C4) |
| Scan | 16 chains on `clk`, one on `pclk` | 15 x 1,236, 1,239 and 46, shift passes (C1) | 15 x 1,236, 1,303 and 47, shift passes (C2) | 15 x 1,240, 1,243 and 47, shift passes (C3) | 4 x 1,100, 11 x 1,101, 1,104 and 47, shift passes (C4) |
| DRC | no marker beyond the rules that stock blocks break | 0 on 96 of 480 windows (R16) | 0 on 96 of 480 windows (R16) | 0 on 96 of 480 windows (R16) | 0 on 150 of 750 windows (R16) |
| Gate simulation, final netlist | every run from every start | 24 of 24 (R16) | 24 of 24 (R16) | 24 of 24 (R16) | 24 of 24 (R16) |

## Status

The delivered layouts are the four repaired ones:

| Configuration | Layout | Final DEF | Sign-off |
|---|---|---|---|
| `smem` 1.1 | C1 on G3 | `9fb14cb7...4264fb` | `SIGNOFF PASS smem: 30 passed` (R16) |
| `smem_eco1` 1.2 | C2 on E8 | `00bd9ddf...04a8dc` | `SIGNOFF PASS smem_eco1: 30 passed` (R16) |
| `smem_1200` 1.3 | C3 on H6 | `50293ca2...6bd19` | `SIGNOFF PASS smem_1200: 30 passed` (R16) |
| `smem64` 1.4 | C4 on K13 | `30e02aea...64c4a4` | `SIGNOFF PASS smem64: 30 passed` (R16) |

Every own check passes on C1 to C4, the derivative's top fit included
(6.64 ps). In R16 each sign-off took 66 to 75 minutes at five jobs, and the
rebuild of the four layouts and their repairs 42 minutes
([runs/crossing_repair.rst](runs/crossing_repair.rst)).

The released layouts that the repair starts from, and the commits that
rebuild and sign them off as released (the ECO scripts of those releases
still run at `HEAD`, as the first stages of the repair):

| Configuration | Commit | Layout | Sign-off |
|---|---|---|---|
| `smem` 1.1 | 1f2cbad (tag `v1.1`) | G3, final DEF `185a85d4...1139e2` | `SIGNOFF PASS smem: 30 passed` |
| `smem_eco1` 1.2 | 3a8be5e (local tag `v1.2`) | E8, final DEF `e6d2bb9b...cc20db` | `SIGNOFF PASS smem_eco1: 31 passed` |
| `smem_1200` 1.3 | f589d68 | H6, final DEF `c4985932...bce950ad` | `SIGNOFF PASS smem_1200: 30 passed` |
| `smem64` 1.4 | a7ff62f (tag `v1.4`) | K13, final DEF `8d9fca79...24c973` | `SIGNOFF PASS smem64: 30 passed` |

Open items, none of which breaks a limit of the specification (each record
lists the rest at its end):

- 1.1: 717 SRAM inputs take a hold cell (1.0: 560), because the clock tree of 1.1 left the SRAM clock lead at 47 to 55 ps at SS.
- 1.1: the block can be placed in R0 only, because mirrored, its M4 and M6 (or M5 and M7) pins cannot all land on the top's tracks ([doc/integration.rst](doc/integration.rst)).
- 1.1: register clock slew is 54.6 ps against 60 ps and port registers lie up to 36.2 ps from the mean clock arrival, because the tree aims at a 70 ps slew and gated branches arrive late.
- 1.1: 273 hold links keep two to four cells, because each misses by more than one `HB4xp67` gives at FF.
- 1.1 and 1.2: the project's own equivalence check gives no verdict on final netlists with clock-gate copies, so the sign-off's `equiv` and `rtl` checks prove them instead.
- 1.2, the grade and smem64: the saturation mutant (bit 22 of `write_tiles`) survives, because the bench cannot reach a count near 2^22 and may not preset the counters inside the block. `make eco-check-counters` proves saturation on the RTL.
- 1.2: the sign-off's DRC windows hold 522 of the 705 cells that the counters' ECO added (490 in the window over the patch), so only the router's checker saw the other 183 (`make eco-drc-windows`).
- All four: the sign-off's DRC windows hold 5 of the 45 cells that the repair added in 1.1, 5 of 42 in 1.2, 9 of 43 in the grade and 7 of 42 in smem64, because the deck runs on a fifth of the die's windows and the repair lies in one band across the north of the die, so only the router's checker (0 violations) saw the others (`make eco2-CONFIG-drc-windows`).
- All four: the floorplan check, which is written for the placed design, fails `chain_balance` on the repaired layouts, because one chain on `clk` is longer than the others: by 3 flip-flops in 1.1 and the grade, by 3 or 4 in smem64 and by 67 in 1.2, and `chain_wiring` on every routed layout, because hold buffers sit on scan links. Scan shift passes on every chain.
- 1.3: the worst vertical cut through the SRAM row reads 75.5% at placement against the plan's 70%. Global routing ended with no overflow and detailed routing with no violation.
- 1.3: the grade's equality to 1.2 at the ports rests on a lock-step bench of 8 seeds on the repaired sources (`make eco2-grade-lockstep`), not a proof.
- smem64: the input ports keep 1,573 hold cells against the plan's 1,300 for both port classes, because the tool's hold repair pads ends that already meet its margin; a trial that repairs missed ends only and trims the rest reached 1,386 cells in all, with no hold margin to spare ([runs/smem64.rst](runs/smem64.rst)).
- smem64: 261 input pins carry 5 to 23 fF of the block's own wire, so the top fit passes on its sample of 47 pins (6.64 ps) and would miss by up to 12.3 ps at the heaviest of them.
- smem64: a copy in MY or R180 needs a top grid of its own on M7, because its straps fall 0.096 um off the other rail's R0 straps ([doc/integration.rst](doc/integration.rst)).
- smem64: `QUEUE_DEPTH` 3 was chosen at the first synthesis and is kept; with the SRAM clock gates the nearest-50,000 rule would now pick 4.
- `scan_en` is not timed into the 46 or 47 `pclk` scan flip-flops, which take it as the shift mode's constant, because its 5 ns budget on `clk` cannot be bounded across to `pclk` within the specification's 937 ps and a false path leaves that crossing without a bound. It is timed to every scan flip-flop and clock gate on `clk`.
- In shift mode the request fields' crossing is taken on its reason alone (scheme other), because the `pclk` registers shift there; the functional mode checks it as qualified data.
- A `MODE` write that the core carries out in a spell of two or more edges out of reset completes even when the core is back in reset, and the next reset clears `MODE`, as the interface document states.
- The bench allows a counter read to see the fourth `clk` edge as the synchronizer's late case, which Verilator never produces.

## Building and testing

The flow needs the ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, Verilator, ImageMagick, GNU time, Python 3 with docutils and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF
PASS` counts as signed off. The ECO's patch derivation also needs `z3`, the
counters' proof SymbiYosys with Yices, and `make model` Debian's `rumur`.
Which tool runs synthesis, layout, simulation and the equivalence check is
given in [tools/README.rst](tools/README.rst).

The test command is `.ci/run`, which installs what is missing and calls `make
ci`. CI runs the sign-off's function checks of every configuration, the flow
through placement, the early constraint check and the equivalence of the
placed netlist for the block and smem64, the block's floorplan check and the
documents check. `make signoff` rebuilds the four frozen layouts and
their repairs, and runs the sign-offs of the repaired layouts, two at a time,
and their own checks.

| Configuration | Make targets |
|---|---|
| `smem` 1.1 | `synth`, `place`, `eco`, `views`, `check-top`, `check-own`, `check-own-bad`, `equivalence`, `hold-buffers`, `clock-report`, `signoff` |
| `smem_eco1` 1.2 | `eco-sources`, `eco-synth`, `eco-patch`, `eco1`, `eco-views`, `eco-check-own`, `eco-equivalence`, `eco-final`, `eco-drc-windows` |
| `smem_1200` 1.3 | `grade-sources`, `grade-synth`, `grade-eco`, `grade-views`, `grade-check-own`, `grade-lockstep`, `grade-final` |
| `smem64` 1.4 | `smem64-synth`, `smem64-eco`, `smem64-views`, `smem64-check-own`, `smem64-check-top`, `smem64-clock-report`, `smem64-band-cut`, `smem64-final`, `smem64-signoff` |
| repair of each | `eco2-CONFIG-sources`, `-synth`, `-patch`, `eco2-CONFIG`, `-views`, `-views-update`, `-check-own`, `-drc-windows`, and `eco2-smem64-check-top`, `eco2-grade-lockstep`, with CONFIG one of `smem`, `smem_eco1`, `smem_1200`, `smem64` |
| all | `check-docs`, `check-docs-bad`, `model` |

`make eco2-CONFIG-views` builds the hand-off views of a repaired layout (GDS,
abstract, pin order, Liberty models, netlists, SPEF and SDC), and the sign-off
holds the copies committed in `views/` equal to a new build. The integration
notes are in [doc/integration.rst](doc/integration.rst). `build/` is a working
folder and is never committed.
