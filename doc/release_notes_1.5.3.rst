=======================================
Rosebud-DAS: Release Notes, 1.5.3
=======================================

1 Release
=========

Release 1.5.3 of Rosebud-DAS is release 1.5.2's netlists and layouts with
stuck-at scan test patterns for the tester and a fault coverage report of
both levels. The RTL is release 1.5's byte for byte (``make
check-rtl-1.5``), ``REVISION`` stays 0x00000105, and every layout view's sum
equals release 1.5.2's (``doc/release_views.txt``). Release 1.5.3 is commit
a0ee2af. It contains the following:

* Everything of release 1.5.2 (doc/release_notes_1.5.2.rst), unchanged.
* Stuck-at capture patterns of both levels in STIL 1.0, beside the
  chain-integrity patterns in ``tests/cases/scan``, with each level's
  fault list and coverage reports.
* The project's own pattern generator and fault simulators (``atpg/``),
  ``make atpg``, which writes those files from the routed netlists, and the
  own checks that hold them (section 4).
* The integration notes' new section 7.6 on stuck-at test (fault model,
  test mode, entry and exit order, scan rules, patterns, coverage and what
  stays untested), the design review's section 9 and run record 21.

2 The Change
============

Release 1.5.2 was full scan, with 30 chains of at most 737 flops, but its
tester patterns were chain-integrity patterns alone (flush and 0011). No
pattern captured the logic between the scan flops, and no figure said how
much of it the scan design can test. Release 1.5.3 adds those patterns and
figures and changes no logic and no layout:

* Stuck-at 0 and 1 on every pin of every standard cell of the routed
  netlists, collapsed by the usual equivalence rules, counted in five
  classes (DT-chain, DT, UD, AU, ND) as the integration notes' section
  7.6.1 defines them. DT-chain credit comes only from simulating the
  chain-integrity patterns with the fault, the functional inputs unknown
  and every flop powering up unknown.
* Capture patterns with ``scan_mode`` at 1, one capture pulse of both
  clocks in phase at 40 ns, the resets held, the SRAM outputs and the
  functional inputs unknown, and only ``scan_out`` and the flops observed.
* The order in which the SoC enters and leaves scan mode, with an all-zero
  load before ``scan_mode`` falls, so that ``BIST_EN`` cannot rise beside a
  functional SRAM access (integration notes, section 7.6.3). The stuck-at
  STIL ends with that load.

3 Targets
=========

Release 1.5.2's targets and figures hold unchanged, since the netlists and
layouts are the same (doc/release_notes_1.5.2.rst, section 3). The targets
of this release are listed below, with the figures of ``make atpg`` on the
routed netlists of 32be856 (run record 21).

==========================================  ==================  ===================  ===================
Target                                      Required            ``pc_engine``        ``rosebud_das``
==========================================  ==================  ===================  ===================
Stuck-at test coverage, collapsed faults    aim >= 98%          97.97% (share of     97.56%, missed
                                                                the flat run),
                                                                missed
Stuck-at fault coverage, collapsed faults   reported            91.05%               90.48%
Test coverage with functional ports set     reported            97.94% (alone)       97.64%
and seen
Patterns, tester time at 25 MHz             reported            393, 11.63 ms        896, 26.48 ms
                                                                (trial)
Scan rule check                             pass                pass                 pass
Committed patterns on the routed netlists   every value         pass                 pass
Fault cross-check in the simulator          agree, >= 200       150 of 150 agree     60 of 60 agree
                                            faults
Coverage as committed                       no difference       pass                 pass
Scan exit with ``BIST_EN`` watched          no rise             pass                 pass
==========================================  ==================  ===================  ===================

The engine's own file is a trial: its figure of record is its share of the
flat run. The aim of 98% is missed by 0.44% at the top and 0.03% for the
engines' share, and the integration notes' section 7.6.6 lists what stays
untested by class and unit, with the test logic that would recover it as a
proposal for a later release.

4 Benches and Checks
====================

The benches only gain checks. ``git diff fa15da4 -- tb tests/cases`` leaves
``tb`` unchanged and adds to ``tests/cases/scan`` the stuck-at files and
their description. The new own checks are listed below, each with a
spoiled twin that must fail.

===============================  =========================================================
Target                           Check
===============================  =========================================================
``check-atpg-coverage``          The committed STIL fault-simulated again, with the chain
                                 test simulated again, every fault held to the committed
                                 list, 100 redundant faults proven again a level
``check-stuck-patterns-LEVEL``   The STIL on the routed netlists, every pattern loaded at
                                 once, and 40 shifted through the scan ports
``check-atpg-faults``            210 faults of every class planted in the simulation
                                 through a multiplexer on the pin, detected or not as the
                                 lists say
``check-chain-simulators``       The bit-parallel chain simulator against the labelled one
``check-atpg-rules-bad``         Each scan rule on a spoiled model
``check-scan-exit``              Entry and exit with ``BIST_EN`` watched at every SRAM
``atpg-unit``                    The generator's and chain simulator's hand-made cases
===============================  =========================================================

5 Hand-off Views
================

The layout views are release 1.5.2's, with the sums of
``doc/release_views.txt``, which a clean clone built equal. The test views
of this release are the committed files listed below, with their SHA-256.

.. include:: release_test_views_1.5.3.txt
   :literal:

6 Open Items
============

The open row of signoff/pending is release 1.5.2's (global-route overflow,
32 edges). The stuck-at aim of 98% is missed at both levels, and the known
weaknesses of the stuck-at work are listed in the README, among them the
engines' DT-chain credit at the flat level carried over from the engine's
own chain test on streams proven equal, and the budget of 20 minutes for the
new checks, which the release run probably exceeded (section 8).

7 Tools
=======

The tools and versions are those of release 1.2 (doc/release_notes_1.2.rst,
section 7). No ATPG is installed, so the pattern generator and the fault
simulators are the project's own, built by g++ from ``atpg/src``.

8 Reproduction
==============

``make atpg`` writes the stuck-at files of both levels from the routed
netlists; its chain tests dominate its run time. ``make signoff`` runs the
new checks among the own checks. The release run of the sign-off command is
listed below.

======  ==========================  ==============================  ========================  =======
Run     Configuration               Command                         Verdict                   Time
======  ==========================  ==============================  ========================  =======
21y     ``pc_engine``,              ``make -j4 signoff              PASS, 31, 31, 32 and 32   84 min
        ``pc_engine_133``,          SIGNOFF_FLAGS=--release`` from  checks with the release
        ``rosebud_das``,            a clean clone of a0ee2af        bars, own, stuck-at and
        ``rosebud_das_133``                                         flat checks pass, view
                                                                    sums equal
======  ==========================  ==============================  ========================  =======

Its record check held its figures to runs/signoff.csv, whose rows are the
runs of record of release 1.5.2 on the same layouts. The own checks took
25 minutes of it, ending with the flat top's coverage check, whose chain
test took 314 s for the engine and 1,052 s for the flat rest at 4 threads.
Release 1.5.2 is reproduced the same way from a clean clone of fa15da4
(run 20y).
