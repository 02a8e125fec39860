# Apse-SMEM

Apse-SMEM (`smem`) is the tile shared memory of one GPU compute unit: 32 KB in
eight banks of one 256x128 SRAM each, with a tile read port, the async copy
engine's writes and the matrix units' tile stores coming in, and read tiles
going back to four matrix-unit quadrants as 32-bit lane fragments, plain or
transposed. It is built flat, at about 50,000 instances after synthesis, on
ASAP7 with M8 and M9 removed, for a 937 ps (1.067 GHz) core clock.

![Routed design](doc/images/routed_small.png)

The picture is the routed design of run F1, drawn by `make picture-routed`
(full size in `doc/images/routed.png`, the placed design in
`doc/images/placed_small.png`): SRAMs in four mirrored pairs at mid-height,
the hub between the second and third pair, and the keep-out at the northeast
corner. The grid's M7 straps are the vertical stripes.

## Status

The design is **not signed off**. The full-size block is routed to a GDS on the
seven-layer stack, and the first whole sign-off run (F1) passed every check
that finished in this session: design, bench, size, placement, grid, macros,
LVS, equivalence to the synthesized netlist and to the RTL, parasitics,
corners, electrical, slack in both modes at SS, TT and FF, power, routing,
IR drop and gate simulation of the synthesized and final netlists. Its
structure, crossings and coverage items failed on configuration entries that
were missing (unread APB inputs, the register crossings) and on a bench edit
made during the run, and pass in a separate run of those three checks with
the committed configuration and bench. DRC, clocks, sdc,
constrained, exceptions, mutants, goals and record had not
finished when these results were committed, so no verdict exists yet. The
sign-off's timing audit was the slowest step, at over 30 minutes for each mode
and corner. The mutants and coverage checks pass in CI (29 of 30 and 18 of 20
control mutants caught, every RTL line covered).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup after placement | WNS no worse than -47 ps at SS | +9.2 ps, TNS 0 | T2, 57ed0eb |
| Core clock, setup | 937 ps at SS, 5% OCV, 30 ps uncertainty | +30.7 ps (func, SS) | F1, sign-off |
| Hold | at SS, TT and FF, 8 ps uncertainty | +10.0 ps (FF) | F1, sign-off |
| Slack in both modes, three corners | no negative slack | 36 of 36 items pass | F1, sign-off |
| Read throughput | at least 1000 tiles in 1,000 cycles | 1000 | bench, `+test=workload` |
| Write throughput | at least 1000 tiles in 1,000 cycles | 1000 | bench, `+test=workload` |
| Read latency, conflict-free | at most 8 cycles | 7 | bench, `+test=workload` |
| Instances after synthesis | about 50,000 (`QUEUE_DEPTH` 2 to 5) | 50,786 at depth 5 | 93fb3f6 |
| Instances after layout | | 90,576 logic cells, 7,376 taps, 8 SRAMs | F1 |
| Outline | 1.2 : 1, 46% utilization at floorplan | 238.788 x 198.990 um, 46.0% | F1 |
| Keep-out | 15 x 15 um at the northeast corner, no cells, no M1 to M5 | held | F1, floorplan check |
| Worst vertical cut through the SRAM row | under 70% of M4 and M6 tracks | 67.6% at placement | T2 |
| Grid track share, M6 and M7 | at most 15% and 40% | 13.1% and 33.8% | F1, `make check-grid` |
| M7 feed points | at most 40 um apart | 28.0 um across, 24.9 um along | F1, `make check-feeds` |
| Shapes on M8, M9, V7, V8 in the GDS | none | none | F1, `make check-upper-layers` |
| SLVT share | at most 35% of cells | 2.7% of 93,173 cells | F1, `make check-vt` |
| Static IR drop (estimate, 3 mW per SRAM) | at most 2.5% per rail | VDD 9.8 mV (1.56%), VSS 9.5 mV (1.51%) | F1, sign-off | F1, sign-off |
| Scan | 16 chains on `clk`, one on `pclk` | 16 x 1,236 and 43, shift simulation passes | F1, `make check-scan` |

F1 is the first full pass, with the flow and sign-off configuration of
commit 1e28ba7: synthesis, floorplan, grid, placement, clock
tree, routing, fill, GDS and the scripted ECO stage (`make eco`, 17 minutes on
8 threads), then `signoff run signoff/smem.toml`. Its record is
[runs/first_full_pass.rst](runs/first_full_pass.rst), and
[runs/README.rst](runs/README.rst) has the table of runs.

The RTL is frozen at commit 93fb3f6. The frozen outline is 238.788 x 198.990
um (47,517 um2).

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
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
OpenROAD, KLayout, Verilator, ImageMagick for the small pictures, and the
`signoff` command, which is the project's sign-off. `make model` needs Debian's
`rumur` package, which CI does not install because the models run outside CI. The four tools of
synthesis, layout, simulation and equivalence, and which step each runs, are
described in [tools/README.rst](tools/README.rst).

```
make synth            # netlist in build/synth
make place            # technology, floorplan, grid, scan, placement in build/pnr
make eco              # clock tree, routing, fill, GDS and the ECO stage
make signoff          # all of the above, then the whole sign-off and the own checks
make check-own        # the project's own checks on the latest layout
make check-own-bad    # each own check on its bad input, which must fail
make equivalence      # a netlist against the RTL
make model            # Murphi models, outside CI
```

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It derives the technology, runs the sign-off's function checks (lock,
design, bench, coverage, mutants), the flow through placement,
`signoff run --early` on the placed design, the floorplan check with its bad
cases, and the equivalence check of the placed netlist, and ends with a count
of passed and failed steps.

`build/` is a working folder and is never committed.
