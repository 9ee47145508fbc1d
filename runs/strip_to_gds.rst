Strip from clock tree to GDS
============================

Clock tree
----------

The SRAMs' clock pins leave the register tree and hang on a branch of their own from the root, one
``sg13g2_buf_8`` there and one ``sg13g2_buf_4`` beside each macro's pin edge. The register tree is built
with clusters of at most eight sinks. Measured on the tree with placement parasitics (run T1):

============ ======================== =========================== =============
Corner       SRAM clock pins          Registers (mean, max)       Advance
============ ======================== =========================== =============
slow         0.79 to 1.09 ns          2.02, 2.16 ns               0.93 to 1.23 ns
fast         0.39 to 0.62 ns          0.91, 1.03 ns               0.30 to 0.52 ns
============ ======================== =========================== =============

The slow corner gives the planned 1.0 ns. At the fast corner the advance of the two macros farthest from the
root falls below the planned 0.45 ns, so their inputs rely on hold repair: hold repair after the tree inserted
116 buffers in the whole strip (0.24% of cell area), and the macro-pin hold check passed at both corners
(+0.264 ns slow, +0.061 ns fast, placement wires).

Routing
-------

The first routing (R1) ran on a database whose placement repair had worked in func mode, where case analysis
holds scan_enable constant, so its net still drove 3,316 pins::

    [WARNING GRT-0281] Net scan_enable has a large fanout of 3316 terminals.

Antenna repair then ran for minutes on that net. Placement now repairs slew, load and fanout with the scan
controls free and times setup in func. The next routing (R2) gave 0 violations after detailed routing, and a
partial sign-off run on it passed routing, LVS, grid and macros but failed antennas on two address nets of
``u_colsum1``, whose routes the detailed router had moved to Metal3 after the global-route diodes were placed::

    net2891 on Metal3 at u_colsum1/u_macro/A_ADDR[7] (ratio 268.91, at most 200.00)

A finishing stage now checks the routed nets and repairs until clean, which took one round on R3.

First whole sign-off run
------------------------

The first whole run on the strip (SO1, on R3) passed 22 checks, among them slack in both modes at all
three corners (setup +1.52 ns, hold +0.076 ns), clocks, power (52.1 mW), IR drop, gate-level simulation,
LVS and mutants. It failed seven, each with its cause:

================ ========================================================== ============================
Check            Seen                                                       Cause and fix
================ ========================================================== ============================
structure        scan_out[0] has drivers that can fight                     the RTL's constant net kept
equiv, rtl       68 macro inputs and 211 registers differ                   the port's name, so the
                                                                            netlist merged it with the
                                                                            chain's output; renamed
electrical       RESET_B slew 15.3 ns on 1,466 pins; 297 ports without a    one tie cell drove every
                 buffer                                                     constant; ties repaired per
                                                                            load, ports buffered
routing, drc     15,616 Metal2 min-area markers, 2 Metal2 spacing           the database was written
                                                                            after extraction, which
                                                                            drops the router's patches
record           no row in runs/signoff.csv                                 runs now record
================ ========================================================== ============================

Sign-off of the strip
---------------------

With those fixes the strip was built again from the floorplan and run whole (SO2)::

    PASS  structure    6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2008 s
    SIGNOFF PASS hazard_strip: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================= ================ ================ ================
Figure                            slow             typical          fast
================================= ================ ================ ================
setup slack, func                 +1.567 ns        +3.272 ns        +4.135 ns
hold slack, func                  +0.316 ns        +0.173 ns        +0.088 ns
setup slack, shift (40 ns)        +19.716 ns       +21.302 ns       +22.222 ns
hold slack, shift                 +0.316 ns        +0.173 ns        +0.088 ns
mean clock arrival                1.770 ns         1.104 ns         0.736 ns
================================= ================ ================ ================

Clock skew 0.248 ns, port skew 0.036 ns, clock slew 65 ps at typical. Power 52.3 mW on the workload, of
which the macros take 25.6 mW and the clock 8.8 mW; static IR drop 0.047% (0.56 mV) against the strip's
2.0%. 22,571 placed cells, 380,763 um2 of cell area, utilization 55.5% with the macros. 0 router and 0 DRC
violations. The project's own checks on the same database: hold cells 92 of 22,571 (0.18% of cell area),
macro-input hold +0.337 ns slow and +0.175 ns fast with the sign-off extraction.

Density was not checked by the run (the kit's density rules are optional and were not enabled), and the
memories are the kit's black boxes in DRC and LVS.

.. image:: ../doc/images/hazard_strip_routed.png

The routed strip (F1): the macros in yellow, the band between them and the east pockets. The global route of
R3 used 16.2% of the derated resources with no overflow::

    Total           835202        135618           16.24%             0 /  0 /  0

Scan order along the clock leaves
---------------------------------

The chains were stitched by location at placement, before the tree existed, so consecutive flops often sat
on different leaf buffers and shift paths needed hold buffers against the leaves' skew. After the tree the
chains are now re-dealt by leaf (``scan_order.tcl``): the leaves are cut into eight lanes from north to
south, the lanes are walked in the same serpentine as at placement with a leaf in place of a flop, and every
chain keeps 414 flops, its entry buffer at ``scan_in`` and its end at ``scan_out``. The script traces every
chain again after rewiring and stops on a broken or lost flop (tried on copies with one SCD cut and with one
flop looped off its chain). Measured on the committed placement (T2 against T1):

============================================ =============== ===============
Figure                                       T1, by location T2, by leaf
============================================ =============== ===============
leaf changes along the eight chains          2,147           422
shift hold repair, endpoints and buffers     67, 80          16, 18
worst setup, hold after the tree (func)      +1.27, +0.01 ns +1.27, +0.03 ns
scan wire, flop to flop                      64.3 mm         88.3 mm
============================================ =============== ===============

Of the twelve SCD pins still under 0.03 ns after the tree, five are the first flop of a chain (the path from
``scan_in``) and seven are where a chain steps from the main tree onto the memory test's gated tree.

Timing views without wires
--------------------------

``extract_parasitics`` fills the database only, and the timer reads parasitics from a SPEF file. The view
sessions and the finishing stage had extracted and gone on timing without reading anything back, so their
timing had no wires at all::

    Found 23136 unannotated drivers.

The Liberty views that the engine read up to this point were therefore too fast, and ``lane_start`` showed
4 fF of pin load where the strip's wire adds 212 fF. Both scripts now write the extraction as SPEF and read
it back (67 drivers stay unannotated: ports and ties). The views' insertion delay changed as follows:

================================= ================ ================ ================
``max_clock_tree_path`` (rise)    slow             typical          fast
================================= ================ ================ ================
without wires                     1.394 ns         .                0.608 ns
with the extraction               1.692 ns         1.099 ns         0.764 ns
sign-off's mean register arrival  1.774 ns         1.106 ns         0.737 ns
================================= ================ ================ ================

Sign-off extracts on its own, so SO1 and SO2 are not affected; the finishing stage's slack figures of F1 are
(they carried no wire delay), and so is the engine's work before E8 (see runs/engine.rst).

Sign-off with the new chains
----------------------------

The strip was built again from the tree with the leaf order and run whole (SO3, commit 829c0f3). The
database, DEF and GDS did not change when the finishing and view scripts were corrected afterwards::

    PASS  slack        42 of 42 items passed, 93 s
    PASS  lvs          12 of 12 items passed, 871 s
    SIGNOFF PASS hazard_strip: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================= ================ ================ ================
Figure (SO3)                      slow             typical          fast
================================= ================ ================ ================
setup slack, func                 +1.579 ns        +3.259 ns        +4.125 ns
hold slack, func and shift        +0.226 ns        +0.122 ns        +0.056 ns
setup slack, shift (40 ns)        +19.680 ns       +21.289 ns       +22.215 ns
mean clock arrival                1.774 ns         1.106 ns         0.737 ns
================================= ================ ================ ================

Clock skew 0.263 ns, port skew 0.057 ns, clock slew 63 ps. Power 52.3 mW, static IR drop 0.047%. 22,516
placed cells, 380,374 um2 of cell area, utilization 55.5%. 0 router and 0 DRC violations, LVS clean. Hold
at the fast corner is 32 ps lower than in SO2 with 62 fewer shift hold buffers.
