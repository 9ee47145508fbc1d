# Sohag-HDA hazard-detection engine

The engine scores every cell of the descent lidar's 504 x 504 elevation tile as a landing site and closes each
frame with a sorted list of the best sites. Four hardened `hazard_strip` instances each take one 16-bit lane of
the 64-bit input stream, fit a plane over every 13 x 13 footprint, grade slope, deviation and roughness into a
4-bit score and keep a spaced list of local minima. The top, `hazard_engine`, decodes the configuration packet,
merges the four lists and frames the 32-bit score stream. It is built for IHP SG13G2 with the program's
restricted cell list at 118 MHz (8.47 ns), and is handed to chip integration as one hard block
(doc/integration.rst).

![hazard_engine routed](doc/images/hazard_engine_routed.png)

*hazard_engine as streamed in run RC17 (2.0 with the three repairs, not signed off): the four strips north
to south with their macros, the engine's logic in the west and east margins and the channels.*

![hazard_engine west edge, release 1.1](doc/images/hazard_engine_1_1_west_edge.png)

*Release 1.1's supply straps on TopMetal2 at the engine's west edge (RC7's GDS, x = -10 to 110 um, y = 1,600
to 1,690 um; the outline is the left end of the straps). In release 1.0 they stopped 10.08 um inside
(doc/images/hazard_engine_1_0_west_edge.png, runs/supply_access.rst).*

## Targets and results

**Release 2.0 is not signed off yet.** Release 1.1 (commit 3238e27, doc/release.rst) is the signed-off
release, and `git checkout 3238e27 && make signoff` rebuilds and signs it off (RC10). Release 1.1 has three
faults that 2.0 repairs (doc/release.rst): a site lost when the entry that blocked it is superseded later,
a second memory test from a `bist_start` pulse longer than a cycle, and `bist_done` still high two cycles
after a grant. Main holds the 2.0 rebuild with those repairs: enable-driven clock gates on the register
groups that load on few cycles, one Liberty revision, repair to sign-off's own limits, nets into memory
inputs kept off Metal5, every clock net on a double-spacing rule, the engine's TopMetal2 straps run to the
outline by the grid stage, the strip's outline and the engine's pins held at 1.1's, the engine's clock
gates copied for each cluster of eight registers with a leaf buffer below every gate of more than three,
shared tie cells, and two ECO rounds on each level's routed database.

Run RC17, `make -j2 signoff` in a clean clone of 55535f0 (runs/runs.rst says how it went on), gave
**SIGNOFF PASS for the strip** with RC16's figures (29 checks, on 3bdc1e9's bench: power 50.55 mW, cell
area 379,347 um2, setup +0.811 ns, hold +0.057 ns). Its engine is the first layout of the engine with the
three repairs. Its third ECO round stopped twice on congestion in the west margin and ran by hand with
08b2092 and 458c6f8, and its sign-off read **SIGNOFF FAIL** (27 passed; failed: slack, clocks; open:
goals): setup missed by 0.008 ns at one endpoint of the site merge, one configuration register's clock
was 0.764 ns late against the port-skew limit of 0.5, and four clock pins had 215 ps of slew at typical
against 150 (see Open items). DRC, LVS, IR drop, equivalence and the function checks passed. **Release
2.0 is therefore not signed off at the engine.**

The configurations hold each level to the locked limits and to the release's own goals: the engine's power at
most 220.0 mW, 5% below 1.1, and its own cell area at most 257,000 um2, the area 1.1 had before its route
stage's repeaters; the strip at or below 1.1's 52.35 mW and 381,557 um2, since every strip counts four times
in the engine.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | strip +0.811 ns (the site list's update path binds); engine **-0.008 ns, missed** (the site merge's head compare; without the repairs, RC14: +0.231; 1.1: +1.833) | RC17, RC14, RC7 |
| hold, fast corner, 50 ps uncertainty | met | strip +0.057 ns (1.1: +0.062); engine +0.056 ns (1.1: +0.067) | RC17, RC7 |
| power on the workload, typical | strip at most 52.35 mW, engine at most 220.0 mW (goals) | strip 50.55 mW (1.1: 52.35); engine 214.95 mW, goal met (1.1: 231.7 mW) | RC17, RC7 |
| standard-cell area | strip at most 381,557 um2, engine at most 257,000 um2 (goals) | strip 379,347 um2 (without the repairs 376,390); engine 275,344 um2, goal missed, listed in signoff/pending (1.1: 288,889 um2) | RC17, RC7 |
| clocks (sign-off's clock check) | port skew at most 0.5 ns, clock slew at most 150 ps | strip met; engine **missed**: one register's clock 0.764 ns from the mean, 215 ps of slew at four pins at typical | RC17 |
| strip outline | 2,251.7 x 767.3 um, as 1.1 | 1,727,804 um2 die, as 1.1 | RC13 |
| latency, frame period | 2,380 cycles, 82,600 cycles at most | 1,912 and 81,032 cycles, as 1.1 | RC13 |
| coverage | 90% lines and branches | strip 99.4% and 98.9%, engine 99.6% and 98.6% | RC16, M10 |
| mutants | 85% all, 70% control logic; 2.0 at least 1.1's | strip 29 of 30 and 18 of 20 (1.1: 29, 18); engine 27 of 30 and 19 of 20 (1.1: 27, 19), by the bench alone | RC16, M10 |

Figures name the run in [runs/runs.rst](runs/runs.rst) that gave them. The records of release 2.0 are
[runs/repairs_2_0.rst](runs/repairs_2_0.rst) (the three repairs, their tests and layout runs),
[runs/power.rst](runs/power.rst) (power by class, unit and register group before and after, the repair
rule), [runs/engine_clock.rst](runs/engine_clock.rst) (the engine's clock tree) and the clock-gating rows of
[doc/design_review.rst](doc/design_review.rst). Earlier records are [runs/strip_ports.rst](runs/strip_ports.rst),
[runs/engine_grid.rst](runs/engine_grid.rst), [runs/route_repair.rst](runs/route_repair.rst),
[runs/corner_views.rst](runs/corner_views.rst), [runs/flat_timing.rst](runs/flat_timing.rst),
[runs/mutants.rst](runs/mutants.rst), [runs/antenna.rst](runs/antenna.rst),
[runs/supply_access.rst](runs/supply_access.rst), runs/strip_to_gds.rst and runs/engine.rst. The worst setup
and hold paths of each mode are in [runs/paths](runs/paths), the engine's clock regions in
runs/clock_regions_*.txt, and the pictures in doc/images.

## Open items

- The engine's sign-off with the three repairs failed (RC17: SIGNOFF FAIL, failed slack and clocks), so
  2.0 has no engine hand-off folder and no project checks at the engine level; the project checks of
  `make signoff` were not run. Setup missed by 0.008 ns at slow on `u_site_merge/head[17]`, the site
  merge's head compare from the lane pipeline's `site_data_out` in channel 2 to the east margin, which the
  ECO rounds resized to +0.01 ns and the third round's antenna diodes and reroute took 20 ps from. The
  clock check failed on port skew: `u_lane_pipeline/cfg_out[87]` is clocked 0.764 ns after the mean,
  because the gate of its configuration slice (y = 1,780 um) hangs on the branch of leaf 75, whose
  buffers the first two ECO rounds split at y = 1,168 to 1,179 um. It failed on clock slew at typical
  too: 215 ps against 150 at four pins, the worst on `clknet_leaf_41_clk_tap_west_clk_regs`, whose buffer
  stands 200 um north of its registers and which the third round split. For leaf 75 the ECO's split put
  the new buffer beside the old one, 600 um from the gate that it took over; for leaf 41 the split moved
  three of seven loads to a new buffer and left the buffer 200 um from the rest. No round was run to mend
  either. The third round ran by hand: it stopped at the end of its
  incremental route (GRT-0232) and, with 08b2092, after its antenna diode (DRT-0352), and ran clean with
  458c6f8, which lets the engine's incremental ECO routes, the antenna repair's included, leave a residue
  of overflow to the detailed router as its route stage does. The first two rounds were not run again
  with that script, so `make signoff` in a clean clone of 458c6f8 has not run as a whole (runs/runs.rst,
  RC17). The second round's detailed route took 171 minutes on 40 rerouted nets.
- On RC16's strip, `make macro-hold` (worst 0.288 ns at fast) and `make four-state` (617 cycles, no X or Z)
  pass, and the clock-rule check fails with 8 clock nets that have a signal wire within the rule's spacing
  (RC14: 18). Flat timing, scan shift, hold share, the antenna decks and the abstract comparison read the
  engine too and were not run.
- The engine's own cell area is 275,344 um2 in RC17 (275,570 in RC14) against the goal of 257,000
  (signoff/pending gives RC14's figure, the cause and the three attempts): the clock gates that took its own logic from 22.3 to 12.1 mW cost
  20,566 um2, and registers (155,445 um2) are 1.1's.
- The engine abstract of RC14 moved two pins against 1.1 (`make check-abstract`). Since 2ab66fe the
  floorplan places every signal pin at release 1.1's shape from runs/pin_shapes_hazard_engine.txt; on
  RC15's engine floorplan `scan_enable` and `test_mode` sat at 1.1's x = 1,134.72 and 1,188.48 um, but
  `make check-abstract` has not run on an abstract of the new layout.
- The strip's mutant survivors are the minimum filter's `fold_active` (5), whose extra fold cycles, read
  from the RTL, feed no flag (not proved), and the hazard score's `score_value` (98), seen only on
  `score_tdata` while `score_tvalid` is low, which the documents leave open. The engine's two survivors are
  memory-pin mutants: 1 (address bit 4 of `u_strip2.u_score` inverted at the pin, so every word is read
  from where it was written) and 17 (port A of `u_strip1.u_colsum1` enabled in every cycle, a read port
  whose extra reads no row uses). runs/mutants.rst traces both (there as 1 and 16 of M8's draw); the RTL
  they read through was not changed by the repairs. Judged equivalent by reading, not proved.
- `make scan-shift` failed on RC14: the chain trace looked through at most eight buffers, and hold repair
  strung ten on `u_bist_collect/bist_fail`'s shift path. With 516b5d6 it follows 64, and on RC14's
  databases every chain then shifts in order (chains of 1,961 and 1,962 flops); the cut-chain case is still
  rejected.
- The engine's ECO still splits nine clock leaves of the tree builder over its three rounds, and the region
  means span 0.239 ns at slow against the aim of 0.10 ns (runs/engine_clock.rst). Its worst setup path
  runs through a five-deep chain of `sg13g2_buf_1` on `u_config_decoder`'s bank-gate enable, which fans
  out to 414 gate copies (`make buffer-chains`: seven links under 0.5 ns of slack in RC14), and the strip
  configuration nets to three strips (up to 1,950 um) are driven by small placement buffers, which the
  ECO's rounds mend one at a time.
- On RC14 the strict and the kit's antenna decks give no marker at either level (`make antenna-strict`;
  30 strip gate shapes at 150 or more), but `make antenna-nets` fails: four of the 30 gates trace to both
  ports' `BIST_ADDR` pins of a two-port memory, which the trace takes as no single pin, so
  runs/antenna_nets_2_0.txt was not written. `make clock-report` wrote runs/clock_regions_*.txt from RC14:
  region means 3.571 to 3.810 ns at slow. `signoff run --release` was not run on 2.0's engine.
- In RC12's strip, three nets into memory inputs still carry a short Metal5 jog that the detailed router
  took off their Metal3 guides. The strict antenna deck gives no marker on RC12's strip GDS (AN8, 30 gate
  shapes listed at 150 or more); the kit's deck was not run on it.
- The clock-rule check finds every clock net of RC14's strip on its rule, but 18 of them (RC12: 20) with a signal
  wire on Metal2 0.26 to 0.275 um away over a few microns, against the rule's 0.42 um (CR1, for example
  ``clknet_leaf_251_clk_regs`` beside ``u_minimum_filter/_1439_``, 8 um of run). The detailed router left
  these; sign-off's router check passed.
- The review's CG-15 (ATPG), CG-18 (an X check per enable) and CG-19 (formal equivalence of old and new RTL)
  were not run; the lockstep study stands in for CG-19 in simulation.
- Global routing is left to finish with a residual overflow, which the detailed router then clears; the
  engine's first trial had one Metal5 edge over.
- Fifty placement buffer trees are deeper than a balanced tree (runs/power.rst); the placement change
  tried (buffering before placement) added 1,044 buffers to the strip and was dropped.
- The strip's abstract ends its TopMetal1 supply pins about 11 um inside the outline, under a TopMetal1
  obstruction. The engine joins them from TopMetal2 above, so nothing needs edge access there.
- The kit's antenna deck as installed has never been seen to fail here.

## Tools

The flow needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts.
It also uses OpenROAD-flow-scripts (synthesis), OpenROAD (the project's own Tcl stages), Yosys with
`read_slang`, Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy and docutils, and the IHP SG13G2 kit in
`$PDK_ROOT`. No kit file is copied into the repository: `make library` derives the approved library from the
installed kit at build time.

## Use

The test command, which `.ci/run` calls:

    make -j3 ci

The two levels' bench, coverage and mutant runs (`make function-engine`, `make function-strip`) go beside
synthesis and the strip's placement. It derives the library, checks that the cell-list, log, hand-off, supply-access, abstract, documentation
and floorplan checks fail on their bad inputs, parses every .rst file with docutils (`make docs`), runs the
model's self-tests, runs `signoff` on the design, the bench, coverage and the mutants of both levels,
synthesizes both levels, places the strip, holds it to the floorplan and scan targets, and runs
`signoff --early` on both levels.

`make signoff` builds both levels from synthesis (`make gds-strip`, which ends with two ECO rounds on the
strip's extracted routes, then `make gds-engine`, which ends with three on the engine's), writes the views,
and runs sign-off with
signoff/hazard_strip.toml and signoff/hazard_engine.toml. It then runs the project's own checks on the
final databases: the cell list, the scan shift simulation, the four-state reset simulation, flat timing,
the hold-cell share, macro-pin hold and the flat-timing check's own bad input. It writes the hand-off
folders under `build/handoff/`, checks the engine abstract's supply access (`make check-supply-access`),
compares both abstracts with release 1.1's pin tables and shape lists (`make check-abstract`), checks the
clock nets' rule at both levels and shows that check failing on a copy with one rule taken off
(`make check-clock-rule-all`), runs the kit's antenna deck in its strict form and as installed on both
hand-off GDS files (`make antenna-strict`), names the nets of the strip's gates above a ratio of 150
(`make antenna-nets`, runs/antenna_nets_2_0.txt), and writes the clock-region report (`make clock-report`,
runs/clock_regions_*.txt). Other targets: `make synth-strip`, `make place-strip`, `make handoff`,
`make images`, `make images-edge` for the picture of the engine's west edge, `make pin-tables`,
`make power-study` (runs/power.rst), `make site-list-random` with `make site-list-random-fails` (random
candidate streams through site_list against the model), `make buffer-chains` (chains of `sg13g2_buf_1` on the engine's near-critical paths), and `make lockstep` with `make lockstep-fails`, which run the bench
with release 1.1's RTL beside the current RTL and compare them every cycle.

On the 15-core machine, RC16 took 15 minutes for the strip from synthesis to its GDS and 23 to 26 for
its sign-off. Alone on the machine, RC17 took 23 minutes for the strip from synthesis to its GDS and 18 for
its sign-off, the engine 38 minutes from its floorplan to its finished database, and the engine's first
and second ECO rounds 37 and 171 minutes. Shared with other runs, RC13 took 41 minutes for the strip from synthesis to its GDS
and 34 for its sign-off, and the engine 102 minutes from its floorplan to its finished database. Release 1.1's `make signoff` took 96 minutes
(RC10). CI (`.ci/run` in a fresh clone with an empty HOME) passed in 12 minutes 34 seconds on an idle
machine (CI6, 1d84aaf), in 29 minutes 25 seconds on 9621b08 beside two engine routing runs (CI7) and in
22 minutes 7 seconds on b7be216 beside one (CI8). With the two levels' bench and mutant runs beside each
other (`make -j3 ci`) it passed in 15 minutes 38 seconds on c996050 on a loaded machine (CI9), and in
6 minutes 22 seconds on c0739ad beside one engine routing run (CI10); `.ci/run` with an empty HOME passed
in 6 minutes 12 seconds on a880c1a (CI11) and in 7 minutes 18 seconds on 1a677a8 beside an engine ECO
round (CI12).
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
| `eco/` | release 1.1's ECO stages and configurations, which run at commit 3238e27 (`git checkout 3238e27 && make signoff`); main's build and CI read none of them |
