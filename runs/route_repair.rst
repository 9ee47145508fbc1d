Repair at the route stage
=========================

In SOE5 the engine's ECO did much of the electrical repair. Its first round found 24 slew, 3 fanout and 50
capacitance violations on the extracted routes and inserted 56 buffers, mostly on the settings nets from
``lane_pipeline`` to the four strips, and the second round 15 more. The worst setup path (+0.437 ns) showed
the same weakness: ``u_stream_input/in_frame`` (``sg13g2_sdfrbpq_1``) drove 195 fF at 1.0 ns of slew, and
four ``sg13g2_buf_1`` repeaters carried up to 149 fF at 0.94 ns. The library allows 2.5 ns, so no repair
looked at those nets, and the route stage repaired on global-route wires with 10% margins, which the slow
corner's 12% of extra capacitance alone used up.

Fix
---

The route stage (``flow/stages/route.tcl``, shared by both levels) now:

- runs ``repair_design`` with the scan controls free, as shift drives them,
- holds every net to 0.85 ns of slew, a tenth of the period, with ``set_max_transition`` in the flow only (the
  sign-off constraints keep the library's limits),
- repairs with margins of 20% on slew and 30% on capacitance,
- leaves the engine's hand-built clock trunk alone (``CLOCK_HOLD``), since repair had put a length buffer into
  it ahead of channel 2 and strip 2 after the tree was balanced,
- sets a clock-path slew limit of 0.25 ns for the engine's region trees, which are left open to repair.

``repair_design`` does not buffer a clock tree's leaves, however, so in SOE6 five register clock pins on one
leaf of channel 2 stayed at 196 ps at the typical corner, against sign-off's 150 ps. The ECO's first round
now gives a leaf whose register pins exceed 0.25 ns at the slow corner on the extracted routes a second
``sg13g2_buf_8`` beside its farther half. It found that one leaf (0.293 ns, three of six registers moved).

The ECO rounds repair to the same slew limit and also repair setup on the extracted routes. A net that a
round creates has no parasitics until the next round extracts it, so the second and last round inserts no
buffer smaller than ``sg13g2_buf_4`` (with every buffer barred, the resizer stops with RSZ-0022). In SOE6 a ``sg13g2_buf_1`` repeater inserted by the last round drove a strip's ``test_mode`` buffer at 3.48 ns
of slew, which sign-off failed. We also tried estimating every net from placement before reading the SPEF
files, so that new nets would be estimated, but the resizer then stops with EST-0104 (inconsistent
parasitics state).
