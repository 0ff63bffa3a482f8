=======================================
Rosebud-DAS: Release Notes, 1.5.1
=======================================

1 Release
=========

Release 1.5.1 of Rosebud-DAS is release 1.5's logic (commit 480db97) laid
out once more and signed off at two speed grades from one layout: 125 MHz,
as before, and 133.33 MHz (specification, section 9). One GDS, LEF,
netlist and parasitics set serve both grades. The RTL, the benches and the
test cases are release 1.5's byte for byte, so the ports and ``REVISION``
(0x00000105) do not change. Release 1.5.1 is commit 87e76da. It contains
the following:

* Release 1.5's RTL, held to its files by ``make check-rtl-1.5``, and
  release 1.5's testbenches, models and test cases.
* The constraints of modes func, shift and capture, which take the grade's
  core period as ``GRADE_PERIOD`` (8.0 ns by default, 7.5 ns for the 133
  MHz grade), and the layout scripts of both levels, which close the layout
  at 7.5 ns.
* The sign-off configurations of both grades at both levels: whole,
  memory-test and ECO-trial ones. The 133 MHz grade's design files and
  configurations are written from the 125 MHz grade's by
  ``scripts/grade_configs.py`` (``make grades``, held by ``make
  check-grades``).
* The hand-off views of both levels (section 5), with the LEF, Liberty and
  SDC committed under ``views/LEVEL``. Release 1.5's stay under
  ``views/release_1.5``, beside those of releases 1.4, 1.3 and 1.2.
* The tester's chain-integrity patterns for the new chains, under
  ``tests/cases/scan``.
* The specification with its section 9 on the speed grades, the interface
  specification, the design review with its section 7, the integration
  notes, the tables of the spare groups and the records of the runs.

Release 1.5's notes are doc/release_notes_1.5.rst.

2 The Change
============

Release 1.5 was signed off at 125 MHz with 6 ps of hold in the engine and
3 ps in the flat timing. At 7.5 ns its layouts missed setup by 0.071 ns in
the engine, 0.139 ns at the top and 0.206 ns flat, in the stage 9 delay
memory's data input, the CORDIC and unwrap bank 0's reads (run 19, the
baseline by path class). Release 1.5.1 changes the layout alone:

* The flow closes the layout at 7.5 ns, with setup margins in its repairs
  and a repair round on the engine's extracted routes.
* Each SRAM's clock at the top comes one buffer stage before its capture
  registers' clock, which pays for the reads at 7.5 ns.
* The four engines' reset pins have a buffer of their own at the top.
* The flow takes each via's resistance from the technology LEF, as the
  sign-off's extraction does. The platform's values, a tenth of the LEF's,
  had the flow read the top's nets at a third to a sixth of the sign-off's
  resistance.
* Long nets whose slew passes 0.77 ns are routed wide, and the clock
  chains at the top's clock pins are trimmed to their aims in steps of
  about 20 ps.
* A strip under unwrap banks 2 and 3 holds half the cell density.

The outlines, the pins and the cell areas of the syntheses are release
1.5's. The release runs of the sign-off command are listed below.

======  ==========================  ==============================  ========================  =======
Run     Configuration               Command                         Verdict                   Time
======  ==========================  ==============================  ========================  =======
19y     ``pc_engine``,              ``make -j4 signoff              PASS, 31, 31, 32 and 32   48 min
        ``pc_engine_133``,          SIGNOFF_FLAGS=--release`` from  checks with the release
        ``rosebud_das``,            a clean clone of 87e76da        bars, own checks pass,
        ``rosebud_das_133``                                         view sums equal
======  ==========================  ==============================  ========================  =======

The runs of record, with ``--record``, are runs 19m to 19x (section 3), and
their figures equal run 19y's.

3 Targets
=========

Each target is listed below at both grades, with its figure from runs 19m
to 19x on the layouts of commit 3cff10d and from the project's own checks
on those layouts (run 19y), with release 1.5's figure at 125 MHz in
brackets where it differs. Timing is at the slow corner (1.08 V, 125 C)
with maximum RC and the fast corner (1.32 V, -40 C) with minimum RC, with
5% derates and the specification's uncertainty.

==========================================  ======================  =====================  =====================  =====================  =====================
Target                                      Required                ``pc_engine``,         ``pc_engine``,         ``rosebud_das``,       ``rosebud_das``,
                                                                    125 MHz                133 MHz                125 MHz                133 MHz
==========================================  ======================  =====================  =====================  =====================  =====================
Sign-off verdict                            SIGNOFF PASS            PASS (19m)             PASS (19n)             PASS (19q)             PASS (19r)
Setup, func, slow max RC                    >= 0                    +0.688 ns (+0.429)     +0.188 ns              +0.578 ns (+0.361)     +0.078 ns
Hold, every mode, fast min RC               >= +30 ps               +0.113 ns (+0.006)     +0.113 ns              +0.088 ns (+0.105)     +0.088 ns
Shift and capture (40 ns), setup            >= 0                    +27.93 ns              +27.93 ns              +3.283 ns              +3.033 ns
Flat timing, func, setup / hold             >= 0 / >= +30 ps        -                      -                      +0.526 / +0.083 ns     +0.026 / +0.083 ns
                                                                                                                  (+0.294 / +0.003)
Power on the workload                       <= 35.4 / 173.6 mW at   31.75 mW (31.64)       33.86 mW               166.3 mW (164.9)       177.4 mW
                                            125 MHz, 37.7 / 185.1
                                            mW at 133 MHz
Static IR drop, workload, a level           <= 1.5%                 0.083% (0.095%)        0.089%                 0.404% (0.417%)        0.430%
Static IR drop, workload, both added        <= 3%                   -                      -                      0.487% (0.512%)        0.519%
Power during the memory test                measured                18.08 mW (18.14)       19.29 mW               128.5 mW (128.1)       137.1 mW
Static IR drop, memory test, a level        <= 1.5%                 0.065% (0.069%)        0.069%                 0.458% (0.434%)        0.489%
Static IR drop, memory test, both added     <= 3%                   -                      -                      0.523% (0.503%)        0.558%
Slew, capacitance, fanout, port buffers     within limits           pass                   pass                   pass                   pass
Clock insertion, every sink (slow)          <= 5.05 ns              1.31 ns inside         same layout            4.471 to 4.953 ns      same layout
                                                                                                                  (4.498 to 4.940)
Port registers' clock (slow)                4.8 to 5.05 ns          -                      -                      clk_core 4.910 to      same layout
                                                                                                                  4.932, clk_cfg 4.839
                                                                                                                  to 4.860 ns
Pins and outline against release 1.5        identical               identical              same layout            identical              same layout
Spares within 150 um of every cell          each kind               132.1 um               same layout            140.6 um               same layout
Routing, antenna, DRC, LVS                  clean                   clean                  clean                  clean                  clean
Global-route overflow (flow)                0                       0                      same layout            6 edges (25), open     same layout
Die area                                    <= 7,000,000 um2        1,208,260 um2          same layout            6,997,506 um2          same layout
Starting utilization                        64 +- 1% / <= 60%       64.5%, 212 rows        same netlist           59.0%, 166 band rows   same netlist
Throughput, sample to bin, block latency    >= 500 / <= 3,000 /     2,057 cycles           2,057 cycles           500.04, 2,046 cycles   500.04, 2,046 cycles
                                            <= 2,300
Coverage, lines / branches                  >= 90%                  98.9% / 98.0%          98.9% / 98.0%          99.4% / 98.9%          99.4% / 98.9%
Mutants caught, all / control               85% / 70%               100% / 70%             100% / 70%             100% / 95%             100% / 95%
Scan chains                                 <= 1,200 flops          6, 737 at most         same layout            30, 737 at most        same layout
ECO trials, own sign-off                    SIGNOFF PASS            PASS (19u)             PASS (19v)             PASS (19w)             PASS (19x)
==========================================  ======================  =====================  =====================  =====================  =====================

The own checks that are not in the table, the ports against release 1.5
and the earlier releases, the sky130 comparison, the RTL against release
1.5's files, TopMetal2 spacing, the scan shift and the tester's patterns,
passed in run 19y (section 8).

4 Port Requirements
===================

One RTL source serves both kits, and the RTL is release 1.5's. ``make
check-kits`` runs the sky130 netlist beside the routed IHP netlists on the
workload, with and without back-pressure, and on the top bench's
``registers`` run. ``make check-ports-1.5``, ``check-ports-1.4``,
``check-ports-1.3`` and ``check-ports-1.2`` run the routed netlists beside
those releases' RTL, taken from git. Each compares every output but
``scan_out`` in every ``clk_core`` cycle. The results are listed below.

==============================  ==========  =======  ==========  ==========  ==========  ==========  ==========
Run                             Cycles      Bins     sky130      Release     Release     Release     Release
                                compared             against     1.5         1.4         1.3         1.2
                                                     IHP
==============================  ==========  =======  ==========  ==========  ==========  ==========  ==========
``m_axis_tready`` high          34,519      12,288   identical   identical   identical   identical   identical
Back-pressure, tready 63%       35,973      10,375   identical   identical   identical   identical   identical
``registers``, two memory       102,124     137      identical   -           -           -           -
tests
==============================  ==========  =======  ==========  ==========  ==========  ==========  ==========

The runs compare at the 125 MHz grade's period, since the benches' cycles do
not depend on the grade.

5 Hand-off Views
================

``make views`` builds the views of release 1.5.1 under
``build/LEVEL/views/`` and their SHA-256 in ``build/views.sha256``. The
sums are listed below. The GDS is written without time stamps, so a rebuild
gives the same sums.

.. include:: release_views.txt
   :literal:

One GDS, LEF, netlist and SPEF of each level serve both grades, and so does
each corner's Liberty. The mode constraints come in one file for each grade
and mode, ``LEVEL_MODE.sdc`` at 125 MHz and ``LEVEL_MODE_133.sdc`` at 133
MHz. Against release 1.5, every view is new except for the pins and
outlines of the LEF (``make check-pins`` against ``views/release_1.5``).
Releases 1.5 and 1.5.1 read the same ``REVISION``, so the SoC tells their
layouts apart by these sums, and a metal-only fix is made on 1.5.1's
layout (integration notes, section 1.3).

6 Open Items
============

Every check of the sign-off passes at both levels and grades. The one open
row of signoff/pending is a target of the layout flow that the sign-off does
not judge.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends over the capacity held back for the
                            detailed router on 6 gcell edges, in the band's channel below unwrap bank 2,
                            and detailed routing is clean. Release 1.5 ended at 25 tracks on 25 edges
                            along the north row's pin edges. Strips of half the cell density below the
                            north SRAMs' pin edges and a north row split under the engines' channel were
                            tried (run record 19, section 5).
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below. The README
lists them as well.

* Setup margins at 7.5 ns are thin: +0.188 ns in the engine, at the stage 9
  delay memory's data input, +0.078 ns at the top and +0.026 ns in the flat
  timing, at the gauge compare's synchronous reset from the core reset
  synchronizer.
* The top's clock aims leave ``clk_core``'s mean a window of about 0.05 ns,
  which repair and routing moved by 0.02 ns between layouts. The chains are
  trimmed in steps of about 20 ps, and the aims are set again after a change
  of floorplan or abstract.
* The flat timing check reads the flow's own extraction with its
  capacitance scaled, not the sign-off's, and the two differed by up to
  0.1 ns on long paths.
* The weaknesses of release 1.5 that still hold (doc/release_notes_1.5.rst,
  section 6), but for its thin hold margins and the overflow's figure.

7 Tools
=======

The tools and versions are those of release 1.2 (doc/release_notes_1.2.rst,
section 7). tools/README.rst names the synthesis, layout, simulation and
equivalence tools and the step that each runs.

8 Reproduction
==============

``make signoff`` rebuilds both levels from a clean checkout to GDS and
their views, runs the project's own checks, the sign-off command with each
level's configurations of both grades, the engines' first and each level's
two grades side by side, the power breakdowns, and the memory test's power
runs of both grades. With ``SIGNOFF_FLAGS=--release`` it applies the
release bars, and it runs with ``-j4``. Run 19y ran it from a clean clone
of commit 87e76da with an empty home folder. It passed at both levels and
grades in 48 minutes, with the figures of runs 19m, 19n, 19q and 19r and
the view checksums of section 5 byte for byte, and its lock check had no
lock folder beside the clone to compare. Its ``signoff-mbist`` step runs
with ``--only power,ir``, where the top counts the engines' power as zero
(56.2 and 59.9 mW), so the memory test's figures of record come from whole
runs of the memory-test configurations, the engine's first (runs 19o, 19p,
19s and 19t). ``make eco`` and ``signoff run`` with the four ECO-trial
configurations repeat the trials on the rebuilt layouts. Release 1.5 is
reproduced the same way from a clean clone of 480db97 (run 18i).
