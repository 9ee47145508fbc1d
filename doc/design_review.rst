Design review
=============

The plan went through two reviews, each working only from the requirements and the plan. Each row is a case
that failed on the plan, with the fix that went into the specification and the bench run or flow run that
covers it. Bench runs are named by their case (``+case=NAME``).

First review
------------

===== ======== ======================================================= ===================================================== ===========================
Id    Severity Failing case                                            Fix                                                   Covered by
===== ======== ======================================================= ===================================================== ===========================
DR-1  serious  Cell at row 100, column 60 met the slope and void flag   The partial score P is delayed six rows in u_rough     bench partial_delay
               of the cell six rows and columns further on, so a cell   and six columns in registers to meet R
               next to a void or a steep patch could pass as safe
DR-2  serious  Flat ground, depth 16, spacing 20: a strict minimum      The flag is less-or-equal, and the strip list drops   bench plateau
               gives no site; a plain less-or-equal flag gives 16       a candidate near an equal or better entry
               neighbours on one row, and the merge keeps 4
DR-3  serious  At the minimum gap the merge ran into the next packet,   Readout once the minimum filter passes row 497; one    bench settings
               which re-spaced the list and took its error flags        frame register bank loaded at the first sample
DR-4  serious  Flat ground at height z0: incomplete windows near the    An incomplete window gives roughness code 15 to ever y bench height
               edge gave a deviation of 78 z0, so the score depended    footprint that contains it
               on absolute height
DR-5  serious  With the test_mode bypass inside the synchronizer, a     The test_mode multiplexer sits after the stages, at   scan shift simulation,
               0011 shift pattern reset every strip two cycles in four  each strip's rst_n                                     final top netlist (RC4)
DR-6  serious  bist_start in row 100 changed BIST_EN with every port    The test starts only when the engine is idle; MEN    bench bist
               busy and overwrote the line buffer without a flag        low one cycle each side of a BIST_EN change
DR-7  serious  u_elev A_DIN hold at slow: 1.05 ns macro hold against    Macros clocked about 1.0 ns early at slow and at      macro-pin hold +0.275 ns
               0.35 ns clock-to-Q and 0.3 ns advance fails by 0.45 ns   least 0.45 ns at fast; bit masks tied high            slow, +0.151 ns fast (RC4)
DR-8  minor    156 columns do not divide into 8- and 16-cycle slots     Slots restart per row; whole words of used columns    first and last columns, bench
DR-9  minor    2,640 scan flip-flops took 64% of the planned area       20 um2 a cell; outline reset at RTL freeze            synthesis record in runs/
===== ======== ======================================================= ===================================================== ===========================

Second review
-------------

===== ======== ====================================================== ===================================================== ===========================
Id    Severity Failing case                                           Fix                                                   Covered by
===== ======== ====================================================== ===================================================== ===========================
SR-1  serious  A gap in row 200 was reported in the next frame's      Stream errors are copied into the status word after   bench errors
               status word, so guidance used shifted sites            the frame's last sample; packet errors at its first
SR-2  serious  Depth 16, spacing 24: eighteen worse entries pushed     Entries that a better newcomer covers are marked      bench superseded
               out a legal isolated site, and the merge then kept      superseded, evicted first and skipped at readout
               three
SR-3  serious  A frame with no safe site had no beat to carry          Every frame ends with exactly one status word, which  bench empty_list
               score_tlast                                             alone carries score_tlast
SR-4  serious  A bad first packet after reset left zero weights, so    Settings-valid bit cleared by reset; without it      bench reset
               steep ground scored 0                                   every byte is 8'hFF and the list is empty
SR-5  serious  bist_start one cycle after a packet started the test    stream_input alone grants the test, only when idle;   bench bist
               in the strips, which were still idle                    a packet wins a tie
SR-6  serious  Port registers get the balanced tree's insertion        Output registers clocked from an early branch; port   placed and routed timing
               delay, about 3 ns at slow; inputs then need 3 ns of     budgets timed with the tree's latency at both         SOE1, budgets on the mean
               hold buffers and outputs have 1 ns left                 corners                                               arrival; no early branch
===== ======== ====================================================== ===================================================== ===========================

Every row now has a result. The runs are named as in the run table (runs/runs.rst).
