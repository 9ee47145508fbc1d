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

Both levels give **SIGNOFF PASS**: `hazard_strip` in run SO5 and `hazard_engine`, the top with its four
strips, in run SOE5, both from commit 529b70d through `make signoff`, which also ran the project's own checks
(PC1) and wrote the hand-off folders. The release bars (`signoff run --release`) pass at both levels too
(RL1, RL2). Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them;
the records are [runs/strip_to_gds.rst](runs/strip_to_gds.rst), [runs/engine.rst](runs/engine.rst) and
[runs/mutants.rst](runs/mutants.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | setup strip +1.579 ns, engine +0.437 ns (sign-off, extracted); flat across the hierarchy +0.304 ns | SO5, SOE5, PC1 |
| setup, typical and fast corners | met | strip +3.259 and +4.125 ns, engine +2.591 and +3.424 ns | SO5, SOE5 |
| hold, slow, typical and fast corners, 50 ps uncertainty | met | strip +0.226, +0.122, +0.056 ns; engine +0.238, +0.132, +0.071 ns; flat +0.049 ns at fast | SO5, SOE5, PC1 |
| scan shift | 25 MHz, own mode | `shift` at 40 ns: setup strip +19.68 ns, engine +18.48 ns, hold as in func; eight chains of 1,961 or 1,962 flops shift 0011 and random bits through all four strips on the final netlists | SO5, SOE5, PC1 |
| input delay, west stream | 3.4 ns | met in sign-off at every corner | SOE5 |
| output delay, east stream | 4.2 ns | met in sign-off at every corner | SOE5 |
| latency, sample to score | at most 2,380 cycles, constant | 1,912 cycles, the same for every cell | SO5, SOE5 |
| frame period at the minimum gap | about 0.7 ms (82,600 cycles at most) | 81,032 cycles, 0.686 ms | SO5, SOE5 |
| approved cells only | every netlist | synthesized, placed and final databases of both levels pass, clock tree, fill and ECO cells included | S5, PC1 |
| hold-fixing cells | under 10% of cell area per level | strip 0.07% (38 cells), engine 1.19% (423 cells) | PC1 |
| macro-pin hold (DR-7) | met at both corners | +0.314 ns slow, +0.161 ns fast | PC1 |
| no unknown control output after reset | four-state simulation | 617 cycles, none | PC1 |
| strip outline | 3:1 at 52% | core 2,231.5 x 744.7 um; 52.0% at the floorplan, 55.5% routed | SO5 |
| strip layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; rails Metal1, straps Metal5 over the macros and TopMetal1 | SO5 |
| engine floorplan | strips north to south, channels at most 120 um | 60 um channels, die 2,802.7 x 3,391.9 um | SOE5 |
| static IR drop | 3% per rail (strip 2.0%, engine 1.0%) | strip 0.047%, engine 0.983% | SO5, SOE5 |
| DRC, LVS | clean | 0 and clean at both levels (the engine holds the strips as passed blocks in LVS) | SO5, SOE5 |
| cells | strip 16,000, engine 9,000 | strip 15,932 logic cells (LIST_DEPTH 9), 22,516 placed; engine 7,419 logic cells, 14,037 placed; 71,147 at all levels | SO5, SOE5 |
| standard-cell area | . | strip 380,374 um2, engine 257,146 um2 of its own | SO5, SOE5 |
| power on the workload | . | strip 52.3 mW, engine 231.3 mW with its four strips | SO5, SOE5 |
| coverage | 90% lines and branches | strip 99.4% and 98.9%, engine 99.6% and 98.7% | SO5, SOE5 |
| mutants | 85% all, 70% control logic | strip 29 of 30 and 17 of 20, engine 26 of 30 and 18 of 20 | SO5, SOE5 |

![hazard_engine routed](doc/images/hazard_engine_routed.png)

*hazard_engine as streamed (run SOE5): the four strips north to south with their macros (yellow), the
engine's logic in the west margin and the channels.*

![hazard_strip congestion](doc/images/hazard_strip_congestion.png)

*hazard_strip global-route demand over capacity per 21.6 um tile (run R4).*

The worst setup and hold paths of each mode, from the sign-off runs, are in [runs/paths](runs/paths).

## Open items

- The engine's VDD drop is 0.983% against its limit of 1.0% (SOE5), at a clock buffer in channel 2. It passes,
  but a change that adds cells in the channels needs the grid looked at first.
- Four strip mutants and the engine's six survivors cannot be told apart at the ports (runs/mutants.rst). The
  bench cannot give a memory a fault, so `bist_fail` has never been seen high in a bench run, and a memory
  test that ignores its mismatches survives.
- Flat timing is 0.13 ns worse in setup than sign-off's run on the strip views, on the same engine path
  (`u_config_decoder/next_weight_roughness[1]`, +0.304 against +0.437 ns), and 7 ps worse in hold inside the
  strips (+0.049 against +0.056 ns). Both pass. Every stage of that path, clock and data, is about 1% slower
  in the flat run on the same SPEF; the cause was not traced further.
- The engine's clock regions are balanced by pads twice: on placement wires at the tree, and again on the
  extracted routes by the ECO, because placement and global-route wires misjudge the long trunk wires by 0.4 to
  0.5 ns. A tree balanced on better wire estimates would need no second padding.
- Global-route wires understated the settings nets from the lane stages to the four strips, so their load and
  slew are repaired only in the ECO; the route stage's repair margins were not raised.
- The strip's placement and route stages still run `buffer_ports` and `repair_design` under the functional
  case analysis, so its `scan_enable` and `test_mode` ports have no port buffer of their own: `test_mode`
  reaches a NAND gate directly, `scan_enable` three fanout buffers and four diodes. Sign-off's port-buffer
  item passes on the strip all the same. Its stages were left as signed off; only the engine's were changed.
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
After the two sign-off runs, `make signoff` runs the project's own checks: the scan shift simulation, the
four-state reset simulation, flat timing, the hold-cell share, macro-pin hold, the cell list of the final
databases and the flat-timing check's own bad input. On the 15-core machine of runs SO5 and SOE5, the strip
took 7 minutes to GDS, the engine 18, and `make signoff` 41 with both levels already built.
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
