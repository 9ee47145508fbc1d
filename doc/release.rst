Releases
========

Release 2.0
-----------

Release 2.0 of the hazard-detection engine is not signed off yet. It is planned as a new mask set, rebuilt from the
floorplan, that a chip laid out for release 1.1 takes in its place. The outlines, every pin's name, layer,
shape and position, the supply straps with their openings and the port budgets are 1.1's
(``make check-abstract`` compares both abstracts with 1.1's pin tables and shape lists), and function and
latency are unchanged, but for the three repairs at the head of this list. What changed:

- The strip list keeps a candidate that a nearby entry blocks as a held entry, and the rest of its plateau
  as spare entries, and presents every entry at readout, so that a site is no longer lost when the entry
  that blocked it is superseded later while the list has a place for it (specification, Strip list;
  doc/design_review.rst, rows NR-1 to NR-7 and SE-1 to SE-8).
- A memory test request is the rising edge of ``bist_start``, so a pulse of any length asks for one test.
- ``bist_done`` and ``bist_fail`` fall at the edge that grants a test, and a request held during a test
  is granted once that test's result has shown for a cycle (interface, Memory test).

- Enable-driven clock gates (``rtl/common/clock_gate.sv``) hold the register groups that load on few
  cycles of the workload: the strip's memory data and capture words, and the engine's configuration
  registers, merge registers and its free-running settings and site stages. The last are gated in slices
  of seven or eight bits, each opened when its input differs from what it holds. runs/power.rst gives the
  breakdown that chose them and doc/design_review.rst the review rows.
- The engine's clock drives each strip's clock pin first and hangs its own regions off the strips' feeds
  (runs/engine_clock.rst). Each clock gate of the engine is copied for every cluster of up to eight of its
  registers within 60 um, so that the region trees reach the copies as leaves, and a gate that drives more
  than three registers, or registers over more than 60 um, drives them through one ``sg13g2_buf_4``, so
  that the gated registers meet the clock slew limit. Every clock net at both levels carries a
  double-spacing rule from the port to the leaves.
- The engine's tie cells are shared, up to eight loads within 60 um to a tie.
- Repair holds nets to sign-off's own slew, load and fanout limits with 30% margin at the route stage and
  10% in the engine's ECO, in place of 1.1's blanket 0.85 ns. The ECO's last round upsizes a buffer that
  still drives a pin over a limit, and the ECO runs the detailed router only when a net lost its wires.
- The route stage keeps the global routes of nets into memory inputs off Metal5, the grid stage runs the
  engine's TopMetal2 straps to the outline and the abstract is opened at their ends, so no ECO is needed.
- Every stage reads one Liberty revision, the one that sign-off reads (doc/library.rst).

What was run
~~~~~~~~~~~~

With the three repairs and the spare entries of the strip list, RC18 (``make -j2 signoff`` in a clean clone
of b30c3db, taken on to a4735f8 as runs/runs.rst describes) gave SIGNOFF PASS for the strip: 29 checks,
power 50.55 mW, cell area 381,367 um2, setup +0.416 ns, hold +0.053 ns. The engine's sign-off read SIGNOFF
OPEN: 29 checks passed, and the one open item is the cell-area goal (274,379 um2 against 257,000), which
signoff/pending lists; power 213.80 mW, setup +0.165 ns, hold +0.057 ns, port skew 0.328 ns, clock slew
146.1 ps at typical. Release 2.0 is therefore signed off at the strip and not at the engine (README, Open
items). runs/repairs_2_0.rst gives the runs and tests of the repairs. The rest of this section is from
before them.

RC14, ``make -j2 signoff`` in a clean clone with an empty build folder, started on 0ad4200 and taken on to
0fc487f as runs/runs.rst describes. It gave SIGNOFF PASS for the strip (29 checks; power 50.51 mW, cell
area 376,390 um2, setup +1.396 ns, hold +0.032 ns, as RC12 and RC13) and, for the engine, 29 passed checks
with the cell-area goal failed: power 214.33 mW (goal 220.0; 1.1: 231.7), cell area 275,570 um2 (goal
257,000; 1.1: 288,889), setup +0.231 ns, hold +0.053 ns, clock slew 143 ps at typical. signoff/pending
lists the area goal since 516b5d6, and with it the engine's sign-off on RC14's databases read SIGNOFF OPEN
(RC14b, 29 passed, open: goals). The engine abstract moves ``scan_enable`` and
``test_mode`` against 1.1 (``make check-abstract`` fails), so RC14's engine is not a drop-in. RV1 ran
``signoff run --release`` on RC12's strip: SIGNOFF PASS, 30 checks. LS1 and LS3 (``make lockstep``) ran
the bench with 1.1's RTL beside the new RTL: no mismatch. CI9 passed on c996050 in 938 s.

Figures
~~~~~~~

The strip's and the engine's are in the README (RC18); runs/power.rst holds SF1's split of the engine's power. The strip's margins at every mode and corner, from RC13's sign-off,
stand beside 1.1's where 1.1's record has them (runs/paths, the binding corners only). Slacks in ns:

=====  ======  ================  =============  ===============  ============
Mode   Corner  Setup, 2.0        Setup, 1.1     Hold, 2.0        Hold, 1.1
=====  ======  ================  =============  ===============  ============
func   slow    +1.396            +1.411         +0.162           .
func   typ     +3.127            .              +0.089           .
func   fast    +4.100            .              +0.032           +0.062
shift  slow    +19.426           +19.564        +0.162           .
shift  typ     +21.157           .              +0.089           .
shift  fast    +22.130           .              +0.032           +0.062
=====  ======  ================  =============  ===============  ============

The strip gives 30 ps of fast hold margin away against 1.1, on ``scan_in[7]`` into
``u_column_sums/read_word[37]``, a path that the rebuild placed again and that no gate touches; it was
not traced further.

Open items
~~~~~~~~~~

Each is in the README with its reason and record; the first is the engine's failed sign-off with the repairs.

Release 1.1
-----------

Release 1.1 of the hazard-detection engine is commit 3238e27. It is release 1.0
with a metal-only ECO at both levels, so that a chip built on 1.0's base masks can take it by its metal
masks alone:

- In the strip, four nets at the memories are routed again on lower metal, so that the strict form of the
  kit's antenna deck finds no gate that its driver joins only from Metal5 on (runs/antenna.rst).
- In the engine, every VDD and VSS strap on TopMetal2 runs out to the outline, and the abstract opens its
  TopMetal2 obstruction at each strap end, so that the chip can join the straps there
  (runs/supply_access.rst).

No cell is added, removed, moved or resized at either level, the fill is 1.0's, and no base layer differs
from 1.0's GDS. ``make signoff`` rebuilds release 1.0 with its own, unchanged stages, applies the ECO stages to
1.0's routed databases, signs off 1.1 with the configurations signoff/hazard_strip_eco1.toml and
signoff/hazard_engine_eco1.toml, and runs the project's checks on 1.1. Release 1.0's configurations
(signoff/hazard_strip.toml and signoff/hazard_engine.toml) still judge the rebuilt 1.0 databases
(``make signoff-1.0``).

Release 1.1 has three faults that release 2.0 repairs:

- A site that the strip list dropped as near an entry is lost when a later candidate supersedes that entry.
- ``bist_start`` high for more than one cycle runs a second memory test once the first ends.
- ``bist_done`` and ``bist_fail`` still show the last result for two cycles after a grant.

What was run
~~~~~~~~~~~~

All runs below are in runs/runs.rst.

====== ============================================================================ =======================
Run    What                                                                         Result
====== ============================================================================ =======================
RC7    ``make signoff`` in a fresh clone of 8660d9e with an empty build folder:     SIGNOFF PASS at both
       release 1.0's stages, the ECO stages, both 1.1 sign-off runs, the project's  levels (30 and 31
       checks, the hand-off folders and their checks, both antenna decks on both    checks); every project
       GDS files, the net trace, the mask-change check's failing case, the          check passed
       clock-region report and the pin tables
RC8    ``signoff run --release`` on RC7's strip from a clone of 3238e27 beside the  SIGNOFF PASS, 31 checks
       lock, lock and record checks included
RC9    ``signoff run --release`` on RC7's engine, in the same way                   SIGNOFF PASS, 32 checks
CI5    ``.ci/run`` in a fresh clone of 3238e27 with an empty HOME                   passed in 16 min 58 s
RC10   ``make signoff`` in a fresh clone of 3238e27 with an empty build folder,     as RC7, in 96 minutes;
       then ``make signoff-1.0`` on the same build                                  1.0 PASS, 29 and 30
SO10   release 1.0's strip configuration on the 1.0 databases                       SIGNOFF PASS, 30 checks
SOE10  release 1.0's engine configuration on the 1.0 databases                      SIGNOFF PASS, 31 checks
====== ============================================================================ =======================

8660d9e holds every file that RC7 builds from. The release commit 3238e27 adds to it only documents, run records,
RC7's engine figures in runs/signoff.csv, two pictures, and the picture script's window option with its make
target. No build stage reads any of these; sign-off reads runs/signoff.csv only in its record check, to
compare a run with it. RC7 took 117 minutes on the 15-core machine. RC10 repeated it on 3238e27 itself, alone on the machine, in
96 minutes (the README gives its steps): the same verdicts and figures, and the same SHA-256 for the 1.0
and 1.1 databases of both levels.
Sign-off's ``[frozen]`` check compared RC7's 1.1 databases with the 1.0 databases that RC7 built on the way.
The 1.0 configurations were not run in RC7; SO10 and SOE10 (runs/runs.rst) ran them on a 1.0 build of the
same files, and RC10 on its own rebuilt 1.0 databases.

Figures
~~~~~~~

Units and conditions are those of release 1.0 below. The change from 1.0 is in the last column where a
figure moved.

================================= ======================= ======================= ====== =========================
Figure                            hazard_strip            hazard_engine           Run    Change from 1.0
================================= ======================= ======================= ====== =========================
Verdict                           SIGNOFF PASS            SIGNOFF PASS            RC7    .
Setup, func, slow / typ / fast    +1.411 / +3.187 /       +1.833 / +3.177 /       RC7    strip +0.009 / -0.001 /
                                  +4.130                  +3.704                         +0.009 ns; engine none
Hold, slow / typ / fast           +0.248 / +0.134 /       +0.228 / +0.126 /       RC7    strip -0.002 / -0.001 /
                                  +0.062                  +0.067                         -0.001 ns; engine none
Shift, worst, slow                +19.56                  +18.95                  RC7    strip -0.01 ns
Static IR drop, VDD / VSS         0.047% / 0.040%         0.225% / 0.231%, fed    RC7    engine fed at the strap
                                                          at the 338 strap ends          ends only (see below)
DRC markers, LVS                  0, clean                0, clean                RC7    .
Strict antenna deck, markers      0                       0                       RC7    2 and 2 in 1.0
Kit's antenna deck                pass                    pass                    RC7    .
Strap ends reachable on TopMetal2 .                       338 of 338              RC7    0 of 338 in 1.0
Die, cells, standard-cell area    as 1.0                  as 1.0                  RC7    none
Power on the workload, typical    52.3 mW                 231.7 mW with the       RC7    under 0.01%
                                                          strips
Latency, frame, mutants           as 1.0                  as 1.0                  RC7    none
Flat timing, setup slow / hold    .                       +1.400 / +0.042         RC7    +0.014 / +0.005 ns
fast, across the hierarchy
Hold-cell share of cell area      0.07%                   1.18%                   RC7    none
Macro-pin hold, slow / fast       .                       +0.279 / +0.153         RC7    +0.004 / +0.002 ns
================================= ======================= ======================= ====== =========================

Every figure that sign-off records (runs/signoff.csv) lies within 2% of 1.0's: the strip's setup slack
+0.7%, its hold slack -1.5% and its power +0.001%, the engine's setup and hold slack unchanged and its
power +0.007%. The strip's moves come from its clock. The rerouted ``clk_macro`` now runs beside the strip's
input clock net ``clk`` for part of its length: the 1.1 SPEF at slow gives 31 fF of coupling between the two
nets, which the 1.0 SPEF does not have, and sign-off's worst setup path shows ``clk`` at 183.9 fF against
163.8 fF. The memory's clock on that path arrives 10 ps later, and the capturing register's 20 ps later
(runs/paths/hazard_strip_func_setup.txt and hazard_strip_eco1_func_setup.txt), so setup gains 9.6 ps. The flat check's worst hold, which sign-off
does not record, moved from +0.037 to +0.042 ns. Study FT1 timed the fast corner flat on the stage SPEF
files of both releases, with the engine's netlist and SPEF the same in both runs: the strip's input clock
net ``clk`` carries 18 fF more at fast (0.124 to 0.142 pF), its coupling to ``clk_macro``, so each strip's
register tree starts 8 ps later. The flat check counts input budgets from the register nearest the mean
clock arrival, which became an engine register instead of a strip register, and every input's hold launch
moved 11 ps later: 1.0's worst path, ``elev_tdata[21]`` to ``u_stream_input``, rose from +0.037 to
+0.048 ns, and the new worst is ``scan_in[7]`` into ``u_strip0``'s ``u_column_sums``, +0.040 ns in 1.0 and
+0.042 ns in 1.1 (runs/runs.rst). Sign-off times the engine on the strips' views, and its worst hold slack
did not move.

The engine's drop rose from 0.059% to 0.225% on VDD because its 1.1 sign-off feeds each strap only at its
two ends on the outline, as the chip joins them, where 1.0's fed the whole length of the straps. A hand
estimate of a strap fed at both ends with its load spread evenly gives about 2.9 mV, against the 2.70 mV
found (runs/supply_access.rst). The limit is 1.0%.

Open items
~~~~~~~~~~

Each is in the README with its reason and record.

- The strip's route stage, which 1.1 keeps, routes nets into the memories on Metal5. Release 1.1 mends
  four by ECO; a later full rebuild must carry a rule for it. 20 nets stay between 150 and 180 in the
  strict deck, below its limit of 200 (runs/antenna_nets_1_1.txt).
- The ECO's scratch route held other nets to the technology's spacing, not to the double spacing of the
  clock tree's non-default rules; whether a new route runs beside such a net was not checked. The rerouted
  ``clk_macro`` does run beside the strip's input clock ``clk`` (31 fF of coupling at slow). Timing counts
  that coupling as grounded capacitance; crosstalk between the two clock nets was not analysed.
- Sign-off's ``[frozen]`` table holds the layers that it names, so the 1.1 configurations name the layers
  that the ECO must not touch, not those that it may.
- The kit's antenna deck as installed was not seen to fail on a bad input in this project.
- Release 1.0's open items on the clock regions, the leaf split, the route stage's slew rule, the two
  Liberty revisions and the mutant survivors stand unchanged.

Release 1.0
-----------

Release 1.0 of the hazard-detection engine is commit 6fcf5ce. It is the block that chip
integration receives: ``hazard_engine`` with its four ``hazard_strip`` instances and 20 memories, built by
``make signoff`` and ``make handoff`` from a clean checkout. The integration notes describe the hand-off
folders.

What was run
~~~~~~~~~~~~

All runs below are in runs/runs.rst.

====== ============================================================================ =======================
Run    What                                                                         Result
====== ============================================================================ =======================
RC4    ``make signoff`` in a fresh clone of 6fcf5ce with an empty build folder:     SIGNOFF PASS at both
       both levels to GDS, both sign-off runs, the project's checks, the hand-off   levels; every project
       folders and their check, the clock-region report and the pin tables          check passed
RC5    ``signoff run --release`` on RC4's strip, lock and record checks included    SIGNOFF PASS, 30 checks
RC6    ``signoff run --release`` on RC4's engine, lock and record checks included   SIGNOFF PASS, 31 checks
CI3    ``.ci/run`` in a fresh clone of 6fcf5ce with an empty HOME                   passed in 9 min 40 s
====== ============================================================================ =======================

RC4 took 68 minutes on the 15-core machine. It rebuilt every stage, and each sign-off figure equalled the
recorded one in runs/signoff.csv and those of the closure runs SO6 and SOE7; its final databases have the
same MD5 sums as those that SO6 and SOE7 judged. Its project checks ran on the same build without
rebuilding any stage.

Figures
~~~~~~~

Slack is in ns, with 5% OCV, 0.25 ns of setup and 0.05 ns of hold uncertainty, on sign-off's extraction.
"Shift, worst" is the worst of setup and recovery in the ``shift`` mode at 40 ns; for the engine it is the
recovery of ``rst_n`` (setup alone is +20.63 ns).

================================= ======================= ======================= ======
Figure                            hazard_strip            hazard_engine           Run
================================= ======================= ======================= ======
Verdict                           SIGNOFF PASS            SIGNOFF PASS            RC4-6
Setup, func, slow / typ / fast    +1.402 / +3.188 /       +1.833 / +3.177 /       RC5-6
                                  +4.121                  +3.704
Hold, slow / typ / fast           +0.250 / +0.135 /       +0.228 / +0.126 /       RC5-6
                                  +0.063                  +0.067
Shift, worst, slow                +19.57                  +18.95                  RC5-6
Static IR drop, VDD / VSS         0.047% / 0.040%         0.059% / 0.055%         RC5-6
DRC markers, LVS                  0, clean                0, clean                RC5-6
Die                               2,251.7 x 767.3 um,     2,802.7 x 3,391.9 um    RC5-6
                                  1,727,804 um2
Standard-cell area                381,557 um2             288,889 um2 of its own  RC5-6
Placed cells                      22,582                  15,357 of its own,      RC4
                                                          71,147 at all levels
Power on the workload, typical    52.3 mW                 231.7 mW with the       RC5-6
                                                          strips
Latency, sample to score          1,912 cycles            1,912 cycles            RC5-6
Frame at the minimum gap          81,032 cycles           81,032 cycles           RC5-6
Mutants, all and control          29 of 30, 17 of 20      26 of 30, 18 of 20      RC5-6
Flat timing, setup slow / hold    .                       +1.386 / +0.037         RC4
fast, across the hierarchy
Hold-cell share of cell area      0.07%                   1.18%                   RC4
Macro-pin hold, slow / fast       .                       +0.275 / +0.151         RC4
================================= ======================= ======================= ======

The mutant scores are the design's own bench, which is what binds at a release: 96.7% and 85% at the strip,
86.7% and 90% at the engine, against bars of 85% and 70%. The stuck-bit memory runs, an extra bench that a
release does not count, also catch strip mutant 100 and engine mutants 30 and 99 (29 of 30 and 18 of 20,
27 of 30 and 19 of 20 in SO6 and SOE7).

Open items
~~~~~~~~~~

Each is in the README with its reason and record.

- The engine's clock regions are balanced once, at the tree stage. At slow their mean arrivals span
  0.30 ns (3.971 to 4.267 ns), against 0.10 ns after two paddings in an earlier build, because the
  balance misses each feed's coupling in channel 2. Routing the trunk before balancing was not tried.
- The ECO splits one clock leaf of channel 2 for slew with two ``sg13g2_buf_8``.
- The route stage's 0.85 ns slew rule adds 1,663 repeaters, about 12% of the engine's own cell area.
- Flat timing reads the kit's Liberty revision 0.1.4 and sign-off the flow platform's 0.1.3.
- Seven mutant survivors (strip 5, 93, 99; engine 1, 16, 17, 111) are argued as not visible at the ports,
  and three more (strip 100, engine 30 and 99) are caught only by the stuck-bit runs.
- The abstract blocks TopMetal2 over the whole outline, so the chip's grid joins the supply straps at their
  ends only, across an obstruction. Release 1.1 closes this.
- The kit's antenna deck in the stricter form of the sign-off command's tool notes, which sign-off does
  not run, flags two gates inside the strip's memories at cumulative ratios 227.5 and 223.7 against 200.
  They were first named by nearness as address nets. The trace of run AN4 puts them on the memory-test
  address nets net7202 and net6610 (runs/antenna.rst). Sign-off's own antenna and DRC checks pass.
  Release 1.1 closes this.
