Antenna check with the stricter deck
====================================

The kit's antenna deck clears a gate whose net holds a diode or a driver's diffusion anywhere, even where
only a higher metal joins it. The sign-off command's tool notes ('signoff help closing', section
ihp-sg13g2) give a stricter form of the deck, which counts a diode only on the layers where it already
joins the gate, and note that sign-off does not run it. ``flow/checks/antenna_strict.py`` writes that form
from the installed kit at run time and runs it (``make antenna-strict``). It is not part of ``make signoff``.

Runs AN1 and AN2 read release 1.0's GDS of RC4 (commit 6fcf5ce), 4 and 10 minutes.

===== ============== =================================================================== ===================
Run   Level          Result                                                              Worst ratio (200)
===== ============== =================================================================== ===================
AN1   hazard_strip   FAIL: two gates, each of two gate shapes, on Ant.b from Metal4 up   227.5 and 223.7
AN2   hazard_engine  FAIL: the same two gates in the strip cell, and none on the          227.5 and 223.7
                     engine's own nets or across the strips' edges
===== ============== =================================================================== ===================

Both gates lie inside memory macros of the strip: the address inputs ``A_ADDR[1]`` of ``u_rough`` (net
``u_rough/net6516``, gate shapes at x = 1,222.3 um, y = 595 to 598 um) and ``B_ADDR[3]`` of ``u_colsum1``
(gate shapes at x = 1,080.6 um, y = 94 to 97 um), in the strip's coordinates. KLayout reads the engine
hierarchically and reports them once, in the strip cell, so they stand in all four strips. On each net a
long Metal4 segment reaches the macro pin before Metal5 joins it to its driver: the Metal4 ratio alone is
175.5 and 65.6, and the cumulative ratio from Metal1 to Metal4 is 227.5 and 223.7 against the rule's 200
without a diode. OpenROAD's ``check_antennas -net u_rough/net6516`` on the same database counts a diffusion
on the net at Metal4 and gives a limit of 14,172 there, which is why the route stage's antenna repair left
the net alone. The tool notes say that a ratio up to 220 may stand; these two exceed that too.

The 1,600 diodes that the engine sets at the strips' edges (flow/stages/engine_diodes.tcl) leave no marker
on the engine's own nets.

This is an open item of release 1.0: the fix, a diode beside each of the two macro pins joined below
Metal4, or a Metal5 jumper next to the pin, needs a new route of the strip and new sign-off runs, which
release 1.0 does not have.
