=====================================================
Run 21: Stuck-At Patterns and Release 1.5.3
=====================================================

Release 1.5.3 adds stuck-at capture patterns and a coverage report to
release 1.5.2's routed netlists, which do not change. The RTL is release
1.5's file for file (``make check-rtl-1.5``), ``REVISION`` stays
0x00000105, and the layouts are those of commit 32be856, whose view sums
``doc/release_views.txt`` holds. No ATPG tool is installed, so the patterns
come from the project's own pattern generator and fault simulators in
``atpg/``, in C++ (g++ -O2, no ``-march=native``) and Python. The runs of
this record are listed below.

=========  ==========================================  ==========================================  =================================
Run        Target or command                           What                                        Result
=========  ==========================================  ==========================================  =================================
21a        ``chainsim``, engine, first version         Chain test of 45,792 engine candidates      Section 2, 27 min 51 s
21b        ``chainsim``, flat top, rest                The top's candidates and the engine's       Section 2, 47 min 16 s
                                                       undetected ones, 60,974 faults, 8 threads
21c        ``make atpg``                               Patterns, lists and reports of both levels  Section 3
21d        Own checks of the stuck-at patterns         Committed files against the netlists        Section 4
21e        ``chainpar``, both levels                   The bit-parallel chain simulator            Section 2
21f, 21g   ``chainsim``, faster version                Engine and flat rest, committed lists       Identical lists, 316 s and 523 s
21h        ``chainsim``, faster version, flat top      All 218,638 candidates simulated flat       Same 186,992 detected, 28.8 min
21y        ``make -j4 signoff``, release bars          Release run from a clean clone              Section 5
21z        ``.ci/run``                                 CI from a clean clone                       Section 5
=========  ==========================================  ==========================================  =================================

1 The Tool
==========

The front end (``atpg/model.py``) reads the routed netlists and the slow
Liberty and writes a flat gate model: each standard cell with its truth
table, the scan flops and clock gates with their roles, the SRAMs as
macros and the chains as the stitch made them. Fill, tap, decap and
antenna cells are left out. The flat top links the top's routed netlist
with the engine's for ``u_engine0`` to ``u_engine3``. The models and their
fault counts are listed below.

=================  ==========  ========  =====  ================  ================  ===========
Level              Cells       Flops     Pins   Faults,           Faults,           Model
                                                uncollapsed       collapsed         run time
=================  ==========  ========  =====  ================  ================  ===========
``pc_engine``      35,874      4,421     125k   248,090           173,301           3 s
``rosebud_das``    174,120     21,069    597k   1,180,390         810,612           9 s
=================  ==========  ========  =====  ================  ================  ===========

The pattern generator (``atpg generate``) builds the capture frame of
section 7.6.2 of the integration notes, in which every SRAM output and,
for the figure of record, every functional input is unknown. It evaluates
each cell exactly over unknown inputs, as the simulator's cell models do,
and simulates 64 patterns a word with fault dropping on 4 threads. One
block of random patterns comes first, then PODEM with a limit of 1,000
backtracks a fault and up to 1,000 further faults merged into each
pattern, then a fill from a fixed seed and compaction by fault simulation
in reverse order. A fault that PODEM proves untestable is searched again
with full access (the SRAM outputs and functional inputs set, the SRAM
inputs and functional outputs seen). A test there makes it AU, a complete
search without one makes it redundant, and an aborted search leaves it
ND. Every limit is a count, so a run repeats exactly on any load, and the
engine's output is the same at 1, 2 and 4 threads.

A fault whose site lies on the shift path (the fan-in of the flops' SCD,
SCE, clock and clear pins, the clock gates and ``scan_out``) gets no
capture credit unless shift mode holds its site at its stuck value, since
the capture frame assumes that load and unload work. An input that a
shift-mode constant blocks at its cell is not on the shift path, such as a
clock gate's GATE pin behind SCE at 1. That refinement gave 471 engine
faults capture credit and raised the engine's figure from 97.60% to
97.80%.

2 Chain Test
============

DT-chain credit comes only from simulating the committed chain-integrity
patterns (``tests/cases/scan/LEVEL.stil``) cycle by cycle with the fault,
the functional inputs unknown and every flop powering up unknown
(``chainsim``). Each flop's power-up value is a named unknown, so a flop
whose clock a fault stops shows the same unknown at every strobe, and the
fault counts as detected where one strobe fails for either value of it.
That finds clock faults, which plain three-valued simulation cannot.

The first version took 27 min 51 s for the engine's 45,792 candidates at
4 threads (run 21a) and would have taken about 4.6 hours for the flat
top's 218,638. Two steps brought it within reach:

* The flat top's chain test drives each engine's chains with the same
  streams as the engine's own file, cycle for cycle, and holds the engine's
  ``scan_en``, ``scan_mode``, clock and reset the same way.
  ``atpg/chain_transfer.py`` checks that over all 3,695 vectors (236,480
  values) and carries the engine run's detections into the four engines,
  since the engine's functional inputs, unknown in its own run, carry values
  from the top's logic at the flat level and three-valued simulation is
  monotone. The flat run then simulates the top's 33,365 candidates and the
  engines' 25,413 undetected ones (run 21b, 47 min 16 s at 8 threads). It
  found 1,436 of the latter, detected through the top's known values.
  A one-off flat run of every one of the top's candidates with the faster
  simulator below (run 21h, 28.8 min at 4 threads) detected the same
  186,992 faults of the committed list; four (one pin in each engine) come
  out detected outright rather than by power-up.
* The simulator keeps each fault's differences from cycle to cycle, skips
  plain scan paths and most clock-high settles, and walks only the flops
  that change. The engine now takes 262 to 316 s at 4 threads with the same
  list, line for line (run 21f), and the flat rest 523 s at 8 threads
  (run 21g), both identical to runs 21a and 21b on the committed list's
  candidates.

A second, bit-parallel simulator (``chainpar``, three-valued without
labels) checks the first: on the whole engine none of its 26,098
detections is missing from the labelled run's list, and on drawn samples
of 300 faults of each level both find the same faults at the same strobes
(run 21e, engine 102 s and flat top 709 s at 4 threads).
``make check-chain-simulators`` repeats the engine sample and must refuse a
list with one detection added.

The chain test's detections are listed below.

=================  ==========  ===========  ===========  =================
Level              Candidates  Outright     Power-up     Not detected
=================  ==========  ===========  ===========  =================
``pc_engine``      45,453      26,079       13,364       6,010
``rosebud_das``    216,442     124,271      62,721       29,450
=================  ==========  ===========  ===========  =================

Most candidates that stay undetected are held at their stuck value in
shift (a flop's SCE stuck at 1, for instance) and take capture credit
instead.

3 Patterns and Coverage
=======================

``make atpg`` (run 21c) wrote the files below from the routed netlists of
32be856, with the chain lists of section 2.

=================  ========  =========  ======  ==========  ==========  =================
Level              Patterns  Tester     Test    Fault       STIL        Generation
                             time       cov.    cov.                    run time
=================  ========  =========  ======  ==========  ==========  =================
``rosebud_das``    896       26.48 ms   97.56%  90.48%      43.0 MB     35 s
``pc_engine``      393       11.63 ms   97.80%  90.90%      4.0 MB      11 s
=================  ========  =========  ======  ==========  ==========  =================

The classes of the flat run are listed in the integration notes, section
7.6.6, with the engines' share (97.97%, the engine's figure of record) and
the top's (95.08%). The second run, with the functional inputs set and the
outputs seen, reaches 97.64% at the top and 97.94% for the engine. The aim
of 98% is missed at both levels, by 0.44% at the top and 0.20% for the
engine. The 13,807 AU faults alone cost 1.8% at the top, and the SRAM
bypass and input hold proposed in section 7.6.6 of the integration notes
would address them and the 4,326 shift-path faults. The reports are
``tests/cases/scan/LEVEL_coverage.txt`` and ``LEVEL_coverage_access.txt``,
and the fault lists ``LEVEL_faults.txt.gz``, each generated by ``make
atpg``.

4 Checks
========

Each check below ran on the committed files and the routed netlists of
32be856, and each spoiled twin failed as it must (run 21d).

======================================  =====================================================  ======
Target                                  Result                                                 Time
======================================  =====================================================  ======
``check-atpg-coverage``                 Engine and flat top: ATPG CHECK PASS, every fault's    20 s,
                                        class held to the list, 100 redundant faults proven    24 s
                                        again, 2,000 detections confirmed by a second
                                        simulation
``check-atpg-coverage-bad``             A flipped expected value and a detected fault called   25 s
                                        aborted, each refused
``check-stuck-patterns-pc_engine``      393 patterns in parallel, 100 on the kit's flop        37 s
                                        model with the same states, 40 shifted serially
``check-stuck-patterns-rosebud_das``    896 patterns in parallel in 9 runs, 40 serially        206 s
``check-stuck-patterns-bad``            A flipped bit refused in both modes, a chain file      15 s
                                        with two cells swapped refused by the writer
``check-atpg-faults``                   150 engine and 60 top faults, every class, planted     see
                                        through a multiplexer on the pin: detected or not      below
                                        agrees with the lists
``check-atpg-faults-bad``               A DT fault tied for good fails the patterns            25 s
``check-atpg-rules-bad``                Five spoiled models, each refused by its own rule      22 s
``check-scan-exit``, ``-bad``           BIST_EN stays 0 at 23 SRAMs; without the zero load,    8 s,
                                        or with a reset in its place, it rises                 10 s
======================================  =====================================================  ======

5 Release Run and CI
====================

The release run (21y) ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` from
a clean clone of a0ee2af with an empty home folder. Its lines are listed
below (runs/21/release_checks.txt holds more).

======  ======================  =========================================
Run     Configuration           Verdict
======  ======================  =========================================
21y     ``pc_engine``           SIGNOFF PASS, 31 checks, release bars
        ``pc_engine_133``       SIGNOFF PASS, 31 checks, release bars
        ``rosebud_das``         SIGNOFF PASS, 32 checks, release bars
        ``rosebud_das_133``     SIGNOFF PASS, 32 checks, release bars
        Own and flat checks     Every one passed, each spoiled twin
                                refused; flat setup +0.599 / +0.099 ns,
                                hold +0.089 ns, as in run 20y
        View sums               Equal to ``doc/release_views.txt``
======  ======================  =========================================

The new own checks ran among the others under ``-j4``. The chain test of
the coverage check took 314 s for the engine and 1,052 s for the flat rest
at 4 threads, and the whole own-check step 25 minutes (08:28 to 08:53 on
the run's clock), ending with the flat top's coverage check. The release run
took 84 minutes in all, against release 1.5.2's 54 (run 20y), on a machine
that ran CI beside it for 17 of them. The budget of 20 minutes for the new
checks is probably exceeded: the run took 30 minutes longer, part of it from
the load, and the flat top's chain test (17.5 minutes) is the longest new
part. No run without the load was made to settle it.

CI (21z) ran ``.ci/run`` from a clean clone of a0ee2af with an empty home
folder: 30 steps passed in 17 minutes on a machine loaded by the release
run, the new ones among them (runs/21/ci.txt).

====================================  ======
Step                                  Time
====================================  ======
``atpg-unit``                         42 s
``check-atpg-rules-bad``              27 s
``check-chain-simulators``            25 s
``check-stuck-patterns-pc_engine``    40 s
``check-stuck-patterns-bad``          29 s
``check-scan-exit``                   10 s
``check-scan-exit-bad``               14 s
====================================  ======
