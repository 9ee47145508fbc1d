Parasitics on sign-off's corners
================================

Sign-off extracts the layout once with the kit's rules (``IHP_rcx_patterns.rules``) and times the slow corner
with that capacitance raised by 12% and the fast corner with it lowered by 12%. Its three SPEF files are the
same extraction with a different capacitance unit:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Until SOE5 the flow extracted every corner at nominal. The strip's Liberty views, its hand-off SPEF files,
the engine's views and the parasitics that the engine's ECO repaired on all carried the typical
capacitance at the slow and the fast corner alike, so the engine was timed against strips whose internal
wires were 12% light at slow and 12% heavy at fast.

Fix
---

``flow/stages/extract.tcl`` extracts once and writes one SPEF file a corner in the same way as sign-off,
by the capacitance unit. Every stage that extracts uses it: the strip's view sessions (one a corner), the
strip's hand-off SPEF, the finishing stage and both ECO rounds (slow and fast read into their own corners),
and the engine's view sessions. The hand-off manifest says how the files were made.

We tried OpenRCX's ``adjust_rc`` first. Applied after each of three extractions in one session, it scaled
the slow corner by 1.12 but left the typical corner at 0.89 of nominal, so its factors do not reset between
extractions, and it was dropped.

The strip's slow view now carries a clock insertion delay of 1.782 ns, against 1.692 ns on nominal wires
(``max_clock_tree_path`` of ``hazard_strip_slow.lib``), and the engine's tree was balanced to that.

Flat timing
-----------

The flat check's 0.13 ns setup difference to sign-off on the same SPEF was traced in runs/flat_timing.rst.
It is not the parasitics. Sign-off reads the flow platform's standard-cell Liberty (revision 0.1.3), while the
project builds and checks with the kit's revision 0.1.4, whose input pins carry capacitance ranges. The
flat check keeps the newer library and so stays the more pessimistic of the two.
