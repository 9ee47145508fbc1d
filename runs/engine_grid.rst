Engine grid along the strips
============================

SOE5 measured 0.983% of static drop on the engine's VDD against its limit of 1.0%, worst at
``clkbuf_4_7__f_clk_tap_channel2_clk`` at (1,151.0, 1,693.0) um. VSS dropped 0.06%. The drop was not spread
over the grid. The average node sat 0.13 mV below the supply and the worst 11.8 mV, all of it on one Metal1
rail.

Cause
-----

Sign-off's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` show it. Every rail in channel 2 has a via stack
up to TopMetal1 about every 45.6 um, except the VDD rail at y = 1,693.44 um along the top of the channel, which
has none between x = 270 and 2,596 um. That rail is fed only from the two margins, and its drop rises
linearly to 11.8 mV at mid-span:

.. code-block:: text

   x (um)     250   500   750  1000  1150  1500  2000  2300  2600
   drop (mV)  1.0   5.6   8.4  11.1  11.8  10.2   7.0   4.6   0.9

The engine's TopMetal1 straps in the channel stop at 1,686.51 um, the last rail that pdngen could reach.
Strip 1 begins at 1,695.96 um, and a via stack so close to its edge would break the spacing to the strip's
own TopMetal1, so pdngen leaves the rail there without one. The same holds for one rail along each strip
edge, but only in channel 2 did a row of the tree's leaf buffers load it.

Fix
---

``flow/stages/engine_pdn.tcl`` now looks, after pdngen, for every row whose VDD or VSS rail has no Metal1
via over the width of the strips, and keeps that row free of cells there with a placement blockage. On the
engine it finds four rows, the top row of each channel and of the south margin:

.. code-block:: text

   pdn: row ROW_6 at y 34.02 um has an unfed rail between x 300.5 and 2552.2 um, kept free of cells
   pdn: row ROW_225 at y 861.84 um has an unfed rail between x 300.5 and 2552.2 um, kept free of cells
   pdn: row ROW_444 at y 1689.66 um has an unfed rail between x 300.5 and 2552.2 um, kept free of cells
   pdn: row ROW_663 at y 2517.48 um has an unfed rail between x 300.5 and 2552.2 um, kept free of cells

This gives up four rows of 2,252 um, about 34,000 um2 of placement area, which the channels could spare.
Strengthening the rail itself would need a second, lower strap layer in the channels, which the signal
routing there uses.

Results
-------

Sign-off's static drop on its own grid, with the same ideal supplies on the TopMetal2 pins:

====== ================================== ================================== =============
Net    SOE5 (529b70d)                     SOE7 (f016e9e)                     Limit
====== ================================== ================================== =============
VDD    0.983%, 11.8 mV, channel 2 at      0.06%, 0.71 mV, filler at          1.0%
       (1,151.0, 1,693.0) um              (292.8, 1,701.0) um
VSS    0.06%, 0.67 mV, channel 2 at       0.05%, 0.66 mV, filler at          1.0%
       (1,657.0, 1,674.5) um              (276.0, 1,568.7) um
====== ================================== ================================== =============

The worst place on both nets is now at the west end of the strips, where the channel rows meet the margin.
That leaves 0.94 points of the engine's 1.0% for later ECOs. The strip itself drops 0.05% on VDD and 0.04% on
VSS (SO6), so the block uses about 0.11% of the 3% per rail. Note that these figures feed the grid at every
TopMetal2 pin, as sign-off does; the chip's own grid and bumps add their drop on top.
