================================================
Run 20: The Engine's Liberty against Its Layout
================================================

The top's sign-off times the four engines through the engine's timing
model, ``build/pc_engine/pc_engine_{slow,fast}.lib``, which flow/views.tcl
writes with ``write_timing_model``, one corner a session, from the
engine's constraints without ``set_driving_cell``. The model of each
corner is characterized on the flow's own nominal SPEF, whose capacitance
is about 5% above the sign-off's extraction, and which the sign-off scales
by 1.12 at the slow corner and 0.88 at the fast one. The sign-off does
not judge a block's Liberty against its layout, so ``make
check-engine-liberty`` does, and ``make report-engine-boundary`` sets the
top's slack through the engine pins beside the flat slack of the same
paths.

Every figure below comes from the layouts of commit 3cff10d (release
1.5.1), from the sign-off run folders ``build/base29/pc_engine``,
``build/base29/rosebud_das`` and ``build/base29/rosebud_das_133``
(``signoff run CONFIG --only timing``), with the views of the same build.
They were first made with the scripts of commit eee1aca, and
``check-engine-liberty`` and ``check-engine-liberty-bad`` were run again
on 7896b9e and ``report-engine-boundary`` on 8e5961f, with the same
tables. ``check-engine-liberty`` takes 4.5 minutes for both corners,
``check-engine-liberty-bad`` 5 minutes and ``report-engine-boundary`` 5
minutes, each with four threads.

1 What a Model Arc Holds
========================

The arcs were reproduced in OpenROAD's timer on the engine's own netlist
and SPEF, the inputs of the views, and agree with the tables as listed
below.

=======================  ================================================  ==========================================
Arc                      Value                                             Table index
=======================  ================================================  ==========================================
``setup_rising``         Late data arrival from the port plus the          Transition at ``clk_core`` (rows), at the
                         register's setup or recovery time, less the       data port (columns)
                         early clock latency to that register, the
                         worst over the port's paths
``hold_rising``          Late clock latency plus the hold or removal       As for setup
                         time, less the early data arrival, the worst
                         over the port's paths
``rising_edge``          Arrival at the port from the edge at              Transition at ``clk_core`` (rows), load on
                         ``clk_core``, through the clock tree, without     the port (columns)
                         derates; two groups, the early one with an
                         ``sdf_cond``
``min/max_clock_tree``   Clock latency, not used by the check              Transition at ``clk_core``
=======================  ================================================  ==========================================

Each arc counts from the edge at the ``clk_core`` port with no
uncertainty, and includes the engine's clock latency. The checks carry the
engine's 5% derates. The clock to output carries none: ``bist_busy`` reads
1.9413 and 1.9430 ns in its two groups at zero transition and load,
where the engine times 1.8447 ns early and 2.0390 ns late. The top applies
its own cell derates to these arcs, as the path from ``u_engine2/out_data[0]``
in the top's session shows: 2.3609 ns at a clock transition of 0.112 ns,
which is 1.05 times the table at 0.207 pF, a little under the net's 0.218
pF as an effective load is. The constraints without a driving cell give
every port a transition of 0 ns, which is the table's first point.

The check therefore times the routed engine with the engine's constraints
as the views read them (no mode set, no ``set_driving_cell``, clocks
propagated), every data port at input and output delay 0 on ``clk_core``
and the uncertainty at 0. A setup constraint is then the period less the
port's setup slack, a hold constraint the negated hold slack, and a clock
to output the period less the output's setup slack (late) or its hold
slack (early). The session sets the clock transition, every input's
transition and every output's load to a table point, 49 steps at a
corner, and reads all ports at each. The Liberty's clock to output is
multiplied by 0.95 (early) and 1.05 (late) before the comparison. A load
set after the parasitics is timed on the old load until the SPEF is read
again, so each new set of loads reads the SPEF once more. Without that,
the first trial read the late clock to output up to 20 ps short.

Every setup and hold point of the tables is compared. Clock to output is
compared at every clock transition and at the loads up to the engine's
design load of 0.35 pF (constraints/pc_engine.sdc), with 0.35 pF itself,
where the top reads the table between its points 0.0936 and 0.72 pF.

2 Tolerance
===========

The check was run on the views' own inputs, the flow's ``final.v`` and
``final.spef`` at both corners (``make check-engine-liberty
ENGINE_LIBERTY_RUN=`` a folder linking them, and the first half of ``make
check-engine-liberty-bad``). The greatest differences are listed below,
positive where the Liberty is optimistic.

==============================================  ==============  ==============
Points                                          Slow            Fast
==============================================  ==============  ==============
Setup and hold, every table point               +0.8 / -1.4 ps  +0.6 / -0.8 ps
Clock to output, table points up to 0.0936 pF   +1.6 / -3.0 ps  +0.7 / -1.6 ps
Clock to output, late, at 0.35 pF               +13.5 ps        +13.3 ps
Clock to output, early, at 0.35 pF              -14.3 ps        -12.9 ps
==============================================  ==============  ==============

Above 0.0936 pF the model's clock to output grows more slowly with load
than the engine's own timing of the same load: by 24 ps at 0.72 pF and 40
to 48 ps at 1.2 pF (slow corner, every output group), so the
top's linear reading between the points comes early. The tolerance is 3
ps on setup and hold and 15 ps on clock to output, which covers the
reproduction and that reading, and nothing of the parasitics. Loads above
0.35 pF are not compared. On its own inputs the check passes at both
corners.

3 Results
=========

``make check-engine-liberty ENGINE_LIBERTY_RUN=build/base29/pc_engine``
fails at both corners. The worst difference of each pin group is listed
below in ps, positive where the Liberty is optimistic (a smaller setup or
hold constraint, an earlier late or a later early clock to output than
the layout's), from build/checks_liberty/groups.tsv.

==============  ======================  ========  ========  ========  ========  =======
Pin group       Arc                     Slow,     Slow,     Fast,     Fast,     Verdict
                                        most      least     most      least
==============  ======================  ========  ========  ========  ========  =======
``bist_busy``   clock to output, late   +66.4     +59.0     -34.7     -38.5     FAIL
``bist_busy``   clock to output, early  -55.4     -61.6     +33.7     +30.1     FAIL
``bist_fail``   clock to output, late   +124.6    +48.5     -32.3     -56.4     FAIL
``bist_fail``   clock to output, early  -45.8     -114.3    +49.5     +27.9     FAIL
``bist_start``  hold                    +8.9      +2.6      -10.6     -12.3     FAIL
``bist_start``  setup                   +3.0      -3.7      +9.4      +7.6      FAIL
``enable``      hold                    +6.5      +4.5      -7.9      -11.0     FAIL
``enable``      setup                   -9.1      -11.4     +12.0     +7.8      FAIL
``in_data``     hold                    +10.9     -74.6     +8.2      -16.7     FAIL
``in_data``     setup                   +85.9     -5.7      +14.3     -11.8     FAIL
``in_first``    hold                    +31.1     +30.2     -18.6     -19.2     FAIL
``in_first``    setup                   -27.3     -28.2     +17.3     +16.8     FAIL
``in_valid``    hold                    +30.9     +29.8     -18.2     -18.8     FAIL
``in_valid``    setup                   -26.9     -27.9     +16.9     +16.3     FAIL
``out_data``    clock to output, late   +72.6     +33.0     -10.5     -31.1     FAIL
``out_data``    clock to output, early  -31.7     -67.1     +26.8     +8.7      FAIL
``out_valid``   clock to output, late   +71.7     +62.8     -27.0     -30.9     FAIL
``out_valid``   clock to output, early  -58.8     -66.5     +26.7     +23.6     FAIL
``rep_addr``    hold                    +12.1     -69.0     +9.3      -16.2     FAIL
``rep_addr``    setup                   +79.9     -8.2      +13.3     -12.9     FAIL
``rep_re``      hold                    +10.7     +6.8      -11.0     -13.1     FAIL
``rep_re``      setup                   -2.4      -6.5      +10.5     +8.2      FAIL
``rep_we``      hold                    +4.8      +0.8      -8.3      -12.0     FAIL
``rep_we``      setup                   +4.3      -0.4      +9.0      +4.4      FAIL
``rst_core_n``  hold                    +8.6      -2.4      -1.0      -11.3     FAIL
``rst_core_n``  setup                   +39.4     +32.0     -13.6     -20.2     FAIL
``scan_en``     hold                    +18.0     +16.8     -14.4     -15.5     FAIL
``scan_en``     setup                   +2.9      +1.2      -8.1      -12.0     PASS
``scan_in``     hold                    +19.3     -42.0     +19.1     -12.4     FAIL
``scan_in``     setup                   +49.0     -17.3     +10.8     -24.1     FAIL
``scan_out``    clock to output, late   +97.1     +45.7     -16.1     -48.3     FAIL
``scan_out``    clock to output, early  -43.4     -89.3     +42.3     +13.3     FAIL
==============  ======================  ========  ========  ========  ========  =======

At the slow corner the sign-off's parasitics make the engine's data paths
slower than the model's, so the setup constraints of ``in_data`` and
``rep_addr`` and the late clock to output of every output group are
optimistic, by up to 86 ps and 125 ps. Where a port's path is short
(``in_valid``, ``in_first``), the later clock dominates: setup is
pessimistic by 27 ps and hold optimistic by 31 ps. At the fast corner,
where the sign-off scales the capacitance by 0.88, the early clock to
output is optimistic by up to 50 ps (``bist_fail``), which is the side
that the top's hold reads. Today's Liberty fails because it was
characterized on the flow's nominal SPEF at every corner. The check reads the Liberty folder and run folder by name
(``ENGINE_LIBERTY_VIEWS``, ``ENGINE_LIBERTY_RUN``), so it runs unchanged on
views written from the sign-off's corner parasitics.

The end of the check's log:

.. code-block:: text

   INFO slow: 13948 table points of 308 tables, tolerance 3 ps on checks and 15 ps on clock to output, clock to output derated 0.95 / 1.05, loads up to 0.35 pF
   FAIL slow  bist_fail   max   optimism at most    124.6 ps (bist_fail[3]), at least     48.5 ps, 144 points
   FAIL slow  in_data     setup optimism at most     85.9 ps (in_data[11]), at least     -5.7 ps, 3136 points
   FAIL engine Liberty slow: 6907 table points beyond the tolerance or untimed, table build/checks_liberty/slow_points.tsv
   INFO fast: 14884 table points of 308 tables, tolerance 3 ps on checks and 15 ps on clock to output, clock to output derated 0.95 / 1.05, loads up to 0.35 pF
   FAIL fast  bist_fail   min   optimism at most     49.5 ps (bist_fail[3]), at least     27.9 ps, 168 points
   FAIL engine Liberty fast: 6580 table points beyond the tolerance or untimed, table build/checks_liberty/fast_points.tsv
   INFO engine Liberty: pin groups of slow, fast in build/checks_liberty/groups.tsv

``make check-engine-liberty-bad`` takes a copy of the slow Liberty with
``in_valid``'s setup constraint 0.1 ns smaller and ``out_valid``'s clock
to output 0.1 ns earlier. On the views' own inputs, where the true
Liberty passes, the copy is refused with both pins named:

.. code-block:: text

   PASS engine Liberty slow: 0 table points beyond the tolerance or untimed, table build/checks_liberty/bad/true/slow_points.tsv
   FAIL slow  in_valid    setup optimism at most    100.3 ps (in_valid), at least     99.6 ps, 98 points
   FAIL slow  out_valid   max   optimism at most    106.7 ps (out_valid), at least    105.0 ps, 36 points
   FAIL engine Liberty slow: 134 table points beyond the tolerance or untimed, table build/checks_liberty/bad/spoiled/slow_points.tsv
   check-engine-liberty-bad: in_valid refused, as it must be
   check-engine-liberty-bad: out_valid refused, as it must be

A missing Liberty or netlist, a Liberty cut short or with a group that the
reader does not know, and a SPEF without 31,832 of its loaded nets each
ended in a FAIL line (runs by hand, not a target).

4 Slack through the Engine Pins
===============================

``make report-engine-boundary ENGINE_LIBERTY_RUN=build/base29/pc_engine
BOUNDARY_TOP_RUN_125=build/base29/rosebud_das
BOUNDARY_TOP_RUN_133=build/base29/rosebud_das_133`` times the top as its
sign-off does (the top's netlist and SPEF, the engines as their Liberty)
and flat (both levels' netlists and SPEFs, each engine by ``read_spef
-path``), with the top's constraints in mode func, setup at the slow
corner and hold at the fast one. The worst slack through each pin group of
the four engines is listed below in ns (runs/20/engine_boundary.txt).

.. code-block:: text

   group       into  |  8.0 ns setup top    flat  hold top    flat |  7.5 ns setup top    flat  hold top    flat
   -------------------------------------------------------------------------------------------------------------
   bist_start  in    |            3.7123  3.7723    0.6949  0.6961 |            3.2123  3.2723    0.6949  0.6961
   enable      in    |            3.7000  3.6572    0.6583  0.6407 |            3.2000  3.1572    0.6583  0.6407
   in_data     in    |            2.9761  2.9497    0.3656  0.3037 |            2.4761  2.4497    0.3656  0.3037
   in_first    in    |            5.1726  5.3319    0.4045  0.3346 |            4.6726  4.8319    0.4045  0.3346
   in_valid    in    |            5.7408  5.8252    0.3615  0.3370 |            5.2408  5.3252    0.3615  0.3370
   rep_addr    in    |            4.4971  4.4793    0.3493  0.3078 |            3.9971  3.9793    0.3493  0.3078
   rep_re      in    |            4.9252  5.0176    0.3742  0.3988 |            4.4252  4.5176    0.3742  0.3988
   rep_we      in    |            4.9580  5.0037    0.4075  0.3714 |            4.4580  4.5037    0.4075  0.3714
   rst_core_n  in    |            0.6625  0.8890    1.4379  1.4330 |            0.1625  0.3890    1.4379  1.4330
   scan_en     in    |           untimed untimed   untimed untimed |           untimed untimed   untimed untimed
   scan_in     in    |            1.6779  1.8891    0.3856  0.2812 |            1.1779  1.3891    0.3856  0.2812
   scan_mode   in    |           untimed untimed   untimed untimed |           untimed untimed   untimed untimed
   bist_busy   out   |            4.1297  4.4802    0.4679  0.3050 |            3.6297  3.9802    0.4679  0.3050
   bist_fail   out   |            3.3955  3.8315    0.7351  0.5364 |            2.8955  3.3315    0.7351  0.5364
   out_data    out   |            4.4619  4.9414    0.2506  0.1534 |            3.9619  4.4414    0.2506  0.1534
   out_valid   out   |            3.1545  3.9475    0.3589  0.2068 |            2.6545  3.4475    0.3589  0.2068
   scan_out    out   |            3.0634  3.2936    0.4868  0.4154 |            2.5634  2.7936    0.4868  0.4154

The top's own timing is pessimistic for setup out of the engines by 0.23
to 0.79 ns, and for setup into ``scan_in`` and ``rst_core_n`` by 0.21 and
0.23 ns. It is optimistic for setup into ``rep_addr``, ``in_data`` and
``enable`` by 18 to 43 ps, where the flat slack is still 2.4 ns or more
at 7.5 ns. Its hold through the engines is optimistic by 97 ps at
``out_data``, by 152 to 199 ps at ``out_valid``, ``bist_busy`` and
``bist_fail``, by 62 to 104 ps into ``in_data``, ``in_first`` and
``scan_in``, and by less elsewhere (``rep_re``'s is 25 ps pessimistic).
The least flat hold through an engine pin is 0.153 ns (``out_data``),
above the 30 ps goal. Setup at 7.5 ns is that at 8.0 ns less 0.5 ns in
every group, and hold is the same at both grades. ``scan_en`` and
``scan_mode`` are held constant in mode func and have no timed path.

Part of the hold difference is the fast corner's early clock to output,
which the check finds 27 ps late in the model at ``out_data``. The rest
was not traced. At ``u_engine1`` the flat path reaches the top's capture
register 0.726 ns after the clock reaches the engine's pin, where the
engine alone gives about 0.77 ns at the same transition and load, and the
top's leaf buffer that feeds the engine's clock pin drives 0.020 pF flat
against 0.106 pF with the Liberty's pin. How the two SPEFs meet at the
engine's pins in the flat session would explain some of it.

5 Not Checked
=============

- The clock latency arcs (``min_clock_tree_path``, ``max_clock_tree_path``),
  ``min_pulse_width``, ``minimum_period``, the output transition tables and
  the pins' capacitances.
- The typical corner's Liberty, which the top's sign-off reads only for
  power.
- Clock to output at loads above 0.35 pF, and between the table's
  transition points.
- The shift and capture modes: the views are written in the flow's mode
  (``scan_mode`` 0, ``scan_en`` free), which the check reads too.
- The views written from the sign-off's corner parasitics, which do not
  exist yet.
