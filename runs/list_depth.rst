LIST_DEPTH from the first synthesis
===================================

The plan leaves the site-list depth open between 8 and 24, to be set from the first synthesis so that a strip
comes nearest the planned 16,000 cells. We counted cells without the synthesis buffers, since the flow removes
them before sizing.

The first synthesis of the strip at LIST_DEPTH 16 (run S1) gave 17,675 cells, of which ``site_list`` took 4,918
and the flip-flops 3,474. Each list entry costs about 300 cells, its compare and shift logic included, so we
synthesized the strip again at 11, 10 and 9 (runs S2 to S4) with everything else equal:

=========== ============================= ==================== ============
LIST_DEPTH  Cells without buffers         Area without buffers From 16,000
=========== ============================= ==================== ============
16          17,675                        293,929 um2          +1,675
11          16,468                        278,822 um2          +468
10          16,223                        275,682 um2          +223
9           15,939                        272,367 um2          -61
=========== ============================= ==================== ============

We chose 9. The engine's merge then takes at most 36 heads, the case generator's limits follow the model's
``LIST_DEPTH``, and every case was generated again; the bench passed all eleven runs at 9 (run B3). The top
came to 7,427 cells without buffers against the planned 9,000 (run S5); it was not padded.

The flip-flop count is the larger miss against the plan, which assumed about 2,300 scan flip-flops a strip.
The front of the pipeline alone holds about 1,730, of which the 13-deep column-sum shift register in
``window_sums`` takes 598. The cell area after scan replacement is 320,381 um2, close to the plan's 320,000 um2,
because the combinational cells came out smaller than estimated.
