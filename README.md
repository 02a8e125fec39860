# Apse-SMEM

Apse-SMEM (`smem`) is the tile shared memory of one GPU compute unit: 32 KB in
eight banks of one 256x128 SRAM each, with a tile read port, the async copy
engine's writes and the matrix units' tile stores coming in, and read tiles
going back to four matrix-unit quadrants as 32-bit lane fragments, plain or
transposed. It is built flat, at about 50,000 instances after synthesis, on
ASAP7 with M8 and M9 removed, for a 937 ps (1.067 GHz) core clock. Speed
grade 1200 is the same function closed at 833 ps (1.2 GHz) as a layout of its
own, for the same slot.

![Routed design of 1.1](doc/images/routed_small.png) ![Routed design of speed grade 1200](doc/images/g1200_routed_small.png) ![Routed design of the derivative smem64, run K8](doc/images/smem64_routed_small.png)

The picture is the routed design of run G3, the layout of release 1.1,
drawn by `make picture-routed` (full size in `doc/images/routed.png`, the
placed design in `doc/images/placed_small.png`): SRAMs in four mirrored pairs
at mid-height, the hub between the second and third pair, and the keep-out at
the northeast corner. The grid's M7 straps are the vertical stripes. The
corner of the die that the ECO of release 1.2 patched, beside the keep-out,
is drawn from run E8 by `make eco-picture` in
`doc/images/eco1_patch_small.png`. The right-hand picture is the routed
design of speed grade 1200, run H6, drawn by `make grade-picture` (full size
in `doc/images/g1200_routed.png`): the same floorplan, with cells, tree and
routes of its own.

## Status

**Derivative smem64 (64 KB, sixteen SRAMs): first full pass, not signed
off.** Run K8 (commit de2a8e9, record [runs/smem64.rst](runs/smem64.rst),
picture on the right above by `make smem64-picture`) is routed to GDS on its
own outline of 291.816 x 243.000 um with M4 pins on west and east and M5 on
north and south, and its sign-off in both modes ended `SIGNOFF FAIL smem64:
28 passed; failed: electrical` (slew on seven SRAM clock tap buffers). Its
figures: setup +19.6 ps at SS, hold +11.9 ps, power 108 mW (goal 120.0),
cell area 12,172 um2, 80,505 logic cells, `QUEUE_DEPTH` 3. `make
smem64-check-top` places its views in R0, MX, MY and R180 with every pin on
track and the sampled nets routed clean, and fails its arc comparison; the
own clock check fails on the SRAM lead. Its RTL is frozen at de2a8e9. What is
open is listed at the end of the record.

| smem64 target | Specification | K8 |
|---|---|---|
| Setup after placement | no worse than -47 ps at SS | +36.5 ps (ideal clocks) |
| Setup, hold | no negative slack, 5% OCV | +19.6 ps (func, SS), +11.9 ps |
| Workload power at SS | at most 120.0 mW | 108 mW |
| Logic cell area | at most 13,500 um2 | 12,172 um2 |
| Throughput, latency | 1000, 1000, at most 8 | 1000, 1000, 7 |
| Outline | 46% at floorplan, 1.2 : 1 | 291.816 x 243.000 um, 45.6%, 1.201 : 1 |
| Worst cut through an SRAM row | under 70% | 65.7% at placement |
| IR drop | at most 2.5% | 1.49% (K7) |
| Register clock slew at TT | at most 60 ps | 47.4 ps |
| SLVT, grid M6 and M7, feeds | 35%, 15% and 40%, 40 um | 1.4%, 12.9% and 33.8%, 28.5 um |

The derivative's targets are `make smem64-synth`, `smem64-eco`,
`smem64-views`, `smem64-check-own`, `smem64-check-top`, `smem64-signoff`
and `smem64-picture` (`smem64/smem64.mk`); its sources are patches in
`smem64/`. The final DEFs of 1.1, 1.2 and 1.3 still rebuild byte for byte
(`make eco-final grade-final`).

**Release 1.2 is signed off**, on top of release 1.1, which stays signed off
and is rebuilt byte for byte by the same make. **Release 1.3, speed grade
1200, is signed off**: its release run passed 1.1 and 1.2 and failed the
grade's record alone, whose rows were committed while that run went on, and
the grade's sign-off run again in the same clone then passed (see below).

Release 1.1 is the design of commit 1f2cbad (tag `v1.1`), whose record is
[runs/release_1_1.rst](runs/release_1_1.rst). A clean clone of that commit
with the locked limits beside it and an empty build folder, given `make
signoff SIGNOFF_ARGS=--release`, rebuilt the layout of run G3 and ended with
`SIGNOFF PASS smem: 30 passed; not applicable: frozen, antenna, levels,
faults`. The main branch still rebuilds it: the frozen flow makes the same
final DEF (SHA-256 `185a85d4...1139e2`), and `make signoff` judges it with
`signoff/smem.toml` as before. To rebuild 1.1 alone, check out `v1.1` (or
1f2cbad) in a clean clone and run `make signoff SIGNOFF_ARGS=--release`.

Release 1.2 adds two read-only APB counters, `READ_TILES` (0x010) and
`WRITE_TILES` (0x014), as a functional ECO on the routed 1.1 database. The RTL
and bench of 1.1 stay frozen, and their changes are patches in `eco/` that make
applies to a copy in the build folder. The patch is derived by comparing the
routed netlist of 1.1 with the patched RTL's synthesis, register by register,
and applied by `eco/eco1.tcl`: 705 cells added and 212 removed, no cell of 1.1
moved or resized, 65 new scan flip-flops on four new clock leaves, and the
touched nets routed again. The abstract and pin order are those of 1.1. Its
sign-off configuration is `signoff/smem_eco1.toml` with the block's limits
unchanged, and its record is [runs/release_1_2.rst](runs/release_1_2.rst).

Run R12 rebuilt both from a clean clone of commit a3f153d with the locked
limits beside it and an empty build folder, given `make signoff
SIGNOFF_ARGS=--record`: the frozen flow made the final DEF of 1.1 again, the
ECO made the layout of run E8 again, and the two sign-offs, run side by side,
ended with `SIGNOFF PASS smem: 29 passed` and `SIGNOFF PASS smem_eco1: 30
passed` (not applicable: antenna, levels, faults, record; frozen for smem),
with every own check passing on both layouts. Setup at SS is +26.1 ps and
hold at FF +12.4 ps in the functional mode (+337 ps and +12.4 ps in shift),
power 83.3 mW and logic cell area 12,547 um2.

The release run of 1.2 is the same make under `--release` from a clean clone
of commit 3a8be5e (local tag `v1.2`): it rebuilt both layouts byte for byte
(the ECO's final DEF has SHA-256 `e6d2bb9b...cc20db`) and ended with `SIGNOFF
PASS smem: 30 passed; not applicable: frozen, antenna, levels, faults` and
`SIGNOFF PASS smem_eco1: 31 passed; not applicable: antenna, levels, faults`,
with the figures held to runs/signoff.csv and every own check passing on both
layouts. Release 1.2 is the design of commit 3a8be5e.

What stays open in 1.1 is listed at the end of its record. For 1.2 the record
lists what was not run: saturation is out of the bench's reach and is proved
on the RTL instead (`make eco-check-counters`). The sign-off fails a bench that
presets the counters by name inside the block, so the mutant of bit 22 of
`write_tiles` survives. The two reset cases that the interface document states
(review rows E4 and E9) now run in the bench's `core_reset`, and the 1.2 RTL
passes them, so nothing of 1.2 is pending. The sign-off's DRC windows hold
522 of the 705 cells that the ECO added, and the window over the patch holds
490 of them (`make eco-drc-windows`). None of this breaks a limit of the
specification.

Speed grade 1200 (release 1.3) is the function of 1.2 closed at 833 ps on
the same outline, pins and abstract, as a layout of its own (plan, Speed grade
1200). Its limits are `signoff/smem_1200.limits.toml` (port budgets scaled
with the period, SRAMs at 3.4 mW, power at most 100.0 mW, logic cell area at
most 13,500 um2), its configuration `signoff/smem_1200.toml`, and its record
[runs/grade_1200.rst](runs/grade_1200.rst). The 1.2 layout timed at 833 ps
failed on 1,013 endpoints, by up to -80.9 ps. The grade changes the RTL in one
place (`grade/rtl.patch`: port registers load whenever their port is ready,
so that no input reaches a clock-gate enable), which a lock-step bench against
1.2 shows invisible at the ports, and otherwise takes the block's flow with
its own constraints and settings (SLVT port buffers, a 62 ps tree aim, a
30 ps ECO aim and a slew and setup repair after the ECO's Vt swaps). Run H6
ends the flow at +28.6 ps of setup at SS and +12.0 ps of hold at FF.

Run R13, a clean clone of commit b68c2f6 given `make signoff
SIGNOFF_ARGS=--record`, rebuilt all three layouts (1.1 and 1.2 byte for byte,
the grade equal to H6, SHA-256 `c4985932...bce950ad`), and every own check
passed on all three. Its three sign-offs side by side ran the machine out of
memory, and those of 1.1 and the grade were run again in the same clone (see
[runs/release_1_3.rst](runs/release_1_3.rst)). `smem_eco1` ended SIGNOFF PASS
with R12's figures. `smem_1200` passed 28 checks, its goals among them (setup
+27.7 ps at SS and +283 ps in shift, hold +11.5 ps at FF, 95.3 mW, 12,536 um2,
IR 1.95%), and failed `sdc`: its shift mode had taken the block's 937 ps
bound on the crossings, where the grade's limits ask 833 ps in every mode.
Commit 1b54a47 gives the grade shift constraints of its own, which change no
layout, and the grade's slack, sdc and exceptions checks then passed with
`--record` in the same clone (runs/signoff.csv, commit f589d68).

The release run, a clean clone of commit cd2eb48 brought to b9aa21e (the
order of the sign-offs) before `make signoff SIGNOFF_ARGS=--release`,
rebuilt the three layouts byte for byte and ended with `SIGNOFF PASS smem: 30
passed` and `SIGNOFF PASS smem_eco1: 31 passed`, with every own check passing
on all three layouts. `smem_1200` passed 29 checks and failed `record` alone,
because its rows of runs/signoff.csv reached the clone only after its
sign-off had read the file. Its figures equal those rows. Run again alone in the same clone, at commit
f589d68 with the rows in place, it ended with `SIGNOFF PASS smem_1200: 30
passed; not applicable: frozen, antenna, levels, faults`, record 19 of 19 and
goals 10 of 10. **Speed grade 1200 is signed off** on that rerun. Open for
the grade besides: the worst vertical cut through the SRAM
row reads 75.5% at placement against the plan's 70% (global route ends with
no overflow, detailed routing with no violation), and its equality to 1.2 at
the ports rests on a lock-step bench, not a proof.

CI passes (11 steps, 8.7 min, in a clean clone of commit b68c2f6 with an
empty HOME). The figures below are those of the release runs unless the
run column names another.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 (grade 1200) | Run |
|---|---|---|---|---|---|---|
| Core clock, setup after placement | WNS no worse than -47 ps at SS | +9.2 ps, TNS 0 | same placement | same placement | -23.2 ps at 833 ps (ideal clocks), 8 failing endpoints | T2 (57ed0eb); H6 |
| Core clock, setup | 937 ps at SS, 5% OCV, 30 ps uncertainty; +20 ps kept | +58.1 ps (func, SS) | +26.3 ps (func, SS) | +26.1 ps (func, SS) | +27.7 ps (func, SS) at 833 ps | 1.0; 1.1; 1.2; R13 |
| Hold | at SS, TT and FF, 8 ps uncertainty; +8 ps kept at FF | +12.4 ps (FF) | +12.4 ps (FF) | +12.4 ps (FF) | +11.5 ps (FF) | 1.0; 1.1; 1.2; R13 |
| Slack in both modes, three corners | no negative slack | 36 of 36 items pass | 36 of 36 items pass | 36 of 36 items pass | 36 of 36 items pass | 1.0; 1.1; 1.2; R13 |
| Workload power at SS, SRAMs at 3 mW | at most 85.0 mW (goal of 1.1) | 88.1 mW | 83.9 mW | 83.3 mW | 95.3 mW with SRAMs at 3.4 mW (limit 100.0) | 1.0; 1.1; 1.2; R13 |
| Logic cell area | at most 12,600 um2 (goal of 1.1) | 13,048 um2 | 12,482 um2 | 12,547 um2 | 12,536 um2 (limit 13,500) | 1.0; 1.1; 1.2; R13 |
| Read throughput | at least 1000 tiles in 1,000 cycles | 1000 | 1000 | 1000 | 1000 | 1.0; 1.1; 1.2 bench (`+test=workload`); R13 bench |
| Write throughput | at least 1000 tiles in 1,000 cycles | 1000 | 1000 | 1000 | 1000 | 1.0; 1.1; 1.2 bench (`+test=workload`); R13 bench |
| Read latency, conflict-free | at most 8 cycles | 7 | 7 | 7 | 7 (5.8 ns) | 1.0; 1.1; 1.2 bench (`+test=workload`); R13 bench |
| Instances after synthesis | about 50,000 (`QUEUE_DEPTH` 2 to 5) | 50,786 at depth 5 | same netlist | 50,446 from the patched RTL | 50,082 from the grade's RTL | 93fb3f6; 1.2; R13 |
| Instances after layout |  | 81,061 logic cells (6,408 hold cells), 7,376 taps, 8 SRAMs | 76,919 logic cells (3,240 hold cells), 7,376 taps, 8 SRAMs | 77,412 logic cells (705 added, 212 removed), 7,376 taps, 8 SRAMs | 75,196 logic cells, 7,376 taps, 8 SRAMs | F3; G3; E8; H6 |
| Clock tree of `clk` |  | 2,741 buffers and 144 gates, 10 levels, 336 to 386 ps at SS | 692 buffers and 719 gates, 8 levels, 301 to 361 ps at SS | the 692 buffers of 1.1 and 4 new leaves, 719 gates, 8 levels, 301 to 361 ps at SS | 364 to 402 ps at SS | F3; G3, `make clock-report`; E8 stage log; H6, `make grade-check-own` |
| Outline | 1.2 : 1, 46% utilization at floorplan | 238.788 x 198.990 um, 46.0% | same | same | same | F3; G3; E8; H6 |
| Die area at RTL freeze | at most 47,520 um2 | 47,516 um2 | 47,516 um2 | 47,516 um2 | 47,516 um2 | 1.0; 1.1; 1.2; R13 |
| Keep-out | 15 x 15 um at the northeast corner, no cells, no M1 to M5 | held | held | held | held | floorplan check (on E8 too); floorplan check on H6 |
| Worst vertical cut through the SRAM row | under 70% of M4 and M6 tracks | 67.6% at placement | same placement | same placement | 75.5% at placement (open) | T2; H6 |
| Grid track share, M6 and M7 | at most 15% and 40% | M6 13.1%, M7 33.8% | M6 13.1%, M7 33.8% | M6 13.1%, M7 33.8% | M6 13.1%, M7 33.8% | F3; G3; E8, `make check-grid`; H6 |
| M7 feed points | at most 40 um apart | VDD 28.2 um, VSS 28.5 um | VDD 28.2 um, VSS 28.5 um | VDD 28.2 um, VSS 28.5 um | VDD 28.2 um, VSS 28.5 um | F3; G3; E8, `make check-feeds`; H6 |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | none | none | none | F3; G3; E8, `make check-upper-layers`; H6 |
| SLVT share | at most 35% of cells | 6.2% | 1.2% | 1.6% | 10.8% | F3; G3; E8, `make check-vt`; H6 |
| Static IR drop (estimate, 3 mW per SRAM) | at most 2.5% per rail | worst rail 10.3 mV (1.64%) | VDD 10.8 mV (1.72%), VSS 10.4 mV (1.65%) | worst rail 10.8 mV (1.71%) | VDD 12.3 mV (1.95%), VSS 11.0 mV (1.74%), at 3.4 mW per SRAM | 1.0; 1.1; 1.2; R13 |
| Register clock slew at TT | at most 60 ps | 28.9 ps | 54.6 ps | 54.6 ps | 55.5 ps | F3; G3; E8, `make check-clock`; H6 |
| Scan | 16 chains on `clk`, one on `pclk` | 16 x 1,236 and 43, shift simulation passes | the same | 15 x 1,236, 1,300 and 44, shift simulation passes | 16 x 1,240 and 44, shift simulation passes | F3; G3; E8, `make check-scan`; H6 |
| DRC | no marker beyond the rules that stock blocks break | 0 on 96 of 480 windows | 0 on 96 of 480 windows | 0 on 96 of 480 windows | 0 on 96 of 480 windows | 1.0; 1.1; 1.2; R13 |
| Gate simulation, final netlist | every run from every start | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 1.0; 1.1; 1.2; R13 |

Runs are listed in [runs/README.rst](runs/README.rst). F3 is the layout of
release 1.0 and G3 that of 1.1 (flow of commit d18e026). R11 is the whole
flow and sign-off of 1.1 from a clean clone of commit 8303b70 with `--record`,
and the 1.1 release run the same from a clean clone of commit 1f2cbad with
`--release`; both made the layout of G3 again. Figures marked G3 come from that layout, by
the project's own checks or `make clock-report`. The figures of the 1.0
column are those of the 1.0 release run unless the run column names another.

The RTL is frozen at commit 93fb3f6. The frozen outline is 238.788 x 198.990
um (47,517 um2).

## Hand-off views

`make views` builds from the final layout into `build/views`: the GDS merged
with the cells, an abstract LEF on the seven-layer technology, a pin-order
file, Liberty timing models of the functional mode at SS, TT and FF, the
netlist with and without supply pins, SPEF for each corner, the SDC of each
mode, and the seven-layer technology files made by `flow/tech.tcl`. The
abstract, the pin order and the three models are committed in `views/`, and
the sign-off holds them equal to a new build. `make check-top` places the
abstract in an empty top in R0 and MX, routes sample pins on every edge and
compares the port arcs with the block's own timing (at most 5.9 ps apart on
G3, 6.8 ps on F3). The integration notes are in
[doc/integration.rst](doc/integration.rst). For release 1.2, `make
eco-views` builds the same views from the ECO layout into `build/eco1/views`.
Its timing models are committed in `views/eco1`, and its abstract and pin
order are those of 1.1, which the sign-off of 1.2 holds equal. For speed
grade 1200, `make grade-views` builds its views from its own layout into
`build/g1200/views`, and a plain `make views` builds all three. Its timing
models are committed in `views/g1200`, its abstract and pin order equal those
of 1.1, and the integration notes say what differs for the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, SRAM and clock-gate models |
| `model/` | Murphi models of ordering and replay (`make model`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | technology script and one Tcl script for each flow stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, review table, models |
| `views/` | committed hand-off views: abstract LEF, pin order, timing models (generated by `make views`) |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `eco/` | the ECO of release 1.2: RTL and bench patches, the patch derivation, the stage script and its settings |
| `designs/` | the design descriptions of the patched sources of 1.2 and of speed grade 1200 |
| `grade/` | speed grade 1200: its RTL patch, settings, make targets and lock-step bench |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
OpenROAD, KLayout, Verilator, ImageMagick for the small pictures, GNU time
for `make signoff`, and the `signoff` command, which is the project's
sign-off. `make model` needs Debian's
`rumur` package, which CI does not install because the models run outside CI. The four tools of
synthesis, layout, simulation and equivalence, and which step each runs, are
described in [tools/README.rst](tools/README.rst).

```
make synth            # netlist in build/synth
make place            # technology, floorplan, grid, scan, placement in build/pnr
make eco              # clock tree, routing, fill, GDS and the ECO stage
make views            # hand-off views in build/views; make views-update copies them to views/
make check-top        # the abstract and models placed and timed in an empty top
make hold-buffers     # hold buffers of the final layout by class
make clock-report     # the clock tree by level, insertion delay, worst hold ends, clock power
make signoff          # all of the above, then the whole sign-off and the own checks
make check-own        # the project's own checks on the latest layout
make check-own-bad    # each own check on its bad input, which must fail
make equivalence      # a netlist against the RTL
make model            # Murphi models, outside CI

make eco-sources      # patched RTL and bench of 1.2 in build/eco1/src
make eco-synth        # their netlist, by the frozen synthesis script
make eco-patch        # the functional patch against the final layout of 1.1
make eco1             # the ECO on that layout: build/eco1/pnr/8_eco1.{odb,def,gds}
make eco-views        # views of 1.2; make eco-views-update copies the timing models to views/eco1
make eco-check-own    # the own checks on the ECO layout, and the counters' proof
make eco-equivalence  # the ECO's final netlist against the patched RTL
make eco-final        # checks the final DEF of 1.2 against its release sum
make eco-drc-windows  # the sign-off's DRC windows that hold cells of the patch

make grade-sources    # RTL and bench of speed grade 1200 in build/g1200/src
make grade-synth      # its netlist, at 833 ps
make grade-eco        # its whole flow, from floorplan to the ECO stage, in build/g1200/pnr
make grade-views      # its views; make grade-views-update copies the timing models to views/g1200
make grade-check-own  # the own checks on its layout, and the counters' proof
make grade-lockstep   # the grade's RTL beside that of 1.2, every output compared
make grade-picture    # doc/images/g1200_routed.png
```

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It derives the technology, runs the sign-off's function checks (lock,
design, bench, coverage, mutants), the flow through placement,
`signoff run --early` on the placed design, the floorplan check with its bad
cases, and the equivalence check of the placed netlist, then applies the
patches of 1.2 and runs the sign-off's function checks on them, and ends with
a count of passed and failed steps, after the lock, design and bench checks
of speed grade 1200. `make signoff` runs the whole sign-off of 1.1, of the
ECO of 1.2 and of speed grade 1200 side by side, then the own checks on the
three layouts.
The ECO's patch derivation needs Python 3 and the `z3` command, and the
counters' proof needs SymbiYosys with the Yices solver.

`build/` is a working folder and is never committed.
