Mutants
=======

The first mutant run on the full design (M1, LIST_DEPTH 16) caught 24 of 30 mutants over all modules and 16 of
20 in control logic, against bars of 85% and 70%. At LIST_DEPTH 9 (M2) it was 23 and 16. The survivors in the
site list and the minimum filter were real gaps in the bench: in every case the merge's limit and the spacing
rule hid a wrong strip list behind the other three strips.

We added the case ``site_rules``, three frames whose only safe cells are placed by hand, so that one strip's
whole list reaches the output. It fills strip 0's list with rising scores and then offers a far, better
candidate; it makes strip 2's full list meet candidates that are near exactly one entry; and it sets chains of
three scores (5, 4, 3) around a cell at spacing 4, so that a neighbour read as larger would make a wrong
candidate and a tenth list word. M3 caught 26 of 30 and 18 of 20.

The six survivors of M3 cannot be seen at any port:

- an address bit of u_score inverted at every access, and a read enable of a column-sum port stuck on while the
  port is idle, which only reorder or repeat memory accesses;
- the missing resets of ``lane_pipeline``'s pop stages and ``output_framer``'s beat column, which are cleared by
  the reset's own zeros and by each frame's start before any beat; a one-cycle reset at 33 offsets through the
  list readout did not expose them;
- a memory test in one strip that ends early or skips its reads: with fault-free memories and the top waiting
  for all four strips, ``bist_done`` and ``bist_fail`` do not change.

Sign-off 1.6
------------

The strip's own configuration draws its mutants from the strip's RTL and runs them through the engine's
bench, with each mutant in all four strips. Under sign-off 1.6 that draw differs from the engine's. On
078ff4c the strip (M4) passed with nine survivors:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  70 % (at least 70), 14 of 20 caught (5 others proved equivalent, 1 set aside)

Five of them were gaps in the cases. The only reset in mid-frame fell at sample (200, 50), when the score
register held column 14, so an out_valid that follows the held column instead of score_valid stayed low.
Strip column 154 feeds only the footprints of apron cells, which reach the list through the neighbourhoods
of strip columns 137 to 140, and no frame had a candidate there that depended on them. The three list
mutants changed which entries a strip keeps, but the entry that a superseded one gives way to is always
near it and better, so the merge's spacing rule removed the same entries from the output. We added frames
in which the strip list has no room to hide a wrong entry:

======== ======================================================== ===========================================
Survivor Change                                                   Caught by
======== ======================================================== ===========================================
10       out_valid ignores score_valid                            reset: last frame, cut at sample (300, 100)
                                                                  with no frame after it
32       the column-sum read of strip column 154 goes to          site_rules: fourth frame, a cell at strip
         address 0                                                column 140 held off the list by one at 143
101      the head's superseded bit stuck at 0                     superseded: third frame, a chain of three
                                                                  candidates
109      every insertion writes the candidate's column into       superseded: second frame
         place 4
112      a candidate never marks the entry in place 1             superseded: second frame, two candidates at
                                                                  a full list with superseded entries
======== ======================================================== ===========================================

The report names 101 as ``entry_superseded[8]``, counting the places from the far end, and does not say
which place 112 changes, so we read both from the mutated netlist (101 feeds the readout's skip, 112 reads
``at_most`` of place 1). Each new frame was tried on the run's own mutant build before the whole run. The
bench then needs 20 s for its twelve runs, against 16 s before. On f7bc66d the strip (M5) gave:

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (5 others proved equivalent, 1 set aside)

The four survivors left cannot be told apart at the ports. We traced each by hand through the RTL:

- 5, the slot bound dropped from the minimum filter's fold enable. The extra loads come at step 0 of every
  slot, in slots 17 and later and in phases 0 to 2 of a row. Each register is written again before it is
  read: ``running`` at step 1, ``center_word`` at step 3, ``column_minimum`` and ``center_column`` in phase 9,
  and the seven-column window holds only values from phase 10 on when the first flag is formed in phase 16.
  The last flag (phase 141) is formed before the first extra load of slot 17 (phase 142).
- 93, ``candidate_valid & entry_valid[i]`` stuck at 1 in the mark of one place. A mark takes effect only in
  an insertion, which needs a candidate. Places behind the last entry are empty, and their marks travel only
  into other empty places. When an entry enters a place, it brings its own mark, and in a full list every
  place holds an entry.
- 99, the score registers loaded in every cycle instead of only with a cell. The extra values reach only
  ``out_data``, and through it ``score_tdata`` in cycles with ``score_tvalid`` low, where the interface fixes
  no value. On a copy of the RTL with this change made by hand, 23,040 cycles without a beat in the
  workload run, from the first score beat on, show ``ffffffff`` instead of the bytes of the row's last
  cells, and every beat is the same.
- 100, ``mismatch`` never setting ``fault``. A read only mismatches on a faulty macro, and the bench has no
  way to give the memory model a fault. The mismatch of the final read still reaches ``bist_fail``.

The engine's configuration draws the same mutants as in M3. It caught 26 of 30 and 18 of 20 on f7bc66d (M6)
and on an exported copy of 078ff4c (M7), with the six survivors described above, so the new frames neither
gained nor lost anything there.

======= ======== ======== ================= =================
Run     Config   Commit   All modules       Control logic
======= ======== ======== ================= =================
M4      strip    078ff4c  27 of 30 (90.0%)  14 of 20 (70%)
M5      strip    f7bc66d  29 of 30 (96.7%)  17 of 20 (85%)
M6      engine   f7bc66d  26 of 30 (86.7%)  18 of 20 (90%)
M7      engine   078ff4c  26 of 30 (86.7%)  18 of 20 (90%)
======= ======== ======== ================= =================

Memory faults
-------------

No bench run had ever seen ``bist_fail`` high. Every macro model in the bench is fault-free, so a memory
test that never reads, stops after its first element or drops its mismatches still ends with
``bist_done`` high and ``bist_fail`` low. At the engine level this left survivors 30 (``read_op`` stuck at 0
in strip 1) and 99 (``last_op`` true at the end of any element in strip 1), and at the strip level
survivor 100 (``mismatch`` never setting ``fault``).

We now give one macro a stuck read-data bit from the bench. A bound module in each of the three kit macro
models forces one bit of ``A_DOUT`` (both ``A_DOUT`` and ``B_DOUT`` in the two-port macro) when the run
names its instance, and the new case ``memory_fault`` is a single memory test after reset that must end
with ``bist_done`` and ``bist_fail`` high. The force reaches into the macro's simulation model, so these
runs are an extra bench of both configurations and stay out of the design's own twelve runs, which still
include ``bist``, the fault-free test that must end with ``bist_fail`` low. Each run covers a different
strip, so a memory test mutant in any one strip meets a fault:

====================================================== ====================================
Run                                                    Stuck bit
====================================================== ====================================
``+stuck_memory=u_strip0.u_elev +stuck_bit=37``        512 x 64 single-port, bit 37 at 0
``+stuck_memory=u_strip1.u_colsum1 +stuck_bit=12``     256 x 32 two-port, bit 12 at 1
``+stuck_memory=u_strip2.u_score +stuck_bit=30``       256 x 32 single-port, bit 30 at 0
``+stuck_memory=u_strip3.u_rough +stuck_bit=5``        512 x 64 single-port, bit 5 at 1
====================================================== ====================================

Each run prints the bit it forces. We built the bench with the command line of the sign-off's bench build
and tried the runs on bad inputs. Without the forced bit the case fails, and so does the fault-free
``bist`` case with a stuck bit in ``u_strip2.u_score``, which also corrupts the score bytes:

.. code-block:: text

   +case=memory_fault, no stuck bit
   ERROR end: bist_done 1 bist_fail 0, expected 1 1
   BENCH FAIL
   +case=bist +stuck_memory=u_strip2.u_score +stuck_bit=30 +stuck_value=0
   ERROR end: bist_done 1 bist_fail 1, expected 1 0
   case bist: 127028 beats seen, 127028 of 127028 expected words consumed, 0 cut frames, 0 latency errors, 18 errors
   BENCH FAIL

A name that matches no macro leaves the fault out, so that run fails in the same way. The four runs take
under 0.2 s each, and ``bench_latency_cycles`` (1912) and ``bench_frame_cycles`` (81032) are unchanged.
The mutant runs M8 and M9 then gave:

.. code-block:: text

   engine  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   engine  control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   strip   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   strip   control  90 % (at least 70), 18 of 20 caught (5 others proved equivalent, 1 set aside)

The run ``stuck_memory=u_strip1.u_colsum1`` caught engine mutants 30 and 99, and the run
``stuck_memory=u_strip0.u_elev`` caught strip mutant 100. Note that the run with a stuck 1 in a 512 x 64
macro cannot catch 100, because the last read (address 511, background 0) then mismatches too, and that
mismatch reaches ``bist_fail`` without passing through ``fault``.

======= ======== ========================= ================= =================
Run     Config   Benches                   All modules       Control logic
======= ======== ========================= ================= =================
M5      strip    design's bench            29 of 30 (96.7%)  17 of 20 (85%)
M9      strip    with the stuck-bit runs   29 of 30 (96.7%)  18 of 20 (90%)
M6      engine   design's bench            26 of 30 (86.7%)  18 of 20 (90%)
M8      engine   with the stuck-bit runs   27 of 30 (90.0%)  19 of 20 (95%)
======= ======== ========================= ================= =================

M8 and M9 ran on 3eb1baf with this change. The RTL, the draw and the design's bench are the same as in M5
and M6. The survivors left cannot be told apart at the ports:

- Strip 5, 93 and 99 are traced above.
- Engine 1, address bit 4 of ``u_strip2.u_score`` inverted at the pin. Every functional read and write
  goes through the same pin, so each word is read from where it was written. The memory test writes
  through the BIST address and leaves the same background in every word, and the interface fixes that a
  frame does not see data from before it.
- Engine 16, port A of ``u_strip1.u_colsum1`` enabled in every cycle. The port only reads, so the array
  does not change. The extra reads fall in cycles whose item has a low valid tag. Such items are never
  written back, because the write enable follows the tag, and ``window_sums`` uses them in no row, because
  its totals restart at column 0 and it drops the leaving column for columns 0 to 12. Within a frame
  ``sample_valid`` stays high from the start to the last row (a missing sample is a void, not a gap in the
  tags). While ``BIST_EN`` is high the port's enable is not used.
- Engine 17 and 111, no reset on ``lane_pipeline``'s pop stages and on ``output_framer``'s beat column.
  With ``test_mode`` low, as the interface requires in functional use, the synchronizer holds the internal
  reset over at least two rising edges. The pop stages load the zeros that ``site_merge`` drives in reset,
  and the beat column waits with no beat until the next frame's start clears it.

Not covered: the stuck-bit runs count for mutants and coverage but not at a release, where the design's
bench alone gives 86.7% and 90% at the engine level and 96.7% and 85% at the strip level, which still pass
the bars. Gate-level simulation does not run them. The fault is a stuck read-data bit only. Address,
coupling and write faults are not modelled.
