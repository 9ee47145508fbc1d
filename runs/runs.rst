Runs
====

Every run that decided something, in order. Setup slack is at the slow corner with 5% OCV and 0.25 ns of
uncertainty, hold at the fast corner; before the clock tree, hold is with ideal clocks and only indicative.
Placement and clock-tree runs read placement parasitics, route runs global-route parasitics, and finishing,
ECO and sign-off runs extracted ones (F1 and EF1 excepted, see below). Areas are standard-cell area without
the macros unless marked.

===== ============ ================ ======== ============== ========= ======== ======== ====== ============= =========
Run   Level        Stage            Commit   WNS (ns)       TNS (ns)  Hold     Overflow DRC    Area (um2)    Record
===== ============ ================ ======== ============== ========= ======== ======== ====== ============= =========
S1    strip        synthesis, D=16  c1845e2  .              .         .        .        .      293,929       list_depth
B1    engine       bench, 11 runs   c1845e2  .              .         .        .        .      .             .
M1    engine       mutants          c1845e2  .              .         .        .        .      .             mutants
P1    strip        placement, flow  c1845e2  +0.22          0.00      -0.64    .        .      359,296       placement
S2    strip        synthesis, D=11  fa04725^ .              .         .        .        .      278,822       list_depth
P2    strip        placement, flow  fa04725^ +0.02          0.00      -0.65    .        .      .             placement
S3    strip        synthesis, D=10  scratch  .              .         .        .        .      275,682       list_depth
S4    strip        synthesis, D=9   fa04725  .              .         .        .        .      272,367       list_depth
B2    engine       bench, 11 runs   fa04725  .              .         .        .        .      .             .
P3    strip        placement, flow  fa04725  +0.17          0.00      -0.65    .        .      332,802       placement
M2    engine       mutants          fa04725  .              .         .        .        .      .             mutants
E1    engine       placement, flow  fa04725  stopped        .         .        .        .      .             placement
P4    strip        placement, flow  8c81c0c^ +0.26          0.00      -0.65    .        .      333,078       placement
E2    engine       placement, flow  8c81c0c^ -1.28 (-0.14)  -25.64    +0.05    .        .      .             placement
S5    both         synthesis, D=9   8c81c0c  .              .         .        .        .      272,802 (s)   list_depth
                                                                                                160,982 (e)
B3    engine       bench, 12 runs   8c81c0c  .              .         .        .        .      .             .
M3    engine       mutants          8c81c0c  .              .         .        .        .      .             mutants
P5    strip        placement, func  8c81c0c  +0.67          0.00      -0.63    .        .      329,041       placement
E3    engine       placement, func  8c81c0c  +0.28          0.00      +0.05    .        .      .             placement
P6    strip        placement, func  301d747  +0.56          0.00      -0.62    .        .      364,799       strip_to_gds
T1    strip        clock tree       301d747  +1.27          0.00      +0.01    .        .      380,479       strip_to_gds
R3    strip        route            301d747  +1.02          0.00      +0.04    0        0      .             strip_to_gds
F1    strip        finish, extract  301d747  +1.75          0.00      +0.02    0        0      380,762       strip_to_gds
SO1   strip        sign-off, whole  9505c72^ +1.52          0.00      +0.076   0        15,616 349,260       strip_to_gds
SO2   strip        sign-off, whole  301d747  +1.567         0.00      +0.088   0        0      380,763       strip_to_gds
E4    engine       placement, func  ac5aca7^ +0.71          0.00      +0.07    .        .      .             engine
ET1   engine       clock tree       ac5aca7^ +0.11          0.00      +0.02    .        .      .             engine
ER1   engine       route            ac5aca7^ stopped        .         .        overflow .      .             engine
E5    engine       placement, func  f088d72  +0.98          0.00      +0.07    .        .      .             engine
ET2   engine       clock tree       f088d72  +0.22          0.00      +0.03    .        .      .             engine
ER2   engine       route            f088d72  failed         .         .        2,703    .      .             engine
E6    engine       placement, func  f088d72^ +0.30          0.00      +0.07    .        .      .             engine
ET3   engine       clock tree       f088d72^ +0.40          0.00      +0.03    .        .      .             engine
ER3   engine       global route     a1c4235  .              .         -0.821   0        .      .             engine
T2    strip        clock tree       829c0f3  +1.27          0.00      +0.03    .        .      .             strip_to_gds
R4    strip        route            829c0f3  +1.05          0.00      +0.03    0        0      .             strip_to_gds
F2    strip        finish, extract  b3487a6  +1.57          0.00      +0.03    0        0      .             strip_to_gds
SO3   strip        sign-off, whole  829c0f3  +1.579         0.00      +0.056   0        0      380,374       strip_to_gds
E7    engine       placement, func  9854f78  +0.17          0.00      +0.07    .        .      .             engine
ET4   engine       clock tree       9854f78  +0.26          0.00      +0.03    .        .      .             engine
ET5   engine       clock tree       829c0f3  +0.27          0.00      +0.03    .        .      .             engine
ER4   engine       route            829c0f3  +0.15          0.00      +0.03    0        0      .             engine
EF1   engine       finish           829c0f3  (+3.69)        .         (-0.38)  0        0      .             engine
EE0   engine       ECO, on EF1      b3487a6  +0.68          0.00      +0.05    0        0      .             engine
E8    engine       placement, func  b3487a6  +0.54          0.00      +0.07    .        .      .             engine
ET6   engine       clock tree       b3487a6  +0.19          0.00      +0.03    .        .      .             engine
ER5   engine       route            b3487a6  +0.49          0.00      +0.03    0        0      .             engine
EF2   engine       finish, extract  b3487a6  +0.78          0.00      -0.14    0        0      .             engine
EE1   engine       ECO, round 1     b3487a6  +0.78          0.00      +0.05    0        0      .             engine
SOE1  engine       sign-off, whole  b3487a6  +0.385         0.00      +0.071   0        0      255,533       engine
EE2   engine       ECO, round 2     4c5f957  +0.78          0.00      +0.04    0        0      .             engine
SOE2  engine       sign-off, whole  4c5f957  +0.386         0.00      +0.071   0        0      256,460       engine
SO4   strip        sign-off, whole  078ff4c  +1.579         0.00      +0.056   0        0      380,374       strip_to_gds
E9    engine       placement, func  4ee9b1f  +0.54          0.00      +0.07    .        .      .             engine
ET7   engine       clock tree       4ee9b1f  +0.19          0.00      +0.03    .        .      .             engine
ER6   engine       route            4ee9b1f  +0.56          0.00      +0.03    0        0      .             engine
EF3   engine       finish, extract  4ee9b1f  +0.45          0.00      -0.05    0        0      .             engine
EE3   engine       ECO, round 1     4ee9b1f  +0.77          0.00      +0.04    0        0      .             engine
EE4   engine       ECO, round 2     4ee9b1f  +0.85          0.00      +0.05    0        0      .             engine
SOE3  engine       sign-off, whole  4ee9b1f  +0.437         0.00      +0.071   0        0      257,146       engine
SOE4  engine       sign-off, whole  a3fdcfa  +0.437         0.00      +0.071   0        0      257,146       engine
M4    strip        mutants          078ff4c  .              .         .        .        .      .             mutants
M5    strip        mutants          f7bc66d  .              .         .        .        .      .             mutants
M6    engine       mutants          f7bc66d  .              .         .        .        .      .             mutants
M7    engine       mutants          078ff4c  .              .         .        .        .      .             mutants
SO5   strip        sign-off, whole  529b70d  +1.579         0.00      +0.056   0        0      380,374       strip_to_gds
SOE5  engine       sign-off, whole  529b70d  +0.437         0.00      +0.071   0        0      257,146       engine
PC1   both         project checks   529b70d  +0.304 (flat)  0.00      +0.049   .        .      .             engine
RL1   strip        release          d647731  +1.579         0.00      +0.056   0        0      380,374       .
RL2   engine       release          d647731  +0.437         0.00      +0.071   0        0      257,146       .
P7    strip        placement, func  eb18bc4  +0.56          0.00      -0.62    .        .      .             strip_ports
T3    strip        clock tree       eb18bc4  +1.27          0.00      +0.03    .        .      .             strip_ports
R5    strip        route            eb18bc4  +0.97          0.00      +0.03    0        0      .             route_repair
F3    strip        finish, extract  eb18bc4  +1.36          0.00      +0.04    0        0      .             corner_views
SO6   strip        sign-off, whole  eb18bc4  +1.402         0.00      +0.063   0        0      381,557       strip_ports
RL3   strip        release          94c56f2  +1.402         0.00      +0.063   0        0      381,557       .
E10   engine       placement, func  eb18bc4  +0.16          0.00      +0.07    .        .      .             engine_grid
ET8   engine       clock tree       eb18bc4  +0.57          0.00      +0.03    .        .      .             engine_clock
ER7   engine       route            eb18bc4^ +1.03          0.00      +0.01    0        0      .             route_repair
EF4   engine       finish, extract  eb18bc4^ -0.31          .         -0.05    0        0      .             route_repair
ER8   engine       route            eb18bc4  +1.50          0.00      +0.03    0        0      .             route_repair
EF5   engine       finish, extract  eb18bc4  +1.54          0.00      +0.01    0        0      .             route_repair
EE7   engine       ECO, round 1     eb18bc4  +1.58          0.00      +0.05    0        0      .             route_repair
EE8   engine       ECO, round 2     eb18bc4  +1.58          0.00      +0.05    0        0      .             route_repair
SOE6  engine       sign-off, whole  eb18bc4  +1.736         0.00      +0.067   error    error  288,730       route_repair
EE9   engine       ECO, round 1     f016e9e  +1.60          0.00      +0.01    0        0      .             route_repair
EE10  engine       ECO, round 2     f016e9e  +1.65          0.00      +0.05    0        0      .             route_repair
SOE7  engine       sign-off, whole  f016e9e  +1.833         0.00      +0.067   0        0      288,889       engine_clock
PC2   both         project checks   f016e9e  +1.386 (flat)  0.00      +0.037   .        .      .             engine_clock
CR1   engine       clock report     529b70d  .              .         .        .        .      .             engine_clock
CR2   engine       clock report     f016e9e  .              .         .        .        .      .             engine_clock
CI2   both         CI, fresh clone  c187648  .              .         .        .        .      .             .
RL4   engine       release          5b4ad42  +1.833         0.00      +0.067   0        0      288,889       .
RC1   both         make signoff     5b4ad42  +1.833         0.00      +0.067   0        0      .             .
RC2   strip        release, clean   5b4ad42  +1.402         0.00      +0.063   0        0      381,557       .
RC3   engine       release, clean   5b4ad42  +1.833         0.00      +0.067   0        0      288,889       .
CI3   both         CI, fresh clone  6fcf5ce  .              .         .        .        .      .             .
RC4   both         make signoff     6fcf5ce  +1.833         0.00      +0.067   0        0      .             .
RC5   strip        release, clean   6fcf5ce  +1.402         0.00      +0.063   0        0      381,557       .
RC6   engine       release, clean   6fcf5ce  +1.833         0.00      +0.067   0        0      288,889       .
AN1   strip        strict antenna   6fcf5ce  .              .         .        .        2 nets .             antenna
AN2   engine       strict antenna   6fcf5ce  .              .         .        .        2 nets .             antenna
AN3   strip        antenna study    254fa6f  .              .         .        .        2 nets .             antenna
SO10  strip        sign-off, 1.0    (a)      +1.402         0.00      +0.063   0        0      381,557       .
SOE10 engine       sign-off, 1.0    (a)      +1.833         0.00      +0.067   0        0      288,889       .
AN4   strip        antenna trace    2047a6d^ .              .         .        .        2 nets .             antenna
ECO1  both         ECO stages, 1.1  (a)      +1.36          0.00      +0.04    .        0      .             antenna
SO11  strip        sign-off, 1.1    (a)      +1.411         0.00      +0.062   0        0      381,557       antenna
SOE11 engine       sign-off, 1.1    (a)      stopped        .         .        .        .      .             supply_access
PC3   both         project checks   (a)      +1.400 (flat)  0.00      +0.042   .        .      .             .
MD1   both         mask changes     (a)      .              .         .        .        .      .             .
AN5   strip        strict antenna   (a)      .              .         .        .        0 nets .             antenna
AN6   engine       strict antenna   (a)      .              .         .        .        0 nets .             antenna
AN7   strip        antenna trace    (a)      .              .         .        .        0 nets .             antenna
RC7   both         make signoff     8660d9e  +1.411 (s)     0.00      +0.062   0        0      .             .
                                             +1.833 (e)               +0.067
FT1   both         flat hold study  8660d9e  .              .         +0.042   .        .      .             .
RC8   strip        release, clean   3238e27  +1.411         0.00      +0.062   0        0      381,557       .
RC9   engine       release, clean   3238e27  +1.833         0.00      +0.067   0        0      288,889       .
CI5   both         CI, fresh clone  3238e27  .              .         .        .        .      .             .
RC10  both         make signoff     3238e27  +1.411 (s)     0.00      +0.062   0        0      .             .
                                             +1.833 (e)               +0.067
CI6   both         CI, fresh clone  1d84aaf  .              .         .        .        .      .             .
RC11  strip        make signoff     1d84aaf  +1.409         0.00      +0.026   0        0      376,220       power
RC12  strip        make signoff     6c8e9f3  +1.396         0.00      +0.032   0        0      376,390       power
RC12  engine       tree stage       740889f  .              .         -1.436   .        .      .             .
RV1   strip        release          84c8d3e  +1.396         0.00      +0.032   0        0      376,390       .
AN8   strip        strict antenna   6c8e9f3  .              .         .        .        0 nets .             antenna
CR1   strip        clock rule       6c8e9f3  .              .         .        .        .      .             .
CK8   engine       tree stage       9e3991d^ -6.46          -270.97   -0.32    .        .      .             engine_clock
CK9   engine       tree stage       9e3991d^ -6.46          -270.65   -0.33    .        .      .             engine_clock
LS3   engine       lockstep         9e3991d  .              .         .        .        .      .             .
CK10  engine       tree stage       76a97b2^ -0.46          -0.46     +0.03    .        .      .             engine_clock
CK11  engine       tree stage       76a97b2  +0.35          0.00      +0.03    .        .      247,370       engine_clock
RC13  strip        make signoff     9621b08  +1.396         0.00      +0.032   0        0      376,390       .
RC13  engine       finish stage     9621b08  +0.08          0.00      +0.05    .        0      .             .
CI7   both         CI, fresh clone  9621b08  .              .         .        .        .      .             .
SF1   engine       study, finish    9621b08  +0.081         0.00      +0.056   .        0      270,928       power
CK12  engine       tree stage       scratch  +0.39          0.00      +0.03    .        .      260,901       engine_clock
CK13  engine       tree stage       scratch  +0.41          0.00      +0.03    .        .      251,129       engine_clock
CI9   both         CI, fresh clone  c996050  .              .         .        .        .      .             .
RC14  strip        make signoff     0ad4200  +1.396         0.00      +0.032   0        0      376,390       .
SF2   engine       study, sign-off  2043152  +0.202         0.00      +0.054   .        .      .             .
RC14  engine       make signoff     0fc487f  +0.231         0.00      +0.053   .        0      275,570       engine_clock
RC14b engine       sign-off         57e7b56  +0.231         0.00      +0.053   .        0      275,570       .
SL1   strip        site_list study  d57bd27  .              .         .        .        .      .             repairs_2_0
B4    both         bench, 10 runs   7849c2c  .              .         .        .        .      .             repairs_2_0
S6    strip        synthesis, D=9   55fabd7  .              .         .        .        .      274,791       repairs_2_0
RC15  strip        make signoff     2ab66fe  +0.560         0.00      +0.018   0        0      381,897       repairs_2_0
S7    strip        synthesis, D=9   7a7a7e7  .              .         .        .        .      277,487       repairs_2_0
RC16  strip        make signoff     7a7a7e7  +0.810         0.00      -0.019   0        0      379,230       repairs_2_0
M10   both         mutants          3bdc1e9  .              .         .        .        .      .             repairs_2_0
RC16  strip        ECO, sign-off    7ee9163  +0.811         0.00      +0.057   0        0      379,347       repairs_2_0
RT1   engine       route, trial     26bcfa2  stopped        .         .        0        .      .             repairs_2_0
CI10  both         CI, fresh clone  c0739ad  .              .         .        .        .      .             .
RC16  engine       finish           26bcfa2  -1.95          .         +0.05    0        0      .             repairs_2_0
RC16  engine       ECO round 1      26bcfa2  -1.32          -11.85    +0.05    .        .      .             repairs_2_0
M11   engine       mutants          1078034  .              .         .        .        .      .             repairs_2_0
CI11  both         CI, fresh clone  a880c1a  .              .         .        .        .      .             .
CI8   both         CI, fresh clone  b7be216  .              .         .        .        .      .             .
===== ============ ================ ======== ============== ========= ======== ======== ====== ============= =========

Sign-off runs (SO, SOE) take WNS and hold from sign-off's extracted timing over both modes and three
corners; the DRC column there counts the deck's markers. SO4 and the runs from E9 on were made on a new
machine from a clean build folder: SO4 rebuilt the strip of SO3 from the same files and matched it in every
figure. SOE3 failed only on a pending row under which nothing failed any more; SOE4, on the same database
with the row removed, gave SIGNOFF PASS. SO5 and SOE5 are the runs of ``make signoff`` on 529b70d, which
carries the new bench frames of M5; both passed, with the figures of SO4 and SOE4 apart from the strip's mutants. PC1
is the project's own checks in the same ``make signoff``: flat timing across the hierarchy on sign-off's
extraction (worst over both modes, slow setup and fast hold), the scan shift simulation, the four-state reset
simulation, the hold-cell share (strip 0.07%, engine 1.19%), macro-pin hold (+0.314 ns slow, +0.161 ns fast)
and the cell list of both final databases, all passing. RL1 and RL2 ran ``signoff run --release`` on the
built databases at d647731 (records, README and pictures only, after 529b70d): SIGNOFF PASS with 29 checks at
the strip and 31 at the engine, the record check comparing each run with runs/signoff.csv.

SO6 and SOE7 are the sign-off runs of this closure. SO6 judged the strip built from eb18bc4; the strip's
databases did not change after that commit (the same 6_final.odb hash was rebuilt twice), and RL3 ran
``signoff run --release`` on them at 94c56f2 with SIGNOFF PASS, 30 checks. SOE6 failed on five checks: two
were the ECO's (a 3.48 ns slew behind a last-round ``sg13g2_buf_1``, a 310.8 fF load) and one the clock slew
of one leaf (196 ps at typical); DRC was killed for memory (exit -9) while four other runs shared the
machine, and LVS and levels found no strip run because SO6 was still running when SOE6 started. SOE7, alone
on the machine, gave SIGNOFF PASS with 30 checks in 20 minutes. PC2 is the rest of ``make signoff`` on the
same build: the cell list of both final databases, the scan shift through all eight chains, the four-state
reset simulation, flat timing (func setup +1.386 ns at slow, hold +0.037 ns at fast), the hold-cell share
(strip 0.07%, engine 1.18%), macro-pin hold (+0.275 ns slow, +0.151 ns fast), the flat-timing check's bad
input, the hand-off folders and their check, and the clock-region report CR2, all passing. CI2 ran
``.ci/run`` with an empty HOME in a fresh clone in 8 minutes 46 seconds; coverage was added to CI after it.
RL4 ran ``signoff run --release`` on the engine's SOE7 databases at 5b4ad42: SIGNOFF PASS with 31 checks, the
record check comparing it with runs/signoff.csv. RC1 is ``make signoff`` in a fresh clone of 5b4ad42 with an
empty build folder: it rebuilt both levels and gave SIGNOFF PASS on the strip (28 checks) and the engine (29),
the lock check having nothing to compare outside the project's folder, and each figure written to
runs/signoff.csv equalled the committed one. Its project-check step then began to rebuild both levels, since
make had globbed the library files before the library existed; that run was not waited for, and the glob now
runs in the shell (6933f87). RC2 and RC3 ran ``signoff run --release`` on RC1's build: SIGNOFF PASS with 29 checks at the strip and 30
at the engine. RC3 ran while RC1's unwanted rebuild was under way, and that rebuild was then stopped.
RC4 is release 1.0's run: ``make signoff`` in a fresh clone of 6fcf5ce with an empty build folder, 68
minutes on the 15-core machine at four threads a stage. It rebuilt both levels to GDS and gave SIGNOFF PASS
on the strip (28 checks) and the engine (29), the lock check having nothing to compare outside the project's
folder; the figures that it wrote to runs/signoff.csv equalled the committed ones, so the clone's copy was
left unchanged. Its final databases (the strip's 6_final.odb and the engine's 8_eco.odb) have the same MD5
sums as those that SO6 and SOE7 judged. The project's checks then ran on the same build without rebuilding anything (every stage
reported its inputs unchanged): the cell list of both final databases, the scan shift through all eight
chains, the four-state reset simulation, flat timing (+1.386 ns setup at slow, +0.037 ns hold at fast), the
hold-cell share (0.07% and 1.18%), macro-pin hold (+0.275 ns slow, +0.151 ns fast), the flat-timing check's
bad input, the hand-off folders and their check, the clock-region report (equal to CR2) and the pin tables
(runs/pins_*.txt, equal to those read on the SOE7 abstract apart from the run column). RC5 and RC6 ran
``signoff run --release`` on RC4's build from a second clone of 6fcf5ce beside the lock: SIGNOFF PASS with
30 checks at the strip and 31 at the engine, the lock and record checks included. CI3 is ``.ci/run`` in a
fresh clone of 6fcf5ce with an empty HOME: it passed in 9 minutes 40 seconds with both levels' bench,
coverage and mutants and the documentation check.
AN1 and AN2 ran the kit's antenna deck in the stricter form of the tool notes on RC4's GDS; their DRC
column counts the nets that it flags (runs/antenna.rst). AN3 (flow/studies/antenna_diode.tcl) added a diode to each flagged net on a scratch
copy of the strip and rerouted them; the strict deck still flagged both. AN3's diodes sat on other nets than the flagged gates', as AN4's trace later
showed.

Runs marked (a) in the commit column were made on work-tree files that landed afterwards, unchanged in
content, in commits 2047a6d to 8660d9e; the commit that the tree stood on was not written down at the time.
SO10 and SOE10 ran release 1.0's configurations, once they had been split into a shared part and the
release's files, on the 1.0 databases of RC4's content: SIGNOFF PASS with 30 checks at the strip and 31 at
the engine and every figure of RC5 and RC6. AN4 listed every gate at 150 or more in the strict deck on
release 1.0's strip GDS (58 gate shapes on 23 nets) and traced each to its net, pin and driver
(runs/antenna_nets_1_0.txt). ECO1 is ``make`` of the 1.1 stages on the 1.0 build: the strip's antenna ECO
(7_antenna, its own report's slack), its views and streams, and the engine's supply stage (9_supply) with
its views; every 1.0 stage reported its inputs unchanged, and the build took 4 minutes. SO11 is the
strip's 1.1 sign-off run, SIGNOFF PASS with 30 checks, lock included. A first engine run, with the strip's
report not yet named under its ``[[macro]]``, failed its levels check for want of that report and lost its
DRC and LVS to the machine's memory, which an antenna deck on the side had taken. SOE11, the engine's run
alone, was cut off with its machine before it gave a verdict, and the build was lost with it; the engine's
1.1 sign-off is RC7's.
PC3 ran the project's checks on the 1.1 build: cell list, scan shift, four-state reset, flat timing
(+1.400 ns setup at slow, +0.042 ns hold at fast), hold-cell share (0.07% and 1.18%), macro-pin hold
(+0.279 ns slow, +0.153 ns fast), the flat-timing check's bad input, the hand-off folders and their check,
the engine abstract's supply access (338 of 338 strap ends reached), the mask-change check's failing case on
the built strip, the clock-region report and the pin tables. MD1 compared each level's 1.1 GDS with 1.0's:
only metal and via layers differ (the integration notes list them). AN5 and AN6 ran the strict deck on the
1.1 hand-off GDS files: no marker at either level, and 46 gate shapes on 20 strip nets at 150 or more,
none at 180 (runs/antenna_nets_1_1.txt, traced in PC3). AN7 traced the 12 gate shapes of the ECO's four
nets, at AN4's positions, in the 1.1 GDS for their new ratios (runs/antenna.rst).

RC7 is release 1.1's run: ``make signoff`` in a fresh clone of 8660d9e with an empty build folder, 117
minutes on the 15-core machine. It built release 1.0's stages, the ECO stages and both 1.1 streams, and gave
SIGNOFF PASS with signoff/hazard_strip_eco1.toml (30 checks) and signoff/hazard_engine_eco1.toml (31), the
lock check included. Its strip figures equalled SO11's, so the clone's runs/signoff.csv kept SO11's rows,
and it wrote the engine's 1.1 rows, which are committed. The strip's 1.1 database has the SHA-256 of the
one that PC3 traced (runs/antenna_nets_1_1.txt). The engine's 1.1 sign-off fed the supply at the 338 strap
ends only: 0.225% on VDD and 0.231% on VSS (runs/supply_access.rst). Its project checks then passed on 1.1's
final databases without rebuilding a stage: the cell list, the scan shift through all eight chains, the
four-state reset, flat timing (+1.400 ns setup at slow, +0.042 ns hold at fast), the hold-cell share (0.07%
and 1.18%), macro-pin hold (+0.279 ns slow, +0.153 ns fast), the flat-timing check's bad input, the
hand-off folders with their mask change lists and their check, the engine abstract's supply access (338 of
338), the strict deck (no marker at either level) and the kit's deck (none at either) on both hand-off GDS
files, the net trace of the strip's gates at 150 or more (20 nets, none at 180, as in AN5), the trace's and
the mask-change check's failing cases, the clock-region report (equal to PC3's) and the pin tables (equal to
PC3's apart from the run column). Each level's mask change list names only metal and via layers, as in MD1.
FT1 timed the fast corner flat, as the flat check does, on the stage SPEF files of the 1.0 and the 1.1 strip
(the engine's 8_eco netlist and SPEF in both), to find why the worst flat hold moved from +0.037 to
+0.042 ns: it gave those two figures, and the paths named in doc/release.rst (Release 1.1, Figures). It ran
beside RC7's last 20 minutes.
RC8 and RC9 ran ``signoff run --release`` on RC7's build from a clone of 3238e27 beside the lock, each with
its own output folder outside the build: SIGNOFF PASS with 31 checks at the strip and 32 at the engine, the
lock and record checks included (16 and 17 figures within 2% of runs/signoff.csv). Their DRC notes that the
kit's extra rules are not run on a release of over 10,000 cells and that density is not checked. CI5 is
``.ci/run`` in a fresh clone of 3238e27 with an empty HOME: it passed in 16 minutes 58 seconds, with RC8 and
RC9 running beside it, and ran no sign-off of the ECO configurations. RC10 is ``make signoff`` in a fresh clone of 3238e27, the
release commit, with an empty build folder, alone on the machine: 96 minutes, SIGNOFF PASS with 30 checks at
the strip and 31 at the engine, every figure as in RC7 (the clone's runs/signoff.csv was left unchanged),
every project check, deck and failing case passing as in RC7, and the same SHA-256 as RC7's for the strip's
6_final.odb (48e42bcb) and 7_antenna.odb (e33a3cd4) and the engine's 8_eco.odb (fbfc4467) and 9_supply.odb
(bd11f9c2). The GDS files differ between the two runs only as streamed files do, and were not compared layer
by layer. On the same build, ``make signoff-1.0`` then ran release 1.0's configurations on the rebuilt 1.0
databases: SIGNOFF PASS with 29 checks at the strip and 30 at the engine, each run writing to the clone's
runs/signoff.csv figures equal to the recorded ones (its record check is then not a comparison).

Route and finish runs count the router's violations. F1 and EF1
timed without wires: their extraction was never read back into the timer (see runs/strip_to_gds.rst), so
their slack is in brackets and worth nothing. ET4 and ET5 balanced the engine's clock against the strip views
of that time, which had no wires either. EE0 ran the ECO stage on EF1's database with the corrected views, as
a trial of the script. C1: coverage 99.6% of lines
and 98.7% of branches on 8c81c0c.

Figures of the other runs:

- S1: 17,675 cells without synthesis buffers, 3,474 flip-flops. S2: 16,468. S3: 16,223. S4: 15,939. S5: strip
  15,950 cells and 3,312 flip-flops, engine 7,427 cells and 2,447 flip-flops.
- B1 to B3: every run passed; latency 1,912 cycles for every cell, frame period 81,032 cycles.
- M1: 24 of 30 over all modules, 16 of 20 in control logic. M2: 23 of 30, 16 of 20. M3: 26 of 30 (86.7%,
  at least 85% needed) and 18 of 20 (90%, at least 70% needed). M4 to M7 ran under sign-off 1.6, the strip
  through its own configuration: M4 27 of 30 and 14 of 20, M5 29 of 30 and 17 of 20, M6 and M7 26 of 30 and
  18 of 20. M7 ran on an exported copy of its commit.
- P5 core 2,231.04 x 744.66 um, utilization 52.4% after repair, 28 of 28 floorplan and scan targets met.
  E3 outline 2,452.80 x 3,391.92 um, 60.48 um channels.
- E2's figure in brackets is the func-mode slack of the same database.

A commit marked ``^`` is the working tree before that commit; ``scratch`` is a copy of the tree with only
LIST_DEPTH changed (S3), or with only the gate copies' cluster size and span changed (CK12, on 9621b08).

RC11 and RC12 are ``make signoff`` in clean clones of release 2.0's work, each with an empty build folder.
RC11's strip passed sign-off on an outline 7.68 um narrower than 1.1's, measured from the smaller cell area,
and the run was stopped. RC12 holds the outline at 1.1's and passed the strip's sign-off (SIGNOFF PASS, 28
checks, 50.51 mW); its engine stopped at the tree stage, first with the gated clock nets left without trees
and then, on 740889f pulled into the same clone, with hold repair at its buffer limit (README, Open
items). CI6 passed in 754 s.

RV1 ran ``signoff run --release`` on RC12's strip from a clone of 84c8d3e beside the lock: SIGNOFF PASS, 30
checks, the lock and record included. AN8 ran the strict antenna deck on RC12's strip GDS: no marker, 30
gate shapes at 150 or more. CR1 ran ``make check-clock-rule`` on RC12's strip: every clock net on its rule,
20 with a signal wire within the rule's spacing, so the check fails.

CK8 to CK11 are the engine's tree stage with the clock gates copied by cluster (runs/engine_clock.rst),
CK8 and CK9 on the RTL with one compare a settings stage, CK10 and CK11 on the slice RTL; CK11 ran the
committed scripts from a scratch copy of the engine's ``2_pdn.odb``. LS3 is ``make lockstep`` on the slice
RTL: no mismatch against release 1.1's RTL in the workload (162,795 cycles), reset (246,380) and
memory_fault (8,433) cases, with all 88 gated registers compared.

RC13 is ``make -j2 signoff`` in a clean clone with an empty build folder. It started on 76a97b2 as ``make
signoff`` and was stopped during the strip's sign-off, then taken on to 9621b08, which only makes the
engine's sign-off wait for the strip's, and started again with ``-j2``; every stage kept its result, and
the strip's sign-off ran again in full. The strip passed (SIGNOFF PASS, 29 checks) with RC12's figures.
The engine's finish stage read setup +0.08 ns and hold +0.05 ns on its own extraction, with no router
violation. Its first ECO round (``7_eco``) split 98 clock leaves and rerouted 324 nets; on main's build of
the same commit without shared ties, the round's detailed route started from 19,585 violations (mostly
Metal2 shorts) and had 3,173 left after five iterations and 80 minutes, when it was stopped. RC13's round
started from 17,526 violations and had 3,091 after its third iteration, about 70 minutes in, and was
still running when the records were written. CI7 ran ``.ci/run`` in a fresh clone of 9621b08 with an
empty HOME, beside the two engine runs: it passed in 1,765 s.

SF1 ran ``signoff run`` with a configuration outside the repository on RC13's engine as finished
(``6_final`` streamed by the flow's own stream step), to judge the design before its ECO. Slack,
equivalence, gate-level simulation, LVS, IR drop and mutants passed; electrical (seven slew and five load
pins at slow) and clocks (clock slew at 578 register pins at typical, worst 196 ps against 150) failed,
which is what the ECO round exists to mend. DRC passed with the strips as black boxes, and the goals
failed on cell area (270,928 um2 against 257,000) while power met its goal (214.16 mW with the strips at
50.51 mW each, clock 8.20 mW). Static IR drop read 0.22%. The record check failed, as it must for a
configuration that has no row in runs/signoff.csv. Verdict: SIGNOFF FAIL, 27 checks passed.

CI8 ran ``.ci/run`` in a fresh clone of b7be216 with an empty HOME, beside RC13's engine ECO round: it
passed in 1,327 s.

CK13 is the engine's tree stage on RC13's placement from a scratch copy of the stage scripts, with CK11's
gate copies and a ``sg13g2_buf_4`` below each gate that drives more than three registers or registers
spread over more than 60 um (CK13a: more than four, no span rule). runs/engine_clock.rst compares it with
CK11 and CK12; the flow takes it from 2043152.

CI9 ran ``.ci/run`` in a fresh clone of c996050 with an empty HOME, the first with the two levels' bench,
coverage and mutant groups beside synthesis and placement (``make -j3 ci``). It passed in 938 s, beside
two strip placements, the engine's tree stage and the CK13 studies, with the load average between 7 and 31
on 15 cores.

RC14 is ``make -j2 signoff`` in a clean clone with an empty build folder, started on 0ad4200. The clone was
taken on to 2043152 before the engine's tree stage ran (only the engine's tree-stage scripts and CI
changed), so the engine used CK13. The strip gave SIGNOFF PASS twice with RC13's figures. The engine's
ECO was stopped at its second round and the clone taken on to 68d634a (the last round's upsizing, which
changes nothing in the first round; its stage ran again because its script changed) and started again;
that run's engine sign-off failed electrical on one net (``net3917``, 616.6 fF on ``place3918`` against
600, 2.544 ns of slew against 2.507) and was stopped after 29 groups. The clone was then taken on to
0fc487f (a third ECO round), ``make eco-engine`` ran the third round, and the rest of the ``signoff``
recipe ran by hand in the same order without a third strip sign-off: ``make gds-engine
supply-sources-check``, ``signoff run signoff/hazard_engine.toml --record``, then ``make -k`` over the
project checks. Engine verdict: SIGNOFF FAIL, 29 checks passed, failed: goals (cell area 275,570 um2
against 257,000); power 214.33 mW. Project checks: cell list, four-state, flat timing (worst hold 0.009 ns
at fast), hold share, macro hold, the flat-timing check's bad input, hand-off, supply access pass;
scan-shift failed on a trace limit (fixed in 516b5d6, then PASS on RC14's databases), check-abstract
failed (two engine pins moved) and the strip's clock-rule check failed (18 nets within spacing).
antenna-strict, antenna-nets and clock-report had not finished when this was written.

SF2 ran ``signoff run --only electrical,clocks,slack,power,goals`` on main's build of 2043152 (the same
engine as RC14 to its second ECO round, without the upsizing): clocks passed (clock slew 143 ps at typical
against 150), setup +0.202 and hold +0.054 ns, power 214.32 mW (clock 8.36 mW), electrical failed on
``place3985`` (303.7 fF against 300), which led to the last round's upsizing.

RC14b ran ``signoff run signoff/hazard_engine.toml --record`` again in RC14's clone at 57e7b56, whose
signoff/pending lists the engine's cell-area goal, on RC14's unchanged databases: SIGNOFF OPEN, 29 checks
passed, open: goals, with RC14's figures. RC14's antenna-strict passed both decks at both levels,
antenna-nets failed (four gates on two-port BIST_ADDR pins), and clock-report wrote runs/clock_regions_*.txt.


SL1 is ``make site-list-random`` (at d57bd27 by hand, 3,000 streams; from 6bb8122 as a target, 2,000): no
mismatch between site_list and the model. ``make site-list-random-fails`` runs release 1.1's site_list:
146 of 400 streams differ, as they must.

B4 is the bench of both levels on the mended RTL with the three new cases, ten runs of grouped cases: every
run passes. The same bench on 55fabd7's RTL fails the runs that hold bist, bist_pulse, bist_regrant and
site_revival (runs/repairs_2_0.rst gives the lines).

S6 and S7 are ``make synth-strip`` of 55fabd7 and of 7a7a7e7; RC15's own synthesis gave 279,792 um2.

RC15 is ``make -j2 signoff`` in a clean clone of 2ab66fe with an empty build folder. The strip's sign-off
failed its cell-area goal (381,897 um2 against 381,557), which stopped the make while the engine was at
its route stage. Its worst setup path ran through the site list's new blocked select.

RC16 is ``make -j2 signoff`` in a clean clone of 7a7a7e7 with an empty build folder. The strip met its
area goal but failed slack (fast hold -0.019 ns on three shift paths) and electrical (one clock-gate enable
at 2.637 ns of slew against 2.507), which again stopped the make at the engine's route stage. The clone was
taken on to 7ee9163, which adds the strip's two ECO rounds, and ``make -j2 signoff`` started again in the
same build: the strip's stages up to its finished database ran no more, the ECO added 14 hold buffers and
resized one cell, and the strip's sign-off gave SIGNOFF PASS (29 checks). The clone was then taken on to
3bdc1e9 (the list_places case), and the strip's sign-off ran once more with ``--record`` on the same
databases.

M10 is the mutant group of both levels on 3bdc1e9 (``signoff run --only lock,design,bench,coverage,mutants``).

RT1 ran the engine's route stage of 26bcfa2 by hand on RC16's engine tree database with a Metal2 reserve of
0.5 in place of 0.3: the first global route ended with no overflow, and the incremental route after slew
repair stopped at its end with GRT-0116. It was a trial only; the flow keeps 0.3.

CI10 ran ``make -j3 ci`` in a fresh clone of c0739ad with an empty build folder, beside RC16's engine route
stage: it passed in 382 s.

RC16's engine rows are its finishing stage and its first ECO round on the extracted routes, in the make
started on 26bcfa2; its second round was running, and its third round, views, stream and sign-off had not
run, when this was written.
M11 is the engine's mutant group on 1078034: the same scores and survivors as M10.

CI11 ran ``.ci/run`` in a fresh clone of a880c1a with an empty HOME, beside RC16's engine ECO: it passed in
372 s.

RC17 is ``make -j2 signoff`` in a clean clone of 55535f0 (the RTL and flow of 1078034) with an empty build
folder. Its first start was cut off with the machine at the engine's detailed route; the build folder was
lost with it, and the same clone, taken on to 36c6714 (records only), started again with an empty build
folder. The strip took 23 minutes from synthesis to its GDS and gave SIGNOFF PASS (29 checks) with RC16's
figures, in both starts: power 50.553 mW, cell area 379,347 um2, setup +0.811 ns, hold +0.057 ns, wire
1.0217e6 um, 16,550 synthesized cells; runs/signoff.csv holds them. The engine's route stage took 26
minutes and ended with no router violation; its finished database (6_final) read setup -0.79 ns at slow, on
the site merge's head compare from the lane pipeline's ``site_data_out`` in channel 2 to ``u_site_merge``
in the east margin, and hold +0.05 ns. The first ECO round resized 14 cells on that path (+0.075 ns on
its estimate) and routed 133 nets again, clean after 37 minutes, and read -0.47 ns on its own extraction,
from ``u_stream_input/packet_phase[7]`` to ``u_bist_collect/memory_test_busy`` through a ``sg13g2_buf_1``
fanout buffer (1.22 ns) and a ``sg13g2_nand3_1`` on a long net (1.37 ns). The second round added 15 cells
(among them seven ``sg13g2_buf_8`` wire buffers at x = 277 to 292 um on nets that end at x = 300.84 um and
run up to 1,600 um north to south) and routed 40 nets again; its detailed route started from 8,859 violations, spent up
to 20 minutes at a time in one worker, had one violation left from its 32nd to its 44th iteration and none
after its 45th; one antenna round (six nets) and its detailed route followed, and the round ended 171
minutes after it started. On its own extraction it read setup +0.01 ns at slow (the site merge's head
compare) and hold -0.02 ns at fast, on a shift path into the scan input of
``u_config_decoder/cfg_roughness_threshold[42]``. The third round added four hold buffers and three
repair buffers, split one clock leaf of the west margin (``clknet_leaf_41_clk_tap_west_clk_regs``, where
the second round's global route had already dropped the double-spacing rule of one net to reduce
congestion, GRT-0273), and stopped at the end of its incremental route with GRT-0232, which stopped the
make. 08b2092 passes ``-allow_congestion`` to the engine's incremental ECO routes, as its route stage
does. The clone was taken on to it and the third round's stage ran by hand on the second round's
database, with the stage's own environment; the first two rounds were not run again with 08b2092's
script, whose change at the engine is that option alone, on routes that had ended without overflow. That
run's incremental route ended at once, and its detailed route had no violation after eight iterations
(32 minutes); the one antenna diode that followed then stopped it in the next detailed route with
DRT-0352 (input route guides are congested), since ``repair_antennas`` routes incrementally on its own
without the allowance. 458c6f8 gives it the same option, and the stage ran by hand once more: eight cells
added (three repair buffers, four hold buffers, one clock-leaf split) and 18 nets routed again, clean
after eight iterations, then two antenna rounds of one diode each, each routed clean; 31 minutes in all.
On its own extraction it read setup -0.01 ns at slow (``u_site_merge/head[17]``, 20 ps later than after
the second round, on the same gates) and hold +0.06 ns at fast. The rest of ``signoff-engine`` then ran as
``make -o eco-engine -o views-strip -o gds-strip -o signoff-strip signoff-engine`` in the same clone:
the engine's three views, its stream and ``signoff run signoff/hazard_engine.toml --record``, with the
strip's stages and sign-off taken as they stood.
Engine verdict: SIGNOFF FAIL, 27 checks passed, failed: slack and clocks, open: goals. Setup missed by
0.008 ns at slow on ``u_site_merge/head[17]`` (one of 6,990 endpoints), hold +0.056 ns. Clocks failed
on port skew (``u_lane_pipeline/cfg_out[87]`` clocked at 4.492 ns against a mean of 3.728, 0.764 against
0.5: the gate of its configuration slice stands at y = 1,780 um on the branch of leaf 75, whose buffers
the first two rounds split at y = 1,168 to 1,179 um) and on clock slew at typical (215 ps against 150 at
four pins, the worst ``u_lane_pipeline/lane_start_out``'s on ``clknet_leaf_41_clk_tap_west_clk_regs``,
whose buffer at y = 1,890 um drives registers at y = 1,650 to 1,690 um, and which the third round split). Cell area 275,344 um2 against the goal of
257,000 (pending); power 214.95 mW (goal 220.0); wire 2.684e6 um; 8,642 synthesized cells. DRC (1,147 s),
LVS, IR drop, equivalence, gate-level simulation, the bench, coverage (99.6% and 98.6%) and the mutants
(90.0% and 95.0%, survivors 1 and 17) passed. The record check wrote the engine's figures to the clone's
runs/signoff.csv; the committed file keeps release 1.1's engine rows, since this run is not signed off.
The project checks that follow in ``make signoff`` were not run. The pictures in doc/images and the
excerpts in runs/paths are from this run's GDS, placement and sign-off reports (``make images``).

CI12 ran ``.ci/run`` in a fresh clone of 1a677a8 with an empty HOME, beside RC17's third ECO round: it
passed in 438 s.
