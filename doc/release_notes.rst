=====================================
Rosebud-DAS: Release Notes, 1.1
=====================================

1 Release
=========

Release 1.1 of Rosebud-DAS is the block ``rosebud_das`` on IHP SG13G2 at
125 MHz, with its four hardened partitions ``pc_engine``, at commit
89b1bf7. It contains the following:

* The RTL, frozen at commit 86cd40f, with its testbenches, reference model
  and test cases, and the sky130 reference synthesis of the same RTL.
* The constraints of modes func, shift and capture, and the synthesis, scan,
  floorplan, power grid, placement, clock tree, routing and eco scripts of
  both levels, from which ``make`` rebuilds both layouts to GDS.
* The hand-off views of both levels (section 4), with the LEF, Liberty and
  SDC files committed under ``views/``.
* The chain-integrity patterns for the tester, in STIL, under
  ``tests/cases/scan/``.
* The specification, interface specification, design review, integration
  notes and the records of the runs.

Release 1.1 keeps the RTL and the layouts of release 1.0 (commit f28cbb4),
which every later commit rebuilds byte for byte. It adds the capture mode to
the constraints, views and sign-off of both levels, feeds the top's IR-drop
check at the ends of its TopMetal2 straps in place of their whole length,
and adds the top bench's ``short_disable`` test, which catches one of the
mutants that survived release 1.0 (runs 10 and 11).

Both levels pass the whole sign-off in modes func, shift and capture. The
release runs of the sign-off command are listed below.

======  ===============  ==========================  ===================  ==============================
Run     Level            Command                     Verdict              Time
======  ===============  ==========================  ===================  ==============================
11d     ``pc_engine``    ``signoff run --release``   PASS, 32 checks      17 min
11f     ``rosebud_das``  ``signoff run --release``   PASS, 33 checks      13 min
11h     Both             ``make signoff              PASS, 31 and 32      30 min
                         SIGNOFF_FLAGS=--release``   checks
                         from a clean clone
======  ===============  ==========================  ===================  ==============================

2 Targets
=========

Each target of the block implementation specification is listed below with
its figure, from the release runs 11f (``rosebud_das``) and 11d
(``pc_engine``) on the layout of commit 93b3c6a, which the release keeps,
and from the project's own checks on that layout (runs 08 and 11). Timing
is at the slow corner (1.08 V, 125 C) with maximum RC and the fast corner
(1.32 V, -40 C) with minimum RC, with 5% derates and the specification's
uncertainty.

=========================================  ======================  ======================  ======================
Target                                     Required                ``pc_engine``           ``rosebud_das``
=========================================  ======================  ======================  ======================
Sign-off verdict                           SIGNOFF PASS            PASS (11d)              PASS (11f)
Setup, func, slow max RC                   >= 0 at 8.0 / 16.0 ns   +0.696 ns               +0.542 ns
Hold, func, fast min RC                    >= 0                    +0.056 ns               +0.099 ns
Shift mode (40 ns), setup / hold           >= 0                    +27.8 / +0.056 ns       +3.418 / +0.099 ns
Capture mode (40 ns), setup / hold         >= 0                    +27.8 / +0.056 ns       +3.418 / +0.099 ns
Flat timing across the hierarchy           >= 0                    -                       +0.497 / +0.042 ns
Slew, capacitance, fanout, port buffers    within limits           pass                    pass, worst slew
                                                                                           0.964 ns
Clock insertion, every sink                <= 5.1 ns               1.32 ns inside          4.149 to 5.086 ns
Port registers' clock                      4.8 to 5.1 ns           -                       clk_core 4.918 to
                                                                                           5.032, clk_cfg 5.011
                                                                                           to 5.023 ns
Static IR drop                             <= 1.5% a level         0.07%                   0.37%, fed at the
                                                                                           straps' ends
Routing, antenna, DRC, LVS                 clean                   clean                   clean
Global-route overflow (flow)               0                       0                       37 tracks (open)
Power on the workload                      reported                31.3 mW (random run)    162.8 mW, engines
                                                                                           included
Die area                                   <= 7,000,000 um2        1,202,666 um2           6,952,361 um2
Throughput                                 >= 500 bins a kcycle    -                       500.04
Sample to bin                              <= 3,000 cycles         -                       2,046
Engine block latency                       <= 2,300 cycles         2,057                   -
Coverage, lines / branches                 >= 90%                  98.7% / 97.7%           99.4% / 98.8%
Mutants caught, all / control              85% / 70%               93% / 70%               100% / 95%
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
                            buses cross in the same columns. Eleven attempts moved it between 10 and 61
                            tracks (runs 07, 08 and 12). The best, 10 tracks with a wider band gap,
                            was not kept, because its layout broke the slew limit on three AXI4-Lite
                            inputs that the router then led 3.3 mm round (run 12).
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below.

* The engine's eight mutant survivors and the top's one are not caught.
  Run 10 argues from the RTL that none changes an output under inputs that
  the interface allows, which is reasoning, not proof.
* An engine carries out a ``rep_we`` strobe that arrives while its core
  reset is asserted, even with ``enable`` at 1, which its interface says is
  ignored. The top clears its strobes in a core reset, so no input of the
  block produces it (run 10).
* The top bench's ``short_disable`` test finds its window by fixed cycle
  numbers, so a change of the framer's or engine's timing would leave it
  passing without reaching the window.
* An engine's IR drop is computed with it fed over its whole TopMetal1
  supply pins, which the top joins by TopVia2 every 50 um.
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
level. With ``SIGNOFF_FLAGS=--release`` it applies the release bars. Run 11h
ran it from a clean clone of commit 89b1bf7, with an empty home folder
(runs/11_capture_ir.rst). It passed at both levels in 30 minutes, with
every figure of runs 11d and 11f and the view checksums of section 4 byte
for byte. Runs 11d and 11f ran on commits 23baf76 and 7464d55, whose
layouts, views and sign-off inputs equal those of 89b1bf7. Release 1.0 was reproduced the same way at commit f28cbb4 (run
09e).
