==========================================
Run 13: Engine ECO and Release 1.2
==========================================

Release 1.1 of ``pc_engine`` carried out a replica write strobe (``rep_we``)
that arrived while ``rst_core_n`` was asserted, because ``rep_we_reg`` had no
reset and the RAM's write term ``~enable_reg & rep_we_reg`` is open whenever
the reset clears ``enable_reg``. The same term also let a strobe sampled with
``enable`` at 1 through when a reset followed it. The fix is an ECO on the
routed database of release 1.1. The frozen RTL, the release's scripts and
``make layout-pc_engine`` are unchanged, and both layouts of release 1.1
still rebuild byte for byte (final DEF, netlist, SPEF and GDS of both levels
compared by SHA-256, with ``make -j4`` from a clean clone as well).

1 The Change
============

The rule now stated in the interface specification, section 2, is that a
replica strobe is taken only at a rising edge at which ``rst_core_n`` is high
and ``enable`` is 0. A write taken at the edge before a reset still reaches
the RAM at the next edge. The patch eco/pc_engine.patch, which make applies
to a copy of ``rtl/`` under ``build/eco``, writes it as
``rep_we_reg <= rep_we & ~enable & rst_core_n``, with no asynchronous clear.

The first form, metal only, failed at the top and was not kept. In the
release's netlist ``rep_we_reg`` is an ``sg13g2_sdfrbpq_1`` whose RESET_B is
held high by the tie tree (net787), so the first patch gave the register the
asynchronous clear of ``rep_re_reg``, and the stage moved that one pin onto
the nearest reset branch with room (net999). It needed no cell and rerouted
two nets (frozen ``base_layers`` kept). The engine's whole run passed every
check but ``rebuilt`` against the views of release 1.1
(runs/13/engine_metal_only.txt). The top bench then failed ``reset_phases``,
because the clear also drops a write taken at the edge before a reset, which
the top has already answered OKAY:

.. code-block:: text

   core reset in cycle 7 of a replica write: write answered OKAY but the word reads 631102a5, not 1b0703a5

The top rule that a core access already taken completes (interface
specification, section 4.4) needs the write to stay in ``rep_we_reg`` through
the reset, so the strobe must be refused at its input instead. No gate of
the netlist can do that on metal alone. The stage ``eco/rep_we_gate.tcl``
(``make eco-layout``) therefore places an ``sg13g2_and2_1`` (``rep_we`` and
the reset branch net999) and an ``sg13g2_nor2b_1`` (``enable`` from net3956,
and the AND) on the sites of the two fillers beside the register
(FILLER_48_2402 and FILLER_48_2410, 7.2 um away, ten sites), connects the
NOR to the register's D pin, and routes the touched nets with incremental
global routing and detailed routing. It ends with 0 router violations and 0
antenna nets in 5 s. The changed nets are shown below (yellow the reset
branch, green the enable net, which the gate joins 687 um from its nearest
pin).

.. image:: img/13_engine_eco.png

The sign-off's ``frozen`` check against the release's final DEF gives the
figures below, which the ECO's goals bound.

===============================  ============  ============
Figure                           Metal only    Gated form
===============================  ============  ============
cells_added                      0             2
cells_removed                    0             0
cells_moved                      0             0
cells_resized                    0             0
nets_rerouted                    2             6
Kept: ports, clock_tree,         pass          pass
placement, pins, pin_order,
outline, TopVia1, TopMetal1
Kept: base_layers                pass          not kept (two fillers
                                               replaced by the gates)
===============================  ============  ============

The six rerouted nets are the strobe's data net (net6634), the reset branch
(net999), the enable net (net3956), the two new nets and one neighbour
(_20540_) that the detailed router moved off the gates' pins. The engine's
LEF is unchanged (its abstract is byte for byte that of release 1.1), and its
Liberty changed in the constraint arcs of ``enable``, ``rep_we`` and
``rst_core_n`` (18 entries at the slow corner, for example a constraint
arc of ``rep_we`` from 0.547 to 0.284 ns), so the hand-off views of
release 1.2 replace those under ``views/``, and release 1.1's engine views
move to ``views/release_1.1``. The rebuilt check of a scratch copy of the
ECO's configuration, pointed at release 1.1's views, gives the differences
(runs/13/views_against_1.1.txt). The LEF and SDC differ there in their
header line alone. The top's Liberty, checked the same way against release
1.1's, agrees within the check's 1% or 0.5 ps
(runs/13/top_views_against_1.1.txt).

Equivalence shows the change is the one the patch asks for. The ECO's
netlist is proved equal to the patched RTL's synthesis (equiv, 4,232
registers) and to the patched RTL (rtl). Release 1.1's netlist against the
same synthesis fails on exactly one register:

.. code-block:: text

   fail registers: 1 of 4232 registers' next states differ from the synthesised netlist: rep_we_reg

2 Tests
=======

The engine bench gains five reset runs in the patched copy
(eco/pc_engine_tb.patch), and the top bench's ``short_disable`` now finds its
window from the ports (eco/rosebud_das_tb.patch). The engine runs and their
results on the three forms of the RTL are listed below.

=======================  ========================================  ==============  ==========
Run                      Release 1.1, first failing line           Metal-only      Gated form
                                                                   form
=======================  ========================================  ==============  ==========
``reset_write``          FAIL, 34 errors: ``replica read of word   FAIL, 4         PASS
                         11: out_data 251d9d86, expected           errors
                         dae26279``
``reset_write_enabled``  FAIL, 38 errors: ``replica read of word   PASS            PASS
                         5: out_data 59dc3464, expected
                         a623cb9b``
``reset_read``           PASS                                      PASS            PASS
``reset_release``        FAIL, 16 errors: ``replica read of word   PASS            PASS
                         215: out_data 04919e15, expected
                         fb6e61ea``
``reset_traffic``        FAIL, 1,199 errors: ``replica read of     FAIL, 1 error   PASS
                         word 300: out_data 2a8714e9, expected
                         fc1e6484``
``workload``             PASS                                      PASS            PASS
=======================  ========================================  ==============  ==========

``reset_write`` and ``reset_write_enabled`` write at the edge before each
reset and at every edge inside it, with ``enable`` 0 and 1, over four reset
shapes (16 and 1 periods, each falling at a falling edge or a quarter period
after a rising edge), and read the whole RAM back after the reset.
``reset_read`` reads from six edges before each reset to its last edge and
cannot fail on release 1.1, whose read strobe and read pipeline were already
cleared by the reset. ``reset_release`` ends each reset with a write at its
last edge, which must be ignored, and a write or a read at the first edge
after it, which must be taken. ``reset_traffic`` asserts a 16-cycle reset,
the interface's minimum, while a block is transferred and another gives its
results, and again among replica writes and reads, then reads the replica
back and compares the case blocks with the model bit for bit. The fault
tests/faults/replica_reset.patch undoes the ECO in the patched copy, and the
sign-off's ``faults`` check sees the bench fail on it.

``workload`` is engine 0's share of the top bench's workload run, port for
port: 512 replica writes, 3 reads, 18 blocks 1,536 cycles apart, ``enable``
high 78% of the run. A scratch simulation of the top with a monitor on
``u_engine0`` gave the same edges for every strobe and block, and the same
``out_valid`` and ``out_data`` on all 34,520 edges. The ECO's sign-off takes
the engine's power from this run.

``short_disable`` now times its window from the cycle at which the first bin
built from engine 1's results leaves on ``m_axis_tdata``, taken from two
reference passes, and ends in BENCH FAIL when ENABLE is low outside the
stretch in which engine 1's pass is in the fourth FFT stage.
``make check-short-disable-bad`` answers local register writes one
``clk_cfg`` cycle late, which moves the disable out of the window, and passes
only on that failure:

.. code-block:: text

   ERROR cycle 63461: short_disable missed its window: ENABLE low at the engines in cycles 1763 to 1770 after sample 0, not within cycles 1760 to 1766 between engine 1's pass entering FFT stage 4 and leaving it
   BENCH FAIL 1 errors in test short_disable

The mutant of run 10 is still caught, and with the framer's start delayed by
3 or 8 cycles the new test still catches it where the old one passed.

3 Runs
======

The runs of the gated form are listed below.

======  =========  ================================================  ==============  =======  ======================================
Run     Commit     Command                                           Verdict         Time     Note
======  =========  ================================================  ==============  =======  ======================================
13a     8666266    ``signoff run signoff/pc_engine_eco.toml``        FAIL            15 min   Metal-only form: 31 checks pass,
                                                                                              rebuilt fails on release 1.1's
                                                                                              Liberty (in_data[9], 1.3%)
13b     41fabd4    ``signoff run signoff/pc_engine_eco.toml          PASS            17 min   32 checks; records the engine's
                   --record``                                                                 figures
13c     97b5c8f    ``signoff run signoff/pc_engine_eco.toml          PASS, release   14 min   33 checks
                   --release``
13d     41fabd4    ``make ci`` from a clean clone, empty HOME        21 passed,      14 min
                                                                     0 failed
13e     97b5c8f    ``signoff run signoff/rosebud_das.toml            PASS            25 min   32 checks; levels reads 13b; records
                   --record``                                                                 the top's power with the engines
13f     f16a79d    ``signoff run signoff/rosebud_das.toml            PASS, release   14 min   33 checks
                   --release``
13g     f16a79d    ``make -j4 signoff SIGNOFF_FLAGS=--release``      PASS, release   29 min   Own checks pass; 32 and 32 checks,
                   from a clean clone, empty HOME                                             lock N/A in the clone; views and
                                                                                              final layouts byte for byte as here
======  =========  ================================================  ==============  =======  ======================================

The excerpts are runs/13/engine_metal_only.txt, runs/13/engine_whole.txt,
runs/13/engine_release.txt, runs/13/top_whole.txt, runs/13/top_release.txt,
runs/13/clone_engine.txt and runs/13/clone_top.txt.
Commits 41fabd4 to f16a79d share the layouts, views and sign-off inputs of
both levels. The top's ``levels`` check reads the engine's whole run and finds it
passed on the ECO's GDS and the patched RTL:

.. code-block:: text

   pass pc_engine build/signoff/pc_engine_eco/report.json says PASS
   note: black boxes, not checked inside: pc_engine (passed in build/signoff/pc_engine_eco/report.json)

4 Before and After
==================

The engine's figures before and after the ECO are listed below. Release
1.1's come from run 11d.

====================================  ==========================  ==========================
Figure                                Release 1.1 (11d)           Release 1.2 (13b, 13c)
====================================  ==========================  ==========================
Setup, func, slow max RC              +0.696 ns                   +0.696 ns
Hold, func, fast min RC               +0.056 ns                   +0.056 ns
Setup through the new gates           -                           +1.73 ns from rst_core_n
                                                                  (the stage's own timing,
                                                                  slow corner)
Cells in the layout                   no change of the placed     +2 (and2, nor2b), 2 fillers
                                      cells                       fewer
Power on the run of record            31.34 mW (random run)       41.71 mW (workload run)
IR drop, fed over the whole           0.07%                       0.079%
TopMetal1 pins
IR drop, fed at the top's TopVia2     -                           0.080% (0.96 mV), 312 VDD
joins                                                             and 327 VSS points
Coverage, lines / branches            98.7% / 97.7%               98.7% / 97.7%
Mutants, all / control                28 of 30 / 14 of 20         28 of 30 / 14 of 20
====================================  ==========================  ==========================

The top's figures with the ECO'd engine are listed below. Its layout is
release 1.1's, so only the engine's views and power move them.

====================================  ==========================  ==========================
Figure                                Release 1.1 (11f)           Release 1.2 (13e, 13f)
====================================  ==========================  ==========================
Setup, func, slow max RC              +0.542 ns                   +0.542 ns
Hold, func, fast min RC               +0.099 ns                   +0.099 ns
Flat timing, func, setup / hold       +0.497 / +0.042 ns          +0.497 / +0.042 ns
(own check)
Worst slew                            0.964 ns                    0.964 ns
Power on the workload, engines        162.8 mW (31.34 mW an       204.3 mW (41.71 mW an
included                              engine)                     engine)
IR drop, top                          0.37%                       0.378% (4.53 mV)
IR drop, top and engine added         -                           0.458%, within 3%
DRC, LVS on the merged GDS            clean                       clean
====================================  ==========================  ==========================

The random run kept the engine's inputs busy but with longer gaps between
blocks than the top gives each engine, so the workload run, with a block
every 1,536 cycles, is the heavier of the two. The feed points come from
``make engine-feed``, which reads the top's routed DEF: the two engine rows
stand 842.7 um apart, not a multiple of the straps' 50 um pitch, so the
instances' joins differ, and each net takes the instance with the fewest
points (VDD u_engine2, VSS u_engine0).

5 Not Checked
=============

The bench does not drop the reset within the setup window of an edge, where
the rule allows a strobe to be taken or ignored, and the gated register then
samples an input that changes asynchronously. The strobe at that edge is
resolved a full cycle before the RAM samples its write enable, which is
reasoning, not a test. The sky130 reference netlist is synthesized from the
frozen RTL, without the patch, so ``make check-kits`` compares it with the
ECO'd IHP netlists. The two differ only for a strobe that meets a reset,
which the comparison's workload does not produce. Gate simulation of the
patched netlist runs in the sign-off's ``gatesim`` check alone.
