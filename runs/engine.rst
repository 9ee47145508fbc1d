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
