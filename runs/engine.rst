Engine from placement to routing
================================

Clock tree
----------

The strips stay on the engine's tree. Their timing views carry their own insertion delay as
``max_clock_tree_path`` (written from the routed strip), and the tree builder takes it off their branch, so
the strips' clock pins are reached early and the engine's registers late. A first try with views of the placed
strip, whose clock was still ideal, gave nonsense: delay chains of 47 buffers at the root and strip clock pins
at 10.8 to 33.9 ns. With views of the routed strip (ET1) the strip pins sit at 1.44 ns and the engine's
registers up to 4.98 ns at the slow corner, which matches the strips' own 1.77 ns mean insertion plus the
branch. Hold repair then inserted 2,023 buffers (about 6% of the engine's cell area), with setup +0.11 ns
and hold +0.02 ns on placement parasitics.

Routing
-------

The strips block Metal1 to Metal5, so the engine routes only in its margins and channels::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical       360716        114926          68.14%
    Metal3     Horizontal     445200        214846          51.74%
    Metal4     Vertical       360776        291398          19.23%
    Metal5     Horizontal     421397        345282          18.06%
    [INFO GRT-0101] Running extra iterations to remove overflow.

The global router was still removing overflow after 30 of its 50 extra iterations and 9 minutes (ER1), and
the run was stopped. Each strip takes 334 settings bits and its lane on the west edge, from stages near the
decoder at mid-height, so about 450 wires cross any cut of the 100 um west margin, against about 250 tracks
there with Metal2 kept at 35%. The west margin is now 300 um and Metal2 keeps 70% of its tracks in the
engine.

The second routing (ER2) with the 300 um west margin ended with overflow too, but elsewhere::

    Metal2          356944         99019           27.74%             0 /  2 / 672
    Metal3          318176         83608           26.28%             3 /  0 / 1680
    Total          1631336        357933           21.94%             6 /  4 / 2703
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was 22% overall, and the 2,613 congested cells all lay between x = 1,900 and 2,650 um and y = 1,400 and
2,000 um, at the east end of the middle channels. The nets named there were the merge's compare nets and the
leaf clock nets of the registers around them: the 100 um east margin could not hold ``site_merge`` and
``output_framer``, and the placer spread them into the channels. The east margin is now 250 um (ER3).

With 300 um west and 250 um east (ER3) the global route closed with no overflow and 14% usage::

    Metal2          446230         92501           20.73%             0 /  0 /  0
    Metal3          398333         64639           16.23%             0 /  0 /  0
    Total          2043287        291213           14.25%             0 /  0 /  0

On global-route parasitics, hold then failed at 766 endpoints, worst -0.821 ns at ``u_strip3/lane_data[8]``:
the lane stages launch from registers whose clock the tree set late to meet the strips' insertion delay, and
the long west-margin wires to strip 3 make the data fast relative to that. The repair was still running
(single-threaded, over 15 minutes) when this record was written, so ER3 has no detailed routing, GDS or
sign-off yet. A lane stage clocked from the strips' own early branch, or an extra stage beside each strip,
would take this out of hold repair; neither has been tried.

Clock trunk
-----------

The diagnosis of ER3 above was wrong. Reading the failing path on the global-route database showed that the
launch was early, not the capture late: the clock reached ``u_strip3/clk`` at 5.71 ns (slow) with a 2.49 ns
slew, while the tree builder had planned about 4.4 ns::

    1.52    3.63 ^ clkbuf_0_clk/X (sg13g2_buf_8)
    ...
    1.38    5.71 ^ u_strip3/clk (hazard_strip)

The builder places its buffers as if the strips were open ground, but the strips block Metal1 to TopMetal1.
Its top nets ran from a channel to the next one across a strip (``delaybuf_0_clk`` at y = 2,468 um drove
``clkbuf_0_clk`` at y = 1,690 um, with strip 1 between them), and the router took them round through the
margins, 1 to 1.5 ns a net. The clock port sat at x = 1,188 um on the north edge, over strip 0, with the same
result for the port's own net.

We now lay out the trunk ourselves (``engine_clock.tcl``, called from the tree stage). The clock port moves
over the west margin. A spine of ``sg13g2_buf_8`` runs down the west margin with a buffer every 450 um at
most, split as a binary tree along the spine so that the four channel taps sit at the same depth. The tree
builder then grows one tree per region, each on ground that needs no detour: the west margin (1,689
registers), the east margin (640), the registers of each channel, and each strip's pin on its own. A strip's
pin had to be a region of its own: in one tree with its channel's 25 registers the builder clocked the pin
only 0.14 ns ahead of them instead of the 1.39 ns that the strip's view gives. The builder moves a region's
root towards its sinks (1.0 to 1.3 mm along a channel) and leaves the wire from the trunk unbuffered, so such
a root is fed again along its channel. Last, each region's root gets ``sg13g2_buf_4`` pads, one at a time,
until its mean register arrival (a strip's pin arrival plus 1.39 ns) is within half a pad of the latest one
at the slow corner. Run ET5 converged in ten rounds::

    clock: round 0, target 3.839 ns, pad 0.130 ns, channel1 2.553, channel2 3.532, west 2.845, east 3.839, ...
    clock: round 10, target 3.839 ns, pad 0.124 ns, channel1 3.855, channel2 3.790, west 3.896, east 3.839,
      strip3 3.899, strip2 3.831, strip1 3.883, strip0 3.803

Clock arrivals after ET5, placement wires (strip registers are the pin arrival plus the view's insertion delay,
1.39 ns slow and 0.61 ns fast):

============ ================== =================== ================== ==================
Corner       Strip pins         Strip registers     West margin        East margin
============ ================== =================== ================== ==================
slow         2.41 to 2.50 ns    3.80 to 3.90 ns     3.79 to 4.17 ns    3.78 to 4.04 ns
fast         1.12 to 1.19 ns    1.73 to 1.80 ns     1.54 to 1.79 ns    1.68 to 1.85 ns
============ ================== =================== ================== ==================

The scan chains are re-dealt along the clock leaves in the same stage (``scan_order.tcl``): in the engine
the leaf changes along a chain fell from 125 to 193 to 38 to 42. Hold repair after the tree (shift with the
scan controls free, then func) went from 766 endpoints at up to -0.821 ns on global-route wires (ER3) to:

======================== =============== =============== ======================
Run                      Hold endpoints  Hold buffers    Setup, hold after
======================== =============== =============== ======================
ET3, builder alone       .               945 to 2,023    +0.40, +0.03 ns
ET4, pin with channel    236             833             +0.26, +0.03 ns
ET5, trunk and regions   133             328             +0.27, +0.03 ns
ER4, global route        131             207             +0.15, +0.03 ns
======================== =============== =============== ======================

ER4's global route closed with no overflow and 14.1% usage, as ER3. The 1,600 antenna diodes at the strips'
pins and at the engine gates that the strips drive (``engine_diodes.tcl``) went in before it.

Views with wires, finishing and the ECO
---------------------------------------

ET4 and ET5 were balanced against strip views that had no wires (see runs/strip_to_gds.rst): their
insertion delay was 1.39 ns at the slow corner where the routed strip has 1.69 ns, and their input pins showed
a few fF where the strip's own wires add up to 0.2 pF. The engine's finishing stage had the same fault, so EF1's
slack (+3.69 ns, -0.38 ns) came from a timer without wires. With the views and the finishing stage corrected
the engine was built again from placement (E8 to EF2), with its stages now keyed by the content of the strip
views they read.

Read back from its SPEF, the extraction of the routed engine (EF2) gave setup +0.78 ns and hold -0.14 ns. The
regions' clock arrivals had moved apart, because placement wires judge the long trunk wires too slow: the
east margin's feed of seven buffers along 2.9 mm came out 0.42 ns earlier than the west margin's pads. The
ECO stage (``engine_eco.tcl``) reads the finishing stage's SPEF, traces every region from its tap and pads the
early ones again on the extracted wires, then repairs slew, load and hold and routes the changed nets again.
Extracting inside the ECO session is avoided: it rewrites the routes in the database, and the detailed
router then stops on them (``DRT-1010 Unsupported non-orthogonal wire`` at the strips' pins)::

    clock: round 0, target 3.956 ns, pad 0.130 ns, channel2 3.836, channel1 3.917, strip0 3.595, strip1 3.651,
      strip2 3.719, strip3 3.540, east 3.536, west 3.956
    clock: round 3, target 3.956 ns, pad 0.108 ns, channel2 3.948, channel1 3.917, strip0 3.977, strip1 3.903,
      strip2 3.955, strip3 3.920, east 3.916, west 3.956
    eco: 14 clock pads

The first round (EE1) added the 14 pads, inserted 16 hold buffers, and took hold from -0.14 to +0.05 ns with
setup unchanged at +0.78 ns (extracted, nominal capacitance).

First whole sign-off of the engine
----------------------------------

SOE1 ran on EE1 before load repair was part of the ECO. It passed 29 checks and failed one::

    PASS  slack        39 of 39 items passed, 55 s
    PASS  lvs          10 of 10 items passed, 1284 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  electrical   11 of 19 items passed, 54 s
        fail capacitance/func/slow_1p08V_125C: 44 pins over; worst u_lane_pipeline/cfg_stage[2][130]$_DFF_P_/Q
          786.8 fF (at most 600)
        fail slew/func/slow_1p08V_125C: 12 pins over; worst strip_diode_1599/A 2.818 ns (at most 2.507)
    SIGNOFF FAIL hazard_engine (not signed off): 29 passed; failed: electrical

================================= ================ ================ ================
Figure (SOE1)                     slow             typical          fast
================================= ================ ================ ================
setup slack, func                 +0.385 ns        +2.435 ns        +3.377 ns
hold slack, func and shift        +0.237 ns        +0.132 ns        +0.071 ns
setup slack, shift (40 ns)        +18.263 ns       +20.512 ns       +21.827 ns
mean clock arrival                3.852 ns         2.379 ns         1.575 ns
================================= ================ ================ ================

Clock skew 0.292 ns and port skew 0.183 ns over the engine's own registers, clock slew 130 ps. DRC 0, LVS
clean with the strips as passed blocks, IR drop 0.965% against the engine's 1.0%, power 231.3 mW on the
workload (209.3 mW of it in the four strips), 13,888 placed cells of the engine's own and 71,147 at all levels,
utilization 76.5% with the strips counted as macros.

The failing nets are the settings bits that each lane stage register drives into all four strips, 2.5 mm of
wire and four strip pins. Global-route wires put them under the limit, so the route stage left them alone.
The ECO now repairs slew and load with 20% margins (sign-off scales the slow corner's capacitance by 1.12). A
round's new buffers have no parasitics while it repairs, and the first round's 60 buffers left 29 smaller
misses on their own nets, so the ECO runs a second round (EE2) on the first round's extraction. On its first
try the second round stopped in legalization (``DPL-0033``), because repair resized buffers of the first
round that stayed locked in place; resized cells are now legalized with the new ones and their nets routed
again.

Second whole sign-off of the engine
-----------------------------------

SOE2 ran on the second ECO round (EE2: 15 cells added, 16 resized, 62 nets routed again, setup +0.78 ns and
hold +0.04 ns extracted). The load misses are gone; six slew misses remain::

    FAIL  electrical   13 of 19 items passed, 148 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst strip_diode_1599/A 4.037 ns (at most 2.507)
    PASS  drc          3 of 3 items passed, 2080 s
    SIGNOFF FAIL hazard_engine (not signed off): 29 passed; failed: electrical

Setup +0.386 ns and hold +0.071 ns over both modes and three corners, power 231.3 mW, cell area 256,460 um2.
The misses sit on the ``test_mode`` port net, which reaches the four strips and their diodes unbuffered
(case analysis holds it constant, so repair passes it by), and on one net that antenna repair loaded with
13 diodes. A buffer tree on ``test_mode`` by insert_buffer, and diodes limited per net, were not tried.

Scan controls and the passing sign-off
--------------------------------------

The functional SDC holds ``scan_enable`` and ``test_mode`` by case analysis, and the flow's stages read it
in that mode before they free the two controls. ``buffer_ports`` ran at placement before the controls were
freed, so neither port got a buffer, and the ECO's ``repair_design`` also ran under the case analysis. The
placed database of this session showed the port net of ``test_mode`` driving the four strip pins and two
gates of the engine directly::

    test_mode net test_mode: 6 iterms
       u_strip3/test_mode hazard_strip
       ...
       _08_/B sg13g2_nand2_2
       _06_/A sg13g2_inv_4

Placement now puts a ``sg13g2_buf_4`` 3 um north of each strip's ``scan_enable`` and ``test_mode`` pin
(insert_buffer), so the antenna diode that the route stage sets at the strip pin sits on a short net, and
frees both controls before the port buffers go in. It stops if a control port drives anything but its
port buffer, or a strip pin anything but its own buffer. The ECO repairs load and slew with both controls
free. On the rebuilt database (E9 to EE4, commit 4ee9b1f) placement's repair put one ``sg13g2_buf_8`` on
the ``test_mode`` trunk to strips 1 to 3, and the second ECO round's own report lists no slew, load or fanout
violator. The net
with 13 antenna diodes of SOE2 did not come back: the first round added 94 cells and the second 32, with
one and two antenna rounds.

The first whole run of this session (SOE3) failed only because the row for the old slew misses was still
listed::

    FAIL  electrical   19 of 20 items passed, 84 s
        fail pending/slew/*: nothing fails under the pending row hazard_engine:electrical:slew/*: remove the row

With the row removed, the same database passed (SOE4, commit a3fdcfa)::

    PASS  electrical   20 of 20 items passed
    PASS  drc          3 of 3 items passed, 1259 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hazard_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

================================= ================ ================ ================
Figure (SOE4)                     slow             typical          fast
================================= ================ ================ ================
setup slack, func                 +0.437 ns        +2.591 ns        +3.424 ns
hold slack, func and shift        +0.238 ns        +0.132 ns        +0.071 ns
setup slack, shift (40 ns)        +18.477 ns       +20.621 ns       +21.876 ns
mean clock arrival                3.917 ns         2.420 ns         1.606 ns
worst slew (limit 2.507 ns)       2.119 ns         1.455 ns         1.191 ns
================================= ================ ================ ================

The worst setup path runs from ``u_stream_input/in_frame`` to ``u_config_decoder/next_weight_roughness[1]``.
Clock skew 0.283 ns and port skew 0.112 ns over the engine's own registers, clock slew 129 ps. DRC 0, LVS
clean with the strips as passed blocks, IR drop 0.983% on VDD against the engine's 1.0% (worst at a clock
buffer in channel 2), power 231.3 mW on the workload, 14,037 placed cells of the engine's own, 71,147 at all
levels, cell area 257,146 um2, utilization 76.5% with the strips counted as macros.

========================== ============ ============
Figure                     SOE2         SOE4
========================== ============ ============
slew pins over the limit   6            0
worst slew, slow           4.037 ns     2.119 ns
setup slack, slow          +0.386 ns    +0.437 ns
hold slack, fast           +0.071 ns    +0.071 ns
IR drop, VDD               0.965%       0.983%
cell area                  256,460 um2  257,146 um2
========================== ============ ============

The IR drop sits 0.017 points under the engine's limit, so any later change that adds clock buffers in the
channels needs the grid looked at first. No change was made to the grid.

``make signoff`` on 529b70d, with the new bench frames of the mutant runs M5 and M6, rebuilt nothing (every
stage's inputs were unchanged) and gave SIGNOFF PASS at both levels (SO5, SOE5) with the figures above. The
project's checks in the same run (PC1) passed:

.. code-block:: text

   scan_shift: PASS, every chain shifts 0011 and random bits out after its own length
   four_state: PASS, 617 cycles sampled after reset, no X or Z on a control output
   flat_timing: func mode, slow corner: worst setup slack 0.304 ns, worst hold slack 0.233 ns
   flat_timing: func mode, fast corner: worst setup slack 3.491 ns, worst hold slack 0.049 ns
   flat_timing: shift mode, slow corner: worst setup slack 18.460 ns, worst hold slack 0.233 ns
   flat_timing: shift mode, fast corner: worst setup slack 21.836 ns, worst hold slack 0.049 ns
   hold_share: hazard_engine: 423 hold cells of 14037, 3070.0 of 257145.8 um2, 1.19%
   macro_hold: PASS, worst hold slack 0.314 ns
   macro_hold: PASS, worst hold slack 0.161 ns
   check_handoff: build/handoff/hazard_engine: PASS, 10 files listed and matching

Flat timing first failed on sign-off's extraction with 310 drivers without parasitics. All of them drive no
pin (the tree's dummy loads, unused tie outputs and a scan constant), so there is no wire to extract. The
check now counts such drivers apart and still fails on a loaded driver without parasitics, which a SPEF with
one net removed shows (``make flat-timing-annotation-fails``). Flat setup is 0.13 ns worse than sign-off's on
the strip views, on the same path into ``u_config_decoder``. Stage by stage, the flat run has every cell of
the path about 1% slower, in the launch clock (4.110 against 4.089 ns at the flop) as in the data (arrival
11.294 against 11.179 ns), so the difference lies in how the two runs compute delays on the same SPEF and not
in the strips; it was not traced further. Flat hold inside the
strips is 7 ps worse than the strip's own run, on a scan input of ``u_site_list``.
