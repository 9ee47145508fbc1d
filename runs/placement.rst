Placement of both levels
========================

Strip
-----

The first placement of the full strip at LIST_DEPTH 16 (run P1) met setup by 0.22 ns. The flow then repaired in
a mode with scan_enable and test_mode free, so shift paths were timed at 8.47 ns too. At LIST_DEPTH 11 (P2) the
worst path fell to +0.02 ns, and it started at the ``cfg_spacing`` port::

    2.50    2.50 ^ input external delay
    0.25    2.75 ^ cfg_spacing[1] (in)
    ...
    0.15    7.85 ^ u_site_list/_4996_/Y (sg13g2_a21oi_1)
                   u_site_list/near[3]$_DFFE_PP_/D
    0.02           slack (MET)

The spacing is held for the whole frame, so ``site_list`` now keeps a local copy and the bounds start from a
register (P4, +0.26 ns). The remaining worst paths of P4 came from scan_enable into the scan flip-flops, which
only the shift mode uses, at 40 ns. From P5 on the stages repair in the func mode, and the worst path is the
u_elev read into the line buffer's capture register (+0.67 ns), which the macros' early clock will widen.

Hold with ideal clocks is -0.63 ns, on the macro inputs and the reset; it is for the clock-tree stage with the
1.0 ns macro advance. The first floorplan check failed the five halo targets: the halo boxes had been drawn from
the requested macro positions, and place_macro snaps each macro to the track grid, 0.4 um away. The halos now
follow each placed box.

Engine
------

The first engine placement (E1) was stopped by the flow's own constraint check::

    Warning: There is 1 input port missing set_input_delay.
      rst_n
    Warning: There are 4 unconstrained endpoints.
      u_config_decoder/cfg_roughness_threshold[60]$_DFFE_PP_/SCD
      u_strip1/scan_in[0]
      u_strip2/scan_in[0]
      u_strip3/scan_in[0]

The reset is asynchronous and bounded by set_max_delay, so the check now lets named asynchronous inputs pass.
The scan inputs pointed at the strip's view: ``scan_out[0]`` had no timing arc and 0.34 pF of input load. The
RTL drives all eight scan_out bits from one constant net, which Yosys named after ``scan_out[0]``, and the
stitching script had put the port back on that net. Each chain's port now gets a net of its own.

E2 then placed with the flow mode and missed setup by 1.28 ns on scan_enable into the strips, whose views carry
the shift-only arcs (4.38 ns of setup at the pin). The same database timed in func gave -0.14 ns, on a
packet-check path that repair had never looked at. With repair in func mode (E3) the engine meets setup by
0.28 ns; its worst path runs from the input beat register through the packet check.

============= ========= ========= =========
Run           Level     Mode      WNS (ns)
============= ========= ========= =========
P4            strip     flow      +0.26
P5            strip     func      +0.67
E2            engine    flow      -1.28
E3            engine    func      +0.28
============= ========= ========= =========

Not run yet: clock trees, hold repair, global and detailed routing, and timing with extracted parasitics.
