# Sohag-HDA hazard-detection engine

The engine scores every cell of the descent lidar's 504 x 504 elevation tile as a landing site and closes each
frame with a sorted list of the best sites. Four hardened `hazard_strip` instances each take one 16-bit lane of
the 64-bit input stream, fit a plane over every 13 x 13 footprint, grade slope, deviation and roughness into a
4-bit score and keep a spaced list of local minima. The top, `hazard_engine`, decodes the configuration packet,
merges the four lists and frames the 32-bit score stream. It is built for IHP SG13G2 with the program's
restricted cell list at 118 MHz (8.47 ns).

![hazard_strip placed](doc/images/hazard_strip_place.png)

*hazard_strip after placement (run P6): macros grey with their halos, flip-flops green, buffers red, other cells
blue; pins dark red.*

## Targets and results

`hazard_strip` gives **SIGNOFF PASS** (run SO2): every check of a whole `signoff` run passes. `hazard_engine`,
the top, is **not signed off**: see the open items. Figures name the run in [runs/runs.rst](runs/runs.rst)
that gave them; the sign-off figures of the strip are in [runs/strip_to_gds.rst](runs/strip_to_gds.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | strip setup +1.567 ns (extracted, sign-off); engine +0.40 ns after its clock tree, estimated wires | SO2, ET3 |
| hold at the fast corner, 50 ps uncertainty | met | strip +0.088 ns (sign-off) | SO2 |
| scan shift | 25 MHz, own mode | strip `shift` at 40 ns: setup +19.7 ns, hold +0.088 ns; 8 chains stitched at both levels | SO2 |
| input delay, west stream | 3.4 ns | in the engine SDC; met after the engine's clock tree, estimated wires | ET3 |
| output delay, east stream | 4.2 ns | in the engine SDC; met after the engine's clock tree, estimated wires | ET3 |
| latency, sample to score | at most 2,380 cycles, constant | 1,912 cycles, the same for every cell | B3, SO2 |
| frame period at the minimum gap | about 0.7 ms (82,600 cycles at most) | 81,032 cycles, 0.686 ms | B3, SO2 |
| approved cells only | every netlist | synthesized, placed and routed netlists pass | S5, P6, SO2 |
| hold-fixing cells | under 10% of cell area per level | strip 0.18% | SO2 |
| strip outline | 3:1 at 52% | core 2,231.5 x 744.7 um; 52.0% at the floorplan, 55.5% routed | SO2 |
| strip layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; rails Metal1, straps Metal5 over the macros and TopMetal1 | SO2 |
| engine floorplan | strips north to south, channels at most 120 um | 60 um channels, 2,803 x 3,392 um | E6 |
| static IR drop | 3% per rail (strip 2.0%, engine 1.0%) | strip 0.047% | SO2 |
| cells | strip 16,000, engine 9,000 | strip 15,932 logic cells (LIST_DEPTH 9), engine 7,427 | SO2, S5 |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | 99.4% lines, 98.9% branches; 26 of 30 and 18 of 20 | SO2, M3 |

## Open items

- `hazard_engine` has been placed and its clock tree built, but its routing, GDS, hand-off views and
  whole sign-off run are still open. Its first two global routes overflowed, in the west margin and then at the east ends of the
  channels; with margins of 300 um west and 250 um east the third closed with no overflow, but hold on the
  lane inputs of the strips failed by up to 0.821 ns on its wires and its repair had not finished (see
  [runs/engine.rst](runs/engine.rst)).
- The engine's timing against the strips uses the strip's views from the signed-off database; flat timing
  across the hierarchy, the scan shift simulation through all four strips and the engine's hold-cell share
  need the routed engine.
- The review cases still pending are DR-5 (scan shift through all four strips, which needs the routed engine
  netlist) and SR-6 (the engine's port timing with its tree's insertion delay at both corners, which needs
  the routed engine); see [doc/design_review.rst](doc/design_review.rst).
- Scan chains are ordered by placement, not yet along the clock tree's leaves.
- At the fast corner the macro clock advance is 0.30 to 0.52 ns against the planned 0.45 ns; hold repair
  covers the rest and the macro-pin hold check passes.
- The CI run takes longer than the 20 minutes aimed at, mostly for the strip's synthesis and placement.

## Tools

The flow needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts.
It also uses OpenROAD-flow-scripts (synthesis), OpenROAD (the project's own Tcl stages), Yosys with
`read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. No kit file is copied into the repository: `make library` derives the approved library from the
installed kit at build time.

## Use

The test command, which `.ci/run` calls:

    make ci

It derives the library, checks that the cell-list, log and floorplan checks fail on their bad inputs, runs the
model's self-tests, runs `signoff` on the design, the bench and the mutants, synthesizes both levels, places the
strip, holds it to the floorplan and scan targets, and runs `signoff --early` on both levels.

Other targets: `make synth-strip`, `make place-strip`, `make views-strip`, `make place-engine`, `make images`.
Build results go to `build/`, which may be a link to a cache folder; every stage runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `strip/` the strip's units, `top/` the top's units |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `flow/` | library script, constraints, synthesis settings, the Tcl stages, the project's checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the locked limits |
| `runs/` | the run table and the records of the runs that decided something |
