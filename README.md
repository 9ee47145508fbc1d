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

`hazard_strip` gives **SIGNOFF PASS** (run SO3). `hazard_engine`, the top with its four strips, was routed to
GDS and run whole: its first run (SOE1) failed only the electrical check (44 settings nets over 600 fF, 12
diode pins over the slew limit), which the second ECO round addresses; the verdict of the run on that database
(SOE2) is given below. Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them; the records are
[runs/strip_to_gds.rst](runs/strip_to_gds.rst) and [runs/engine.rst](runs/engine.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | strip setup +1.579 ns, engine +0.385 ns (sign-off, extracted) | SO3, SOE1 |
| hold at the fast corner, 50 ps uncertainty | met | strip +0.056 ns, engine +0.071 ns (sign-off) | SO3, SOE1 |
| scan shift | 25 MHz, own mode | `shift` at 40 ns: strip setup +19.68 ns, engine +18.26 ns, hold as in func; chains along the clock leaves | SO3, SOE1 |
| input delay, west stream | 3.4 ns | met in sign-off at every corner | SOE1 |
| output delay, east stream | 4.2 ns | met in sign-off at every corner | SOE1 |
| latency, sample to score | at most 2,380 cycles, constant | 1,912 cycles, the same for every cell | B3, SO3 |
| frame period at the minimum gap | about 0.7 ms (82,600 cycles at most) | 81,032 cycles, 0.686 ms | B3, SO3 |
| approved cells only | every netlist | synthesized, placed and routed netlists of both levels pass | S5, SO3, SOE1 |
| hold-fixing cells | under 10% of cell area per level | strip 0.18% (SO2); the engine's share was not measured on EE2 | SO2 |
| strip outline | 3:1 at 52% | core 2,231.5 x 744.7 um; 52.0% at the floorplan, 55.5% routed | SO3 |
| strip layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; rails Metal1, straps Metal5 over the macros and TopMetal1 | SO3 |
| engine floorplan | strips north to south, channels at most 120 um | 60 um channels, 2,803 x 3,392 um | SOE1 |
| static IR drop | 3% per rail (strip 2.0%, engine 1.0%) | strip 0.047%, engine 0.965% | SO3, SOE1 |
| DRC, LVS | clean | 0 and clean at both levels (the engine holds the strips as passed blocks in LVS) | SO3, SOE1 |
| cells | strip 16,000, engine 9,000 | strip 15,932 logic cells (LIST_DEPTH 9), engine 7,419; 71,147 placed at all levels | SO3, SOE1 |
| power on the workload | . | strip 52.3 mW, engine 231.3 mW with its four strips | SO3, SOE1 |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | 99.4% lines, 98.9% branches; strip 29 of 30 and 17 of 20, engine 26 of 30 and 18 of 20 | SO3, M5, M6 |

![hazard_strip congestion](doc/images/hazard_strip_congestion.png)

*hazard_strip global-route demand over capacity per 21.6 um tile (run R4).*

## Open items

- The engine is not signed off. Its whole run on the second ECO round (SOE2, commit 4c5f957) passed 29
  checks, DRC 0 and LVS among them, setup +0.386 ns and hold +0.071 ns, and failed electrical on slew alone:
  the `test_mode` port net reaches the four strips without a buffer tree, because case analysis holds it
  constant and repair skips it (worst 4.04 ns for 2.51 ns at slow, six pins), and one net carries 13 diodes
  from antenna repair. The row in `signoff/pending` did not turn the verdict to OPEN; its key was not
  checked against the tool's item names.
- The scan shift simulation through all four strips passes on the first ECO round's netlist (every chain of
  1,961 or 1,962 flops shifts 0011 and random bits out in order); flat timing, the hold-cell share of the
  engine and the cell-list check of the final engine netlist were not run on EE2.
- The engine's clock regions are balanced by pads twice: on placement wires at the tree, and again on the
  extracted routes by the ECO, because placement and global-route wires misjudge the long trunk wires by 0.4 to
  0.5 ns. A tree balanced on better wire estimates would need no second padding.
- Global-route wires understated the settings nets from the lane stages to the four strips, so their load and
  slew are repaired only in the ECO; the route stage's repair margins were not raised.
- At the fast corner the strip's macro clock advance is 0.30 to 0.52 ns against the planned 0.45 ns; hold
  repair covers the rest and the macro-pin hold check passes.
- The hand-off SDC files source `/opt/signoff/sdc.tcl` for their port budgets; a receiver needs that file.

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

Other targets: `make synth-strip`, `make place-strip`, `make views-strip`, `make gds-strip`, `make gds-engine`
(which ends with the engine's two ECO rounds), `make signoff` (both levels to GDS, both sign-off runs, the
project's checks and the hand-off folders under `build/handoff/`), `make handoff`, `make images`.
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
