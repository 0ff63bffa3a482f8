=====================================================
Run 22: Test Logic for Stuck-At Coverage, Release 1.6
=====================================================

Release 1.5.3 missed the stuck-at aim of 98% test coverage of collapsed
faults: 97.56% on the flat run of ``rosebud_das``, 97.97% for the engines'
share and 95.08% for the top's own logic (run record 21). Release 1.6 adds
the test logic that a recovery budget chose, lays both levels out again
from release 1.5.2's floorplans and flow, and generates the patterns again
on the new netlists. Nothing changes in function. The runs of this record
are listed below.

=========  ==========================================  ==========================================  =================================
Run        Target or command                           What                                        Result
=========  ==========================================  ==========================================  =================================
22a        ``make atpg-budget``                        The budget on release 1.5.3's fault lists   Section 1
22b        Trial layouts, their ``make atpg`` and      Observe flops behind a clock gate with      Engine FAIL (constrained);
           whole engine runs                           its enable tied low                         sections 2 and 4
22c        Overflow attempt on 22b                     Wide rule before the full global route      17 edges, not kept (section 3)
22d - 22g  ``pc_engine``, ``_133``, ``_mbist``,        Whole runs, ``--record``, on the layouts    Section 5
           ``_133_mbist``                              of record (commit a0b3054)
22h - 22k  ``rosebud_das``, ``_133``, ``_mbist``,      The same for the top                        Section 5
           ``_133_mbist``
22l        ``make atpg``                               Patterns, lists and reports of record       Section 4
22m        ``make check-flat-timing``,                 Flat timing, insertion, port registers      Section 5
           ``check-insertion``
22u - 22x  ``make eco-checks``                         Metal-only ECO trials of both levels and    Section 5
                                                       grades
22y        ``make -j4 signoff``, release bars          Release run from a clean clone              Section 6
22z        ``.ci/run``                                 CI from a clean clone                       Section 6
=========  ==========================================  ==========================================  =================================

1 Budget
========

The budget was written before any RTL, from release 1.5.3's committed
fault lists and gate models (``make atpg-budget``, 5 min 42 s,
``runs/22/budget.txt`` and ``runs/22/budget_pins.txt``). It traces each
au-unobserved fault to the macro pin groups that its cone reaches, prices
each group at one XOR2 a net, and checks each estimate by running the
generator on copies of the model with the chosen pins observed, the
enables held and the inputs tied. The classes that no logic of the
proposal reaches are counted apart, as listed below for the flat run.

==============================================  ==========  ==================================================
Class                                           Faults      Treatment
==============================================  ==========  ==================================================
Tie cells on the macros' constant pins          3,318       Shared in layout, one a value and eight pins of a
                                                            macro (the kit's fanout limit): 438 stay AU
Capture registers' D and SCE pins (top)         1,053       Stay AU: no bypass on the read path
Seen only at functional outputs (top/(own))     154         Not observed: 1,358 um2 for 154 faults, the least
                                                            yield of every group
Seen only at SRAM inputs                        7,496       Observed by the XOR trees
Shift-path ND in u_cordic, u_pair, u_marker     398         D reads the flop itself or a flop further down the
                                                            broken chain; no test logic of the proposal
                                                            reaches them
New logic's own untestable faults               161 (est.)  The hold gates' ``scan_mode`` pins stuck at pass,
                                                            the observe flops' tied clears
==============================================  ==========  ==================================================

The budget's estimate of the figures after each piece is listed below
(section 5 of the budget). Its tie row counts one tie a value and macro,
38 cells, where the layout keeps 438 to stay within the fanout limit, which
costs about 0.05% of the flat figure.

==========================================  ==========  ==========  ==========
Step                                        Flat        Engines     Top
==========================================  ==========  ==========  ==========
Release 1.5.3                               97.56%      97.97%      95.08%
Tie cells shared                            97.98%      98.31%      96.05%
SRAM inputs observed                        98.79%      99.19%      96.40%
Macro enables held off                      98.77%      99.17%      96.34%
Functional inputs held (after)              98.82%      99.17%      96.70%
==========================================  ==========  ==========  ==========

The RTL took its observe lists from the budget's pin groups (part one,
``budget_pins.txt``) within the spare area of the floorplan: each wrapper
observes its own enables and read address, its write port where no other
memory of the unit already does (framer ring 1 and unwrap banks 1 to 3
share their unit's port), and the BIST bus at one memory a level (the
product buffer in the engine, the gauge delay at the top). The budget's
second part, which came after the RTL, would leave out some write data for
area and observe more of the BIST address. The figures of section 4 are
those of the lists as built.

2 Test Logic
============

Only the memory wrappers of both kits, the top units that take the
functional inputs, and the wiring of ``scan_mode`` change. The RTL diff
against release 1.5 is listed file by file in the release notes, section
2. Synthesis added 225 cells and 2,626 um2 to the engine and 206 cells and
3,486 um2 to the top, and the starting utilization rose from 64.5% to
64.9% (target 64 +- 1%) and from 59.0% to 59.7% (at most 60%).

The observe flops were first clocked through the project's clock gate with
its enable tied low and ``scan_mode`` on its test pin. The first whole
engine runs (22b) failed the constrained check at five endpoints::

    FAIL  constrained  23 of 26 items passed, 368 s
          fail endpoints/shift: 5 endpoints are unconstrained: spare_34_flop_0/SCD, ...

The timer stops the clock at a gate whose enable is a constant 0, in shift
and capture as well as in function, so the scan input of each observe
flop's successor on the chain was timed in no mode. The flops now run on
the free clock and load only in ``scan_mode``, holding their value in
function (commit a47eeaa). Their clock pins toggle in function, which the
power figures of section 5 include. On a trial layout the constrained,
slack, electrical and clocks checks then passed at both levels at 7.5 ns.

Function is proved unchanged by ``make check-rtl-equal-1.5``: the working
tree's RTL with ``scan_mode`` and ``scan_en`` at 0 against release 1.5's
(480db97), at both levels and with both kits' wrappers, with the
candidate's revision set back to 0x0105 in its own copy. The four proofs
take about 23 s. Its spoiled twin turns every ``~scan_mode`` of one file
into ``scan_mode`` at a time, and each proof that reads the file must find
a difference::

    rtl/das_axil_slave.v spoiled, refused at rosebud_das sky130    difference at s_axil_awready
    rtl/ihp/mem_1p_512x32.v spoiled, refused at pc_engine ihp      difference at u_replica.u_memory.u_macro.A_MEN

The proof does not show that the observe flops stay quiet in function,
since no compared point reads them: a copy that loads them in function
passes it too.

3 Layouts and Timing
====================

Both levels were laid out again from release 1.5.2's floorplans, pins and
flow. The one change of the flow is ``share_macro_ties`` (``flow/lib.tcl``),
which after the tie repair gives the tied pins of each macro one tie cell a
value and run of eight pins along the macro's edge: 73 ties in an engine in
place of 552, and 146 at the top in place of 1,110. The results of the flow
on the layouts of record are listed below.

==========================================  ==========================  ==========================
Figure                                      ``pc_engine``               ``rosebud_das``
==========================================  ==========================  ==========================
Chains (flops)                              738 (5), 739                648 (4), 649, 155
Starting utilization                        64.9% (64.5%)               59.7% (59.0%)
Flow setup after eco, 7.5 ns                +0.278 ns                   +0.117 ns
Flow hold after eco                         +0.119 ns                   +0.107 ns
Gcell edges over capacity, last route       0                           1 (32)
==========================================  ==========================  ==========================

Release 1.5.3's figures are given in brackets where they differ. The
trial layouts of 22b were judged from their routes, which take about four
minutes for both levels, and the placed netlists of the layouts of record
were run through ``make atpg-placed`` for this record afterwards: 98.74%
flat of 792,194 collapsed faults (no clock-tree or hold buffers yet) and
98.92% for the engine alone, against 98.62% and 98.83% on the routed
netlists (53 minutes, at low priority beside the release run). No layout was routed on a guess: each was read at placement (flow setup
at the placed stage +0.017 ns at the top) and again after routing.

The SRAM-read class and the input ports' paths are listed below at both
grades, before and after, from the sign-off's own slack tables
(``runs/22/path_classes.txt``, each as endpoints under 0.3 ns and the least
slack). No bypass sits on the read path, so the SRAM-read class keeps its
margin, and the input holds cost the worst input path about 0.3 ns of its
1 ns and more of slack.

======================================  ==================  ==================  ==================  ==================
Class, least setup slack                ``pc_engine``       ``pc_engine``       ``rosebud_das``     ``rosebud_das``
                                        8.0 ns              7.5 ns              8.0 ns              7.5 ns
======================================  ==================  ==================  ==================  ==================
SRAM reads, release 1.5.3               +0.739 ns           +0.239 ns (32)      +0.600 ns           +0.100 ns (102)
SRAM reads, release 1.6                 +0.778 ns           +0.278 ns (17)      +0.617 ns           +0.117 ns (101)
Ports, release 1.5.3                    +2.212 ns           +1.712 ns           +1.324 ns           +0.824 ns
Ports, release 1.6                      +2.076 ns           +1.576 ns           +1.009 ns           +0.509 ns
======================================  ==================  ==================  ==================  ==================

The worst port path of the top is ``m_axis_tready`` to the output
register, in both releases, and now passes its hold gate. The flat check's
SRAM-read figures are in section 5.

The top's global route ends at one gcell edge over the capacity held back
for the detailed router, at the die's north edge where ``s_axil_wdata[4]``
and ``[7]`` share a vertical edge by one track; the full route before the
last repairs ends at 43 edges. Detailed routing is clean. The trial layout
of 22b had ended at 2 edges, both taken by wide AXI4-Lite nets in one
column of the north SRAM row's pin band. The one attempt of this release
(22c), of a kind that the pending row did not list, gave the long nets
their wide rule before the full global route, from the route's own slew
estimate over 0.85 ns, so that its congestion iterations would make room
for them. The estimate flagged 43 nets, the full route ended at 176 edges
and the last route at 17, so the attempt was not kept. The row stays in
``signoff/pending`` with the new figure, which is also the best of any
release.

.. image:: img/22_top_route.png
   :width: 100%

The routed top of the layouts of record is shown above.

4 Stuck-At Coverage
===================

``make atpg`` on the routed netlists of the layouts of record (22l, 45
minutes on a loaded machine, with the flat chain test at 8 threads) gives
the figures below, beside release 1.5.3's (run 21c) and the budget's
estimate. The trial layouts of 22b, with the observe flops behind a clock
gate, gave 98.51%, 98.85% and 96.48%.

=============================  ============  ============  ============  ============
Test coverage, collapsed       Release       Budget        Release       Collapsed
faults                         1.5.3         (est.)        1.6           faults
=============================  ============  ============  ============  ============
``rosebud_das``, flat          97.56%        98.82%        98.62%        812,766
Engines' share (of record)     97.97%        99.17%        99.00%        695,302
Top's share                    95.08%        96.70%        96.30%        117,464
``pc_engine`` alone (trial)    97.80%        -             98.83%        173,984
=============================  ============  ============  ============  ============

The aim of 98% is met at the flat run and for the engines' share, the
figures of record. Fault coverage is 91.73% flat (90.48%), and the
uncollapsed figures are 98.29% and 92.17% of 1,187,796 faults. With the
functional inputs set and the outputs seen the flat run reaches 98.64%
and the engine alone 98.97%. The flat run takes 870 patterns (896), 644,539
tester cycles and 25.78 ms at 25 MHz, in a STIL file of 41.9 MB against its
budget of 64 MB; the engine's trial takes 369 patterns and 10.95 ms in
3.8 MB against 6 MB. The flat classes are listed below.

===========================  ==========  ==========
Class and reason             1.5.3       1.6
===========================  ==========  ==========
DT-chain                     186,992     186,680
DT                           546,466     558,852
UD                           58,785      56,767
AU, unobserved               7,650       2,582
AU, access                   6,157       2,974
ND, shift path               4,326       4,618
ND, aborted                  222         289
ND, undecided or possible    14          4
===========================  ==========  ==========

The top's share stays under 98%, as the budget said it would, and the
units of the flat run under 95% are listed below with what stays.

=========================  ======  =====  =====  ============================================================
Unit                       Test    AU     ND     What stays
=========================  ======  =====  =====  ============================================================
``top/(own)``              72.85%  158    6      The port buffers of the functional outputs, seen only there
``u_framer``               84.24%  422    103    The ring memories' capture registers (D and SCE) and their
                                                 read data; write data of ring 1, which ring 0 observes
``u_unwrap``               87.05%  1,503  343    The banks' capture registers and read data (64 bits a bank),
                                                 write data of banks 1 to 3, shift-path faults behind them
``top/(glue)``             89.02%  93     140    Not traced by cell in this release
``u_adc_capture``          89.67%  35     3      Not traced by cell; 104 of its faults are UD behind the holds
``u_engine0/(glue)``       91.25%  45     71     Not traced by cell; the other engines alike
=========================  ======  =====  =====  ============================================================

The aborted faults after the first search at 1,000 backtracks went to a
second search at 100,000 (``ATPG_BACKTRACKS_SECOND``): of 387 at the flat
top it detected 5 and proved 89 untestable in 166 s, and 289 stay ND
aborted, 260 of them in the engines' FFT twiddle multipliers (65 an
engine), 16 in ``u_cordic`` and 13 elsewhere. They are listed by unit in
the coverage report; no undecided fault remains. A trial at 1,000,000
backtracks on release 1.5.3's netlists left 75 of 226 in 621 s, which the
coverage check would repeat at every sign-off, so the limit stays at
100,000.

The scan rule check passes at both levels: 21,112 flops on 30 chains of at
most 739, 233 clock gates enabled by ``scan_mode``, every clear held, no
loop, and 103 functional inputs and 1,216 SRAM outputs as X sources.

5 Sign-Off Runs
===============

The whole runs of the eight main and memory test configurations were made
in the working tree's build on the layouts of record, with ``--record``
(runs 22d to 22k, excerpts in ``runs/22/whole_runs.txt``). Their verdicts
are listed below.

=========  ===========================  ==============================================================
Run        Configuration                Verdict
=========  ===========================  ==============================================================
22d, 22e   ``pc_engine``, ``_133``      FAIL, 30 checks passed: ``faults`` (5 of 13), whose patches
                                        were written against release 1.5's wrappers
22f, 22g   ``pc_engine_mbist``,         PASS, 30 checks each
           ``_133_mbist``
22h        ``rosebud_das``              FAIL, 30 checks passed: ``levels`` (the engine's report says
                                        FAIL) and ``mutants``, whose bench did not start
                                        (``Text file busy`` from the operating system)
22i        ``rosebud_das_133``          FAIL, 31 checks passed: ``levels`` alone
22j, 22k   ``rosebud_das_mbist``,       PASS, 31 checks each
           ``_133_mbist``
=========  ===========================  ==============================================================

The sixteen planted faults whose patches copy a memory wrapper or edit a
unit were written again from release 1.6's wrappers, each differing from
its wrapper only in the module name, banner and faulty line as before
(commit 2532a0f). The sign-off's own faults check then passed with
``--only faults``: 13 of 13 in the engine (848 s) and 10 of 10 at the top
(799 s). The release run of section 6 runs every check whole again.

The figures of the runs of record are listed below. The power goals of
release 1.3 and the IR-drop limits hold at both grades, and the top counts
each engine at its own run's power.

================================  ================  ================  ================  ================
Figure                            ``pc_engine``     ``pc_engine``     ``rosebud_das``   ``rosebud_das``
                                  125 MHz           133 MHz           125 MHz           133 MHz
================================  ================  ================  ================  ================
Setup, slow corner                +0.778 ns         +0.278 ns         +0.617 ns         +0.117 ns
Hold, fast corner                 +0.119 ns         +0.119 ns         +0.107 ns         +0.107 ns
Power, workload                   32.05 mW          34.19 mW          167.13 mW         178.27 mW
IR drop, workload                 0.112%            0.119%            0.399%            0.426%
Power, memory test                18.22 mW          19.44 mW          129.06 mW         137.66 mW
IR drop, memory test              0.080%            0.086%            0.450%            0.480%
================================  ================  ================  ================  ================

The flat checks on the sign-off's netlists and parasitics (22m,
``runs/22/flat_checks.txt``) pass at both grades: +0.617 ns of setup at
8.0 ns, +0.117 ns at 7.5 ns and +0.092 ns of hold, ``clk_core``'s sinks
at 4.586 to 4.990 ns with its port registers at 4.824 to 4.946 ns, and
``clk_cfg``'s at 4.859 to 4.925 ns (port registers 4.859 to 4.915 ns),
each spoiled input refused. At 7.5 ns the flat SRAM-read class holds 168
endpoints under 0.3 ns with +0.117 ns the least, against 234 and +0.099 ns
on release 1.5.3's layouts.

The metal-only ECO trials were made again on the layouts of record with
``make eco-checks SIGNOFF_FLAGS=--record``. The engine's trial gives a
replica multiplier's XOR gate to a spare 13.4 um away, and the top's moves
``REVISION`` bit 0 from its low tie to the spare high tie 3.8 um away, so
that the top reads 0x00000107 (``eco/rosebud_das.patch`` now sets 0x0106
to 0x0107). The engine's trials passed at both grades (22u, 22v:
``SIGNOFF PASS pc_engine_eco`` and ``pc_engine_133_eco``, 30 checks each,
figures recorded; a first run without ``--record`` failed only its record
check, whose rows were release 1.5.2's). The top's trials (22w, 22x) passed
every check that ran, 30 and 28 of them, DRC and LVS among them, but
``levels``, which reads the engine's run of record 22d and its FAIL of the
old planted faults; they were stopped before their record check, together
with the release run that a full disk had failed (section 6), and the
trials' own checks on the ECO'd databases did not run. The top's trials are not signed off in this
release.

6 Release Run and CI
====================

The release run 22y, ``make -j4 signoff SIGNOFF_FLAGS=--release`` from a
clean clone of b1025c4 with an empty home folder, ended as listed below
(excerpts in ``runs/22/release_checks.txt``).

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
Syntheses, layouts, views       View sums equal to ``doc/release_views.txt`` (32 views)
``pc_engine``, ``_133``         SIGNOFF PASS, 31 checks each, release bars
``rosebud_das``, ``_133``       SIGNOFF PASS, 32 checks each, release bars
Own checks, beside the          Every one passed, each spoiled twin refused (exit 0 after
sign-off runs                   2,800 s, when the sign-off runs ended)
Flat checks, power breakdowns,  Pass: flat timing, insertion, parasitics, the engine's Liberty,
                                each spoiled input refused; memory test's power and IR
                                with ``--only power,ir``
memory test's power and IR
Whole run                       65 minutes (3,890 s)
==============================  ==============================================================

The own checks ran beside the sign-off runs and had ended when the top's
pair ended, 2,800 s after the start, so the stuck-at checks add no time of
their own to the run (release 1.5.3's took about 23 minutes after its
sign-off runs). They share the machine with the sign-off runs, which slows
both; the run was not repeated with the stuck-at checks left out, so their
share of the load is not measured. Among the own checks, the planted-fault
cross-check with the kit's SRAM models agrees with the stand-ins on all
150 engine faults and 60 top faults, none detected through read data,
which retires release 1.5.3's one difference; the equivalence with release
1.5's RTL passes its four proofs in 41 s and its twin refuses all 12
spoiled files; ports against releases 1.2 to 1.5, sky130 against IHP, the
memory test program and the scan exit with every macro enable watched
pass.

Two earlier attempts did not pass. At 8603323 the four sign-off runs passed,
but the equivalence twin's IHP proof of the top with ``das_output.v``
spoiled ended undecided at its 300 s wall on a machine loaded by CI and the
other own checks, where the sky130 proof of the same copy found the
difference at ``m_axis_tvalid``; the twin now has 900 s a proof, and the own
checks run on with ``-k`` so that one failure hides no other. The first
attempt at b1025c4 failed the engine's planted-fault check when the disk
filled with the faults' project copies beside the ECO trials and the
placed stuck-at run; it was stopped, the disk cleared and the run started
again with nothing else but the placed run at low priority.

CI from a clean clone of 8603323 with an empty home folder passed its 33
steps in 23 minutes beside the first release attempt (22z,
``runs/22/ci.txt``). The later commits change the own checks' recipe, the
twin's wall and documents.

7 Not Done or Unchecked
=======================

The following were not done, or were checked only in part.

* The top's own logic stays at 96.30% against its aim of 98%: 1,053
  capture-register faults need a known SRAM output, and no bypass was built
  (design review TL-1); 158 faults at the functional outputs are not
  observed; the unobserved write data of ring 1 and unwrap banks 1 to 3 and
  the shift-path faults behind the read data stay too.
* Each wrapper XORs its nets into two flops, so a fault that flips an even
  number of nets of one tree in the same pattern is not seen. The budget
  counted one flop a net and does not measure that loss; the generator
  simulates the real trees, so the figures of section 4 include it.
* The equivalence proof does not show that the observe flops hold in
  function, since no compared point reads them.
* The trial layouts were judged after routing, which takes four minutes,
  and ``make atpg-placed`` on the placed netlists of the layouts of record
  ran after their routing, for this record (section 3).
* The sky130 reference's cycle-for-cycle match, the ports against releases
  1.2 to 1.5 and the memory test program run in the release run's own
  checks (section 6), not separately.
* The top's whole run 22h reported its mutants check as an error, since
  its bench did not start (``Text file busy``); the 133 MHz run 22i passed
  it on the same RTL, and the release run runs it again.
