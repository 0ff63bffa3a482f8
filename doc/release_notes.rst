=====================================
Rosebud-DAS: Release Notes, 1.0
=====================================

1 Release
=========

Release 1.0 of Rosebud-DAS is the block ``rosebud_das`` on IHP SG13G2 at
125 MHz, with its four hardened partitions ``pc_engine``, at commit
f28cbb4. It contains the following:

* The RTL, frozen at commit 86cd40f, with its testbenches, reference model
  and test cases, and the sky130 reference synthesis of the same RTL.
* The constraints of modes func and shift, and the synthesis, scan,
  floorplan, power grid, placement, clock tree, routing and eco scripts of
  both levels, from which ``make`` rebuilds both layouts to GDS.
* The hand-off views of both levels (section 4), with the LEF, Liberty and
  SDC files committed under ``views/``.
* The chain-integrity patterns for the tester, in STIL, under
  ``tests/cases/scan/``.
* The specification, interface specification, design review, integration
  notes and the records of the runs.

Both levels pass the whole sign-off in modes func and shift. The release
runs of the sign-off command are listed below.

======  ===============  ==========================  ===================  ==============================
Run     Level            Command                     Verdict              Time, memory
======  ===============  ==========================  ===================  ==============================
09a     ``pc_engine``    ``signoff run --release``   PASS, 32 checks      8 min, 3.9 GB
09c     ``rosebud_das``  ``signoff run --release``   PASS, 33 checks      13 min, 4.6 GB
09e     Both             ``make signoff              PASS, 31 and 32      30 min, 5.5 GB
                         SIGNOFF_FLAGS=--release``   checks
                         from a clean clone
======  ===============  ==========================  ===================  ==============================

2 Targets
=========

Each target of the block implementation specification is listed below with
its figure, from the whole sign-off runs 08b (``rosebud_das``) and 08c
(``pc_engine``) on the layout of commit 93b3c6a, which the release keeps,
and from the project's own checks on that layout (run 08). Timing is at the
slow corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V,
-40 C) with minimum RC, with 5% derates and the specification's
uncertainty.

=========================================  ======================  ======================  ======================
Target                                     Required                ``pc_engine``           ``rosebud_das``
=========================================  ======================  ======================  ======================
Sign-off verdict                           SIGNOFF PASS            PASS (08c)              PASS (08b)
Setup, func, slow max RC                   >= 0 at 8.0 / 16.0 ns   +0.696 ns               +0.542 ns
Hold, func, fast min RC                    >= 0                    +0.056 ns               +0.099 ns
Shift mode (40 ns), setup / hold           >= 0                    +27.8 / +0.056 ns       +3.418 / +0.099 ns
Flat timing across the hierarchy           >= 0                    -                       +0.497 / +0.042 ns
Slew, capacitance, fanout, port buffers    within limits           pass                    pass, worst slew
                                                                                           0.964 ns
Clock insertion, every sink                <= 5.1 ns               1.32 ns inside          4.149 to 5.086 ns
Port registers' clock                      4.8 to 5.1 ns           -                       clk_core 4.918 to
                                                                                           5.032, clk_cfg 5.011
                                                                                           to 5.023 ns
Static IR drop                             <= 1.5% a level         0.07%                   0.12%
Routing, antenna, DRC, LVS                 clean                   clean                   clean
Global-route overflow (flow)               0                       0                       37 tracks (open)
Power on the workload                      reported                31.3 mW (random run)    162.8 mW, engines
                                                                                           included
Die area                                   <= 7,000,000 um2        1,202,666 um2           6,952,361 um2
Throughput                                 >= 500 bins a kcycle    -                       500.04
Sample to bin                              <= 3,000 cycles         -                       2,046
Engine block latency                       <= 2,300 cycles         2,057                   -
Coverage, lines / branches                 >= 90%                  98.7% / 97.7%           99.4% / 98.8%
Mutants caught, all / control              85% / 70%               93% / 70%               100% / 90%
Scan chains                                <= 1,200 flops          6, 706 at most          30, 706 at most
TM2.bR spacing (own check)                 5 um by wide lines      -                       no line over 5 um
sky130 against IHP, cycle for cycle        identical               -                       identical (section 3)
=========================================  ======================  ======================  ======================

3 Port Requirements
===================

One RTL source serves both kits. ``make check-kit-files`` lists the
modules whose file differs by kit and passes only if each is a memory or
clock-gate wrapper: 5 of 40 modules differ, all of them wrappers. The sky130
synthesis runs in CI on every landing.

``make check-kits`` runs the sky130 synthesized netlist beside the routed
IHP netlists of both levels on the sustained workload (back-to-back records
of 8,192 samples with markers) and compares every output port but
``scan_out`` in every ``clk_core`` cycle. The results on the layout of the
release are listed below.

==============================  ================  =======  =======  ==============  =========
Run                             Cycles compared   Records  Bins     Stalled cycles  Result
==============================  ================  =======  =======  ==============  =========
``m_axis_tready`` high          34,519            3        12,288   0               identical
Back-pressure, tready 63%       35,973            3        10,375   6,296           identical
==============================  ================  =======  =======  ==============  =========

The simulations carry no cell delays. ``scan_out`` is left out because the
chains are stitched on IHP alone.

4 Hand-off Views
================

``make views`` builds the views of both levels under ``build/LEVEL/views/``
and their SHA-256 in ``build/views.sha256``. The sums at the release commit
are listed below. The GDS is written without time stamps, so a rebuild gives
the same sums.

.. include:: release_views.txt
   :literal:

5 Open Items
============

Every check of the sign-off passes at both levels. The one open row of
signoff/pending is a target of the layout flow that the sign-off does not
judge. tb/pending holds no row.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends 37 tracks over the capacity held back
                            for the detailed router, on 37 gcell edges, none short of the layers'
                            tracks, and detailed routing is clean. TopMetal1 limits it: its 3.28 um
                            tracks give two or three to a 7.2 um gcell, and the share held back
                            rounds down by a whole track over the north SRAM row, where two engines'
                            buses cross in the same columns. Six attempts moved it between 12 and 61
                            tracks with the placement's draw (runs 07 and 08).
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below.

* The IR-drop check feeds each supply over all the top's TopMetal2 straps,
  because the SoC's feed points are not given. The figures are lower than a
  feed from the SoC's grid at the block's edges would give.
* Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is timed in neither
  sign-off mode.
* The engine's mutant survivors of run 06 (counters without their reset,
  terms stuck where the live flags are already clear, an inverted delay RAM
  clock) are not caught, and their harmlessness is not proved.
* The maximum and minimum RC files are the nominal extraction with
  capacitance scaled by 1.12 and 0.88, as in the sign-off's corners, since
  the kit gives its flow one set of extraction rules.

6 Tools
=======

The tools and versions of the release are listed below. tools/README.rst
names the synthesis, layout, simulation and equivalence tools and the step
that each runs.

======================  =====================================================
Tool                    Version
======================  =====================================================
Sign-off command        ``signoff`` 1.6d
Synthesis               0.19.0 (source 058d8684d804)
Layout                  0.25.0 (source a6fef608b6be)
Equivalence             0.14.0 (source 38f893b5e77d)
Simulation              2026-12-14 (3b6340a265dc)
OpenROAD                26Q2, pictures and the floorplan check
KLayout                 0.30.8, GDS merge and the TopMetal2 check
PDK                     IHP SG13G2, and sky130 for the reference synthesis
======================  =====================================================

7 Reproduction
==============

``make signoff`` rebuilds both levels from a clean checkout to GDS and the
views, runs the project's own checks and then the sign-off command at each
level. With ``SIGNOFF_FLAGS=--release`` it applies the release bars. Run 09e
ran it from a clean clone of commit f28cbb4, with an empty home folder: it
passed at both levels in 30 minutes, with every figure of runs 09a and 09c
and the view checksums of section 4 byte for byte (runs/09_release.rst).
Runs 09a and 09c ran on commits 366b9f3 and e2d7756, whose layouts, views
and sign-off inputs equal those of f28cbb4.
