Antenna check with the stricter deck
====================================

The kit's antenna deck clears a gate whose net holds a diode or a driver's diffusion anywhere, even where
only a higher metal joins it. The sign-off command's tool notes ('signoff help closing', section
ihp-sg13g2) give a stricter form of the deck, which counts a diode only on the layers where it already
joins the gate, and note that sign-off does not run it. ``flow/checks/antenna_strict.py`` writes that form
from the installed kit at run time and runs it (``make antenna-strict``). It is not part of ``make signoff``.

Runs AN1 and AN2 read release 1.0's GDS of RC4 (commit 6fcf5ce), 4 and 10 minutes. AN3 is a study on a
scratch copy, described below.

===== ============== =================================================================== ===================
Run   Level          Result                                                              Worst ratio (200)
===== ============== =================================================================== ===================
AN1   hazard_strip   FAIL: two gates, each of two gate shapes, on Ant.b from Metal4 up   227.5 and 223.7
AN2   hazard_engine  FAIL: the same two gates in the strip cell, and none on the          227.5 and 223.7
                     engine's own nets or across the strips' edges
===== ============== =================================================================== ===================

Both gates lie inside memory macros of the strip, in the strip's coordinates: shapes at x = 1,222.3 um,
y = 595 to 598 um in ``u_rough``, and at x = 1,080.6 um, y = 94 to 97 um in ``u_colsum1``. The nearest macro
pins are the address inputs ``A_ADDR[1]`` of ``u_rough`` (net ``u_rough/net6516``) and ``B_ADDR[3]`` of
``u_colsum1``, 30 um and 53 um away; the nets were named from that nearness, since no extraction through
the memory layout was run. KLayout reads the engine hierarchically and reports the gates once, in the strip
cell, so they stand in all four strips. The deck's ratios per layer show a diffusion reaching each gate only
from Metal5 on: the Metal4 ratio alone is 175.5 and 65.6, and the cumulative ratio from Metal1 to Metal4 is
227.5 and 223.7 against the rule's 200 without a diode. OpenROAD's ``check_antennas -net u_rough/net6516``
on the same database counts a diffusion on that net at Metal4 and gives a limit of 14,172 there, which is
why the route stage's antenna repair left the net alone. The tool notes say that a ratio up to 220 may
stand; these two exceed that too.

The 1,600 diodes that the engine sets at the strips' edges (flow/stages/engine_diodes.tcl) leave no marker
on the engine's own nets.

The deck counts the memory's own metal behind the pin too: its Metal2 ratio for the first gate is 49.4
(about 9.9 um2), where OpenROAD counts 1.17 for the route outside the macro, so part of each ratio lies
inside the memory layout and cannot be rerouted.

Study AN3, on a scratch copy of RC4's strip database only, put an ``sg13g2_antennanp`` on each of the two
nets at the nearest free site outside the memories' 20 um halo (60 um from each pin, since the rows next to
the halo are full), rerouted the two nets incrementally (0 router violations, ``check_antennas`` clean),
streamed the GDS and ran the strict deck again: both gates kept the same ratios, 227.5 and 223.7. The router
joined the far diode above Metal4, or not on the pin's side of the net, so a diode there does not help. A fix
needs the diffusion joined on Metal2 or Metal3 at the pin: a diode inside the halo next to the pin, which the
floorplan check forbids today, or a route rule that keeps these nets' pin ends and their driver below Metal4.

This is an open item of release 1.0. Either fix needs a new route of the strip and new sign-off runs, which
release 1.0 does not have.
