Flat timing against sign-off
============================

The flat check (``make flat-timing``) times ``hazard_engine`` with its four ``hazard_strip`` instances
flattened, on the netlists and extraction of the sign-off run. Sign-off itself times the top with the strips as
Liberty views. In PC1 (529b70d) the flat check found setup +0.304 ns at the slow corner in func mode, where
SOE5 on the same commit found +0.437 ns. Both runs name the same worst path, from
``u_stream_input/in_frame`` to ``u_config_decoder/next_weight_roughness[1]``. Every stage of it, clock and
data, was slower in the flat run.

Cause
-----

The two runs read different revisions of the standard-cell library. The flat check reads the approved library,
which is derived from the kit's revision 0.1.4 and is the library the design was synthesized, placed and
routed with. Sign-off reads the flow platform's copy of revision 0.1.3. On the cells of this path the delay
tables of the two revisions give the same figures, but 0.1.4 gives most input pins a capacitance range where
0.1.3 repeats the nominal value:

.. code-block:: text

   0.1.4   rise_capacitance : 0.00816044;
           rise_capacitance_range (0.00757625, 0.00866592);
   0.1.3   rise_capacitance : 0.00816044;
           rise_capacitance_range (0.00816044, 0.00816044);

The timer loads a late path with the top of each range and an early path with the bottom. The ``A`` pin of
``sg13g2_buf_8`` above is 0.51 fF heavier on the launch side and 0.58 fF lighter on the capture side, and
across the approved cells the range ends lie a median 9% from nominal. The launch clock and the data therefore
arrive later and the capture clock earlier. The spread between the two clock paths also raises the
reconvergence credit by 8 ps, which gives back a little. The flat run shows the ranges on every net:

.. code-block:: text

   Net u_strip0/net6878
    Pin capacitance: 0.00491-0.00626
    Wire capacitance: 0.01832

Runs
----

We ran the flat session again in a scratch folder (``sta``, 2 threads) on copies of the SOE5 netlists and SPEF
files and the PC1 inputs, with one input changed at a time. Only the library moved the slack.

================================================================== ============ ==============
Flat session                                                       Setup, slow  Hold, fast
================================================================== ============ ==============
As in PC1, approved library (0.1.4)                                +0.304       +0.049
Kit library 0.1.4, every cell                                      +0.304       not run
Approved library with each capacitance range set to its nominal    +0.437       not run
Platform library 0.1.3, as sign-off reads it                       +0.437       +0.071
SOE5, strips as views                                              +0.437       +0.071
================================================================== ============ ==============

With the 0.1.3 library every line of the flat run's path (slew, delay and arrival) agrees with SOE5 to four
digits, and its worst fast hold moves from a scan input in ``u_strip0/u_site_list`` to the same reset synchronizer path that
SOE5 reports. The worst setup path stage by stage, in ns:

========================================= ================= ================== ==========
Stage                                     Approved library  0.1.3 library and  Difference
                                                            SOE5
========================================= ================= ================== ==========
Launch clock at ``in_frame``, 26 buffers  4.1097            4.0894             +0.0203
``in_frame`` Q (sdfrbpq_1)                1.0816            1.0711             +0.0105
``_207_`` (nor2_2)                        1.1917            1.1802             +0.0115
``_210_`` (and3_1)                        0.4698            0.4669             +0.0029
``_215_`` (nand2_1)                       0.8591            0.8545             +0.0046
``_221_`` (nor3_2)                        0.5472            0.5415             +0.0057
``_222_`` (nor2b_1)                       0.3319            0.3295             +0.0024
``place3953`` (buf_1)                     0.8461            0.8419             +0.0042
``place3952`` (buf_1)                     0.6111            0.6002             +0.0109
``place3951`` (buf_1)                     0.4350            0.4222             +0.0128
``place3949`` (buf_1)                     0.4047            0.3877             +0.0170
``_4316_`` (nand2_1)                      0.2397            0.2312             +0.0085
``_4317_`` (o21ai_1) and wire to D        0.1663            0.1629             +0.0034
Data arrival                              11.2941           11.1793            +0.1148
Capture clock at the endpoint             12.1218           12.1465            -0.0247
Reconvergence credit                      0.0906            0.0823             +0.0083
Setup time                                0.3644            0.3627             +0.0017
Slack                                     +0.3039           +0.4368            -0.1329
========================================= ================= ================== ==========

Everything else on the list of inputs was found to be the same in both runs. Both libraries have the same
operating conditions (1.08 V, 125 C). Both runs apply the 1.12 pF ``C_UNIT`` of the slow SPEF, the flat run to
the top and to each strip read with ``-path`` as well (wire capacitance 0.01832 pF on the net above, whose
``D_NET`` total is 0.0163553). Both take the 0.95 and 1.05 derates, the clock driver and the port loads from
the same constraints, time with propagated clocks and on-chip variation, and use the default delay
calculator. Every net of the path is annotated, and the only drivers without parasitics are the 310 that drive
no pin.

Outcome
-------

The flat check was not changed. It times with the library the design was built with, and moving it to the
older copy would drop the kit's pin-capacitance ranges to match sign-off. The difference lies in which
library sign-off reads for the top. On this path sign-off's slow setup is 0.133 ns more optimistic than the
0.1.4 library gives, and the flat check's worst fast hold lies 0.022 ns below sign-off's. Both figures still
pass, and the flat check keeps the lower ones.

Not checked
-----------

The shift mode and the typical corner were not rerun. Fast setup was not compared with sign-off. The 0.1.3 and
0.1.4 delay tables differ in the fifth digit on some cells that are not on this path, and those cells were not
looked at. The flat hold inside the strips was not compared with the strip's own sign-off (SO5) endpoint by
endpoint. With the 0.1.3 library the ``u_strip0`` scan input above has +0.074 ns, above the +0.056 ns of SO5,
whose worst hold may lie elsewhere. Sign-off reads its own copy of the ``RM_IHPSG13_1P_512x64_c2_bm_bist`` views, in which
``max_capacitance`` is written as a number, and the flat check reads the kit's. No macro lies on this path, and
the two copies were not compared in timing.
