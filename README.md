# Sohag-HDA hazard-detection engine

The engine scores every cell of the descent lidar's 504 x 504 elevation tile as a landing site and closes each
frame with a sorted list of the best sites. Four hardened `hazard_strip` instances each take one 16-bit lane of
the 64-bit input stream, fit a plane over every 13 x 13 footprint, grade slope, deviation and roughness into a
4-bit score and keep a spaced list of local minima. The top, `hazard_engine`, decodes the configuration packet,
merges the four lists and frames the 32-bit score stream. It is built for IHP SG13G2 with the program's
restricted cell list at 118 MHz (8.47 ns).

![hazard_strip placed](doc/images/hazard_strip_place.png)

*hazard_strip after placement (run P5): macros grey with their halos, flip-flops green, buffers red, other cells
blue; pins dark red.*

## Targets and results

The design is **not signed off**: it has been taken through placement at both levels, and the clock tree,
routing, GDS and the whole `signoff` run are still open. Figures name the run in [runs/runs.rst](runs/runs.rst)
that gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | placed, func mode: strip WNS +0.67 ns, engine +0.28 ns, TNS 0 | P5, E3 |
| hold at the fast corner, 50 ps uncertainty | met | open: no clock tree yet | |
| scan shift | 25 MHz, own mode | `shift` mode at 40 ns; 8 chains stitched at both levels, not simulated yet | P5, E3 |
| input delay, west stream | 3.4 ns | in the SDC, met at placement | E3 |
| output delay, east stream | 4.2 ns | in the SDC, met at placement with ideal clocks | E3 |
| latency, sample to score | at most 2,380 cycles, constant | 1,912 cycles, the same for every cell | B3 |
| frame period at the minimum gap | about 0.7 ms (82,600 cycles at most) | 81,032 cycles, 0.686 ms | B3 |
| approved cells only | every netlist | synthesized and placed netlists of both levels pass | S5, P5, E3 |
| hold-fixing cells | under 10% of cell area per level | open: no hold repair yet | |
| strip outline | 3:1 at 52% | 2,231 x 745 um core, 52.4% after placement | P5 |
| strip layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; rails Metal1, straps Metal5 over the macros and TopMetal1 | P5 |
| engine floorplan | strips north to south, channels at most 120 um | 60 um channels, 2,453 x 3,392 um | E3 |
| static IR drop | 3% per rail (strip 2.0%, engine 1.0%) | open: not analysed yet | |
| cells | strip 16,000, engine 9,000 | strip 15,950 (LIST_DEPTH 9), engine 7,427, without synthesis buffers | S5 |

## Open items

- Clock trees with the 1.0 ns macro advance, routing, antenna repair, fill, GDS and the hand-off views
  (abstract, Liberty per corner, netlist, SPEF, SDC) are not built yet.
- The whole `signoff` run has not been made at either level. Coverage, gate-level simulation, equivalence,
  crossings, power, IR drop, DRC and LVS are therefore unmeasured.
- The project's own scripts for flat timing across the hierarchy, the scan shift simulation through every chain,
  the four-state simulation, the hold-cell share and the macro-pin hold check are not written yet.
- Mutants pass (26 of 30 and 18 of 20, run M3); the six survivors cannot be seen at any port
  ([runs/mutants.rst](runs/mutants.rst)).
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
