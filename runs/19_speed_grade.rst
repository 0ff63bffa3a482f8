==============================================
Run 19: 133 MHz Speed Grade and Release 1.5.1
==============================================

Release 1.5.1 is release 1.5's logic laid out once more and signed off at
125 MHz and at 133.33 MHz from one layout (specification, section 9). The
RTL, the benches and the syntheses are release 1.5's. The layout flow reads
the constraints at 7.5 ns, and every configuration of both grades carries a
hold goal of 30 ps. The runs are listed below.

=========  ===============================  ==========================================  ==============================
Run        Configuration                    What                                        Verdict
=========  ===============================  ==========================================  ==============================
19         ``*_133``, flat                  Release 1.5's layouts at 7.5 ns,            baseline, below
                                            ``--only timing`` and the flat check
19a - 19l  ``*`` and ``*_133``, flat        Layout trials, ``--only timing``, flat and  section 2
                                            insertion checks
19m        ``pc_engine``                    Whole sign-off, ``--record``                PASS, 31 checks
19n        ``pc_engine_133``                Whole sign-off, ``--record``                PASS, 31 checks
19o        ``pc_engine_mbist``              The memory test's power and IR drop         PASS, 30 checks
19p        ``pc_engine_133_mbist``          The same at 133 MHz                         PASS, 30 checks
19q        ``rosebud_das``                  Whole sign-off, ``--record``, engines at    PASS, 32 checks
                                            19m
19r        ``rosebud_das_133``              Whole sign-off, ``--record``, engines at    PASS, 32 checks
                                            19n
19s        ``rosebud_das_mbist``            Memory test, engines at 19o                 PASS, 31 checks
19t        ``rosebud_das_133_mbist``        Memory test, engines at 19p                 PASS, 31 checks
19u - 19x  ``*_eco``, ``*_133_eco``         Metal-only ECO trials of both levels and    PASS, 30, 30, 32 and 32
                                            grades                                      checks
19y        Both levels and grades           ``make -j4 signoff                          PASS, 31, 31, 32 and 32
                                            SIGNOFF_FLAGS=--release`` from a clean      checks, 48 min
                                            clone of 87e76da
19z        CI                               ``.ci/run`` from a clean clone of 7d1e6c7   23 passed, 9 min
=========  ===============================  ==========================================  ==============================

The layouts of record are those of commit 3cff10d (run 19l). The excerpts of
each run are in runs/19, with the tables by path class in
runs/19/baseline_classes.txt and runs/19/after_classes.txt, written by
scripts/path_classes.py from the sign-off's and the flat check's slack
tables.

1 Baseline
==========

Release 1.5's layouts were timed in the 133 MHz configurations with
``--only timing`` and in the flat check at 7.5 ns before any change. The
failing endpoints by path class are listed below, with the least slack of
each class at the slow corner.

=====================  ==================  ==================  ==================
Class                  ``pc_engine``       ``rosebud_das``     Flat
=====================  ==================  ==================  ==================
SRAM reads             0, +0.238 ns        5, -0.137 ns        5, -0.154 ns
BIST bus               0, +3.796 ns        0, +1.234 ns        0
Macro input setup      1, -0.071 ns        0, +1.449 ns        12, -0.176 ns
FFT arithmetic         0, +0.008 ns        -                   56, -0.087 ns
CORDIC arithmetic      -                   3, -0.139 ns        5, -0.206 ns
Other logic            0, +0.075 ns        0, +0.062 ns        13, -0.024 ns
Engine pins            -                   0, +0.938 ns        0
Ports                  0, +1.758 ns        0, +0.239 ns        0, +0.229 ns
Resets                 0, +0.653 ns        0, +1.117 ns        0
=====================  ==================  ==================  ==================

The engine missed by 71 ps at one endpoint, the stage 9 delay memory's data
input from the twiddle multiplier, whose memory is clocked 0.36 ns before
the multiplier's gated registers. The top missed by 0.139 ns in the CORDIC
and by 0.137 ns at unwrap bank 0's capture registers, where the SRAM and
its registers were clocked alike. The flat timing read the engines' own
paths about 0.1 ns slower than the engine's sign-off. Hold fell under 30 ps
at one endpoint of each: 6 ps in the engine and 3 ps flat, at the stage 8
delay memory's data input.

2 Closure
=========

The levers, in the order the trials found them, are listed below.

- The flow reads the constraints at 7.5 ns and repairs setup with 0.22 ns
  of margin in the engine and 0.1 ns at the top, with one more round on the
  extracted routes in the engine (hold 80 ps), as the top had.
- Each SRAM's leaf clock buffer at the top is fed from the net above its
  parent buffer, so the SRAMs' clock pins come one buffer stage before
  their capture registers. The inputs of the SRAMs keep over 1.4 ns, the
  BIST bus included.
- The four engines' ``rst_core_n`` pins have a buffer of their own beside
  the reset's driver. Buffered with the band's registers they sat 20
  buffers deep and missed 7.5 ns by 0.100 ns (19a).
- The platform's wire values give each via a tenth of the technology LEF's
  resistance (2 against 20 ohms for Via1 to Via4), which the sign-off's
  extraction takes. The flow read the top's nets at a third to a sixth of
  the sign-off's resistance, and ``s_axil_rdata[15]`` at 0.44 ns of slew
  where the sign-off read 1.105 ns (19k). The flow now sets the LEF's via
  resistances after the platform's values.
- Every signal net of the top whose slew passes 0.77 ns on the flow's
  extraction is routed again at twice the width and spacing.
- The clock chains are trimmed after repair among buffers about 20 ps
  apart, because a buf_1 step of 0.09 ns was wider than clk_core's window.

The trials are listed below, each with the top's setup at 7.5 ns, the flat
check, the insertion check and the gcell edges over capacity.

=====  ====================================  ====================  ======================  ============  =========
Run    Change                                Top, 133 MHz          Flat, 7.5 ns            Insertion     Overflow
=====  ====================================  ====================  ======================  ============  =========
19a    7.5 ns, margins, SRAM clocks, strips  -0.100 ns (reset to   -0.203 ns, gauge        not run       1
       below all four north SRAMs            the engines)          -0.139 ns
19b    Engines' reset branch, top margins    flow -0.345 ns        not run                 not run       4
       0.2 ns
19c    Margins back to 0.1 ns, strips below  +0.137 ns             +0.143 / +0.101 ns      clk_cfg       183
       banks 2 and 3 only                                                                  sinks to
                                                                                           5.064 ns
19d    19c with strips below all four        -0.052 ns, gauge      -0.167 ns               not run       30
                                             outputs 131 fF over
                                             64 fF
19e    19c with strips below ring 1 and      +0.113 ns, slew       +0.061 ns               not run       44
       banks 2 and 3                         1.264 ns on one net
19f    North row in two pairs, one 34 um     not run               not run                 not run       1,434
       gap under the engines' channel
19g    19c, clk_cfg aim 4.77 ns              +0.089 ns             +0.133 / +0.092 ns      port          1
                                                                                           registers
                                                                                           4.792 ns
19h    clk_core aim 4.75 ns                  +0.112 ns             +0.130 / +0.090 ns      sinks to      36
                                                                                           5.068 ns
19i    clk_core aim 4.735 ns                 +0.085 ns             +0.085 / +0.090 ns      sinks to      73
                                                                                           5.058 ns
19j    Chains trimmed, aim 4.725 ns          +0.149 ns, slew       +0.129 / +0.094 ns      pass          3
                                             1.111 ns at
                                             ``s_axil_rdata[15]``
19k    Long nets wide by slew                +0.149 ns, slew       +0.129 / +0.094 ns      pass          3
                                             1.105 ns at
                                             ``s_axil_rdata[15]``
19l    Vias at the LEF's resistance          +0.078 ns             +0.026 / +0.083 ns      pass          6
=====  ====================================  ====================  ======================  ============  =========

The top's figure is the sign-off's setup at 7.5 ns (``--only timing``), and
the flat figures are setup and hold at 7.5 ns, func mode. Run 19b's figure
is the flow's own, since the trial went no further. Run 19l is the first
trial that passed every check. Its setup at the top (+0.078 ns) is below
that of 19j and 19k (+0.149 ns), whose layouts failed the slew limit at
``s_axil_rdata[15]``; no later trial was made to raise it. Runs 19g to 19k show
how the clock chains' aims move the port registers and the latest sinks:
clk_core's port registers come 0.02 to 0.04 ns after the flow's final mean
and its latest sinks, ring 1's capture registers, 0.21 to 0.22 ns after it,
which leaves the mean a window of 0.05 ns.

3 Before and After
==================

The figures of release 1.5's layouts and of run 19l's are listed below at
both grades, from the whole runs where they exist.

==================================  ====================  ====================  ====================
Figure                              Release 1.5           19l, 125 MHz          19l, 133 MHz
==================================  ====================  ====================  ====================
Setup, ``pc_engine``                +0.429 ns (8.0 ns),   +0.688 ns (19m)       +0.188 ns (19n)
                                    -0.071 ns (7.5 ns)
Setup, ``rosebud_das``              +0.361 ns (8.0 ns),   +0.578 ns (19q)       +0.078 ns (19r)
                                    -0.139 ns (7.5 ns)
Setup, flat                         +0.294 ns (8.0 ns),   +0.526 ns             +0.026 ns
                                    -0.206 ns (7.5 ns)
Hold, ``pc_engine``                 +0.006 ns             +0.113 ns             +0.113 ns
Hold, ``rosebud_das``               +0.105 ns             +0.088 ns             +0.088 ns
Hold, flat                          +0.003 ns             +0.083 ns             +0.083 ns
Power, ``pc_engine``                31.64 mW              31.75 mW              33.86 mW
Power, ``rosebud_das``              164.9 mW              166.3 mW              177.4 mW
IR drop, top / engine / added       0.417 / 0.095 /       0.404 / 0.083 /       0.430 / 0.089 /
                                    0.512%                0.487%                0.519%
Memory test, top / engine power     128.1 / 18.14 mW      128.5 / 18.08 mW      137.1 / 19.29 mW
Memory test IR, top / engine        0.434 / 0.069%        0.458 / 0.065%        0.489 / 0.069%
clk_core sinks, slow                4.498 to 4.940 ns     4.471 to 4.953 ns     same layout
clk_core port registers             4.816 to 4.888 ns     4.910 to 4.932 ns     same layout
clk_cfg sinks and port registers    4.949 to 4.975 ns     4.835 to 4.877 ns     same layout
Cell area after routing, engine     -                     585,442 um2           same layout
Global-route overflow, top          25 edges              6 edges               same layout
==================================  ====================  ====================  ====================

The flat figures are those of the flat check (func mode), and the insertion
delays those of ``make check-insertion``, both on commit 3cff10d's layouts.
The worst paths at 7.5 ns are listed by class in runs/19/after_classes.txt.
The engine's limit is still the stage 9 delay memory's data input from the
twiddle multiplier (+0.188 ns). The top's and the flat timing's is the core
reset synchronizer's path to the gauge compare's synchronous reset (+0.078
and +0.026 ns), then ring 1's reads (+0.155 ns) and the engines' reset pins
(+0.163 ns at the top). No SRAM input is within 1.4 ns of its setup at the
top, the BIST bus included, after the earlier SRAM clocks.

4 Budget
========

The syntheses are release 1.5's. Their cell areas and the floorplans are
listed below (specification, sections 5.8 and 9.2).

==============================  ======================  ======================
Figure                          ``pc_engine``           ``rosebud_das``
==============================  ======================  ======================
Cells, scan netlist             497,877 um2             356,655 um2
Rows                            212                     166 in the band
Starting utilization            64.5%                   59.0%
Outline                         1,479.84 x 816.48 um    3,009.68 x 2,325 um,
                                                        6.998 mm2
Cell area after routing         585,442 um2             478,158 um2
==============================  ======================  ======================

A synthesis aimed at 7.5 ns had about 3,600 um2 of room in the engine's
rows before 65%, and one more engine row would have taken the die past
7 mm2, so timing was closed in layout alone.

5 Global-Route Overflow
=======================

Release 1.5's global routes overflowed by 25 tracks on 25 gcell edges, 9 of
them along the pin edges of unwrap banks 2 and 3 (y 432 to 446 um) and 7 in
the 14 um gap between the gauge and ring 1. The congestion map showed the
band's cells packed up to the halo below the north row. A strip of 20 um
below a north SRAM's pin edge, beyond the halo, at half the density was
tried under all four north SRAMs (19a: 1 edge; 19d: 30 edges, with the
gauge's capture registers pushed off and 131 fF on its outputs), under
ring 1 and banks 2 and 3 (19e: 44 edges) and under banks 2 and 3 (19c: 183
edges). In 19c the edges had moved: 82 of them held one track, in columns
over ring 1 and bank 2 on TopMetal1, the one vertical layer over an SRAM,
where AXI4-Lite nets come down from the engines' channel. The row was
then split in two pairs with one 34 um gap under the channel (19f), which
moved the congestion into the band's middle around the rings (1,434
edges). The layouts of record keep the strips under banks 2 and 3, and
their global routes overflow on 6 edges. Detailed routing is clean. The
congestion map of 19l and that of 19f are shown below.

.. image:: img/19_top_congestion.png

.. image:: img/19f_top_congestion.png

6 Whole Runs
============

The whole runs of both grades passed with every check that applies, and
their figures are in runs/signoff.csv. The excerpts are in runs/19:
engine_whole.txt and engine_whole_133.txt (19m, 19n), engine_mbist.txt and
engine_mbist_133.txt (19o, 19p), top_whole.txt and top_whole_133.txt (19q,
19r), top_mbist.txt and top_mbist_133.txt (19s, 19t), and engine_eco.txt,
engine_eco_133.txt, top_eco.txt and top_eco_133.txt (19u to 19x). The lines
of run 19r are shown below::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 243 s
    PASS  grid         7 of 7 items passed, 399 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  placement    3 of 3 items passed, 505 s
    PASS  lvs          13 of 13 items passed, 625 s
    PASS  power        4 of 4 items passed, 651 s
    PASS  parasitics   3 of 3 items passed, 906 s
    PASS  corners      15 of 15 items passed, 906 s
    PASS  electrical   28 of 28 items passed, 906 s
    PASS  slack        60 of 60 items passed, 907 s
    PASS  rtl          7 of 7 items passed, 1066 s
    PASS  clocks       24 of 24 items passed, 1171 s
    PASS  exceptions   3 of 3 items passed, 1171 s
    PASS  constrained  26 of 26 items passed, 1171 s
    PASS  sdc          30 of 30 items passed, 1171 s
    PASS  bench        16 of 16 items passed, 1191 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  coverage     3 of 3 items passed, 1197 s
    PASS  macros       19 of 19 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1897 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 643 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_bins_per_kcycle=500.04 bench_sample_to_bin_cycles=2046 bench_mbist_start_ns=5.9214e+05 bench_mbist_end_ns=6.6903e+05 bench_mbist_cyc...
    SIGNOFF PASS rosebud_das_133: 32 passed; not applicable: frozen, record
    run time 42:22.75, peak memory 4.4 GB

The 133 MHz configurations passed the design's 7.5 ns to every bench run,
and the power checks found the workload's clock at the constraints' period
(SG-1 of the design review). The top's 133 MHz runs counted each engine at
its own 133 MHz run (33.86 mW in 19r, 19.29 mW in 19t). The ECO trials made
the same changes as release 1.5's on the new layouts: the engine's moved
one gate of the replica path onto a spare and rerouted 4 nets with no cell
added, removed, moved or resized, and the top's set bits 1 and 0 of
``REVISION`` from 0x0105 to 0x0106 on spare ties, with 2 cells added, 2
removed and 4 nets rerouted, at both grades.

The routed layouts of record are shown below.

.. image:: img/19_engine_route.png

.. image:: img/19_top_route.png

The release run from a clean clone of 87e76da (19y) passed at both levels
and grades in 48 minutes, with the release bars, the same figures as the
runs of record and view sums equal to doc/release_views.txt. Its excerpts
are runs/19/clone_*.txt, and its own checks' verdict lines
runs/19/own_checks.txt. A first release run, from a clean clone of
2eb5fd6, stopped in the own checks: the proof of top mutant 92 ran out of
its 1,800 s, where the same proof took 85 s in the working tree, whose
build/ is a link. The miter's cell names held the sources' paths, and the
model checker's run followed them. The proofs now read their sources as
copies inside the proof's folder (commit 87e76da), and the proof took
218 s in the working tree and 171 s in run 19y.

7 Not Run and Open
==================

Every check of the sign-off passed in every configuration of both grades.
The top's global-route overflow stays open in signoff/pending at 6 edges
(section 5). The following were not run or stay weak:

- The fast corner's insertion delays were written by ``make
  check-insertion`` but are not listed in the integration notes.
- Run 19b was judged on the flow's own figures and went no further, and
  runs 19d, 19e and 19f on their overflow and first sign-off failures.
- The flat check reads the flow's extraction scaled by 1.12 and 0.88, not
  the sign-off's own parasitics. Before run 19l the flow's via resistances
  were a tenth of the LEF's, and the flat timing read the engines' own paths
  about 0.1 ns slower than the engine's sign-off. With the LEF's vias the
  flat check's +0.026 ns stands against the top's +0.078 ns.
- Setup at 7.5 ns is thin at the top and flat, at the gauge compare's
  synchronous reset, and was not improved further.
