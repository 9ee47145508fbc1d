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
