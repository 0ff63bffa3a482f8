=================================================
Run 20: Flat Timing on the Sign-off's Parasitics
=================================================

The flat checks (``make check-flat-timing``, ``make check-insertion`` with
the port-register window) time the four engines inside the top as one
design. They now read each level's netlist (``layout/final.v``) and
parasitics (``parasitics/slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``) from the sign-off's run folder of that level and
grade, where they read the flow's ``final.spef`` scaled by 1.12 and 0.88
before. The engines' SPEF is read into ``u_engine0`` to ``u_engine3`` with
``read_spef -path``. This record gives the new baseline on commit 3cff10d's
layouts and sets it beside the figures of the flow's parasitics.

1 Runs
======

The runs are listed below. Runs 20i and 20j read the ``--only timing`` run
folders of this release in build/base29 (``pc_engine``, ``pc_engine_133``,
``rosebud_das``, ``rosebud_das_133``, each PARTIAL with 8 checks passed).

=====  =======  ==================================================  ==========================  =======
Run    Commit   What                                                Result                      Time
=====  =======  ==================================================  ==========================  =======
20h    6dbb850  ``make check-flat-timing check-insertion``, the     24 timing and 8 insertion   84 s
                flow's SPEF scaled, ``LAYOUT_CHECK_OUT=build/``     verdicts pass
                ``flow_spef``
20i    09d4699  ``make -k check-flat-timing check-insertion         24 timing and 16 insertion  144 s
                check-layout-bad FLAT_RUNS=build/base29``           verdicts pass, 7 spoiled
                                                                    cases fail as they must
20j    a711923  Engine ECO trial: ``signoff run                     Every verdict equal to 20i  55 + 50
                signoff/pc_engine_eco.toml`` and its ``_133`` twin                              + 110 s
                ``--only parasitics``, then both checks on those
                folders inside the top's folders of 20i
20k    490778b  Top ECO trial: the same with                        Every verdict equal to 20i  64 + 68
                ``rosebud_das_eco`` and ``rosebud_das_133_eco``                                 + 121 s
                around the engine's folders of 20i
=====  =======  ==================================================  ==========================  =======

Runs 20j and 20k passed the variables that ``make eco-checks-pc_engine``
and ``eco-checks-rosebud_das`` pass (``LAYOUT_CHECK_ENGINE`` or
``LAYOUT_CHECK_TOP`` at the trial's folder under build/eco, and the
trial's run folders for both grades). The trials change metal alone
(a replica gate taken over by a spare, and ``REVISION`` bits 0 and 1), and
no flat figure moved. The checks with the release's engine folders against
the engine trial's DEF stopped at once with ``is not the layout of record``
and ``records no input hash``.

2 Inputs
========

Each folder's ``report.json`` records the layout of record by its SHA-256,
``6d36c457b5787bbd`` for ``build/pc_engine/final.def`` and
``4a7181c3804bc93e`` for ``build/rosebud_das/final.def``. The engine's
``layout/final.def`` is that file byte for byte. The top's is not, because
the sign-off writes the DEF again, and 7 blockage lines of the top stand in
another order. The checks therefore compare the two DEFs as their lines
sorted. Both grades' folders hold the same netlists and parasitics, apart
from the date line of the engine's SPEF.

Every net with a load was annotated in every session of 20i. The 6,222
drivers that ``report_parasitic_annotation`` lists without parasitics have
nothing else on their net. They are listed below.

========================================  ======
Driver                                    Count
========================================  ======
Spare cells' outputs in the engines       4,896
Spare cells' outputs at the top           850
Spare tie cells of ``REVISION``           16
Unused SRAM data outputs, engines         352
Unused SRAM data outputs, top             96
Clock gates of FFT stages 5 and 7         8
Unused address ports (bits 0 and 1)       4
========================================  ======

The clock gates are ``u_fft.u_stage5.u_gate.u_cell`` and
``u_fft.u_stage7.u_gate.u_cell`` of each engine, whose ``GCLK`` reaches no
register.

3 Setup and Hold
================

The worst slack of every mode and corner at both grades is listed below,
from the flow's parasitics (20h) and from the sign-off's (20i). Setup is
held to zero and hold to 30 ps.

=========  =======  ======  ==============  ==============  ==============  ==============
Grade      Mode     Corner  Setup, 20h      Setup, 20i      Hold, 20h       Hold, 20i
=========  =======  ======  ==============  ==============  ==============  ==============
125 MHz    func     slow    +0.526 ns       +0.584 ns       +0.176 ns       +0.192 ns
125 MHz    shift    slow    +3.290 ns       +3.283 ns       +0.176 ns       +0.192 ns
125 MHz    capture  slow    +3.290 ns       +3.283 ns       +0.176 ns       +0.192 ns
125 MHz    func     fast    +2.698 ns       +2.702 ns       +0.083 ns       +0.088 ns
125 MHz    shift    fast    +3.688 ns       +3.683 ns       +0.084 ns       +0.088 ns
125 MHz    capture  fast    +3.688 ns       +3.683 ns       +0.083 ns       +0.088 ns
133 MHz    func     slow    +0.026 ns       +0.084 ns       +0.176 ns       +0.192 ns
133 MHz    shift    slow    +3.040 ns       +3.033 ns       +0.176 ns       +0.192 ns
133 MHz    capture  slow    +3.040 ns       +3.033 ns       +0.176 ns       +0.192 ns
133 MHz    func     fast    +2.198 ns       +2.202 ns       +0.083 ns       +0.088 ns
133 MHz    shift    fast    +3.438 ns       +3.433 ns       +0.084 ns       +0.088 ns
133 MHz    capture  fast    +3.438 ns       +3.433 ns       +0.083 ns       +0.088 ns
=========  =======  ======  ==============  ==============  ==============  ==============

The func figures of 20h are those of the release (+0.526 / +0.083 ns and
+0.026 / +0.083 ns). Shift and capture are limited at the slow corner by
``rst_core_n`` into ``u_reset_core.sync_stage1``, whose data arrives 4 ps
later and whose required time comes 3 ps earlier on the sign-off's
parasitics.

4 Path Classes
==============

The setup endpoints of the func mode at 7.5 ns and the slow corner are
listed below by class, as scripts/path_classes.py gives them from the
flat tables (``flat_func_slow_133.tsv``). The tables hold the endpoints
under 0.3 ns, so each cell gives their count and the least slack. Resets,
the BIST bus and the ports had no endpoint under 0.3 ns in either run.

=====================  ==================  ==================  =========
Class                  20h, flow SPEF      20i, sign-off SPEF  Change
=====================  ==================  ==================  =========
SRAM reads             205, +0.145 ns      217, +0.154 ns      +0.009 ns
Macro input setup      20, +0.068 ns       16, +0.188 ns       +0.120 ns
Engine pins            17, +0.071 ns       9, +0.128 ns        +0.057 ns
FFT arithmetic         264, +0.170 ns      12, +0.260 ns       +0.090 ns
CORDIC arithmetic      4, +0.243 ns        none                -
Other logic            55, +0.026 ns       3, +0.084 ns        +0.058 ns
=====================  ==================  ==================  =========

The worst path of each class is the same in both runs. They are ring 1's
read into its capture registers, the stage 9 delay memory's data input from
the twiddle multiplier in ``u_engine3``, the core reset synchronizer to
that memory's ``A_BIST_MEN``, the stage 5 twiddle multiplier, and the
core reset synchronizer to the gauge compare's synchronous reset.

Hold at the fast corner (``flat_func_fast.tsv``, endpoints under 0.33 ns)
is listed below by class in the same way. Resets and SRAM reads had none.

=====================  ==================  ==================
Class                  20h, flow SPEF      20i, sign-off SPEF
=====================  ==================  ==================
BIST bus               487, +0.094 ns      503, +0.093 ns
Macro input setup      1,010, +0.084 ns    1,012, +0.088 ns
Engine pins            31, +0.220 ns       30, +0.226 ns
Ports                  61, +0.124 ns       90, +0.134 ns
FFT arithmetic         24,828, +0.129 ns   24,872, +0.129 ns
CORDIC arithmetic      649, +0.137 ns      652, +0.135 ns
Other logic            8,198, +0.115 ns    8,224, +0.112 ns
=====================  ==================  ==================

5 Insertion Delay
=================

The clock insertion delays of func mode are listed below. The 20i figures
are the same at both grades. The limit of 5.05 ns and the port registers'
window of 4.8 to 5.05 ns hold at the slow corner.

==========================  ==================  ==================
Figure                      20h, flow SPEF      20i, sign-off SPEF
==========================  ==================  ==================
clk_core sinks, slow        4.471 to 4.953 ns   4.436 to 4.894 ns
clk_core port registers     4.910 to 4.932 ns   4.827 to 4.869 ns
clk_cfg sinks, slow         4.835 to 4.877 ns   4.812 to 4.852 ns
clk_cfg port registers      4.839 to 4.860 ns   4.815 to 4.836 ns
clk_core sinks, fast        1.945 to 2.147 ns   1.930 to 2.121 ns
clk_core port registers     2.123 to 2.133 ns   2.092 to 2.109 ns
clk_cfg sinks, fast         2.054 to 2.082 ns   2.047 to 2.073 ns
clk_cfg port registers      2.056 to 2.071 ns   2.048 to 2.062 ns
==========================  ==================  ==================

The latest clk_core sink moves from ``u_unwrap.g_bank[2].u_bank.capture[52]``
to ``u_unwrap.pair_word[17]``. The port registers of clk_cfg now sit 15 ps
above the window's lower edge, and those of clk_core 27 ps above it.

6 Cause
=======

The sign-off's extraction gives less capacitance than the flow's on the
same layout. Summed over the nets of the nominal SPEFs, the engine has
183.4 pF against the flow's 192.4 pF (4.7% less) and the top 435.9 pF
against 446.8 pF (2.4% less). Resistance is nominal in both. Every clock
path and every data path is therefore a little faster, and the gain of a
path grows with its count of stages and wires.

On the 7.5 ns func path of the gauge compare, the launching clock comes
41 ps earlier, the data path of about 30 stages is 70 ps shorter, and the
capturing clock comes 51 ps earlier, so the slack grows by 58 ps.

::

    20h   5.133    5.133   clock network delay (propagated)
         11.895   data arrival time
          4.642   12.142   clock network delay (propagated)
          0.026   slack (MET)
    20i   5.092    5.092   clock network delay (propagated)
         11.784   data arrival time
          4.591   12.091   clock network delay (propagated)
          0.084   slack (MET)

The stage 9 delay memory's data input gains the most (+0.120 ns), since
its data path from the twiddle multiplier is 119 ps shorter while both
clocks move by about 50 ps. Ring 1's read gains only 9 ps, because its
data path is mostly the SRAM's access time (6.927 against 6.925 ns), and
its two clocks move within 11 ps of each other. The port registers'
insertion delay falls by 24 to 83 ps for the same reason. The clock trees'
aims were set on the flow's extraction (run 19, section 2), so the port
registers now sit near the window's lower edge.

7 Spoiled Inputs
================

``make check-layout-bad`` builds copies of the 125 MHz engine folder, each
with one fault and links to the rest of its files. Each case of run 20i
and its verdict line are listed below.

==============  ====================================  =====================================================
Case            Fault                                 Verdict line (shortened)
==============  ====================================  =====================================================
slow_clock      ``sg13g2_buf_16`` of the netlist      ``FAIL flat setup func slow 8.0 ns, worst slack``
                made ``sg13g2_buf_1``                 ``-0.363 ns``, insertion ``17732 of 20982 sinks over``
                                                      ``5.5 ns``
no_spef         The slow SPEF missing                 ``.../parasitics/slow_1p08V_125C.spef is missing``
cut_net         One net's ``*D_NET`` taken out of     ``4 loaded nets without parasitics, first``
                the slow SPEF                         ``u_engine0/u_replica.u_memory.u_macro/A_DOUT[0]``
other_layout    ``final.def`` one byte off            ``.../final.def is not the layout of record``
                                                      ``build/pc_engine/final.def``
other_record    ``report.json`` with another hash     ``report.json records build/pc_engine/final.def``
                of the DEF                            ``with SHA-256 0000000000000000``
widened strap   TopMetal2 strap 7 um wide             ``FAIL TM2.bR``
==============  ====================================  =====================================================

8 Not Run
=========

- ``make signoff`` was not run, and no whole sign-off run of either level
  exists in this build. The checks read the ``--only timing`` folders of
  build/base29 through ``FLAT_RUNS``.
- ``make eco-checks`` was not run whole. Its sign-off of the trials
  (``make eco-signoff``, four whole runs) was not made, and the trials
  were read from ``--only parasitics`` folders (runs 20j and 20k). Scan
  shift and the tester patterns were not run on the trials.
- The checks do not judge a folder's verdict, so a PARTIAL or failed run
  is read as long as it holds the layout of record. Nor do they judge
  whether a folder is of the grade that reads it, which both grades' equal
  parasitics make harmless today.
