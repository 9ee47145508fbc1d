Engine clock, balanced once
===========================

The engine's clock runs from the north port down a spine in the west margin and along the channels to one tap
for each region: the west and east margins, the channels between the strips and each strip's clock pin. The
tree builder grows a tree under each tap, and pad buffers ahead of a tap bring its registers level with the
strips' registers, which sit one view insertion delay behind the strips' pins.

Until SOE5 the regions were padded twice. The tree stage padded them on placement wires and the ECO padded
them again on the extracted routes (19 pads in the first round and 4 in the second), because the estimate
missed the trunk by up to 0.35 ns. The worst setup path of SOE5 launched from channel 2 through five pads,
and the worst hold path's clock passed thirteen pads of channel 1.

Cause
-----

The platform's wire estimate gives clock wires 2.49 ohm/um and 0.145 fF/um. The routed trunk, feed and tap
wires of SOE5 over 200 um (13.5 mm, almost all on Metal2 and Metal3) extracted at 0.65 ohm/um and 0.134
fF/um. The kit's Metal2 and Metal3 have 0.103 ohm/sq at 0.2 um, so the estimate put four times the
resistance on every trunk wire. The largest error sat at the strips' pins. Each strip's tap stood at the
spine and drove 1 mm of unbuffered wire along the channel to the pin, which the estimate saw at 0.79 ns of
slew and the extraction at 0.35 ns:

.. code-block:: text

   pin              estimated   extracted   (arrival at slow, ns, SOE5 database)
   u_strip0/clk     2.230       1.976
   u_strip3/clk     2.196       1.851
   clk_tap_east/A   2.495       2.212

Fix
---

``engine_clock.tcl`` now estimates clock wires at the extracted figures (0.65 ohm/um, and 0.150 fF/um for
the slow corner's 12% more capacitance) before it builds and balances the tree. Each strip's tap stands
beside the strip's pin and is fed along the channel by repeaters every 450 um, so the pin sees a short net.
The regions are padded once, at the tree stage. The ECO reports each region's mean arrival on the extracted
routes and adds no pad, and the route stage and the ECO leave the hand-built trunk alone (runs/route_repair.rst).

The pads are ``sg13g2_buf_4``. The approved list has no delay cell, and in a chain at the slow corner
``sg13g2_buf_4`` gives the most delay a stage of the approved buffers (0.12 to 0.13 ns, against 0.09 for
``sg13g2_buf_1``, 0.10 for ``sg13g2_buf_2`` and 0.10 for ``sg13g2_buf_8``). The number of pads follows from the
strips' own insertion delay of 1.78 ns at slow: channel 1, whose registers lie next to the trunk, still needs
a chain of twelve.

Results
-------

``make clock-report`` (``flow/report/clock_report.tcl``) reads the final database with sign-off's SPEF, one
session a corner, and writes runs/clock_regions_CORNER.txt. A strip's registers count at its pin's arrival
plus the view's insertion delay. Before is the SOE5 database on SOE5's extraction (CR1), after the database of
f016e9e on the extraction of its sign-off run (CR2). Insertion is the regions' mean arrival in ns, skew the
spread of arrivals inside a region at slow, cells and power those of CR2, the power at the typical corner
in uW.

======== =========== ========== =========== ========== =========== ========== ===== =====
Region   Slow before Slow after Fast before Fast after Skew before Skew after Cells Power
======== =========== ========== =========== ========== =========== ========== ===== =====
channel1 4.139       4.131      1.715       1.703      0.006       0.004      22    212
channel2 4.098       4.239      1.679       1.750      0.120       0.255      55    923
east     4.122       3.987      1.705       1.636      0.199       0.108      130   2,232
strip0   4.045       4.121      1.735       1.696      .           .          5     89
strip1   4.061       4.176      1.757       1.727      .           .          5     93
strip2   4.149       4.267      1.787       1.762      .           .          4     86
strip3   4.065       3.971      1.757       1.649      .           .          5     80
west     4.143       4.242      1.700       1.734      0.235       0.232      298   5,450
trunk    .           .          .           .          .           .          16    389
all      .           .          .           .          .           .          540   9,554
======== =========== ========== =========== ========== =========== ========== ===== =====

Before, the clock had 547 cells and drew 9,407 uW at typical; after, 540 cells and 9,554 uW. The ECO rounds
of SOE5 added 23 pads; those of CR2 added none, only two ``sg13g2_buf_8`` that split one leaf of channel 2 for
slew (runs/route_repair.rst).

The regions are not as level as the two-pass padding left them. At slow their means span 0.30 ns (strip 3 at
3.971 to strip 2 at 4.267 ns) against 0.10 ns in SOE5. At the tree stage the estimate put every tap within
0.07 ns of the target, and the extraction then placed the taps 0.12 to 0.33 ns later, the most on the feeds
that share channel 2 with the east trunk (strip 2 +0.33, channel 2 +0.30, east +0.26 ns) and the least on the
short feed of strip 3 (+0.12 ns). So a single wire figure for every trunk net still misses how much coupling
each feed sees. The split leaf also raised channel 2's own skew from 0.12 to 0.26 ns. Setup and hold pass with
the spread (SOE7 in runs/runs.rst), but it is listed as open. Routing the trunk before the tree is balanced,
or giving the feeds their own tracks in the channels, would remove the error at its source; neither was tried.

Release 2.0: strips fed first
=============================

In 1.1 the trunk met the strips' pins late (about 2.1 ns at slow at the tree stage) and every other region
was padded up to the strips' registers, 32 pads in all. The strips' registers sit 1.77 ns (the slow view's
``max_clock_tree_path``) behind their pins, far more than any of the engine's own trees takes (0.4 ns for
channel 1, 1.2 to 1.6 ns for channel 2 and the margins), so a long trunk to the strips pushed the whole
clock late, and the engine's regions then needed pads to match.

Changes
-------

``engine_clock.tcl`` now feeds the strips' pins first and hangs the engine's regions off the strip feed,
after the point where it turns into the channel:

* The H down the spine and along the channels is kept, so the four pins see the same length of wire. The
  trunk buffers stand up to 700 um apart instead of 450 (slew 0.09 to 0.11 ns at slow), and each strip's
  tap is the last stage of its feed, so a pin is reached in eight stages instead of eleven.
* The engine's regions hang off the feed in the channel nearest the die's middle (strip 2's). The west
  region and channel 2 are fed from a hub buffer at the middle of that feed, the west region back to the
  spine, and the east region from the feed's corner along the channel to the east margin, which replaces
  1.1's separate east trunk. Channel 1 hangs off the end of strip 1's feed. The plan reads the strip's
  insertion delay from the slow view each run, so a new strip view moves the target and the pads with it.
* The region trees take ``sg13g2_buf_4`` at their leaves (``-sink_clustering_buffer``) instead of
  ``sg13g2_buf_8``.
* ``clock_balance.tcl`` pads as before and then trims: a region more than 0.02 ns late has a
  ``sg13g2_buf_4`` pad swapped for the faster ``sg13g2_buf_8``, and one more than 0.05 ns early gets a
  ``sg13g2_buf_8`` pad. Padding alone leaves the regions up to 0.13 ns apart.
* In CK1 to CK7 every clock net from the port down to the leaf buffers got the non-default rule
  ``clock_double_spacing`` (twice the minimum spacing on every routing layer, minimum width, so the wire
  estimate still holds), 178 nets in CK7. The release flow puts the same spacing on every clock net,
  leaves included, in the shared tree stage (``flow/stages/clock_rule.tcl``, rule ``clock_ndr``), and its
  global route leaves a residual overflow to the detailed router.

Runs
----

Each run is the tree stage (``cts.tcl`` with ``CLOCK_TREE``, 4 threads) on release 1.1's placement (RC10's
``3_place.odb``) and strip views. The means are the stage's own estimate at slow (0.65 ohm/um, 0.150 fF/um),
the span that of the eight region means after padding, setup WNS at slow and hold WNS at fast at the end of
the stage.

===== ================================================== ====== ===== ===== ======= ===== =====
Run   Change                                             Target Span  Pads  Buffers Setup Hold
===== ================================================== ====== ===== ===== ======= ===== =====
RC10  release 1.1                                        3.913  0.076 32    539     0.57  0.03
CK1   strips first, regions off strip 2's feed end, 700  3.736  0.067 23    515     0.74  0.04
CK2   strip tap as the feed's last stage                 3.629  0.095 25    512     0.79  0.04
CK3   east region from the feed's corner                 3.648  0.067 25    513     0.68  0.03
CK4   hub buffer for the west region and channel 2       3.530  0.122 19    508     0.81  0.03
CK5   CK4 with ``sg13g2_buf_4`` leaves                   3.564  0.114 23    512     0.82  0.03
CK6   CK5 with the trim                                  3.564  0.083 23    512     0.79  0.03
CK7   CK6 with the rule off the leaf nets                3.564  0.083 23    512     0.79  0.03
===== ================================================== ====== ===== ===== ======= ===== =====

Target is the latest region's mean before padding, in ns. Buffers counts every buffer on the clock below
the port, the tree builder's included. In CK4 the hub took the regions' wires off strip 2's tap, so the
strips' pins came within 0.05 ns of each other and the east region set the target. The leaves of CK5
added 0.03 ns to the east tree and cost three strip pads, and CK6's trim brought the span under 0.10 ns.
CK6 stopped in global routing with six overflows on Metal5 (GRT-0116). A global route of CK6 with the rule
taken off the leaf nets alone had none, so CK7 leaves the 324 leaf nets on the default rule.

Extracted clock
---------------

CK7 was routed (``route.tcl``, no DRC left) and finished (``finish.tcl``, four antenna rounds), both at 4
threads, and ``flow/report/clock_report.tcl`` read ``6_final.odb`` with the finish stage's slow SPEF. The
typical rows use the same extraction at the nominal capacitance (the slow SPEF with ``*C_UNIT 1 PF``),
which is how ``extract.tcl`` scales its corners. Before is RC10's ``6_final.odb`` read the same way, so both
sides are the finish stage and not sign-off. 1.1's sign-off figures above differ from it by up to 0.12 ns
(the east region) and 11 uW in total.
Means and skew at slow in ns, power at typical in uW.

======== ============ =========== =========== ========== ============ =========== ============
Region   Mean before  Mean after  Skew before Skew after Cells before Cells after Power after
======== ============ =========== =========== ========== ============ =========== ============
channel1 4.131        3.469       0.004       0.006      22           19          158
channel2 4.234        3.399       0.196       0.130      53           49          823
east     4.109        3.396       0.108       0.158      130          131         1,817
strip0   4.121        3.440       .           .          5            4           80
strip1   4.176        3.502       .           .          5            4           88
strip2   4.268        3.460       .           .          4            3           80
strip3   3.971        3.487       .           .          5            4           81
west     4.245        3.486       0.230       0.300      298          290         4,075
trunk    .            .           .           .          16           8           209
all      .            .           .           .          538          512         7,409
======== ============ =========== =========== ========== ============ =========== ============

RC10's clock drew 9,565 uW at typical on the same reading (west 5,447, east 2,232). After the change the
region means lie between 3.396 and 3.502 ns, about 0.7 ns earlier than 1.1's, and span 0.106 ns against
0.297. The pads fell from 32 to 23 and the clock's power by 23%. The finish stage reports a setup WNS of
1.60 ns at slow and a hold WNS of 0.04 ns at fast (RC10: 1.54 and 0.01).

Clock gates of release 2.0
--------------------------

Release 2.0 gates the engine's quiet register groups (runs/power.rst). In RC12's tree stage each RTL gate
drove its whole group on one net, up to 338 registers spread along the strips, and the tree builder grew
a deep tree under each gate that it did not balance against the region trees. Hold repair then found 744
endpoints down to -1.436 ns and stopped at its buffer limit (RSZ-0060) after 2,674 buffers.

The tree stage now copies each gate for every cluster of its registers (``flow/stages/clock_gates.tcl``).
A cluster holds at most eight registers of one clock region within 60 um, as the builder's own leaves do,
and its copy is placed at the cluster's middle with the gate's enable and test enable. The region trees
then reach the copies as leaves reach a register, and each copy drives its registers without a tree. The
region means that ``clock_balance.tcl`` pads to count a gate's registers rather than the gate. Registers
below strip 3 join the nearer margin's region.

Each run below is the engine's tree stage (4 threads) on the placement of the same commit's netlist. Hold
is the first repair's worst at fast, then the worst after the stage; setup is at slow after the stage.

===== ==================================================== ===== ====== ============== ============ ======
Run   Change                                               Gates Copies Hold first     Hold buffers Setup
===== ==================================================== ===== ====== ============== ============ ======
RC12  one net a gate, each listed to the builder           25    0      -1.436 (744)   2,674        .
CK8   copies of up to eight registers, one compare a stage 238   213    -0.710 (100)   52           -6.46
CK9   as CK8, copies left on their leaf buffer             238   213    -0.755 (87)    47           -6.45
CK10  slice gates in the RTL, copies of up to eight        254   125    -1.380 (143)   639          -0.46
CK11  CK10 with copies within 60 um, ties shared           543   414    -0.531 (140)   448          +0.35
CK12  CK11 with copies of four within 30 um                915   786    -0.478 (124)   402          +0.39
CK13  CK11 with a sg13g2_buf_4 below 263 gates             543   414    -0.531 (142)   440          +0.41
===== ==================================================== ===== ====== ============== ============ ======

CK8 also moved each copy one tree level up, onto the net that feeds its leaf buffer, so that the gate's
delay stood in for the leaf's. The builder's nets above the leaves mostly already carry eight loads, so
only 52 of 238 copies moved, and CK9 without the move came out the same, so the move was dropped. Both
failed setup by 6.5 ns at the copies' enables: one compare over a whole settings stage gathered 333 bits
from across the die into one enable, which then had to reach copies across the die again. The RTL now
gates the stages in slices of eight bits, each on its own compare (doc/design_review.rst, CG-22 to
CG-28), and the placed setup WNS went from -3.43 to +0.49 ns.

In CK10 a copy of ``u_bank_gate`` drove eight registers spread over a region, 0.29 pF, and took 0.76 ns at the
fast corner with a 0.75 ns slew. Its registers were clocked after the beat registers that feed them (0.96 ns
at fast), and hold repair put 18 buffers on one such path. CK11 limits a cluster to 60 um, which raises the
copies from 125 to 414. Its first hold miss is a scan path (``u_lane_pipeline/cfg_out[14]/SCD``) and the stage
ends at +0.35 ns setup and +0.03 ns hold. The gates add 16,700 um2 (543 ``sg13g2_slgcp_1``). CK11 also shares
the floorplan's tie cells after global placement, at most eight loads within 60 um to a tie
(``flow/stages/tie_share.tcl``), which took the ties from 2,278 to 516 and the engine's own cell area at the
tree stage from 260,216 to 247,370 um2.

Clock slew behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate copy is one ``sg13g2_slgcp_1``, the only gate cell of the list, and eight registers within 60 um
load it beyond the clock slew limit: SF1 read 196 ps at the typical corner against 150 ps, at 578 of 2,447
register clock pins, and RC13's ECO split 97 such leaves with a buffer, most of them below the RTL's own
slice gates, which drive seven or eight registers each. CK12 and CK13 repeated CK11's tree stage on RC13's
placement from scratch copies of the stage scripts, and read the slew at every register behind a gate at
the slow corner on placement parasitics after the stage:

===== ========================================== ===== ============ =========== ============= ==============
Run   Slew fix                                   Gates Leaf buffers Pins > 0.2  Worst (ns)    Area (um2)
===== ========================================== ===== ============ =========== ============= ==============
CK11  none                                       543   0            730         0.315         247,370
CK12  copies of at most four within 30 um        915   0            0           0.157         260,900
CK13a buf_4 below gates of more than four        543   99           16          0.229         248,843
CK13  buf_4 below gates of more than three, or   543   263          0           0.132         251,129
      registers over more than 60 um
===== ========================================== ===== ============ =========== ============= ==============

In CK13a the pins over 0.2 ns all sat behind copies of four registers spread over 77 to 116 um
(half-perimeter), which is what CK13 adds. CK13 meets the slew with the fewest cells: 9,771 um2 less than
CK12 at the tree stage, 3,759 um2 more than CK11. A copy's clock pin toggles every cycle, where a buffer
behind a gate toggles only in the cycles that the gate opens, so CK13 also adds less clock power than
CK12. The flow takes CK13 (``clock_gate_buffer`` in ``flow/stages/clock_gates.tcl``) from 2043152.

ECO rounds of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

RC13's first ECO round split 97 gated leaves and rerouted 303 nets, and its detailed route started from
17,526 violations and stalled at about 3,100: each rerouted net, most of them double-spaced clock nets
among dense registers, brought some 55 violations into the router's first pass, as the finish stage's
antenna rounds do on a smaller scale (31 nets, 1,699 violations). With CK13 no gated leaf needs a split,
the ECO repairs at a 10% margin instead of 20%, and the router runs only when a net lost its wires. In
RC14 (``make -j2 signoff`` in a clean clone, runs/runs.rst) the finished engine read -0.14 ns of setup
(``u_stream_input/packet_phase[1]`` through three chained ``sg13g2_buf_1`` into ``dropped[2]``, launched
in the west region and captured in channel 2) and +0.02 ns of hold, and the rounds gave:

========= ========================================= =========== ========== ===================== ==========
Round     Changes                                   Leaf splits Nets       Router, first pass    Setup/hold
========= ========================================= =========== ========== ===================== ==========
``7_eco`` 24 buffers (29 nets), 4 resized           5           76         5,557, clean in 18    +0.22/+0.04
``8_eco`` 6 buffers (13 nets), 2 buffers upsized    3           27         2,371, clean in 8     +0.21/+0.05
``9_eco`` 2 buffers (8 nets)                        1           6          2,356, clean in 5     +0.23/+0.05
========= ========================================= =========== ========== ===================== ==========

Router iterations are counted to the first with no violation; slacks are on the round's own extraction.
The leaf splits are the tree builder's leaves in channels 1 and 2 and the east and west regions, with two
to six registers and 0.21 to 0.45 ns of slew at slow, not gated leaves. After the second round, sign-off
still found ``net3917``, a strip configuration net of 1,950 um from a ``sg13g2_buf_2`` to strips 0 to 2,
3% over its load and slew limits, so the flow has a third round from 0fc487f.

Open items
----------

* The ECO still reroutes clock nets: nine leaf splits over three rounds in RC14, against the plan's tree
  that needs none. Their registers sit far from their leaf buffer; the tree stage does not check the
  leaves' slew on the double-spaced wires.
* The region means that RC14's third ECO round reported on the second round's extraction run from 3.570
  ns (strip 0) to 3.809 ns (channel 2) at slow, a span of 0.239 ns against the aim of 0.10 ns (1.1:
  0.30 ns).
* The span of 0.106 ns misses the 0.10 ns aim. Channel 1 and the strips came out 0.06 to 0.10 ns earlier
  than the tree stage's estimate, channel 2 and the east region 0.12 to 0.17 ns earlier, so the wire
  figures are now pessimistic for the double-spaced nets.
* In CK7 the 324 leaf nets carried no non-default rule (CK6 did not route globally with it). The release
  flow puts the rule on them too, so CK6's overflow is left to the detailed router there.
* The ``sg13g2_buf_4`` leaves raised the west region's skew from 0.230 to 0.300 ns and the east's from
  0.108 to 0.158 ns. Clock slew at the registers on the extracted routes was not checked here.
* Channel 1 still needs 13 pads: its 25 registers lie beside strip 1's pin and their tree takes 0.4 ns.
* The ECO (``engine_eco.tcl``) was not run on CK7. In the release flow its leaf splits take the rule.
* The tree stage's region means moved between rounds with no change to the tree (strip 1 read 3.634,
  then 3.531, then 3.640 ns in CK6), which can make a trim decision on a stale figure.
