# Sohag-HDA hazard-detection engine

The engine scores every cell of the descent lidar's 504 x 504 elevation tile as a landing site and closes each
frame with a sorted list of the best sites. Four hardened `hazard_strip` instances each take one 16-bit lane of
the 64-bit input stream, fit a plane over every 13 x 13 footprint, grade slope, deviation and roughness into a
4-bit score and keep a spaced list of local minima. The top, `hazard_engine`, decodes the configuration packet,
merges the four lists and frames the 32-bit score stream. It is built for IHP SG13G2 with the program's
restricted cell list at 118 MHz (8.47 ns), and is handed to chip integration as one hard block
(doc/integration.rst).

![hazard_engine routed](doc/images/hazard_engine_routed.png)

*hazard_engine as streamed in run RC18 (2.0 with the three repairs and the spare entries of the strip list;
sign-off OPEN on the engine's cell-area goal): the four strips north to south with their macros, the
engine's logic in the west and east margins and the channels.*

![hazard_engine west edge, release 1.1](doc/images/hazard_engine_1_1_west_edge.png)

*Release 1.1's supply straps on TopMetal2 at the engine's west edge (RC7's GDS, x = -10 to 110 um, y = 1,600
to 1,690 um; the outline is the left end of the straps). In release 1.0 they stopped 10.08 um inside
(doc/images/hazard_engine_1_0_west_edge.png, runs/supply_access.rst).*

## Targets and results

**Release 2.0 is not signed off yet.** Release 1.1 (commit 3238e27, doc/release.rst) is the signed-off
release, and `git checkout 3238e27 && make signoff` rebuilds and signs it off (RC10). Release 1.1 has three
faults that 2.0 repairs (doc/release.rst): a site lost when the entry that blocked it is superseded later,
a second memory test from a `bist_start` pulse longer than a cycle, and `bist_done` still high two cycles
after a grant. Main holds the 2.0 rebuild with those repairs, the strip list's held and spare entries
among them: enable-driven clock gates on the register groups that load on few cycles, one Liberty
revision, repair to sign-off's own limits, nets into memory inputs kept off Metal5, every clock net on a
double-spacing rule, the engine's TopMetal2 straps run to the outline by the grid stage, the strip's
outline and the engine's pins held at 1.1's, the engine's clock gates copied for each cluster of eight
registers with a leaf buffer below every gate of more than three, shared tie cells, two ECO rounds on the
strip's routed database and four on the engine's.

Run RC18, `make -j2 signoff` in a clean clone of b30c3db taken on to a4735f8 (runs/runs.rst says how), lays
out both levels with the repairs. It gave **SIGNOFF PASS for the strip** (29 checks: power 50.55 mW, cell
area 381,367 um2, setup +0.416 ns, hold +0.053 ns) and **SIGNOFF OPEN for the engine**: 29 checks passed,
and the one open item is the engine's cell-area goal, 274,379 um2 against 257,000, which signoff/pending
lists. Setup (+0.165 ns), hold (+0.057 ns), clocks (port skew 0.328 ns, clock slew 146.1 ps at typical),
power (213.80 mW), DRC, LVS, IR drop, equivalence and the function checks passed at the engine. Only
SIGNOFF PASS is signed off, so **release 2.0 is signed off at the strip and not at the engine**, whose
area goal stays open (see Open items).

The configurations hold each level to the locked limits and to the release's own goals: the engine's power at
most 220.0 mW, 5% below 1.1, and its own cell area at most 257,000 um2, the area 1.1 had before its route
stage's repeaters; the strip at or below 1.1's 52.35 mW and 381,557 um2, since every strip counts four times
in the engine.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.25 ns uncertainty | 8.47 ns | strip +0.416 ns (the site list's update path binds); engine +0.165 ns (1.1: +1.833) | RC18, RC7 |
| hold, fast corner, 50 ps uncertainty | met | strip +0.053 ns (1.1: +0.062); engine +0.057 ns (1.1: +0.067) | RC18, RC7 |
| power on the workload, typical | strip at most 52.35 mW, engine at most 220.0 mW (goals) | strip 50.55 mW (1.1: 52.35); engine 213.80 mW, goal met (1.1: 231.7 mW) | RC18, RC7 |
| standard-cell area | strip at most 381,557 um2, engine at most 257,000 um2 (goals) | strip 381,367 um2 (without the repairs 376,390); engine 274,379 um2, **goal missed**, listed in signoff/pending (1.1: 288,889 um2) | RC18, RC14, RC7 |
| clocks (sign-off's clock check) | port skew at most 0.5 ns, clock slew at most 150 ps | strip 0.246 ns and 55.5 ps; engine 0.328 ns and 146.1 ps | RC18 |
| strip outline | 2,251.7 x 767.3 um, as 1.1 | 1,727,804 um2 die, as 1.1 | RC13 |
| latency, frame period | 2,380 cycles, 82,600 cycles at most | 1,912 and 81,032 cycles, as 1.1 | RC13 |
| coverage | 90% lines and branches | strip 99.7% and 99.2%, engine 99.8% and 98.9% | RC18 |
| mutants | 85% all, 70% control logic; 2.0 at least 1.1's | strip 29 of 30 and 17 of 20 (1.1: 29, 18); engine 27 of 30 and 18 of 20 (1.1: 27, 19), by the bench alone; **control one below 1.1's at each level** (see Open items) | RC18 |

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

- The engine's own cell area is 274,379 um2 in RC18 (275,570 in RC14) against the goal of 257,000, the one
  open item of its sign-off (signoff/pending gives RC14's figure, the cause and the three attempts): the
  clock gates that took its own logic from 22.3 to 12.1 mW cost 20,566 um2, and registers (155,445 um2)
  are 1.1's. Release 2.0 is therefore not signed off at the engine.
- The control-logic mutant scores by the bench alone are one mutant below release 1.1's at each level
  (strip 17 of 20 against 18, engine 18 of 20 against 19), which misses the aim of at least 1.1's. The new
  survivor is the same mutant at both levels (strip 111, engine 92): `shift_out` inverted in the hold
  branch of site_list's `entry_spare`, so that a spare bit stays in place while the list is read out.
  Nothing reads the spare bits between the last candidate and the next frame's clear, so no bench can
  tell it apart; this was judged by reading the RTL, not proved.
- RC18's project checks (after the sign-off in `make signoff`) pass: the cell list on both final
  databases, four-state (617 cycles, no X or Z), flat timing at both modes and corners (engine setup
  +0.165 ns, hold +0.024 ns at fast), scan shift (every chain), hold share (0.04% and 3.38%), macro-pin
  hold (0.498 and 0.209 ns), the hand-off folders, the engine abstract's supply access (338 strap ends)
  and `make check-abstract` (both abstracts as 1.1's pin tables and shapes, the engine's 128 pins
  included), and the antenna checks below. The flat-timing and antenna-trace checks reject their bad
  inputs. In that make, the hand-off checks ran beside the hand-off and failed on its missing files, so
  they ran again once 33df866 ordered them after it. The clock-rule check fails at the strip with 10 clock nets that have a signal wire within the rule's
  spacing (RC16: 8, RC14: 18), and its recipe stops there, so the engine's clock rule was not checked.
- The strip's mutant survivors are the minimum filter's `fold_active` (5), whose extra fold cycles, read
  from the RTL, feed no flag (not proved), the hazard score's `score_value` (98), seen only on
  `score_tdata` while `score_tvalid` is low, which the documents leave open, and site_list's spare bit
  (111, above). The engine's survivors are the same spare-bit mutant (92) and two memory-pin mutants: 1
  (address bit 4 of `u_strip2.u_score` inverted at the pin, so every word is read from where it was
  written) and 17 (port A of `u_strip1.u_colsum1` enabled in every cycle, a read port whose extra reads no
  row uses). runs/mutants.rst traces the memory-pin pair (there as 1 and 16 of M8's draw). Judged
  equivalent by reading, not proved.
- The engine's clock leaves are still made long by the tree stage in the margins and channels: RC18's
  first ECO round found three over 0.2 ns at slow and upsized their drivers. The engine's own regions'
  mean arrivals span 3.501 to 3.604 ns at slow (0.103 ns, against the aim of 0.10 in runs/engine_clock.rst)
  and the strips' clock pins 3.393 to 3.473 ns (runs/clock_regions_slow.txt). The ECO's first round still inserts `sg13g2_buf_1` fanout buffers that it times
  without wires (RC18: -1.36 ns on its extraction, mended by the second round), and clock slew at typical
  is 146.1 ps against 150.
- On RC18 the strict and the kit's antenna decks give no marker at either level (`make antenna-strict`).
  The strict deck lists 65 strip gate shapes at a ratio of 150 or more (RC14: 30), the worst at 198.8
  against the deck's 200 on a placement fanout net with 560 um of Metal5, and `make antenna-nets` traced
  each to its net in runs/antenna_nets_2_0.txt. `signoff run --release` was not run on 2.0's engine.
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
strip's extracted routes, then `make gds-engine`, which ends with four on the engine's), writes the views,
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

On the 15-core machine, RC18 took 21 minutes for the strip from synthesis to its GDS and 20 for its
sign-off, 53 minutes for the engine's route stage (of about 77 from its floorplan to its finished
database), 18, 8, 7 and 4 minutes for its four ECO rounds and 21 for its sign-off, whose DRC check takes
most of it. RC17's engine ECO rounds had taken 37, 171 and 31 minutes. Shared with other runs, RC13 took 41 minutes for the strip from synthesis to its GDS
and 34 for its sign-off, and the engine 102 minutes from its floorplan to its finished database. Release 1.1's `make signoff` took 96 minutes
(RC10). CI (`.ci/run` in a fresh clone with an empty HOME) passed in 12 minutes 34 seconds on an idle
machine (CI6, 1d84aaf), in 29 minutes 25 seconds on 9621b08 beside two engine routing runs (CI7) and in
22 minutes 7 seconds on b7be216 beside one (CI8). With the two levels' bench and mutant runs beside each
other (`make -j3 ci`) it passed in 15 minutes 38 seconds on c996050 on a loaded machine (CI9), and in
6 minutes 22 seconds on c0739ad beside one engine routing run (CI10); `.ci/run` with an empty HOME passed
in 6 minutes 12 seconds on a880c1a (CI11), in 7 minutes 18 seconds on 1a677a8 beside an engine ECO
round (CI12) and in 5 minutes 54 seconds on 7ad1df1 beside an engine route stage (CI13).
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
