Site list and memory-test repairs
=================================

Three faults of the RTL, present in release 1.1 and in 2.0 up to 55fabd7, were mended at both levels, and
the strip list's rule was mended again for plateau sites behind a held entry. Both levels were laid out
with every repair in RC18: the strip signed off (SIGNOFF PASS), and the engine's sign-off is OPEN on its
cell-area goal alone. Each fault has a bench test that fails on the RTL before its mend and passes after.

Faults and tests
----------------

The site list lost a legal site when the entry that blocked it was superseded later. The revival frame
(case site_revival: four plane islands in strip 1, spacing 40) listed (67, 132) 0 and (312, 172) 9 where
(32, 193) 6 is legal too. The strip list now keeps a blocked candidate as a held entry and presents every
entry at readout (specification, Site selection). The change was reviewed before the model and the RTL
took it (doc/design_review.rst, NR-1 to NR-7); NR-2 led to presenting superseded entries too, which changed
the third frame of the superseded case from one site to two.

A ``bist_start`` pulse longer than a cycle was taken as a second request, and ``bist_done`` and
``bist_fail`` were cleared two edges after the grant. A request is now the rising edge of ``bist_start``,
and the grant is decided at the request's edge, where bist_collect clears both outputs.

On 55fabd7's RTL with the new bench (B4's bench, run by hand in a worktree):

.. code-block:: text

   ERROR case site_revival, cycle 80562: word 63505 (frame 0 list word 1) is 002670ac ..., expected 001840c1
   ERROR case bist_pulse, cycle 5144: bist_done fell at edge 5143, which grants no request
   ERROR case bist_pulse, cycle 10273: bist_done rose at edge 10272 with no test granted
   ERROR case bist_regrant, cycle 6041: bist_done 1 bist_fail 0 after the grant at edge 6040
   ERROR case bist_regrant, cycle 11173: bist_done 1 bist_fail 0 after the grant at edge 11172 of a request held while a test ran
   ERROR case bist, cycle 244129: bist_done 1 bist_fail 0 after the grant at edge 244128

On the mended RTL every run passes at both levels (B4). ``make site-list-random`` drove 2,000 random
candidate streams through site_list and compared every readout with the model: no mismatch (SL1), while
release 1.1's site_list differs in 146 of 400.

Plateau sites behind a held entry
---------------------------------

The held-entry rule still lost a site on flat ground. With y moved 23 columns east (case plateau_revival,
y at (67, 155)), the core of x arrived blocked by A: (32, 193) became a held entry and every later cell of
that plateau was dropped as near a held entry of equal score. y then superseded A, (32, 163) and
(32, 193) from 38 columns away, but not (32, 195), 40 columns away, which was gone. The frame listed
(67, 155) 0 and (312, 172) 9, with six places of the strip list free when (32, 195) came. The rule's text
called this its limit (NR-1). The new rule keeps such a candidate as a spare entry in a free place
(specification, Strip list; doc/design_review.rst, SE-1 to SE-8), and the model, the greedy choice over
the frame and the mended RTL list (67, 155) 0, (32, 195) 6 and (312, 172) 9. On 386a26b's RTL, before the
mend, the bench (``signoff run --only bench``) gave:

.. code-block:: text

   ERROR case plateau_revival, cycle 80562: word 63505 (frame 0 list word 1) is 002670ac ..., expected 001840c3
   ERROR case plateau_revival, cycle 80563: word 63506 (frame 0 list word 2) is 80010002 ..., expected 002670ac
   ERROR case plateau_revival, 1 expected words not seen, from word 63507 (80010003 tlast 1 tuser 10)

and every other case passed. On b30c3db every case passes, and ``make site-list-random`` (2,000 streams)
finds no mismatch against the model, while 386a26b's site_list differs in 291 of them. Regenerating every
case changed no other case file, because later free candidates remove the held and spare entries of the
other cases before their frames end. Three clauses of the rule (a spare candidate near a spare entry, a
held candidate in a spare place, spare entries removed before held ones) leave this frame's output as it
is, so only the model's unit tests and the random streams reach them.

Area and timing of the strip
----------------------------

The held entries cost the strip more than its area goal allowed. RC15's synthesis grew by 5,001 um2 over
55fabd7's, and the worst setup path ran from a registered compare bit through the blocked select into the
marks and then the prefix network:

.. code-block:: text

   Startpoint: u_site_list/near[0]$_DFFE_PP_
   Endpoint: u_site_list/entry_col[4][1]$_DFFE_PP_
                                           0.5604   slack (MET)
   fail cell_area_um2: 3.819e+05 (at most 3.8156e+05)

The fix builds the prefix networks of both outcomes and selects with blocked after them, and compares the
equal-score test, which only drops a blocked candidate, from the entries' scores instead of registering
and moving it with the entries.

RC16's strip then met its goal but missed fast hold on three shift paths by up to 19 ps
(``u_memory_bist/elev_word[3]`` into ``u_line_buffer/elev_din[3]``'s scan input) and slow slew on one
clock-gate enable (``u_line_buffer/g_collect[0].u_lane_gate``, 2.637 ns against 2.507). The finishing stage
had already reported the hold miss (min slack -0.02) on its extraction, and the route stage repairs on
global routes only. The engine's ECO script now runs on the strip too, two rounds after the finishing
stage: the first added 14 hold buffers and resized one cell, the second found nothing to change.

======================= ========== ========== ========== ============ ==========
Strip                   RC14       RC15       RC16       RC16, ECO    Goal
======================= ========== ========== ========== ============ ==========
Commit                  0ad4200    2ab66fe    7a7a7e7    7ee9163      .
Synthesis (um2)         .          279,792    277,487    277,487      .
Cell area (um2)         376,390    381,897    379,230    379,347      381,557
Setup, slow (ns)        +1.396     +0.560     +0.810     +0.811       >= 0
Hold, fast (ns)         +0.032     +0.018     -0.019     +0.057       >= 0
Power (mW)              50.51      50.38      50.56      50.55        52.35
Verdict                 PASS       FAIL goals FAIL       PASS         .
======================= ========== ========== ========== ============ ==========

Mutants
-------

The list_places case, added for the survivors of the held-entry RTL, kills three of them. By the bench
alone on 3bdc1e9 (M10), against the same groups on 58c3e53 before the case:

======= ============== ============== ==========================================================
Level   All            Control        Survivors left
======= ============== ============== ==========================================================
strip   96.7% (96.7%)  90.0% (85.0%)  minimum_filter fold_active (5), hazard_score score_value (98)
engine  90.0% (86.7%)  95.0% (90.0%)  two memory-pin mutants (1 and 17)
======= ============== ============== ==========================================================

Survivor 5 changes fold cycles whose loads, read from the minimum filter's RTL, feed no flag; that was not
proved. Survivor 98 changes the score only while its valid is low, which reaches ``score_tdata`` only with
``score_tvalid`` low, where the documents fix no value. The memory-pin survivors were not looked at.

Engine
------

The engine's stages start from the strip's views, so each strip miss stopped RC16's make before the
engine was routed (RC15 at its route stage, RC16's first start at its route stage). On the third start
the route stage itself stopped in the incremental route after slew repair:

.. code-block:: text

   Metal3          398333         81215           20.39%             1 /  0 /  1
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had left one Metal3 edge over in seven gcells at the west mouth of channel 1
(x = 310 to 317 um, y = 1,634 to 1,692 um), where the stream controls' and the decoder's nets turn into
the channel. The engine's route hook now keeps 0.4 of Metal3 in reserve instead of 0.5, and passes
``-allow_congestion`` to the start of its incremental routes. The first global route then ended with no
overflow (Metal3 at 17.8%), and so did the incremental ones. The detailed router spent 20 minutes in one
worker of its fifth iteration at 91 violations and then went on (50 after it). RT1, the same stage by hand
with a Metal2 reserve of 0.5, stopped at the end of the incremental route with GRT-0116, so the allowance
at the start does not cover the end of an incremental route.

The engine's finished database (6_final) then missed setup by 1.95 ns at slow on
``u_config_decoder/cfg_list_depth[1]`` into the lane pipeline's pop stage (a 3.25 ns flop output on a long
net), which the first ECO round mended. After that round the worst paths all ran from ``bist_start``:

.. code-block:: text

   Startpoint: bist_start (input port clocked by clk)
   Endpoint: u_bist_collect/bist_fail$_DFFE_PN0P_
      3.39    7.17 ^ input external delay
      0.80    7.97 ^ bist_start (in)
      0.98    9.46 v u_stream_input/_317_/Y (sg13g2_a21oi_2)
      ...     12.46 v u_bist_collect/bist_fail$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
             -1.32   slack (VIOLATED)

The grant is now decided at the edge that takes the request, so the pins of that edge reach
bist_collect's flops within the cycle, and synthesis had put ``bist_start`` ahead of the sequencer's next
state: nine gates, 1.23 ns without wires. 1078034 keeps the grant's register terms (idle next, not busy)
as one net, and synthesis then gives five gates and 0.61 ns. The second ECO round was running when this
was written, and the engine has not been laid out with 1078034. The bench and the mutant group pass on it (M11: engine 90.0%
all, 95.0% control, coverage 99.6% and 98.6%).

RC17 laid the engine out with 1078034 (runs/runs.rst gives its stages). The grant path no longer binds:
after the first ECO round the worst path into bist_collect started at the stream controller's packet
phase, not at ``bist_start``, and missed by 0.47 ns through a ``sg13g2_buf_1`` fanout buffer (1.22 ns)
and a ``sg13g2_nand3_1`` on a long net (1.37 ns):

.. code-block:: text

   Startpoint: u_stream_input/packet_phase[7]$_DFF_PN0_
   Endpoint: u_bist_collect/memory_test_busy$_DFFE_PN0P_
      1.22    5.41 ^ fanout6222/X (sg13g2_buf_1)
      1.37   10.03 v u_stream_input/_338_/Y (sg13g2_nand3_1)
      ...    11.93 ^ u_bist_collect/memory_test_busy$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            -0.47   slack (VIOLATED)

The second round upsized that buffer to ``sg13g2_buf_4``, and on its extraction the five worst setup
paths of the clock group all ended in the site merge's head (+0.01 to +0.21 ns). Hold missed by 0.02 ns
at fast on one shift path into the decoder, which the third round repairs. That round stopped in its
incremental route (GRT-0232) and ran again by hand with 08b2092 and 458c6f8. On its extraction setup read
-0.01 ns on the same head compare, and the engine's sign-off failed: setup -0.008 ns there, and the clock
check on one register's port skew and four pins' clock slew, both on clock leaves that the ECO rounds had
split (runs/runs.rst, RC17).

RC18 laid both levels out with the spare entries (runs/runs.rst gives its stages). Every ECO round now
upsizes the driver of a clock leaf over 0.2 ns at slow before it splits anything, and splits only in the
first round, around the sink farthest from the driver and never ahead of a port register; the first
round upsized three leaf drivers and split none. Two more faults of the flow showed on the way. The
route stage's antenna repair stopped on the residue of overflow that the stage allows (GRT-0232), which
the route hook now lets it leave to the detailed router, with Metal3's reserve at 0.3. And the antenna
diodes that each round adds count as loads, so repair_design buffered one net of the same fanout tree in
every round and timed it without wires: the third round read -0.45 ns on its extraction after +0.07 ns
on the second's. A fourth round (eco_final.tcl) resizes only, with no repair_design and no buffering in
its setup repair:

.. code-block:: text

   round  added  resized  setup (ns)  hold (ns)
   1      14     5        -1.36       +0.06
   2      2      4        +0.07       +0.06
   3      1      0        -0.45       +0.06
   4      0      2        +0.17       +0.06

Sign-off on the fourth round read setup +0.165 ns, hold +0.057 ns, port skew 0.328 ns and clock slew
146.1 ps at typical, and SIGNOFF OPEN with the cell-area goal (274,379 um2) as its one open item.

Project checks
--------------

On RC18 every project check of ``make signoff`` passes at both levels but the clock rule: the cell list,
four-state, flat timing, scan shift, hold share, macro-pin hold, the hand-off folders, the engine's supply
access, the abstract comparison with 1.1 and both antenna decks (no marker; 65 strip gates at 150 or more,
traced in runs/antenna_nets_2_0.txt). The clock-rule check fails at the strip with 10 clock nets that have
a signal wire within the rule's spacing, and stops before the engine's. The hand-off checks first failed
on a hand-off folder that the same make had not yet written, and passed once 33df866 ordered them after
it.
