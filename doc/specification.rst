Hazard-detection engine
=======================

The engine scores every cell of a 504 x 504 lidar elevation tile as a landing site for the lander and closes
each frame with a sorted list of the best sites. It is built as two levels: ``hazard_strip``, a hardened block
placed four times, each taking one 16-bit lane of the input stream, and ``hazard_engine``, the top, which holds
the four strips, decodes the configuration packet, merges the four site lists and frames the output. There is
one clock, ``clk``, at 8.47 ns (118.06 MHz), and the whole design is one clock domain. What is seen at the
ports is given in the interface document.

Scoring
-------

We work in strip coordinates: row r (0 to 503) and strip column c (0 to 155). The sample z(r, c) is void when
it is 16'hFFFF, when its beat had ``elev_tvalid`` low, or when (r, c) lies outside the frame. The window of a
cell is its 13 x 13 footprint, the samples at (r + dy, c + dx) for dy and dx from -6 to 6.

Window sums
~~~~~~~~~~~

Over the samples of the window that are not void:

=========== ======================================== ==========================
Sum         Definition                               Range
=========== ======================================== ==========================
N           count                                    0 to 169
S           sum of z                                 0 to 11,075,246 (24 bits)
Sx          sum of dx z                              signed, 27 bits
Sy          sum of dy z                              signed, 27 bits
=========== ======================================== ==========================

The window is complete when N = 169. On a regular grid the least-squares plane over a complete window has the
constant inverse

    mean = S / 169,  gradient x = Sx / 2366,  gradient y = Sy / 2366,

because the sum of dx squared over the window is 13 x 182 = 2,366 and the cross terms vanish. We never divide:
the measures below are kept in these scaled units, and the thresholds of the packet are given in the same units.

Measures and levels
~~~~~~~~~~~~~~~~~~~

For a complete window:

- the slope measure G = \|Sx\| + \|Sy\|, which is 2,366 times the L1 norm of the gradient;
- the deviation D = 169 z(r, c) - S, which is 169 times the height of the cell above the plane (the plane
  passes through the mean at the center).

The levels count the thresholds that a measure reaches, so they are exact whatever the order of the thresholds:

- slope level Ls: the number of k in 0 to 2 with G >= slope_threshold[k];
- deviation level Ld: the number of k in 0 to 2 with \|D\| >= deviation_threshold[k];
- roughness code: the number of k in 0 to 6 with \|D\| >= roughness_threshold[k], or 15 when the window is
  not complete.

An incomplete window gives code 15 to every footprint that contains the cell, so the score of flat ground never
depends on its absolute height near a void or the frame's edge.

Score
~~~~~

- partial P = 15 if the window is not complete, else min(14, weight_slope x Ls + weight_deviation x Ld);
- roughness level R = the largest roughness code over the cell's 13 x 13 footprint;
- score = 15 if P = 15 or R = 15, else min(14, P + weight_roughness x R).

Every frame processed with no settings gives the byte 8'hFF for every cell instead. The score byte carries R in
its upper four bits. Because R needs codes six rows and six columns ahead of the cell, while P is known as soon
as the cell's own window is, P is delayed six rows and six columns to meet R.

Rows 0 to 11 and 492 to 503 always score 15, since their footprints hold cells whose windows leave the frame.

Site selection
--------------

Candidates
~~~~~~~~~~

A tile cell (strip columns 15 to 140) is a candidate when its score is below 15 and no larger than the score of
any cell of its 7 x 7 neighbourhood (rows r - 3 to r + 3, columns c - 3 to c + 3), where cells outside the frame
count as 15. The test is less-or-equal, so a plateau gives candidates. Each strip takes its candidates in
raster order.

Strip list
~~~~~~~~~~

Each strip keeps a list of LIST_DEPTH entries (9, from the first synthesis; the plan allows 8 to 24), empty at
the start of each frame. An entry holds score, row, tile column and a state, which is active, held, spare or
superseded, and the list is sorted by score, with equal scores in arrival order. Two cells are near when their
Chebyshev distance max(\|dr\|, \|dc\|) is below ``spacing``; spacing 0 makes nothing near. For each
candidate x with score s:

1. If no active entry with score <= s is near x, every active, held or spare entry with score > s that is near
   x is marked superseded, and x is inserted as an active entry (the entries just marked count as superseded
   below). If the list is full, the first of these that it holds is removed: the superseded entry nearest the
   end, the spare entry nearest the end, the held entry nearest the end, or the last entry when its score is
   > s. If there is none, x is dropped. x then goes after every remaining entry with score <= s.

2. Otherwise x is blocked, and nothing is marked. When a held or spare entry with score s is near x, x is
   inserted as a spare entry after every entry with score <= s if the list is not full, and dropped otherwise.
   Else x is inserted as a held entry after every entry with score <= s, if the list is not full or once the
   superseded entry nearest the end, or failing that the spare entry nearest the end, is removed. If the list
   holds neither, x is dropped.

At readout the strip presents every entry in list order, and the merge judges each by the spacing rule like
any other head. The superseded mark keeps a legal site from being pushed out by entries that a better
neighbour has already made useless, since superseded entries are removed first. A superseded entry is still
presented, because the entry that superseded it comes ahead of it and rules it out only when the merge keeps
that entry.

A held entry keeps a blocked candidate for the case that the entries blocking it are superseded later. A
blocking entry that is still active comes ahead of it, so the held entry is kept only when no kept site is
near it. The rest of a plateau behind a held entry becomes spare entries, since the candidate that
supersedes the held entry may lie near only part of that plateau. Spare entries take only free places, so a
plateau cannot push held entries out through the superseded places, and they are removed before any held
entry. Held entries take free, superseded or spare places. Both are removed before any active entry, so the
active entries are exactly those of the rule without held and spare entries. A blocked candidate is
therefore lost only when the list has no place for it: a full list for a spare candidate, and a full list
without a superseded or spare entry for a held one.

Merge
~~~~~

The top merges the four strip lists once all four are presented. It repeatedly takes the best head among the
strips that still have one, by score, then row, then tile column (126 k + c - 15), and removes it from its
strip. The head is kept when fewer than ``list_depth`` sites are kept and no kept site is near it (Chebyshev
distance below ``spacing``, in tile coordinates). The merge ends when ``list_depth`` sites are kept or every
strip shows ``site_last``. The kept sites leave in the order kept.

Frame timeline
--------------

The frame sequencer in the top starts the four strips on the same cycle, one cycle after the packet, so the
lanes are aligned by construction. Each strip then runs free for 516 rows of 156 cycles: the 504 rows of the
frame and 12 rows of void samples that flush the window and the footprint. There is no stall. Settings are
copied into one frame register bank at each frame's first sample, and the strips, the merge and the framer all
read that copy, so the next packet cannot change a frame in flight.

A cell's score needs samples 12 rows and 12 columns ahead of it, so its latency is 12 x 156 + 12 = 1,884
cycles plus the pipeline depth. The list is final once the minimum filter has passed row 497, about 9 rows and
30 cycles after the last sample. The merge takes at most 4 x LIST_DEPTH heads at five cycles each, since
each pop travels the lane pipeline out to the strip and its next head travels back. At LIST_DEPTH 9 that is 180
cycles, well before the last score beat, which leaves about 12 rows after the last sample. LIST_DEPTH 24 would
not fit: its 480 cycles run past the last score beat, so the top would need to buffer the strips' lists.

Strip pipeline
--------------

Every unit works on a stream tagged with its row and column, one item a cycle, 156 a row. Memory addresses
follow the tags, so each read is issued ahead of need and captured in a register at the macro's pins.

=================== =====================================================================================
Unit                Work
=================== =====================================================================================
strip_control       row and column counters of the run (rows 0 to 515), sample register, void flag
line_buffer         u_elev: rows r-13 to r-1, four samples a word, 13 rows of 39 words; each 4-cycle slot
                    reads row r-13 and row r-6 and writes row r
column_sums         u_colsum0 and u_colsum1: per column over 13 rows, count (4 b), sum (20 b) and
                    row-weighted sum (22 b, signed), read on port A and written back on port B
window_sums         slides the column sums over 13 columns: N, S, Sx, Sy of the window
plane_fit           G, D and the completeness of each window
roughness_filter    u_rough: roughness code, 13-row maximum from 12 stored rows (16 codes a word,
                    columns 6 to 149, 9 words a row), 13-column maximum in registers; the same macro
                    delays P by six rows (16 values a word)
hazard_score        P, then the score from P and R
minimum_filter      u_score: 7-row minimum from 6 stored rows (8 scores a word, columns 12 to 147,
                    17 words a row), 7-column minimum in registers, candidate flag
site_list           the strip list
memory_bist         March C- test of the five macros, only while the strip is idle
=================== =====================================================================================

Column sums
~~~~~~~~~~~

Column c after row r holds the sums over rows r-12 to r, weighted by dy = i - (r - 6) for row i. When row r + 1
enters, the weighted sum follows T(r+1) = T(r) + 6 z(r-12) + 7 z(r+1) - C(r+1), where C is the plain column
sum after the update, so only the entering and leaving samples are read. Sx uses the same update along the
columns. At row 0 the sums read back from the macro are taken as zero, and leaving samples of rows below 0 as
void, so nothing of the previous frame or a memory test enters.

Memory slots
~~~~~~~~~~~~

156 is not a multiple of 8 or 16, so the slots of u_rough (16 cycles) and u_score (8 cycles) restart at each
row, and the histories store only whole words of the columns their filters use. u_rough carries 12 history
reads, one history write, one delay read and one delay write in each 16-cycle slot. u_score carries six reads
and one write in each 8-cycle slot. The 12 columns of a row outside the stored range leave time to spare at
the row end.

Unit streams
~~~~~~~~~~~~

=============== ==================================================================================
Stream          Items
=============== ==================================================================================
sample          strip_control to line_buffer and column_sums: row 0 to 515, column, void, z
fit             plane_fit to roughness_filter and hazard_score: center row 0 to 509, column 0 to
                149, complete, G (27 b), D (25 b, signed)
score           hazard_score to the east port and minimum_filter: row 0 to 503, columns 12 to 143,
                score, R
flag            minimum_filter to site_list: row 0 to 503, tile column 0 to 125, candidate, score
=============== ==================================================================================

Macros
------

============ ====================================== =============== ==============================
Instance     Kit macro                              Size (um)       Contents
============ ====================================== =============== ==============================
u_elev       RM_IHPSG13_1P_512x64_c2_bm_bist        784.48 x 191.34  elevation rows
u_rough      RM_IHPSG13_1P_512x64_c2_bm_bist        784.48 x 191.34  roughness codes and delayed P
u_colsum0    RM_IHPSG13_2P_256x32_c2_bm_bist        702.83 x 136.97  column sums, low word
u_colsum1    RM_IHPSG13_2P_256x32_c2_bm_bist        702.83 x 136.97  column sums, high word
u_score      RM_IHPSG13_1P_256x32_c2_bm_bist        416.64 x 118.78  score history
============ ====================================== =============== ==============================

The five macros take 542,221 um2. Every write is a whole word, so the bit masks are tied high, which also takes
them out of timing. A_DLY and B_DLY are tied to 1, as the macros' datasheet requires. During scan shift in test
mode every MEN is held low so that shifting never writes a memory.

Strip floorplan
---------------

The outline follows from the cell estimate. The plan counts 16,000 cells at about 20 um2 each, 320,000 um2, of
which about 2,300 scan flip-flops take 63.5 um2 each and the rest about 11 um2. With the macros' 542,221 um2 the
core at 52% utilization is (542,221 + 320,000) / 0.52 = 1,658,000 um2, and a 3:1 stripe of that area is
2,230 x 743 um. The outline is set again from the measured cell area at RTL freeze.

Every signal pin of the three macro types lies on the bottom edge of the macro, on Metal2, and the macros block
Metal1 to Metal4. We therefore place them in two rows with their pin edges facing a central logic band:

- north row, orientation R0 (pins down): ``u_elev`` at the west, ``u_rough`` east of it, 2 x 784.48 + 40 =
  1,609 um with a 40 um gap;
- south row, orientation MX (pins up): ``u_colsum0``, ``u_colsum1`` and ``u_score`` from the west, 2 x 702.83 +
  416.64 + 2 x 40 = 1,902 um with two 40 um gaps.

The band between the rows is 743 - 191.34 - 136.97 - 2 x 20 = 375 um high, with 20 um halos. The logic follows
the data from west to east: input and line buffer, column sums, window sums and plane fit, roughness, score,
minimum filter, site list and outputs. The east pockets beside the rows (621 um north, 328 um south) hold the
site list. Read data is captured in registers placed at each macro's pin edge.

============ ==========================================================================================
Edge         Pins
============ ==========================================================================================
west         lane_valid, lane_start, lane_data, cfg_*, within the band
east         out_valid, out_data, site_valid, site_data, site_last, site_pop, within the band
north        clk, rst_n, scan_enable, test_mode, scan_in, bist_*, at the gap between u_elev and u_rough
south        scan_out, at the gap between u_colsum0 and u_colsum1
============ ==========================================================================================

Signals stay on Metal2 to Metal5. The grid uses Metal1 rails and TopMetal1 straps (vertical), which are the
strip's supply pins. In the logic band the rails join the TopMetal1 straps through via stacks, with no Metal5
strap. Horizontal Metal5 straps lie over the macros only, where they cross the macros' Metal4 supply pins.

Top floorplan
-------------

The four strips are stacked north to south in R0, strip 0 at the north, with 60 um channels, a 300 um west
margin, a 250 um east margin, a 100 um north margin and a short south margin: 2,803 x 3,392 um with the
measured strip outline. The strips block Metal1 to Metal5, so the top's signals run only in the margins and channels. Each
strip takes 334 settings bits and its lane on its west edge, and they run north and south from the decoder at
mid-height, about 450 wires across any cut of the west margin. With Metal2 kept at 70% and Metal4 at 85% of
its tracks, that needs about 180 um of margin before the top's own cells are wired, and the first routing
with 100 um could not clear its overflow, so the west margin is 300 um. The east margin holds the merge and
the framer, about 4,000 cells of compare logic; at 100 um the merge spilled into the east ends of the channels
and overflowed there, so it is 250 um. Each input lane's pins face their strip
on the west edge, and ``elev_tvalid``, ``elev_tuser`` and ``elev_tlast`` sit at mid-height next to the decoder.
The output pins are grouped at mid-height of the east edge, next to the merge and the framer. Clock, reset,
scan and memory-test ports are on the north edge. The top's own cells sit in the channels and margins. Its
grid is TopMetal2 straps over everything, joined to each strip's TopMetal1 pins, with TopMetal1 and Metal1 in
the margins and channels.

Clocking
--------

The clock enters at the north edge and reaches each strip's north pin through a buffered spine in the west
margin and a branch along each channel. The top's tree is balanced against the strips' insertion delay as
their timing views give it. The fanout limit of the library's Liberty is 8, on clock nets too.

Inside a strip the macros are clocked about 1.0 ns ahead of the registers at the slow corner, and no less than
0.45 ns at the fast corner. The macros sample late: their input hold is 0.85 to 1.05 ns at slow and 0.34 to
0.41 ns at fast, with setup below zero, so without the advance every macro input would need about 1 ns of
buffers. The 512 x 64 macro's clock-to-output is 6.4 to 6.6 ns at slow, which leaves about 1.2 ns for wire and
setup without the advance, so the advance helps the reads as well. Register-to-macro setup keeps about 6 ns.

The port registers of the top see the same insertion delay as the strips' registers. At the slow corner the
score outputs must be valid 8.47 - 4.2 - 0.25 = 4.02 ns after the edge at the pin, so the output registers are
clocked from an early branch near the east edge, and the lane pipeline absorbs the difference in its stages.
Both port budgets are timed with the tree's real latency at both corners.

Reset and test
--------------

``rst_n`` is asserted asynchronously and released through the top's two-stage synchronizer. Its output reaches
the four strips through equal register stages, so all strips leave reset on the same cycle. The test_mode
multiplexer sits after those stages at each strip's ``rst_n``, so shifting the stage flip-flops never resets a
strip. With test_mode = 1 the pin drives every reset directly, and it is held high in capture and shift.
Datapath registers have no functional reset, since the sequencer restarts every frame.

Scan uses mux-D flip-flops (sg13g2_sdfrbpq_1) and clock gates with a test enable (sg13g2_slgcp_1, with
scan_enable on SCE). There are eight chains, and each runs from scan_in[i] through strip 0 to strip 3 and the
top's own flip-flops to scan_out[i]. A strip's chains hold about 330 flip-flops each and are ordered along the
clock tree's leaves to keep shift hold repair small. No lockup latch is needed in one clock domain. At-speed
capture uses the functional clock with test_mode = 1 and rst_n held high, so its paths are those of ``func``.

=========== ======================================================
Mode        Setting
=========== ======================================================
func        clk at 8.47 ns, scan_enable = 0, test_mode = 0
shift       clk at 40 ns, scan_enable = 1, test_mode = 1
=========== ======================================================

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: the strip takes
2.0% and the top 1.0%.

Size
----

The plan counted 16,000 cells in each strip and 9,000 in the top, about 73,000 in all. The measured design is
smaller at the top. With LIST_DEPTH 9, chosen so that a strip comes nearest its 16,000 cells (runs S1 to S4),
the strip synthesizes to 15,932 logic cells and the top to 7,419, about 7,400 against the planned 9,000. Over
the four strips and the top that makes 71,147 cells, about 71,000 (SO5, SOE5). Placement, the clock tree
and repair then add buffers, hold cells and antenna diodes, which gives 22,516 placed cells in each strip and
14,037 in the top.

The design is neither padded nor cut to meet the plan. The top needs fewer cells than were estimated, and no
logic was added to close the gap.

======================== ====================== ============================ =========
Level                    Planned cells          Measured logic cells         Run
======================== ====================== ============================ =========
hazard_strip, each       16,000                 15,932                       SO5
hazard_engine, own       9,000                  7,419                        SOE5
all levels               73,000                 71,147                       SOE5
======================== ====================== ============================ =========

Budgets
-------

======================== =====================================================================================
Item                     Plan
======================== =====================================================================================
macro read               early macro clock; capture register at the pins
site-list insertion      score and spacing compares against every entry, then select, then register, in one
                         cycle, within about 6 ns at the slow corner without four-input gates
hold repair              below 10% of cell area per level; macro inputs covered by the 1.0 ns advance, checked
                         against the Liberty hold tables at both corners; scan chains by leaf order
cells                    strip 16,000 each, top 9,000; LIST_DEPTH 9 set from the first synthesis (see Size)
IR drop                  3% in total, of which the strip takes 2.0% and the top 1.0%
throughput               8 + 78,624 + 2,400 = 81,032 cycles, 0.687 ms per frame at the minimum gap
latency                  1,884 cycles plus the pipeline depth, against 15 x 156 + 40 = 2,380
======================== =====================================================================================
