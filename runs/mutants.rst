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
