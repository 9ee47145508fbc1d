Integration notes
=================

The engine is delivered as one hard block, ``hazard_engine``, that holds four copies of the hardened
``hazard_strip``. Chip integration sees only the top's ports, which are listed in the interface document. This
page collects what the integrator needs beyond the ports.

Hand-off views
--------------

The hand-off views below come from the full flow to GDS, which is not in place yet (the README lists it as
open). Each will be built into ``build/handoff/``:

============================= ==================================================================
View                          Contents
============================= ==================================================================
hazard_engine.gds             layout of the top, with the four strips and their memories
hazard_engine.lef             abstract: outline, pins, obstructions
hazard_engine_{slow,typ,fast} .lib  timing models, one session a corner
hazard_engine.v               final netlist
hazard_engine_{slow,fast}.spe f     extracted parasitics
hazard_engine_{func,shift}.sd c     constraints by mode
hazard_strip.*                the same views of the strip, for flat timing
============================= ==================================================================

The timing views are written from an SDC without a driving cell on ``clk``, in one session for each corner,
so that the fast view carries the fast clock-to-output.

Clock and reset
---------------

``clk`` enters on the north edge and is expected from a buffer no stronger than sg13g2_buf_8. The block's
insertion delay is given by its timing views. ``rst_n`` may be asserted at any time; its release is
synchronized inside, and the first beat is taken at the third rising edge with ``rst_n`` high.

Streams
-------

The elevation stream is timed against 3.4 ns of input delay (the gridding block abuts the west edge) and the
score stream against 4.2 ns of output delay with 40 fF of load (the guidance interconnect lies farther
away). Neither stream has backpressure. The source must keep the frame timeline of the interface document,
including the 2,400 idle cycles after each frame's last sample.

Test
----

There are eight scan chains, scan_in[i] to scan_out[i], each through the four strips and then the top's own
flip-flops. Shift runs at 25 MHz (the ``shift`` mode, 40 ns) with ``scan_enable`` and ``test_mode`` high and
``rst_n`` held high. The memories are tested by their own BIST through ``bist_start``, ``bist_done`` and
``bist_fail``, only while the engine is idle between frames.

Power
-----

The block has one supply pair, VDD and VSS, on TopMetal2 straps over the whole block. The static IR-drop
budget is 1.0% of the supply inside the top and 2.0% inside each strip, so the chip's grid may add no more
than the remainder of its own share.
