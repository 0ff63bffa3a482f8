=======================================
Rosebud-DAS: Release Notes, 1.5.2
=======================================

1 Release
=========

Release 1.5.2 of Rosebud-DAS is release 1.5's logic (commit 480db97) laid
out once more, with hand-off parasitics and timing views that agree with
the sign-off's own extraction at every corner, and signed off at both
speed grades, 125 MHz and 133.33 MHz, from one layout. The RTL is release
1.5's byte for byte, so the ports and ``REVISION`` (0x00000105) do not
change. Release 1.5.2 is commit fa15da4. It contains the following:

* Release 1.5's RTL, held to its files by ``make check-rtl-1.5``, and
  release 1.5's testbenches with added checks (section 4).
* The layout flow of both levels, which extracts every routed layout as the
  sign-off does and repairs each corner on that corner's parasitics.
* The sign-off configurations of both grades at both levels, whole,
  memory-test and ECO-trial ones, and the own checks, among them the new
  checks of the parasitics, of the engine's Liberty, of the flat timing on
  the sign-off's run folders and of the functional memory test program.
* The hand-off views of both levels (section 5), with the LEF, Liberty and
  SDC committed under ``views/LEVEL``. Release 1.5.1's stay under
  ``views/release_1.5.1``, beside those of releases 1.5, 1.4, 1.3 and 1.2.
* The tester's chain-integrity patterns for the new chains, under
  ``tests/cases/scan``, and the known records of the memory test program,
  under ``tests/cases/memory_program``.
* The design review with its section 8, the integration notes with their
  section 1.4, the tables of the spare groups and the records of the runs.

Release 1.5.1's notes are doc/release_notes_1.5.1.rst.

2 The Change
============

Release 1.5.1's hand-off SPEFs were the flow's own extraction with
capacitance scaled by 1.12 and 0.88, and every Liberty view was
characterized on the nominal file. On release 1.5.1's layouts that
extraction read 5.0% (engine) and 2.5% (top) more capacitance than the
sign-off's, with 2,860 of 4,701 engine nets over 10 fF more than 2% apart,
and the engine's slow Liberty was up to 86 ps optimistic in setup and
125 ps in clock to output against its own layout (run record 20, section
1). Release 1.5.2 changes the flow and the layout alone:

* The eco stage writes each routed DEF and has the open OpenROAD extract it
  as the sign-off does, and each corner reads that extraction with its
  capacitance scale. The repair after routing, the top's long-net rule, the
  SPEF of each corner and the Liberty of each corner read it.
* The top's clock aims are set again on that extraction (clk_core 4.81 ns,
  clk_cfg 4.85 ns), since the clock nets read 6% to 8% lighter than on the
  flow's own extraction.
* Long AXI4-Lite nets whose slew at the slow corner passes 0.9 ns are routed
  wide on Metal4 and TopMetal1, the layers of their runs over the engines.
* The flat timing, insertion and port-register checks read the sign-off's
  own run folders after the whole runs, and new own checks hold the views'
  SPEFs and the engine's Liberty to the sign-off's runs.

The outlines, the pins and the syntheses are release 1.5.1's. The release
run of the sign-off command is listed below.

======  ==========================  ==============================  ========================  =======
Run     Configuration               Command                         Verdict                   Time
======  ==========================  ==============================  ========================  =======
20y     ``pc_engine``,              ``make -j4 signoff              PASS, 31, 31, 32 and 32   54 min
        ``pc_engine_133``,          SIGNOFF_FLAGS=--release`` from  checks with the release
        ``rosebud_das``,            a clean clone of fa15da4        bars, own, flat checks
        ``rosebud_das_133``                                         pass, view sums equal
======  ==========================  ==============================  ========================  =======

Its four whole runs are the runs of record 20m, 20n, 20q and 20r, whose
figures its record check held to runs/signoff.csv, written by ``--record``
runs on the same layouts. The memory-test configurations (20o, 20p, 20s,
20t) and the ECO trials (20u to 20x) were run whole with ``--record``.

3 Targets
=========

Each target is listed below at both grades, with its figure from the runs
of record on the layouts of commit 32be856 and from the project's own
checks on those layouts, with release 1.5.1's figure in brackets where it
differs. Timing is at the slow corner (1.08 V, 125 C) with maximum RC and
the fast corner (1.32 V, -40 C) with minimum RC, with 5% derates and the
specification's uncertainty.

==========================================  ======================  =====================  =====================  =====================  =====================
Target                                      Required                ``pc_engine``,         ``pc_engine``,         ``rosebud_das``,       ``rosebud_das``,
                                                                    125 MHz                133 MHz                125 MHz                133 MHz
==========================================  ======================  =====================  =====================  =====================  =====================
Sign-off verdict                            SIGNOFF PASS            PASS (20m)             PASS (20n)             PASS (20q)             PASS (20r)
Setup, func, slow max RC                    >= 0                    +0.739 ns (+0.688)     +0.239 ns (+0.188)     +0.600 ns (+0.578)     +0.100 ns (+0.078)
Hold, every mode, fast min RC               >= +30 ps               +0.115 ns (+0.113)     +0.115 ns (+0.113)     +0.088 ns              +0.088 ns
Flat timing, func, setup / hold, on the     >= 0 / >= +30 ps        -                      -                      +0.599 / +0.089 ns     +0.099 / +0.089 ns
sign-off's parasitics                                                                                             (+0.584 / +0.088)      (+0.084 / +0.088)
Hand-off SPEF against the sign-off's,       within 2%               0.00%                  same layout            0.00%                  same layout
every net over 10 fF, each corner
Engine Liberty against its layout           3 ps setup and hold,    pass (fails at 1.5.1:  same layout            -                      -
                                            15 ps clock to output   86 and 125 ps)
Power on the workload                       <= 35.4 / 173.6 mW at   31.75 mW               33.87 mW (33.86)       165.5 mW (166.3)       176.5 mW (177.4)
                                            125 MHz, 37.7 / 185.1
                                            mW at 133 MHz
Static IR drop, workload, a level           <= 1.5%                 0.083%                 0.089%                 0.400% (0.404%)        0.427% (0.430%)
Static IR drop, workload, both added        <= 3%                   -                      -                      0.483% (0.487%)        0.516% (0.519%)
Power during the memory test                measured                18.09 mW (18.08)       19.29 mW               127.8 mW (128.5)       136.3 mW (137.1)
Static IR drop, memory test, a level        <= 1.5%                 0.065%                 0.069%                 0.456% (0.458%)        0.487% (0.489%)
Static IR drop, memory test, both added     <= 3%                   -                      -                      0.521% (0.523%)        0.556% (0.558%)
Clock insertion, every sink (slow, flat)    <= 5.05 ns              1.31 ns inside         same layout            4.524 to 5.007 ns      same layout
Port registers' clock (slow, flat)          4.8 to 5.05 ns          -                      -                      clk_core 4.832 to      same layout
                                                                                                                  4.950, clk_cfg 4.903
                                                                                                                  to 4.946 ns
Pins and outline against release 1.5        identical               identical              same layout            identical              same layout
Spares within 150 um of every cell          each kind               132.1 um               same layout            142.1 um (140.6)       same layout
Routing, antenna, DRC, LVS                  clean                   clean                  clean                  clean                  clean
Global-route overflow (flow)                0                       0                      same layout            32 edges (6), open     same layout
Die area                                    <= 7,000,000 um2        1,208,260 um2          same layout            6,997,506 um2          same layout
Starting utilization                        64 +- 1% / <= 60%       64.5%                  same netlist           59.0%                  same netlist
Mutants caught, all / control               85% / 70%               100% / 70%             100% / 70%             100% / 95%             100% / 95%
ECO trials, own sign-off                    SIGNOFF PASS            PASS (20u)             PASS (20v)             PASS (20w)             PASS (20x)
==========================================  ======================  =====================  =====================  =====================  =====================

The own checks that are not in the table (the ports against release 1.5
and the earlier releases, the sky130 comparison, the RTL against release
1.5's files, TopMetal2 spacing, the scan shift and the tester's patterns,
the functional memory test program on the routed netlists) passed in run
20y.

4 Benches and Proofs
====================

The benches only gained checks (``git diff 87e76da -- tb tests/cases``
changes ``tb/rosebud_das_tb.sv`` by the added task and adds
``tests/cases/memory_program``; ``tests/cases/scan`` holds the new chains'
patterns). The top bench's ``registers`` run now ends with the functional
memory test program of the integration notes' section 7.5, as written, and
``make check-memory-program`` runs it on the routed netlists of both levels
linked together. Its fault grading on the RTL (``make
grade-memory-program``) detects 211 of 232 stuck functional pins of one
macro of each role; the misses are listed in runs/20/memory_program.rst.

Engine control mutants 90 and 100 are proved to change no output under the
interface's memory test rule, and top mutant 92 with ``bist_start`` free
(``make prove-mutants``, runs/20/mutants.rst). Engine mutants 94, 97 and
104 have neither test nor proof. The sign-off's counts do not change: 30 of
30 and 14 of 20 control mutants in the engine, 30 of 30 and 19 of 20 at the
top.

5 Hand-off Views
================

``make views`` builds the views of release 1.5.2 under
``build/LEVEL/views/`` and their SHA-256 in ``build/views.sha256``. The
sums are listed below, and a clean clone built them equal.

.. include:: release_views.txt
   :literal:

One GDS, LEF and netlist of each level serve both grades, and so do each
corner's SPEF and Liberty. The SPEF of each corner replaces release 1.5.1's
maximum and minimum files (``LEVEL_slow.spef``, ``LEVEL_typical.spef``,
``LEVEL_fast.spef``), and each corner's Liberty is characterized on that
corner's SPEF (integration notes, section 1.4). The mode constraints come
in one file for each grade and mode. Releases 1.5, 1.5.1 and 1.5.2 read the
same ``REVISION``, so the SoC tells their layouts apart by these sums, and a
metal-only fix is made on 1.5.2's layout.

6 Open Items
============

Every check of the sign-off passes at both levels and grades. The one open
row of signoff/pending is a target of the layout flow that the sign-off does
not judge.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends over the capacity held back for the
                            detailed router on 32 gcell edges, 23 of them along the north SRAM row's
                            pin edges, each by one track, and detailed routing is clean. The third
                            attempt, widening the long nets on Metal4 and TopMetal1 alone, removed the
                            3 edges that run 20a's wide nets took below unwrap bank 2, but the pin
                            edges' crowding moves with every placement (run record 20, section 4).
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed in the README. The
main ones are engine mutants 94, 97 and 104 without test or proof, the
scope of the Liberty check and of the fault grading, thin setup at 7.5 ns
(+0.100 ns at the top, +0.099 ns flat), and a clock window of about
0.08 ns for clk_core's aim.

7 Tools
=======

The tools and versions are those of release 1.2 (doc/release_notes_1.2.rst,
section 7). tools/README.rst names the synthesis, layout, simulation and
equivalence tools and the step that each runs, and why the open OpenROAD
extracts the routed layouts.

8 Reproduction
==============

``make signoff`` rebuilds both levels from a clean checkout to GDS and
their views, runs the project's own checks, the sign-off command with each
level's configurations of both grades, the engines' first, then the flat,
insertion, parasitics and Liberty checks on those runs, the power
breakdowns and the memory test's power runs of both grades. With
``SIGNOFF_FLAGS=--release`` it applies the release bars, and it runs with
``-j4``. Run 20y ran it from a clean clone of commit fa15da4 with an empty home
folder, in 54 minutes. ``make eco-checks`` signs off the ECO trials of
both grades and runs the own checks on them (runs 20u to 20x). Release
1.5.1 is reproduced the same way from a clean clone of 87e76da (run 19y).
