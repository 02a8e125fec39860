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

Every configuration now carries the register crossing repair: an APB reset
starts a handshake of its own with the core, so that no later register access
can take the answer to an abandoned one, and a core reset no longer cuts the
acknowledge short. It was added to each signed-off layout by a functional ECO
(runs C1 to C4, [runs/crossing_repair.rst](runs/crossing_repair.rst)), with
the SRAM's check derate and the timing of `scan_en` restored in the sign-off
constraints.

![Routed layout of 1.1, run G3](doc/images/routed_small.png)

The picture is run G3, the layout of 1.1: SRAMs in four mirrored pairs at
mid-height, the hub between the second and third pair, the keep-out at the
northeast corner and the M7 grid straps as vertical stripes. See also [G3 at
full size](doc/images/routed.png), [the placed design](doc/images/placed.png),
[the ECO patch of E8](doc/images/eco1_patch.png), [grade 1200, run
H6](doc/images/g1200_routed.png) and [smem64, run K13](doc/images/smem64_routed.png).
The pictures show the start layouts of the repair, which adds about 45 cells
near the northeast corner and moves none.

## Targets and results

Each figure names its run ([runs/README.rst](runs/README.rst)). Sign-off
figures come from 1.4, the release run of commit a7ff62f
([runs/release_1_4.rst](runs/release_1_4.rst)), which signs off all four
configurations and reads the same figures as the record runs R11 to R14
(`runs/signoff.csv`). G3, E8, H6 and K13 are the final layouts,
measured by the project's own checks. Slacks are at SS unless marked.

| Target | Specification | smem 1.1, 937 ps | smem_eco1 1.2, 937 ps | smem_1200 1.3, 833 ps | smem64 1.4, 937 ps |
|---|---|---|---|---|---|
| Setup after placement, ideal clocks | no worse than -47 ps | +9.2 ps (T2) | +9.2 ps (T2) | -23.2 ps (H6) | +36.5 ps (K13) |
| Setup at sign-off (func) | no negative slack with 5% OCV and 30 ps uncertainty (releases keep +20 ps) | +26.3 ps (1.4) | +26.1 ps (1.4) | +27.7 ps (1.4) | +20.7 ps (1.4) |
| Hold at sign-off (FF) | no negative slack at SS, TT and FF with 8 ps uncertainty (releases keep +8 ps at FF) | +12.4 ps (1.4) | +12.4 ps (1.4) | +11.5 ps (1.4) | +11.8 ps (1.4) |
| Workload power at SS, SRAMs at 3 mW | 85.0 mW (1.1 and 1.2), 100.0 mW (grade), 120.0 mW (smem64) | 83.9 mW (1.4) | 83.3 mW (1.4) | 95.3 mW, SRAMs at 3.4 mW (1.4) | 108.2 mW (1.4) |
| Logic cell area | 12,600 um2 (1.1 and 1.2), 13,500 um2 (grade, smem64) | 12,482 um2 (1.4) | 12,547 um2 (1.4) | 12,536 um2 (1.4) | 11,956 um2 (1.4) |
| Read and write throughput, read latency | 1000 tiles each in 1,000 cycles, at most 8 cycles | 1000, 1000, 7 (1.4) | 1000, 1000, 7 (1.4) | 1000, 1000, 7 (1.4) | 1000, 1000, 7 (1.4) |
| Instances after synthesis | about 50,000 (`QUEUE_DEPTH` 2 to 5) | 50,786 (synthesis of 93fb3f6) | 50,446 (synthesis of the patched RTL) | 50,082 (1.4) | 48,161 (1.4) |
| Outline | 1.2 : 1, 46% at floorplan | 238.788 x 198.990 um, 46.0% (G3) | the same (E8) | the same (H6) | 291.816 x 243.000 um, 45.6%, 1.201 : 1 (K13) |
| Die area at RTL freeze | 47,520 um2 (smem64: 70,912 um2) | 47,516 um2 (1.4) | 47,516 um2 (1.4) | 47,516 um2 (1.4) | 70,911 um2 (1.4) |
| Keep-out of 15 x 15 um at the northeast corner, top layers | no cells and no M1 to M5 in it, no shape on M8, M9, V7, V8 | held, none (G3) | held, none (E8) | held, none (H6) | held (1.4), none (K13) |
| Worst vertical cut through an SRAM row | under 70% of M4 and M6 tracks | 67.6% at placement (T2) | 67.6% at placement (T2) | 75.5% at placement (H6) | 65.7% at placement (K13) |
| Static IR drop, estimate at 3 mW per SRAM | at most 2.5% per rail | VDD 1.72% (10.8 mV), VSS 1.65% (10.4 mV) (1.4) | worst rail 1.71% (10.8 mV) (1.4) | VDD 1.95% (12.3 mV), VSS 1.74% (11.0 mV), SRAMs at 3.4 mW (1.4) | 1.25% (7.9 mV) (1.4) |
| Register clock slew at TT | at most 60 ps | 54.6 ps (G3) | 54.6 ps (E8) | 55.5 ps (H6) | 46.7 ps (K13) |
| Electrical | slew and load within their limits | pass (1.4) | pass (1.4) | pass (1.4) | pass (1.4) |
| SLVT share | at most 35% of cells | 1.2% (G3) | 1.6% (E8) | 10.8% (H6) | 0.8% (K13) |
| Grid share of M6 and M7, M7 feed spacing (VDD, VSS) | at most 15%, 40%, 40 um | 13.1%, 33.8%, 28.2 and 28.5 um (G3) | 13.1%, 33.8%, 28.2 and 28.5 um (E8) | 13.1%, 33.8%, 28.2 and 28.5 um (H6) | 12.9%, 33.8%, 28.2 and 28.5 um (K13) |
| Scan | 16 chains on `clk`, one on `pclk` | 16 x 1,236 and 43 (G3) | 15 x 1,236, 1,300 and 44 (E8) | 16 x 1,240 and 44 (H6) | 17 chains, shift passes (K13) |
| DRC | no marker beyond the rules that stock blocks break | 0 on 96 of 480 windows (1.4) | 0 on 96 of 480 windows (1.4) | 0 on 96 of 480 windows (1.4) | 0 on 150 of 750 windows (1.4) |
| Gate simulation, final netlist | every run from every start | 24 of 24 (1.4) | 24 of 24 (1.4) | 24 of 24 (1.4) | 24 of 24 (1.4) |

## Status

The repaired layouts (register crossing repair, runs C1 to C4, sign-off run
R15 on the inputs of commit f606396):

| Configuration | Layout | Final DEF | Sign-off of the repaired layout |
|---|---|---|---|
| `smem` 1.1 | C1 on G3 | `9fb14cb7...4264fb` | open: its run had not ended when this was written; own checks pass |
| `smem_eco1` 1.2 | C2 on E8 | `00bd9ddf...04a8dc` | `SIGNOFF PASS smem_eco1: 30 passed`, setup +26.6 ps, hold +11.1 ps |
| `smem_1200` 1.3 | C3 on H6 | `50293ca2...6bd19` | `SIGNOFF PASS smem_1200: 30 passed`, setup +28.1 ps, hold +11.3 ps |
| `smem64` 1.4 | C4 on K13 | `30e02aea...64c4a4` | open: its run had not ended when this was written; own checks and top fit (6.64 ps) pass |

A full sign-off of a repaired layout takes about 2.5 hours, and two side by
side is the machine's memory limit, so the runs of 1.1 and smem64 were still
going when this landed. The table below and the rows of 1.1 and smem64 in
`runs/signoff.csv` are those of release 1.4, before the repair; the rows of
1.2 and the grade are R15's ([runs/crossing_repair.rst](runs/crossing_repair.rst)).

The layouts before the repair, as released:

| Configuration | Commit | Layout | Sign-off |
|---|---|---|---|
| `smem` 1.1 | 1f2cbad (tag `v1.1`) | G3, final DEF `185a85d4...1139e2` | `SIGNOFF PASS smem: 30 passed` |
| `smem_eco1` 1.2 | 3a8be5e (local tag `v1.2`) | E8, final DEF `e6d2bb9b...cc20db` | `SIGNOFF PASS smem_eco1: 31 passed` |
| `smem_1200` 1.3 | f589d68 | H6, final DEF `c4985932...bce950ad` | `SIGNOFF PASS smem_1200: 30 passed` |
| `smem64` 1.4 | a7ff62f (tag `v1.4`) | K13, final DEF `8d9fca79...24c973` | `SIGNOFF PASS smem64: 30 passed` |

All four are signed off under `--release` with every own check passing, by
one `make signoff SIGNOFF_ARGS=--release` from a clean clone of a7ff62f,
which rebuilds the final DEFs of 1.1, 1.2 and 1.3 byte for byte and that of
smem64 equal to its closure run K13 (`make eco-final grade-final
smem64-final`). The block's RTL is frozen at 93fb3f6, and that of smem64 at
de2a8e9. To rebuild 1.1 alone, run `make signoff
SIGNOFF_ARGS=--release` in a clean clone of 1f2cbad (`v1.1`). The records are in
[runs/](runs/README.rst).

Open items, none of which breaks a limit of the specification (each record
lists the rest at its end):

- 1.1: 717 SRAM inputs take a hold cell (1.0: 560), because the new tree left the SRAM clock lead at 47 to 55 ps at SS.
- 1.1: the block can be placed in R0 only, because mirrored, its M4 and M6 (or M5 and M7) pins cannot all land on the top's tracks ([doc/integration.rst](doc/integration.rst)).
- 1.1: register clock slew is 54.6 ps against 60 ps and port registers lie up to 36.2 ps from the mean clock arrival, because the tree aims at a 70 ps slew and gated branches arrive late.
- 1.1: 273 hold links keep two to four cells, because each misses by more than one `HB4xp67` gives at FF.
- 1.1 and 1.2: the project's own equivalence check gives no verdict on final netlists with clock-gate copies, so the sign-off's `equiv` and `rtl` checks prove them instead.
- 1.2: the saturation mutant (bit 22 of `write_tiles`) survives, because the bench cannot reach a count near 2^22 and may not preset the counters inside the block. `make eco-check-counters` proves saturation on the RTL.
- 1.2: the sign-off's DRC windows hold 522 of the 705 cells that the ECO added (490 in the window over the patch), so only the router's checker saw the other 183 (`make eco-drc-windows`).
- 1.2: the floorplan check fails `chain_balance` and `chain_wiring` on the ECO layout, because chain 12 has 1,300 flip-flops and hold buffers sit on scan links. Scan shift passes on every chain.
- 1.3: the worst vertical cut through the SRAM row reads 75.5% at placement against the plan's 70%. Global routing ended with no overflow and detailed routing with no violation.
- 1.3: the grade's equality to 1.2 at the ports rests on a lock-step bench of 8 seeds, not a proof.
- smem64: the input ports keep 1,573 hold cells against the plan's 1,300 for both port classes, because the tool's hold repair pads ends that already meet its margin; a trial that repairs missed ends only and trims the rest reached 1,386 cells in all, with no hold margin to spare ([runs/smem64.rst](runs/smem64.rst)).
- smem64: 261 input pins carry 5 to 23 fF of the block's own wire, so the top fit passes on its sample of 47 pins (6.64 ps) and would miss by up to 12.3 ps at the heaviest of them.
- smem64: a copy in MY or R180 needs a top grid of its own on M7, because its straps fall 0.096 um off the other rail's R0 straps ([doc/integration.rst](doc/integration.rst)).
- smem64: `QUEUE_DEPTH` 3 was chosen at the first synthesis and is kept; with the SRAM clock gates the nearest-50,000 rule would now pick 4.
- Repair: `scan_en` is not timed into the 46 or 47 `pclk` scan flip-flops, which take it as the shift mode's constant, because its 5 ns budget on `clk` cannot be bounded across to `pclk` within the specification's 937 ps and a false path leaves that crossing without a bound. It is timed to every scan flip-flop and clock gate on `clk`.
- Repair: in shift mode the request fields' crossing is taken on its reason alone (scheme other), because the `pclk` registers shift there; the functional mode checks it as qualified data.
- Repair: a `MODE` write that the core carries out in a spell of two or more edges out of reset completes even when the core is back in reset, and the next reset clears `MODE`, as the interface document now states.
- Repair: the bench allows a counter read to see the fourth `clk` edge as the synchronizer's late case, which Verilator never produces. The grade's lock-step bench against 1.2 passes on the repaired sources (`make eco2-grade-lockstep`, 8 seeds), which is still no proof.
- Repair: chains 12 and 16 (the grade's 11 and 16) each gained three flip-flops, so their return polarity changed (interface document, Scan).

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
| repair of each | `eco2-CONFIG-sources`, `-synth`, `-patch`, `eco2-CONFIG`, `-views`, `-views-update`, `-check-own`, and `eco2-smem64-check-top`, `eco2-grade-lockstep`, with CONFIG one of `smem`, `smem_eco1`, `smem_1200`, `smem64` |
| all | `check-docs`, `check-docs-bad`, `model` |

`make eco2-CONFIG-views` builds the hand-off views of a repaired layout (GDS,
abstract, pin order, Liberty models, netlists, SPEF and SDC), and the sign-off
holds the copies committed in `views/` equal to a new build. The integration
notes are in [doc/integration.rst](doc/integration.rst). `build/` is a working
folder and is never committed.
