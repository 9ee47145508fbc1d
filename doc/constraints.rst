Constraints
===========

Both levels are timed in two modes from one SDC each, ``flow/constraints/hazard_engine.sdc`` and
``flow/constraints/hazard_strip.sdc``. The mode comes from ``SIGNOFF_MODE``:

======== ========= ================================== ==============================================
Mode     Period    Case analysis                      Use
======== ========= ================================== ==============================================
func     8.47 ns   scan_enable = 0, test_mode = 0     functional operation and at-speed capture
shift    40 ns     scan_enable = 1, test_mode = 1     scan shift
flow     8.47 ns   none                               the implementation flow, when no mode is named
======== ========= ================================== ==============================================

At-speed capture runs with test_mode = 1, but it holds ``rst_n`` high and ``scan_enable`` low, so the only
logic that test_mode changes there is the reset bypass, which does not switch. Its paths are therefore the
ones that func times with test_mode = 0. The flow leaves both controls free so that the placer and the
repair steps see the shift paths too, which gives them hold repair at the functional clock.

Every mode has 0.25 ns of setup and 0.05 ns of hold uncertainty and a derate of 5% early and late on cells
and nets. Port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``), so they stay right once the tree is built. Every minimum delay is zero.

Engine
------

The engine's budgets are those of its locked limits: 3.4 ns on ``elev_*``, 4.2 ns with 40 fF on
``score_*``, and 40% of the period on the test and memory-test ports, with ``sg13g2_buf_4`` drivers and
``clk`` driven by ``sg13g2_buf_8``. In shift every port gets 40% of the 40 ns period.

``rst_n`` is asserted asynchronously and released through ``reset_synchronizer``. It has no budget. Instead
it is bounded by ``set_max_delay -ignore_clock_latency`` at 60% of the period, which is what a budgeted input
would leave, with hold cut. In func its only loads are the synchronizer's two flops. In shift, test_mode
passes the pin to every reset of the engine and the strips.

Strip
-----

The strip's budgets are our own, written into ``signoff/hazard_strip.toml``. They come from where the
engine's RTL and floorplan put the register at the other end of each port. In ``lane_pipeline`` every lane's
data has its own last stage, which is placed beside that strip's west pins. ``lane_start``, ``lane_valid`` and
the settings come from one last stage that fans out to all four strips, and ``rst_n`` from the one last reset
stage and the test_mode multiplexer. The strips are stacked north to south, so a register at mid-height is
about 1.25 mm of wire from strips 0 and 3. The list ports (``site_*``) and the score bytes (``out_*``) meet
pipeline stages that the engine's placer may pull towards ``site_merge`` and ``output_framer`` at mid-height
of the east edge, so they are budgeted as far ports too.

We sized the two budgets at the slow corner from the approved library and the platform's wire estimate
(2.07 ohm and 0.173 fF per um):

============================================== ========== ==========
Item                                           Near       Far
============================================== ========== ==========
engine register, clock to Q (sg13g2_sdfrbpq_1) 0.34 ns    0.34 ns
wire and repeaters                             0.20 ns    0.93 ns
(one ``sg13g2_buf_4``, 150 um;
three ``sg13g2_buf_4`` of 420 um each)
5% late derate                                 0.03 ns    0.06 ns
offset of the engine register from the         0.30 ns    0.30 ns
strip's mean clock arrival
total                                          0.87 ns    1.63 ns
budget                                         1.3 ns     2.5 ns
============================================== ========== ==========

The far budget also covers the 0.3 ns of the reset multiplexer. On the output side the same wire is
followed by the engine register's setup time (0.37 ns), so the far outputs need about 1.7 ns. The strip's
own side is short on every port, since its outputs come straight from registers and its inputs reach a
register through a few gates: a 2.5 ns budget still leaves the strip about 5.7 ns.

==================================================== ======= ============= =========
Ports                                                Dir     func budget   Edge
==================================================== ======= ============= =========
``lane_data``                                        in      1.3 ns        west
``lane_start``, ``lane_valid``, ``cfg_*``            in      2.5 ns        west
``out_*``, ``site_valid``, ``site_data``,            out     2.5 ns        east
``site_last``
``site_pop``                                         in      2.5 ns        east
``rst_n``                                            in      2.5 ns        north
``scan_enable``, ``test_mode``, ``scan_in``,         in      40%           north
``bist_start``
``bist_done``, ``bist_fail``                         out     40%           north
``scan_out``                                         out     40%           south
==================================================== ======= ============= =========

In shift every port gets 40% of the period. Inputs are driven by ``sg13g2_buf_4``, ``clk`` by
``sg13g2_buf_8``, and every output carries 20 fF, which is a repeater of the engine within about 50 um of the
pin.

The strip's ``rst_n`` is asserted asynchronously but released by the engine's reset stage in step with
``clk``, so the strip gives it a budget like any other input and times the release as recovery and removal
at its own flops. The engine then times the same release against the strip's timing views.

The engine must honour these figures in its floorplan: the register of each lane's data beside its strip,
and every shared register within about 1.25 mm of wire of each strip pin that it drives.
