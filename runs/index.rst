===========
Run Records
===========

1 Runs
======

Each run that decided something is listed below with its record. Timing is at
the slow corner with 5% derates and the specification's uncertainty. Area is
the die area, or the standard-cell area where no die exists yet.

===  ================================  ============  ==========  =======  =========  ========  ===  ===========
No.  Run                               Stage         Setup WNS   TNS      Hold WNS   Overflow  DRC  Area
===  ================================  ============  ==========  =======  =========  ========  ===  ===========
01   FFT scaling, model                model         -           -        -          -         -    -
02   Trial synthesis, W = 16 to 12     synthesis     -1.28 ns    -230.7   -          -         -    0.61 mm2
                                                     (engine)                                       cells, W=16
03   ``pc_engine``, W = 16             global route  +0.779 ns   0        +0.100 ns  0         -    1.555 mm2
04   ``rosebud_das``, engine stub      detail route  +0.636 ns   0        +0.100 ns  0         0    6.983 mm2
05   Both levels, W = 12               detail route  +0.432 ns   0        +0.066 ns  5         0    6.985 mm2
06   ``pc_engine``, whole sign-off     sign-off      +0.696 ns   0        +0.056 ns  0         0    1.203 mm2
07   ``rosebud_das``, whole sign-off   sign-off      +0.542 ns   0        +0.054 ns  37        0    6.952 mm2
08   ``rosebud_das``, closure          sign-off      +0.542 ns   0        +0.099 ns  37        0    6.952 mm2
09   Release 1.0, both levels          sign-off      +0.542 ns   0        +0.099 ns  37        0    6.952 mm2
10   Mutant survivors                  bench         -           -        -          -         -    -
11   Capture mode, edge-fed IR drop    sign-off      +0.542 ns   0        +0.099 ns  37        0    6.952 mm2
12   Top floorplan against overflow    sign-off      +0.449 ns   0        +0.084 ns  10        0    6.998 mm2
     (not kept)
13   Engine ECO, release 1.2           sign-off      +0.542 ns   0        +0.099 ns  37        0    6.952 mm2
14   Power recovery, release 1.3       sign-off      +0.338 ns   0        +0.094 ns  1         0    6.952 mm2
15   Top clk_core insertion window     detail route  +0.407 ns   0        +0.091 ns  20        -    6.952 mm2
16   Mutant survivors, open benches    bench, proof  -           -        -          -         -    -
17   Spares, REVISION, release 1.4     sign-off      +0.541 ns   0        +0.097 ns  1         0    6.952 mm2
18   Memory BIST, release 1.5          sign-off      +0.361 ns   0        +0.105 ns  25        0    6.998 mm2
19   133 MHz grade, release 1.5.1      sign-off      +0.078 ns   0        +0.088 ns  6         0    6.998 mm2
     (7.5 ns; +0.578 ns at 8.0 ns)
20   Sign-off parasitics, release      sign-off      +0.100 ns   0        +0.088 ns  32        0    6.998 mm2
     1.5.2 (7.5 ns; +0.600 ns at
     8.0 ns)
21   Stuck-at patterns, release        test, sign-   +0.100 ns   0        +0.088 ns  32        0    6.998 mm2
     1.5.3 (layouts of run 20)         off
22   Test logic, release 1.6 (7.5 ns;  sign-off      +0.117 ns   0        +0.107 ns  1         0    6.998 mm2
     +0.617 ns at 8.0 ns)
===  ================================  ============  ==========  =======  =========  ========  ===  ===========

From run 06 on, the timing is the sign-off command's (hold at the fast corner
with minimum RC, setup at the slow corner with maximum RC), the overflow is
the final global route's, and DRC is the kit's deck on the merged GDS.
runs/signoff.csv holds the figures of the runs of record, written by
``signoff run --record``.

2 Records
=========

The records are the files of this folder, numbered as in the table. Run 06
is the whole sign-off of ``pc_engine`` (06_signoff_engine.rst) and run 07
that of ``rosebud_das`` (07_signoff_top.rst), each with the check lines, the
worst paths and the pictures of its run of record. Run 08 is the top's
closure to SIGNOFF PASS (08_closure.rst), class by class, with the attempts
on the global route's overflow. Run 09 holds the release runs of both levels
and ``make signoff`` from a clean clone (09_release.rst). Run 10 answers the
release runs' surviving mutants with a new top test and, for the rest,
reasoning from the RTL (10_mutants.rst). Run 11 adds the capture mode and
feeds the top's IR check at its straps' ends, with the whole and release runs
of both levels that follow (11_capture_ir.rst). Run 12 tries three more
changes of the top's floorplan against the global route's overflow, and
records why the best of them was not kept (12_overflow.rst). Run 13 is the
engine's ECO on the replica strobes in reset, its first form on metal alone
that the top's bench refused, the gated form with its frozen figures and
tests, and the whole and release runs of release 1.2 (13_eco.rst). Run 14 is
the power recovery of release 1.3: release 1.2's breakdown, the banked
delay lines that carry the saving, the layout changes that frozen pins and
outline needed, the breakdowns of both releases side by side, and the whole
and release runs of release 1.3 (14_power.rst). Run 15 finds why the top's
latest clk_core sinks were late and builds the tree and delay chains on the
extraction rules' wire values (15_clock.rst). Run 16 traces the survivors of
release 1.3 with the benches open, proves top mutant 92 equivalent behind the
top's feed rules and engine mutant 99 under any inputs, and gives the
engine's other seven with the reasons that no legal input exposes them
(16_mutants.rst). Run 17 adds the spare cells and ``REVISION``, tries the
metal-only ECO stage once at each level, and holds the whole and release
runs of release 1.4 (17_release.rst). Run 18 adds the memory BIST of all 23 SRAMs, grows both outlines for its
logic, repeats the metal-only ECO trials on the new layouts, measures the
test's power and IR drop, and holds the whole and release runs of release
1.5 (18_release.rst). Run 19 times release 1.5's layouts at 7.5 ns by path
class, lays the same logic out again for a 133 MHz speed grade with the
SRAMs clocked early, the via resistances of the technology LEF and the
clock chains trimmed, and holds the whole, memory-test, ECO-trial and
release runs of release 1.5.1 at both grades (19_speed_grade.rst). Run 20
compares the flow's parasitics with the sign-off's on release 1.5.1's
layouts, has the flow extract as the sign-off does, lays both levels out
again with the clock aims set anew, and holds the whole, memory-test,
ECO-trial and release runs of release 1.5.2 (20_parasitics.rst). Its parts
under runs/20 give the flat checks on the sign-off's run folders
(flat_baseline.rst), the engine's Liberty against its layout
(engine_liberty.rst), the functional memory test program and its fault
grading (memory_program.rst) and the mutant proofs (mutants.rst). Run 21
adds stuck-at capture patterns and coverage to release 1.5.2's netlists with
the project's own pattern generator and chain-test simulators, checks them
on the gates, and holds the release run of release 1.5.3
(21_stuck_at.rst). Run 22 adds the test logic that a recovery budget chose (SRAM
input observation, the macros' enables held off and the top's functional
inputs held in ``scan_mode``, shared macro ties), lays both levels out
again, generates the stuck-at patterns again and holds the whole runs and
the release run of release 1.6 (22_test_logic.rst, excerpts in runs/22).
