Design review
=============

The plan went through two reviews, each working only from the requirements and the plan. Each row is a case
that failed on the plan, with the fix that went into the specification and the bench run or flow run that
covers it. Bench runs are named by their case (``+case=NAME``), one of the cases of a grouped run.

First review
------------

===== ======== ======================================================= ===================================================== ===========================
Id    Severity Failing case                                            Fix                                                   Covered by
===== ======== ======================================================= ===================================================== ===========================
DR-1  serious  Cell at row 100, column 60 met the slope and void flag   The partial score P is delayed six rows in u_rough     bench partial_delay
               of the cell six rows and columns further on, so a cell   and six columns in registers to meet R
               next to a void or a steep patch could pass as safe
DR-2  serious  Flat ground, depth 16, spacing 20: a strict minimum      The flag is less-or-equal, and the strip list drops   bench plateau
               gives no site; a plain less-or-equal flag gives 16       a candidate near an equal or better entry
               neighbours on one row, and the merge keeps 4
DR-3  serious  At the minimum gap the merge ran into the next packet,   Readout once the minimum filter passes row 497; one    bench settings
               which re-spaced the list and took its error flags        frame register bank loaded at the first sample
DR-4  serious  Flat ground at height z0: incomplete windows near the    An incomplete window gives roughness code 15 to ever y bench height
               edge gave a deviation of 78 z0, so the score depended    footprint that contains it
               on absolute height
DR-5  serious  With the test_mode bypass inside the synchronizer, a     The test_mode multiplexer sits after the stages, at   scan shift simulation,
               0011 shift pattern reset every strip two cycles in four  each strip's rst_n                                     final top netlist (RC4)
DR-6  serious  bist_start in row 100 changed BIST_EN with every port    The test starts only when the engine is idle; MEN    bench bist
               busy and overwrote the line buffer without a flag        low one cycle each side of a BIST_EN change
DR-7  serious  u_elev A_DIN hold at slow: 1.05 ns macro hold against    Macros clocked about 1.0 ns early at slow and at      macro-pin hold +0.275 ns
               0.35 ns clock-to-Q and 0.3 ns advance fails by 0.45 ns   least 0.45 ns at fast; bit masks tied high            slow, +0.151 ns fast (RC4)
DR-8  minor    156 columns do not divide into 8- and 16-cycle slots     Slots restart per row; whole words of used columns    first and last columns, bench
DR-9  minor    2,640 scan flip-flops took 64% of the planned area       20 um2 a cell; outline reset at RTL freeze            synthesis record in runs/
===== ======== ======================================================= ===================================================== ===========================

Second review
-------------

===== ======== ====================================================== ===================================================== ===========================
Id    Severity Failing case                                           Fix                                                   Covered by
===== ======== ====================================================== ===================================================== ===========================
SR-1  serious  A gap in row 200 was reported in the next frame's      Stream errors are copied into the status word after   bench errors
               status word, so guidance used shifted sites            the frame's last sample; packet errors at its first
SR-2  serious  Depth 16, spacing 24: eighteen worse entries pushed     Entries that a better newcomer covers are marked      bench superseded
               out a legal isolated site, and the merge then kept      superseded, evicted first and skipped at readout
               three
SR-3  serious  A frame with no safe site had no beat to carry          Every frame ends with exactly one status word, which  bench empty_list
               score_tlast                                             alone carries score_tlast
SR-4  serious  A bad first packet after reset left zero weights, so    Settings-valid bit cleared by reset; without it      bench reset
               steep ground scored 0                                   every byte is 8'hFF and the list is empty
SR-5  serious  bist_start one cycle after a packet started the test    stream_input alone grants the test, only when idle;   bench bist
               in the strips, which were still idle                    a packet wins a tie
SR-6  serious  Port registers get the balanced tree's insertion        Output registers clocked from an early branch; port   placed and routed timing
               delay, about 3 ns at slow; inputs then need 3 ns of     budgets timed with the tree's latency at both         SOE1, budgets on the mean
               hold buffers and outputs have 1 ns left                 corners                                               arrival; no early branch
===== ======== ====================================================== ===================================================== ===========================

Clock-gating review
-------------------

The clock-gating plan was reviewed from the specification and the plan alone. The groups were then gated on
their existing load conditions, and the settings and site-data stages on a data-change compare instead of
the planned load tokens. LS1 is make lockstep on the workload, reset and memory_fault cases, and LS2 is
make lockstep-fails.

====== ========= ============================================== ============================================== ================================
Id     Severity  Failing case                                   Fix                                            Covered by
====== ========= ============================================== ============================================== ================================
CG-1   high      A cfg_stage load token one cycle early or late No tokens. Each settings stage loads whenever  lockstep (LS1), bench settings
                 loads the old settings, and the strips score a its input differs from it, so it always equals
                 frame with them                                a free load
CG-2   high      Tokens lost in a reset between packet and      No tokens. A stage also loads every cycle      lockstep LS1 case reset, bench
                 frame leave the previous settings in the       while its settings_valid flop is clear         reset
                 stages
CG-3   high      North and south branches with separate tokens  One chain feeds all four strips, no tokens     lockstep LS1
                 give the strips different settings
CG-4   medium    A retimed token moves the settings into the    No retiming, the stage latency is unchanged    lockstep LS1, bench settings
                 lane_start cycle
CG-5   medium    Gated settings stages stay unknown after reset Stages load every cycle until settings_valid   four-state check (617 cycles, no
                                                                is set, and an unknown compare opens the gate  X on a control output)
CG-6   medium    A retyped bank enable loads a dropped packet   Each enable is the existing select,            lockstep LS1, bench errors and
                                                                packet_beat[k] and check_done & check_good     settings
CG-7   high      An elev_din lane that misses a gap beat puts   Enable is the existing sample_valid && phase   lockstep LS1, bench workload
                 stale samples in u_elev                        == LANE_PHASE, so the loads are unchanged
CG-8   high      A capture gate one cycle off takes the wrong   Enables are leaving_capture, center_capture    lockstep LS1, LS2 catches an
                 macro read                                     and the existing fold_active and fold_step ==  inverted leaving_capture
                                                                3 select
CG-9   high      rough_din or hist_din written on the wrong     Enable is history_write | delay_write and      lockstep LS1
                 cycle swaps history and delay words            write_issue; the history or delay select stays
CG-10  high      A gated group clocked earlier than the rest    Open: needs layout; covered only by sign-off   open, no layout built
                 fails macro-pin hold at fast                   timing and the macro-pin hold check after
                                                                layout
CG-11  medium    Late enables through the gate latch miss their Open: the enables are existing flop outputs or open, no layout built
                 edge                                           short compares; only sign-off timing after
                                                                layout covers the gating checks
CG-12  high      A site-data stage on a stale token compares an No tokens. Site-data stages load on a data-    lockstep LS1, bench superseded
                 old head                                       change compare                                 and empty_list
CG-13  medium    Kept entries or head registers loaded on a     Enables are the existing keep & (kept_count == lockstep LS1, bench list_limits
                 changed condition give stale list words        i), pick, head_valid and bound_valid           and site_rules
CG-14  medium    New gates shift leaf skew and break scan shift Open: covered only by the scan-shift           open, no layout built
                 hold                                           simulation after layout
CG-15  low       Capture coverage through gated groups depends  Open: ATPG is not run in this project          open
                 on ATPG modelling the gate
CG-16  medium    BIST reads through gated capture registers and The memory test captures macro outputs in its  bench bist, stuck-bit runs,
                 misses a fault                                 own gated registers, not the new ones          lockstep LS1 case memory_fault
CG-17  medium    An AND-gate clock model races or glitches      Every gate is a clock_gate instance of the     bench on Verilator, four-state
                                                                kit's latch gate, with nothing after it        check on Icarus
CG-18  medium    An enable from unreset registers is unknown    Strip and bank enables come from reset flops   four-state check; no per-enable
                 after reset                                    or are masked by them; stage compares open on  X check was run
                                                                an unknown
CG-19  high      Token stages are not combinationally           No tokens, so every register keeps its next    lockstep LS1, no formal check
                 equivalent to the old design                   value. Equivalence was not run
CG-20  medium    Gated registers hold an abandoned frame after  Row tags still mask the unloaded rows, and     bench reset, lockstep LS1 case
                 a mid-frame reset                              loads are unchanged                            reset
CG-21  low       The power target needs the settings gates      The settings gates are in. Power after layout  open, no layout built
                                                                was not measured
====== ========= ============================================== ============================================== ================================

Slice gates of the lane pipeline
--------------------------------

The first engine tree of release 2.0 showed that one data-change compare over a whole settings stage
gathers 333 bits from across the die into one gate enable (setup -3.43 ns at placement, -6.46 ns after the
tree with the gate copied for each cluster). Each settings stage is therefore gated in slices of eight bits
and each site-data lane in three slices of seven, every slice on its own compare. A second fresh review saw
only the specification and the change plan. LS3 is make lockstep on the slice RTL.

====== ========= ============================================== ============================================== ================================
Id     Severity  Failing case                                   Fix                                            Covered by
====== ========= ============================================== ============================================== ================================
CG-22  none      Function, latency or the settings' frame       A closed slice gate means its input equals     lockstep LS3, bench; no formal
                 change with the slices                         what it holds, so every next value is a free   check was run
                                                                load
CG-23  high      Unreset site-data slices compare unknown       Each site-data slice also opens with its       four-state check on the RTL;
                 values and stay unknown in a netlist           lane's valid input, which is reset             gate-level runs of signoff
CG-24  medium    Settings slices lock at unknown if the stage's The bank loads all fields and the decoder      four-state check on the RTL
                 settings_valid rises before its fields         sets settings_valid on the same edge
CG-25  medium    settings_valid of a stage drives 42 enables    Timed at placement and sign-off; a copy of     placed and signed-off timing
                 spread over the die                            the flop per group is the fallback
CG-26  medium    A site-data slice across two lanes spans two   Slices lie within one 20-bit lane              RTL as written
                 strips and two clock regions
CG-27  low       Enables are redundant, so their mutants and    Left to the mutant proof, which replaces a     signoff mutants
                 faults cannot be detected                      power-saving enable's mutant
CG-28  low       A script names the four old gates              Gates are found by cell type in the flow and   CI through placement
                                                                checks
====== ========= ============================================== ============================================== ================================

With the gates in, the function checks of signoff (design, bench, coverage and mutants) pass at both levels,
but the mutant draw moved and three scores fell below release 1.1's. The strip catches 29 of 30 and 16 of 20
(1.1: 29 and 18), and the engine 26 of 30 and 18 of 20 (1.1: 27 and 19). The survivors lie in site_list,
hazard_score, memory_bist, the lane pipeline's pop stage and macro pins, none in a gated group, and they are
still without better tests. Gate-level simulation was not run, because no netlist of the new RTL was built.

Held entries of the strip list
------------------------------

A candidate that step 1 dropped was lost for good when the entry blocking it was superseded later, so a
frame could list two sites where three legal ones existed (the revival frame of bench site_revival). The new
rule keeps such a candidate as a held entry. It was reviewed from the requirements and the specification
alone, with a simulation of the rule, the merge and a greedy choice over the frame, before the rule went into
the model and the RTL.

====== ========= ============================================== ============================================== ================================
Id     Severity  Failing case                                   Fix                                            Covered by
====== ========= ============================================== ============================================== ================================
NR-1   serious   The revival frame with y at (67, 155): y       Spare entries keep the rest of the plateau     bench plateau_revival, model
                 supersedes A and the held (32, 193), but the   (SE-1 below)                                   unit tests
                 rest of that plateau was dropped as near the
                 held entry, and (32, 195) is lost
NR-2   serious   A chain of three entries, each superseded by   Superseded entries are presented at readout    bench superseded (third frame
                 the next: the first is not near the last, yet  too. The entry that superseded one comes       lists two sites), model unit
                 skipping superseded entries loses it           ahead and rules it out only when kept          tests
NR-3   minor     A held entry is removed by an active entry of  Accepted: held entries use only free or        model unit tests of removal
                 any score, and held entries of poor score fill superseded places and never cost an active
                 the free places                                entry its place
NR-4   minor     The ordering row "candidate and equal entry    Row rewritten for held and spare entries       bench site_revival,
                 within spacing: dropped" is no longer true                                                    plateau_revival
NR-5   minor     Whether the entries a candidate has just       The rule says they count as superseded         model unit test of a mark that
                 marked count when one is removed                                                              frees a place
NR-6   minor     Plateau cells arrive on consecutive cycles,    Each candidate is also compared with the one   bench plateau
                 so compare bits taken only against the list    ahead of it, and the compare bits move with
                 miss the candidate ahead                       the entries
NR-7   none      Merge time with held and superseded entries    At most LIST_DEPTH heads a strip, as before,   bench settings at the minimum
                                                                and readout no longer skips                    gap
====== ========= ============================================== ============================================== ================================

Spare entries of the strip list
-------------------------------

Under the held-entry rule a blocked candidate near a held entry of equal score was dropped, and the plateau
behind that held entry was lost when a later candidate superseded it without being near the whole plateau
(NR-1, the revival frame with y at (67, 155)). The new rule keeps such candidates as spare entries. It was
worked through from the requirements and the specification before the RTL was changed. The model's strip
list and merge, and a greedy choice over every candidate of the frame, were then run on both revival frames
and agree: (67, 132), (32, 193) and (312, 172) for the first, (67, 155), (32, 195) and (312, 172) for the
second. Over 3,000 random candidate streams the model's active entries were the same as under the rule
without held and spare entries (model unit test of the active entries).

====== ========= ============================================== ============================================== ================================
Id     Severity  Failing case                                   Fix                                            Covered by
====== ========= ============================================== ============================================== ================================
SE-1   serious   NR-1: (32, 195) is dropped as near the held    A blocked candidate near a held or spare       bench plateau_revival, model
                 (32, 193) of equal score, which y supersedes   entry of equal score is kept as a spare entry  unit tests
                 later from 38 columns away                     in a free place
SE-2   serious   If every blocked candidate were held, y's own  Spare entries take only free places, and       model unit test of the second
                 plateau would take the superseded places, and  they are removed before held entries           revival frame
                 z would then remove (32, 195) as the held
                 entry nearest the end
SE-3   medium    Spare entries fill the free places with        A held candidate may take the place of the     model unit tests of removal
                 plateau cells, so a later blocked candidate    spare entry nearest the end
                 that is a legal site finds none
SE-4   medium    A spare candidate is dropped on a full list    Accepted: letting spare entries take           the rule's text (Strip list)
                 that holds superseded entries, so a plateau    superseded places brings SE-2 back. The loss
                 cell can still be lost once the list is full   needs a full list
SE-5   medium    Spare or held entries could change which       Both are removed before any active entry, and  model unit test of the active
                 active entries are kept                        spare entries never block                      entries
SE-6   minor     A free candidate of equal score near a spare   Nothing is marked, as for held entries, and    the rule's text, bench
                 entry leaves both, and both are presented      the merge keeps only one                       plateau_revival
SE-7   minor     The removal select gains a level (spare        A spare prefix network beside the held one,    strip sign-off (slack)
                 before held) on the one-cycle insertion path   selected as late as before
                 at 8.47 ns
SE-8   none      Merge time with spare entries                  At most LIST_DEPTH heads a strip, as before    bench settings at the minimum
                                                                                                               gap
====== ========= ============================================== ============================================== ================================

Every row now has a result. The runs are named as in the run table (runs/runs.rst).
