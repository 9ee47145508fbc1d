Interface
=========

The engine has one clock, ``clk`` (8.47 ns), and one reset, ``rst_n``. Every input is sampled and every output
changes on the rising edge of ``clk``. Neither stream has backpressure: the engine takes a beat in every cycle
in which ``elev_tvalid`` is high, and the receiver of the score stream takes every beat that the engine sends.
With ``elev_tvalid`` low, ``elev_tlast`` and ``elev_tuser`` are ignored, so a gap cycle sets ``gap`` alone.

Ports of hazard_engine
----------------------

============== ===== ===== ===== ====================================================================
Port           Dir   Width Edge  Use
============== ===== ===== ===== ====================================================================
clk            in    1     north core clock
rst_n          in    1     north reset, active low, asserted asynchronously
elev_tdata     in    64    west  four 16-bit samples, lane k in bits 16k+15 to 16k
elev_tvalid    in    1     west  beat present
elev_tlast     in    1     west  last beat of the configuration packet and of each row
elev_tuser     in    1     west  first beat of the configuration packet
score_tdata    out   32    east  four score bytes, or a list word, or the status word
score_tvalid   out   1     east  beat present
score_tlast    out   1     east  the status word, which closes each frame
score_tuser    out   2     east  bit 0: first score beat of a frame; bit 1: list word or status word
scan_enable    in    1     north scan shift
test_mode      in    1     north test mode: reset taken from the pin, memories quiet during shift
scan_in        in    8     north scan chain inputs
scan_out       out   8     north scan chain outputs
bist_start     in    1     north memory test request
bist_done      out   1     north memory test finished
bist_fail      out   1     north memory test found a fault
============== ===== ===== ===== ====================================================================

In functional use ``scan_enable`` and ``test_mode`` are held low. The scan ports exist in the RTL so that the
abstract and the RTL agree; the chains are stitched in the layout, and in the RTL ``scan_out`` is driven low.

Input frame
-----------

A frame is a configuration packet of 8 beats followed by 504 rows of 156 beats. Counting from the beat that
carries ``elev_tuser`` (cycle 0), the packet occupies cycles 0 to 7 and the samples occupy cycles 8 to 78,631,
one beat in every cycle, row by row. Column ``c`` of row ``r`` is taken in cycle 8 + 156 r + c. The engine
follows this timeline by counting cycles, so a missing beat does not move later samples (see Errors).

``elev_tlast`` is set on cycle 7 (last packet beat) and on column 155 of every row. ``elev_tuser`` is set on
cycle 0 only.

Lane k of a sample beat is the elevation of strip k at column c. Each strip's 156 columns are 15 apron columns,
126 tile columns and 15 apron columns, so strip column c holds tile column 126 k + c - 15 for c in 15 to 140.
Elevation is an unsigned 16-bit number, and 16'hFFFF marks a void.

After the last sample of a frame the source leaves at least ``MIN_FRAME_GAP`` = 2,400 idle cycles before the
next packet: a packet is accepted in cycle T + 2,401 or later, where T is the cycle of the last sample. The
engine flushes its pipeline and sends the site list in that gap. Frames then repeat every 81,032 cycles at
most, about 0.687 ms.

Configuration packet
--------------------

======= ======= ====================================================================
Beat    Bits    Field
======= ======= ====================================================================
0       63:48   key, 16'h4844
0       44:40   list_depth, 1 to LIST_DEPTH
0       37:32   spacing, 0 to 63
0       29:28   weight_slope
0       27:26   weight_deviation
0       25:24   weight_roughness
1       31:0    slope_threshold[0]
1       63:32   slope_threshold[1]
2       31:0    slope_threshold[2]
2       63:32   deviation_threshold[0]
3       31:0    deviation_threshold[1]
3       63:32   deviation_threshold[2]
4       31:0    roughness_threshold[0]
4       63:32   roughness_threshold[1]
5       31:0    roughness_threshold[2]
5       63:32   roughness_threshold[3]
6       31:0    roughness_threshold[4]
6       63:32   roughness_threshold[5]
7       31:0    roughness_threshold[6]
7       63:32   check
======= ======= ====================================================================

Bits not listed are reserved: they set no field, but the check covers them. Thresholds are unsigned and compared
as 32-bit numbers, so a threshold above the largest value that its measure can take is never reached. The packet
is good when the key matches, ``list_depth`` is 1 to LIST_DEPTH, the XOR of its sixteen 32-bit halves is zero,
``elev_tvalid`` is high in all eight cycles, ``elev_tlast`` is set on beat 7 and on no other beat, and
``elev_tuser`` on beat 0 only.

A good packet gives the settings of the frame that follows it. A bad packet is flagged, and the frame that
follows it is processed with the last good settings. The engine starts from reset with no settings. A frame
processed with no settings gives the score byte 8'hFF for every cell, an empty site list, and the flag
``no_settings`` in its status word.

Scoring
-------

The measures, levels, codes and score of each cell are defined in the specification (Scoring). In short, each
cell's 13 x 13 footprint is fitted with a plane, and the cell gets a 4-bit hazard score from its slope, its
deviation from the plane and the roughness of the footprint. Score 15 is unsafe, and 0 is the best.

Output frame
------------

Each frame gives 504 rows of 126 score beats, then zero to ``list_depth`` list words, then one status word.
Score beat j of row r carries byte k (bits 8k+7 to 8k) for tile column 126 k + j. ``score_tuser[0]`` is set on
the first score beat (row 0, beat 0). The list words and the status word follow in consecutive cycles from the
cycle after the last score beat. ``score_tuser[1]`` is set on every list word and on the status word, and
``score_tlast`` on the status word only, so every frame ends with exactly one beat that has ``score_tlast`` set,
even when the list is empty.

Score beats leave at a fixed latency from the sample of the same cell: the number of cycles from the cycle in
which sample (r, c) is taken to the cycle in which its score byte leaves is the same for every cell and every
frame, and is at most 15 x 156 + 40 = 2,380. Within a frame the score beats are consecutive within a row, and
rows are 156 cycles apart.

Score byte
~~~~~~~~~~

===== ======================================================================================
Bits  Field
===== ======================================================================================
3:0   hazard score, 0 (best) to 14, or 15 (unsafe)
7:4   roughness level of the footprint, 0 to 7, or 15 (footprint holds an incomplete window)
===== ======================================================================================

List word
~~~~~~~~~

====== ==================================================================
Bits   Field
====== ==================================================================
8:0    tile column, 0 to 503
17:9   row, 0 to 503
21:18  hazard score
31:22  zero
====== ==================================================================

Status word
~~~~~~~~~~~

====== ==============================================================================================
Bits   Field
====== ==============================================================================================
4:0    number of list words sent for this frame
5      bad_packet: the frame's packet failed its check
6      no_settings: the frame was processed with no settings
7      gap: ``elev_tvalid`` was low in a sample cycle of the frame
8      framing: ``elev_tlast`` was missing or misplaced, or ``elev_tuser`` was set, in a sample cycle
9      bist_drop: a frame was dropped because a memory test was running
10     early_drop: a frame was dropped because it started early
11     stray: a beat arrived outside any packet, frame or dropped frame
15:12  dropped: number of frames dropped, saturating at 15
23:16  frame_count: frames processed since reset, this one included, modulo 256
30:24  zero
31     one
====== ==============================================================================================

Bits 5 to 8 describe the frame itself. Bits 9 to 15 count what happened after the last sample of the previous
processed frame (or after reset) and up to the last sample of this frame.

Site list
~~~~~~~~~

The site list is the frame's set of landing sites: local minima of the score, sorted by score and then in
raster order (row, then tile column), no two closer than ``spacing`` in Chebyshev distance, at most
``list_depth`` of them. Each strip keeps a list of bounded depth and chooses its entries without regard to the
other strips' sites, and the top keeps sites greedily, under the spacing rule, over what the strips keep. The
list can therefore be shorter than ``list_depth``, or hold a worse site, than a greedy choice over the whole
frame would give. The exact rule, including how each strip shortens its own list before the merge, is given in
the specification (Site selection) and is what the reference model computes.

Errors
------

The engine never stalls and never resynchronizes within a frame: each frame follows the cycle timeline above,
and an error only sets a flag.

============== =====================================================================================
Event          Outcome
============== =====================================================================================
gap            A sample cycle with ``elev_tvalid`` low is taken as void in all four lanes. Later
               samples keep their cycles. The frame's status word has ``gap`` set.
framing        A sample cycle whose ``elev_tlast`` differs from the timeline, or with ``elev_tuser``
               set, is taken as a sample as usual. ``framing`` is set.
bad packet     The settings stay as they were; ``bad_packet`` is set. A packet beat with
               ``elev_tvalid`` low makes the packet bad; the frame still starts in cycle 8.
early frame    A beat with ``elev_tuser`` set in the minimum gap after the previous frame's last
               sample (cycles T + 1 to T + 2,400) starts a dropped frame: its 78,632 cycles are
               ignored whatever they hold, and T moves to its last cycle. ``early_drop`` is set and
               ``dropped`` counts it. Inside a packet or a frame such a beat starts nothing: it
               makes the packet bad (beats 1 to 7) or sets ``framing`` (sample cycles).
memory test    A beat with ``elev_tuser`` set while a memory test runs starts a dropped frame in the
               same way. ``bist_drop`` is set and ``dropped`` counts it.
stray beat     A beat with ``elev_tvalid`` high and ``elev_tuser`` low outside any packet, frame or
               dropped frame is ignored. ``stray`` is set.
============== =====================================================================================

A dropped frame gives no output. A tuser beat inside a dropped frame is ignored with the rest of it.

Reset
-----

``rst_n`` low resets the engine at once, whatever it is doing: the frame in progress is abandoned, the settings
are cleared to none, the error counts and the frame count are cleared, a pending or running memory test is
abandoned, and ``score_tvalid``, ``bist_done`` and ``bist_fail`` go low. No beat is sent until a new frame gives
one. The release is synchronized: if e1 is the first rising edge of ``clk`` at which ``rst_n`` is high, the
beats at e1 and e2 are ignored, and the beat at e3 is the first that the engine takes. ``bist_start``, like the
stream, is first taken at e3. A packet whose first beat comes at e3 starts a frame. Beats ignored during reset
set no flag, but the remaining beats of a packet cut by the reset arrive as stray beats. In test mode
(``test_mode`` = 1) the pin drives the reset directly.

The time after reset counts as idle: a packet is accepted at e3 whatever came before the reset.

Memory test
-----------

``bist_start`` high for at least one cycle requests a test of the five memories in every strip. The request is
its rising edge: an edge at which ``bist_start`` is high after being low at the edge before, or high at e3 after
a reset, so a pulse of any length asks for one test. The request is held until it is granted. It is granted in
the first cycle in which the engine is idle, which is when no packet, frame, dropped frame or minimum gap after
either is in progress, and no beat with ``elev_tuser`` arrives in that cycle. A packet and a request that meet
in an idle cycle: the packet wins, and the test waits until the gap after that frame has passed. A request taken
while a test runs, up to the edge at which its ``bist_done`` rises, is held and granted in the first idle cycle
after that edge.

From the grant, ``bist_done`` and ``bist_fail`` are low until the test ends: a request taken at edge n and
granted at once has both low after edge n. When the test ends, ``bist_done`` is high and ``bist_fail`` gives the
result (1 if any strip found a fault). Both hold until the next grant or reset. The test takes at least 5,120
and at most 5,400 cycles. A frame whose first beat comes while the test runs is dropped (see Errors). A first
beat taken at the edge at which ``bist_done`` rises, or later, starts a frame as usual. After a test the
memories hold test data, which the next frame does not see.

Ordering rules
--------------

======================================== ==============================================================
Requests that meet                       Outcome
======================================== ==============================================================
packet and memory test request           packet first, test after the frame's gap
early packet and a running frame         running frame completes; the early frame is dropped
two candidates with equal score          the one first in raster order is ahead in the list
candidate and equal entry within spacing  candidate kept as a held entry, or as a spare entry when a held
                                          or spare entry of equal score is near it, while the list has a
                                          place for it, then judged by the merge
bad packet and a frame                   frame processed with the last good settings
reset and anything                       reset
======================================== ==============================================================

Strip ports
-----------

These are the ports of the hardened ``hazard_strip``. They are internal to the engine and given here for the
integration of the strip.

=================================== ===== ======= ===== ==============================================================
Port                                Dir   Width   Edge  Use
=================================== ===== ======= ===== ==============================================================
lane_start                          in    1       west  first sample of a frame, row 0 column 0
lane_valid                          in    1       west  sample present; low is a void
lane_data                           in    16      west  elevation
cfg_settings_valid                  in    1       west  settings present
cfg_spacing                         in    6       west  site spacing
cfg_weight_slope                    in    2       west  weight of the slope level
cfg_weight_deviation                in    2       west  weight of the deviation level
cfg_weight_roughness                in    2       west  weight of the roughness level
cfg_slope_threshold0 .. 2           in    27      west  slope thresholds, saturated to 27 bits
cfg_deviation_threshold0 .. 2       in    24      west  deviation thresholds, saturated to 24 bits
cfg_roughness_threshold0 .. 6       in    24      west  roughness thresholds, saturated to 24 bits
out_valid                           out   1       east  score byte present
out_data                            out   8       east  score byte
site_valid                          out   1       east  list head present
site_data                           out   20      east  list head: score 19:16, row 15:7, tile column within strip 6:0
site_last                           out   1       east  list finished, no entry left
site_pop                            in    1       east  remove the list head
clk, rst_n                          in    1       north clock and reset
scan_enable, test_mode              in    1       north test controls
scan_in                             in    8       north scan chain inputs
bist_start                          in    1       north start the memory test (one-cycle pulse, strip idle)
bist_done, bist_fail                out   1       north memory test status
scan_out                            out   8       south scan chain outputs
=================================== ===== ======= ===== ==============================================================

The ``cfg_*`` inputs are held from the cycle before ``lane_start`` until the next ``lane_start``. The strip
takes a sample in the cycle of ``lane_start`` and in each of the 78,623 cycles after it, one column a cycle,
then runs 12 rows of void samples to flush. Its score bytes leave on ``out_valid`` in raster order, 126 a row,
at a fixed latency. Its list is presented once the candidates of row 497 are final: from then on, in each
cycle, either ``site_valid`` is high with the next entry in list order, or ``site_last`` is high when none is
left. ``site_pop`` in a cycle with ``site_valid`` high removes that entry.
``site_last`` stays high until the next ``lane_start``. The strip's ``rst_n`` is asynchronous and is released
by the engine's synchronizer, so the strip has none of its own.
