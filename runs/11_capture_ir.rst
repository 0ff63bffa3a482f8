==============================================
Run 11: Capture Mode and Edge-Fed IR Drop
==============================================

Release 1.0 left two gaps in what the sign-off measured. The tester's capture
pulse, with ``scan_mode`` at 1 and ``scan_en`` at 0, was timed in neither
mode, and the top's IR drop was computed with each supply fed over the whole
length of every TopMetal2 strap, which hides the drop along the straps. Both
are closed here without a change of the layout. The layouts of both levels
were rebuilt from the new constraints and came out byte for byte as those of
run 08 (final DEFs and the top's netlist compared by checksum).

1 Changes
=========

Mode ``capture`` joins ``func`` and ``shift`` in the SDC of each level and in
both sign-off configurations (commit cba84ac). It runs both clocks at the
tester's 40 ns like shift, with ``scan_en`` held at 0 and ``scan_mode`` at 1,
so the functional paths are timed with every clock gate open and the resets
held off. The chain pins keep a quarter of the tester's period, as in shift.
At the top, each reset port still reaches the first stage of its crossing
reset and of the other domain's view in capture, so those two crossings are
listed for capture as well as func. The own flat-timing check and the
committed SDC views cover the new mode.

The top's IR check now feeds each supply at the ends of its TopMetal2 straps
on the die's west and east edges, where the SoC's grid meets them, and from
the east end alone for the straps that stop at the PLL keep-out (commit
93d73fe). ``scripts/feed_points.py`` writes the 83 points of each net from
the routed DEF into signoff/rosebud_das.feed.toml, which the configuration
includes and the rebuilt check holds to the built copy. The engine is still
fed over its TopMetal1 supply pins, which the top's straps cross every 50 um.

2 Runs
======

The runs are listed below. Run 11a is the engine's whole run, 11c the top's,
on the layouts of commit cba84ac.

======  =========  ================================================  ==============  =======  ======================================
Run     Commit     Command                                           Verdict         Time     Note
======  =========  ================================================  ==============  =======  ======================================
11a     cba84ac    ``signoff run signoff/pc_engine.toml``            FAIL            17 min   31 checks pass; record: 6 exceptions
                                                                                              and 26,640 timed endpoints against
                                                                                              4 and 17,760 recorded
11b     fbb0230    ``signoff run signoff/pc_engine.toml --only       PARTIAL         2 min    Renewed the engine's timing figures
                   slack,exceptions,sdc,constrained,clocks                                    in runs/signoff.csv
                   --record``
11c     23baf76    ``signoff run signoff/rosebud_das.toml``          FAIL            26 min   31 checks pass; record: 8 exceptions,
                                                                                              32 excepted and 22,240 timed
                                                                                              endpoints; levels: read run 11a
11d     23baf76    ``signoff run signoff/pc_engine.toml --release``  PASS, release   17 min   32 checks pass
11e     dc49e8e    ``signoff run signoff/rosebud_das.toml --only     PARTIAL         3 min    Renewed the top's timing figures in
                   slack,exceptions,sdc,constrained,clocks                                    runs/signoff.csv
                   --record``
11f     7464d55    ``signoff run signoff/rosebud_das.toml            PASS, release   13 min   33 checks pass
                   --release``
11g     7464d55    ``make signoff SIGNOFF_FLAGS=--release`` from a   FAIL            6 min    Layouts rebuilt; the own scan check
                   clean clone                                                                could not read the shift period
11h     89b1bf7    ``make signoff SIGNOFF_FLAGS=--release`` from a   PASS, release   30 min   Own checks pass; 31 and 32 checks
                   clean clone                                                                pass, ``lock`` not applicable
======  =========  ================================================  ==============  =======  ======================================

Run 11a's record check failed only on the figures that the new mode adds,
as expected, and run 11b wrote them. Commit fbb0230 adds the top bench's
``short_disable`` test of run 10, which run 11c includes. Run 11c failed its
record check on the same kind of figures, and its levels check, which reads
the engine's last whole run (``fail pc_engine: .../r10_engine/report.json
says FAIL``, run 11a). After the engine's release run 11d and the top's
record run 11e, the release run 11f passed every check. Between 11d and
11f only documents and runs/signoff.csv changed.

Run 11g, from a clean clone, rebuilt both layouts and then stopped in the
project's own scan check: the parser of the shift period expected the old
form of the line and found none (``constraints/pc_engine.sdc gives 0 shift
periods, one expected``). Commit 89b1bf7 lets it read the mode list, and
every own check passed at once in the working tree; run 11h repeats the
clean clone. Release 1.1 is commit 89b1bf7, whose sign-off inputs equal
those of 7464d55.

Run 11h cloned commit 89b1bf7 into an empty folder, with an empty home
folder, and ran ``make signoff SIGNOFF_FLAGS=--release``: syntheses, both
layouts to GDS, the views, every own check, then the sign-off command with
the release bars at each level. Both levels passed in 30 minutes, with every
figure of runs 11d and 11f but the simulation times, and the 24 view
checksums of doc/release_views.txt byte for byte. The ``lock`` check was not
applicable, since the clone has no copy of the locked limits beside it. Its
check lines are in 11/clone_engine.txt and 11/clone_top.txt.

The check lines of runs 11d and 11f are in 11/engine_release.txt and
11/top_release.txt, and those of run 11c in 11/top_whole.txt. Run 11f, cut
to its verdicts:

.. include:: 11/top_release.txt
   :literal:

3 Figures
=========

The capture mode's worst slack at each level is listed below, from runs 11a
and 11c, beside the shift mode's of the same runs. Setup is at the slow
corner with maximum RC and hold at the fast corner with minimum RC.

===============  ==================  ==================  ==================  ==================
Level            Capture setup       Capture hold        Shift setup         Shift hold
===============  ==================  ==================  ==================  ==================
``pc_engine``    +27.787 ns          +0.056 ns           +27.787 ns          +0.056 ns
``rosebud_das``  +3.418 ns           +0.099 ns           +3.418 ns           +0.099 ns
===============  ==================  ==================  ==================  ==================

At the top, capture setup is bound by the reset ports' 4.0 ns bound
(``set_max_delay``) to the synchronizers' first stages, the same paths that
bind shift, and hold by the same paths as func. In the engine, capture setup
is bound by the chain outputs' 10 ns budget and hold by the replica RAM's
data inputs, as in shift. The flat timing of the whole top with the four
engines' netlists (``make check-flat-timing`` at commit cba84ac) gives the
same in capture as in shift::

   PASS flat setup capture slow worst slack   3.422 ns, total negative    0.000 ns
   PASS flat hold  capture fast worst slack   0.042 ns, total negative    0.000 ns

The top's IR drop with each feed is listed below. Both runs used the
workload's 162.8 mW, with each engine at the 31.34 mW of its own run.

=========================================  ============  ==========================================
Feed                                       Drop          Run
=========================================  ============  ==========================================
Whole TopMetal2 straps                     0.120%        09c (release 1.0)
Strap ends on the west and east edges      0.373%        11c (4.48 mV of 1.2 V)
=========================================  ============  ==========================================

With the engine's own 0.07% (run 11a), the drop through the hierarchy is
about 0.44%, against the 3% of the specification.

The five worst capture paths of each clock and level, condensed from the
runs' path reports by ``scripts/path_excerpts.py``:

.. include:: 11/capture_paths.txt
   :literal:

4 Not Run or Open
=================

* The global-route overflow of the top is unchanged (37 tracks), since the
  layout is unchanged.
* Capture is timed at the tester's 40 ns only. No at-speed capture (launch
  and capture at 8 ns) is planned, and none is timed.
* The engine's IR feed is its whole TopMetal1 pins, not the TopVia2 points
  of the top, which lie every 50 um along them.
