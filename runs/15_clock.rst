==========================================
Run 15: clk_core Insertion Window
==========================================

The SoC clocks its port registers 5.1 ns after the block's clock pins, so
every clock sink of the top is reached by 5.1 ns at the slow corner and the
port registers (those next to ``m_axis_*`` and ``s_axil_*``) between 4.8 and
5.1 ns. Release 1.3 met this by 10 ps: its latest clk_core sink was
``u_engine_feed.g_engine[3].in_data[19]`` at 5.090 ns. Release 1.4's job
asked for 50 ps under the limit (latest sink at most 5.050 ns) with the port
registers still inside their window. Run 15 meets it with the latest sink at
5.023 ns and the port registers at 4.920 to 4.993 ns (commit 58779d2).

1 Cause
=======

The tree of release 1.3 was read at the cts stage (placement estimate) and
after the eco stage (the flow's extraction, nominal RC), in a session of the
router on ``5_cts.odb`` and ``7_eco.odb`` of the build at 6339ec0. The
scripts of that session were not committed. The sinks below stand for the
groups that decide the window. Times are midway between the early and the
late arrival.

===========================================  ============  ===========  ==========
Sink                                         At placement  Routed       Added
===========================================  ============  ===========  ==========
``u_adc_capture.sample_data[16]`` (port)     4.621 ns      4.727 ns     +0.106 ns
``u_engine_feed.g_engine[3].in_data[19]``    4.733 ns      4.935 ns     +0.202 ns
``u_framer.u_ring1.capture[31]``             4.697 ns      4.922 ns     +0.225 ns
``u_engine0/clk_core``                       3.443 ns      3.531 ns     +0.088 ns
``u_engine3/clk_core``                       3.238 ns      3.084 ns     -0.154 ns
===========================================  ============  ===========  ==========

The tree was balanced on the platform's wire values, and routing added
twice as much delay to the late branches as to the port registers' branch.
At placement the top's registers lay within 0.127 ns of each other
(4.615 to 4.742 ns), and after routing within 0.216 ns (4.719 to 4.935 ns).
The late branches are the ones with long wires. The path to
``u_framer.u_ring1.capture[31]``, whose leaf buffer stands 28 um from the
tree's level-3 buffer at x = 1429 um, runs east to x = 1959 um and back to
x = 1116 um before it returns, over nets of 717, 761 and 447 um. The
engine feed's late registers sit behind their clock gate
``u_engine_feed.g_engine[3].u_data_gate``, which stands 360 um east of them,
and the gate's own tree spans 1308 um. The builder had balanced these
sinks at placement, 12 and 13 buffers after the root against the ADC
capture registers' 12, so it is the wires and not the levels that moved them
apart. The same tree estimated with the extraction rules already showed the
routed skew: 0.205 ns from the ADC register to the engine feed register,
against 0.208 ns routed and 0.112 ns on the platform's values.

The engines did not pull the balance late. Their Liberty views give a clock
tree path of 0.97 to 1.26 ns (min) and 1.19 to 1.48 ns (max), and the tree
reached engines 2 and 3 early: their registers lay at 4.249 to 4.474 ns,
0.45 ns ahead of engines 0 and 1. The routed wire to ``u_engine3/clk_core``
(1086 um) came out faster than its estimate.

The delay chain at the clock port drove the root buffer from 570 um away.
Its oldest cell, an ``sg13g2_dlygate4sd3_1``, gave 1.093 ns with 0.675 ns of
slew into ``clkbuf_0_clk_core``, as the check's clock path shows.

.. code-block:: text

     1    0.106    0.675    1.093    2.441 ^ clk_core_delay11062/X (sg13g2_dlygate4sd3_1)
     1    0.158    0.105    0.358    2.799 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
   ...
     1    0.019    0.134    0.223    4.742 ^ u_engine_feed.g_engine[3].u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
     4    0.282    0.132    0.229    4.971 ^ clkbuf_0__00637_/X (sg13g2_buf_16)

2 Fix
=====

The tree and its delay chains are now built on the wire values of the
extraction rules (the top's tree hook, commits a30f65a and d788e77). The
builder then balances on what extraction will find, and the routed tree
keeps the balance. The tree came out 1.864 ns long in place of 2.454 ns,
with the root buffer beside the port, 150 um from the chain. The repairs of
the cts stage stay on the platform's wire values, as the other stages before
routing do. After repair the chains are set again on the rules, and a chain
that repair made late is shortened before it is lengthened. The aims are
4.72 ns for clk_core and 4.87 ns for clk_cfg at placement (commit 58779d2).

3 Attempts
==========

Each attempt ran the cts, route and eco stages in a scratch folder from the
placement of the build (``4_place.odb``, unchanged by this run), followed by
the insertion check's script with the settings of ``make check-insertion``.
Runs 15d and 15e are ``make -j4 layout-rosebud_das`` with
``make check-insertion check-flat-timing``. The table gives the slow
corner's figures of the check, with the gap from the earliest port register
to the latest sink.

=====  ======================================  ================  ================  ========  ==============
Run    Change                                  clk_core sinks    Port registers    Gap       Verdict
=====  ======================================  ================  ================  ========  ==============
14     Release 1.3, platform's wire values     4.249 to 5.090    4.875 to 4.979    0.215     limit by 10 ps
15a    Extraction rules at the tree, aim 4.53  4.524 to 4.805    4.698 to 4.775    0.107     ports early
15b    As 15a, tree's skew bound 0.12 ns       4.415 to 4.782    4.628 to 4.718    0.154     not kept
15c    As 15a, aim 4.74, chains shortened      4.732 to 5.019    4.911 to 4.989    0.108     met
       after repair
15d    As 15c, aim 4.72 (commit 8fcbcad)       4.719 to 5.003    4.903 to 4.974    0.100     slew fails
15e    Rules for the tree and chains only      4.738 to 5.023    4.920 to 4.993    0.103     met, kept
       (commit 58779d2)
15f    As 15e, aim 4.70                        4.614 to 4.902    4.805 to 4.861    0.097     not kept
=====  ======================================  ================  ================  ========  ==============

All times are in ns.

Run 15a halved the gap between the earliest port register and the latest
sink. Its aim was set blind for the new estimate and came out 0.17 ns early.
Run 15b bounded the tree's skew more tightly, which lengthened the tree to
2.020 ns, widened the gap and left 0.061 ns of setup at the cts stage, so it
was dropped. Run 15d carried the rules through the stage's repairs as well.
Its routes led ``s_axil_awaddr[2]`` 3.1 mm round the band, 0.817 ns of slew
at the flow's extraction (under the eco stage's 0.86 ns threshold), and
sign-off's electrical check failed on it.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew8858/A 1.066 ns (at most 1), ANTENNA_23/A 1.063 ns (at most 1)

Run 15e confines the rules to the tree and the chains and passed. Run 15f
shows the spread of the aim: 0.02 ns lower at placement gave a mean 0.12 ns
lower after routing, since the chain took one more cell and repair moved the
mean by 0.04 ns. Over runs 15a to 15f the routed mean of the top's own
sinks came 0.15 to 0.21 ns after the mean at placement, so the aim is held
near the middle of the mean's window (4.84 to 4.98 ns).

4 Results
=========

The figures before and after the change are listed below. Sign-off is
``signoff run signoff/rosebud_das.toml --only timing`` on the layout of
58779d2, against release 1.3's run of record (14g). Flat timing is
``make check-flat-timing`` with both levels' routed netlists.

=================================  ====================  ====================
Figure                             Release 1.3 (14g)     Run 15e (58779d2)
=================================  ====================  ====================
clk_core latest sink               5.090 ns              5.023 ns
clk_core earliest sink             4.249 ns              4.738 ns
clk_core port registers            4.875 to 4.979 ns     4.920 to 4.993 ns
clk_cfg sinks                      4.957 to 4.989 ns     4.908 to 4.971 ns
clk_cfg port registers             4.958 to 4.976 ns     4.908 to 4.937 ns
Engines' registers                 4.249 to 4.925 ns     4.738 to 4.972 ns
clk_core tree at placement         2.454 ns              1.864 ns
Flat setup, func, slow             +0.169 ns             +0.350 ns
Flat hold, func, fast              +0.031 ns             +0.031 ns
Sign-off setup                     +0.338 ns             +0.407 ns
Sign-off hold                      +0.094 ns             +0.091 ns
Sign-off clock skew                0.281 ns              0.141 ns
Sign-off port skew                 0.165 ns              0.060 ns
Final global route overflow        1 track on 1 edge     20 tracks on 20 edges
=================================  ====================  ====================

The insertion check ends as follows.

.. code-block:: text

   PASS clk_core insertion 4.738 to 5.023 ns at slow, 0 of 20082 sinks over 5.1 ns, latest u_unwrap.g_bank[1].u_bank.capture[38]$_DFF_P_/CLK
   PASS clk_core port registers 4.920 to 4.993 ns at slow, 0 of 74 outside 4.8 to 5.1 ns
   PASS clk_cfg insertion 4.908 to 4.971 ns at slow, 0 of 149 sinks over 5.1 ns, latest u_control.u_config.cfg_gauge_length[2]$_DFF_P_/CLK
   PASS clk_cfg port registers 4.908 to 4.937 ns at slow, 0 of 86 outside 4.8 to 5.1 ns

The sign-off run passed all eight groups that it ran.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 53 s
   PASS  slack        60 of 60 items passed, 53 s
   PASS  clocks       24 of 24 items passed, 114 s
   figures: period_ns=8 setup_slack_ns=0.40695 hold_slack_ns=0.091002 timed_endpoints=22240 exceptions=8 excepted_endpoints=32 max_delays_ns=4
   SIGNOFF PARTIAL rosebud_das (not signed off): 8 passed; not run: lock, design, bench, ...

The latest sink is now an unwrap capture register, 9 buffers after the
root.

5 Open Items
============

The following was not run or is left open.

- The whole sign-off of the top was not run, only the timing group. The
  top's committed views, feed points and tester patterns were not rebuilt
  (``make views-commit``, ``feed-commit``, ``engine-feed-commit``,
  ``scan-patterns``), so sign-off's ``rebuilt`` check will see the new
  layout's views differ until they are.
- The final global route's overflow rose from 1 to 20 tracks (all with free
  tracks, detailed routing clean), which signoff/pending still gives as 1.
- What routing adds to the mean moved by 0.05 ns between the attempts, and
  the window for the mean is 0.14 ns wide (the port registers come up to
  0.04 ns before the mean and the latest sink 0.07 ns after it). The aims
  are set again after a change of floorplan or abstract.
- Sign-off read ``s_axil_awaddr[2]`` of run 15d 1.30 times the flow's slew,
  where the eco stage's threshold assumes 1.16. Which AXI4-Lite inputs the
  router leads round the band changes with any layout change, so the
  threshold is weaker than its comment says.
- The fast corner is recorded only (clk_core 1.983 to 2.114 ns). The
  spoiled case of the insertion check (``make check-layout-bad``) was not run
  again.
