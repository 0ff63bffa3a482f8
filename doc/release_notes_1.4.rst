=====================================
Rosebud-DAS: Release Notes, 1.4
=====================================

1 Release
=========

Release 1.4 of Rosebud-DAS is the block ``rosebud_das`` on IHP SG13G2 at
125 MHz, with its four hardened partitions ``pc_engine``, at commit
98ec069. It is release 1.3 (commit 4aa7c48) with spare cells at both
levels, a read-only ``REVISION`` register that a metal-only change can set,
and a metal-only ECO stage for a later fix, and the SoC sees the same ports,
pins and outline. It contains the following:

* The RTL, with the ``REVISION`` register, the testbenches, reference model
  and test cases. The benches keep every check of release 1.3 and add the
  top's ``revision`` run.
* The constraints of modes func, shift and capture, unchanged, and the
  scripts of both levels, from which ``make`` rebuilds the layouts to GDS,
  spares included.
* The metal-only ECO stage (``eco/``, ``make eco``) with its two trials and
  their sign-off configurations, ``signoff/pc_engine_eco.toml`` and
  ``signoff/rosebud_das_eco.toml``. The trials do not ship.
* The hand-off views of both levels (section 5), with the LEF, Liberty and
  SDC files committed under ``views/LEVEL``. Release 1.3's stay under
  ``views/release_1.3`` and release 1.2's under ``views/release_1.2``.
* The chain-integrity patterns for the tester, in STIL, under
  ``tests/cases/scan/``, written again for the chains that now hold the
  spare flops.
* The tables of the spare groups, ``doc/spare_groups_pc_engine.txt`` and
  ``doc/spare_groups_rosebud_das.txt``, the specification, interface
  specification, design review, integration notes and the records of the
  runs.

Release 1.3's notes are doc/release_notes_1.3.rst.

2 The Change
============

Neither level of release 1.3 carried spares, so release 1.2's functional
ECO had to add two cells on filler sites, a change of the base layers, and
``ID`` read the same in every revision. Release 1.4 changes three things.

* ``REVISION`` at 0x0028 reads 0x00000104, major number in bits 15:8 and
  minor in bits 7:0. Each of bits 15:0 comes from a tie cell of its own at
  a gate of the kept module ``revision_select``, with a tie of the other
  value beside it, so a metal-only change of either level sets a new value
  at the top (integration notes, section 8.4). The engines carry no
  revision.
* Both levels carry groups of 16 spare gates, two spare flops and an open
  tie of each value, every 130 um, so that every cell has a spare of each
  kind within 150 um (integration notes, section 8.5). The engine holds 72
  groups (4.3% of its cell area) and the top 50 (3.7%). The spare flops are
  on the chains and the clock trees.
* The top's clock tree and delay chains are built on the extraction rules'
  wire values (run 15), so the latest clk_core sink is 4.998 ns, 102 ps
  under the SoC's 5.1 ns, where release 1.3's was 5.090 ns.

The metal-only ECO stage was tried once at each level, on release 1.4's
routed databases, and both trials passed their own sign-off (runs 17c and
17d, runs/17_release.rst section 3). At the engine a gate of the replica
path was moved onto a spare with its function unchanged, and at the top
``REVISION`` was set to 0x00000105 by metal alone. Neither trial added,
removed, moved or resized a cell, and the base layers, clock tree, pins and
outline stayed as they were.

The release runs of the sign-off command are listed below.

======  ===================  ==========================  ===================  =======
Run     Configuration        Command                     Verdict              Time
======  ===================  ==========================  ===================  =======
17e     ``pc_engine``        ``signoff run --release``   PASS, 32 checks      13 min
17f     ``rosebud_das``      ``signoff run --release``   PASS, 33 checks      21 min
17g     Both                 ``make -j4 signoff          PASS, 31 and 32      40 min
                             SIGNOFF_FLAGS=--release``   checks, own checks
                             from a clean clone          pass
======  ===================  ==========================  ===================  =======

3 Targets
=========

Each target is listed below with its figure from runs 17a and 17e
(``pc_engine``) and 17b and 17f (``rosebud_das``) on the layouts of commit
cd7ea63, and from the project's own checks on those layouts, with release
1.3's figure in brackets where it differs. Timing is at the slow corner
(1.08 V, 125 C) with maximum RC and the fast corner (1.32 V, -40 C) with
minimum RC, with 5% derates and the specification's uncertainty.

=========================================  ======================  ======================  ======================
Target                                     Required                ``pc_engine``           ``rosebud_das``
=========================================  ======================  ======================  ======================
Sign-off verdict                           SIGNOFF PASS            PASS (17a, 17e)         PASS (17b, 17f)
Power on the workload                      <= 35.4 / 173.6 mW      31.56 mW (29.66)        164.5 mW (155.9)
Setup, func, slow max RC                   >= 0 at 8.0 / 16.0 ns   +0.678 ns (+0.596)      +0.541 ns (+0.338)
Hold, func, fast min RC                    >= 0                    +0.058 ns (+0.042)      +0.097 ns (+0.094)
Shift and capture (40 ns), setup / hold    >= 0                    +27.4 / +0.058 ns       +3.420 / +0.097 ns
Flat timing across the hierarchy           >= 0                    -                       +0.512 / +0.056 ns
                                                                                           (+0.169 / +0.031)
Slew, capacitance, fanout, port buffers    within limits           pass                    pass
Clock insertion, every sink                <= 5.1 ns               1.45 ns inside (1.36)   4.597 to 4.998 ns
                                                                                           (4.249 to 5.090)
Port registers' clock                      4.8 to 5.1 ns           -                       clk_core 4.908 to
                                                                                           4.942, clk_cfg 4.946
                                                                                           to 4.976 ns
Pins and outline against release 1.2/1.3   unchanged               equal                   equal
Ports against release 1.3, every cycle     identical               -                       identical, 34,519 and
                                                                                           35,973 cycles
Spares within 150 um of every cell         each kind               131.2 um                140.8 um
Static IR drop, a level                    <= 1.5%                 0.087%, fed at the      0.380%, fed at the
                                                                   top's joins             straps' ends
Static IR drop, both levels added          <= 3%                   0.087% (1.04 mV)        0.380% (4.56 mV), sum
                                                                                           0.466%
Routing, antenna, DRC, LVS                 clean                   clean                   clean
Global-route overflow (flow)               0                       0                       1 track (1), open
Die area                                   <= 7,000,000 um2        1,202,666 um2           6,952,361 um2
Throughput                                 >= 500 bins a kcycle    -                       500.04
Sample to bin                              <= 3,000 cycles         -                       2,046
Engine block latency                       <= 2,300 cycles         2,057                   -
Coverage, lines / branches                 >= 90%                  98.7% / 97.7%           99.4% / 98.8%
Mutants caught, all / control              85% / 70%               93% / 70%               100% / 95%
Scan chains                                <= 1,200 flops          6, 731 at most (707)    30, 731 at most (707)
TM2.bR spacing (own check)                 5 um by wide lines      -                       no line over 5 um
sky130 against IHP, cycle for cycle        identical               -                       identical (section 4)
=========================================  ======================  ======================  ======================

4 Port Requirements
===================

One RTL source serves both kits, and the ``REVISION`` register adds no kit
cell to it: its ties come from synthesis on each kit, and the sky130
reference reads 0x00000104 as well (``make check-revision-ties``). ``make
check-kits`` runs the sky130 netlist beside the routed IHP netlists on the
sustained workload, and ``make check-ports-1.3`` and ``make
check-ports-1.2`` run the routed netlists beside release 1.3's and 1.2's
RTL, taken from git. Each compares every output but ``scan_out`` in every
``clk_core`` cycle, and the workload runs never read 0x0028. The results
are listed below.

==============================  ================  =======  ==============  ==========  ==========  ==========
Run                             Cycles compared   Bins     Stalled cycles  sky130      Release     Release
                                                                           against     1.3         1.2
                                                                           IHP
==============================  ================  =======  ==============  ==========  ==========  ==========
``m_axis_tready`` high          34,519            12,288   0               identical   identical   identical
Back-pressure, tready 63%       35,973            10,375   6,296           identical   identical   identical
==============================  ================  =======  ==============  ==========  ==========  ==========

5 Hand-off Views
================

``make views`` builds the views of release 1.4 under ``build/LEVEL/views/``
and their SHA-256 in ``build/views.sha256``. The sums are listed below. The
GDS is written without time stamps, so a rebuild gives the same sums.

.. include:: release_views_1.4.txt
   :literal:

Against release 1.3, the GDS, netlists and parasitics of both levels are new
layouts. The LEF's pins stand at release 1.2's places, with the same names,
layers, sizes and order and the same outline (``make check-pins``). Their
routed stubs, antenna areas and obstructions changed. The engine's Liberty
gives a clock latency of 1.45 ns in place of 1.36 ns, since its tree also
reaches the spare flops, and the top's tree allows for it. The SDC views
hold the same budgets. The register map gains ``REVISION``.

6 Open Items
============

Every check of the sign-off passes at both levels. The one open row of
signoff/pending is a target of the layout flow that the sign-off does not
judge.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends 1 track over the capacity held back for
                            the detailed router, on 1 gcell edge beside the control unit, not short of
                            the layer's tracks, and detailed routing is clean. Release 1.3 ended at 1
                            track as well, and release 1.2 at 37.
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below.

* Seven of the engine's mutant survivors (18, 29, 90, 94, 96, 98 and 102)
  have neither a test nor a proof. No input that the interface allows was
  found to expose them, and they rest on reasoning from the RTL (run 16).
  The engine's control mutants are caught at exactly the bar (14 of 20).
  Top mutant 92 is proved behind the top's feed rules as read from the RTL,
  and engine mutant 99 under any inputs.
* ``rep_we_reg`` samples ``rst_core_n``, whose assertion is asynchronous, on
  its data input, and can go metastable at an edge within its setup time.
  The rule allows the strobe at that edge either outcome, which is
  reasoning, not a test.
* The engine bench's ``reset_read`` passes on release 1.1 as well.
* ``short_disable``'s lead from the fourth FFT stage to the output port and
  its model of the enable path are constants of the present RTL.
* ``make check-engine-workload`` takes the top's engine inputs that are
  unknown before the first replica write as equal to the engine bench's 0.
* The top's clock aims leave a window of 0.14 ns for the mean arrival and
  are set again after a change of floorplan or abstract (run 15).
* The wide routes of the long AXI4-Lite inputs are chosen by a threshold
  on the flow's extraction, a ratio to sign-off taken from one net.
* The spare flops run on the free clock and cost an engine 0.81 mW at their
  clock pins and 1.13 mW in its tree.
* With the kept revision module, synthesis's estimate of the top misses the
  clock by 0.62 ns, which layout repairs.
* ``make check-revision-ties`` holds its expected value apart from the RTL
  and the bench, and the top's bench uses all 12 of its runs.
* The maximum and minimum RC files are the nominal extraction with
  capacitance scaled by 1.12 and 0.88, as in the sign-off's corners.

7 Tools
=======

The tools and versions are those of release 1.2 (doc/release_notes_1.2.rst,
section 7). tools/README.rst names the synthesis, layout, simulation and
equivalence tools and the step that each runs.

8 Reproduction
==============

``make signoff`` rebuilds both levels from a clean checkout to GDS and
their views, runs the project's own checks, the sign-off command with
signoff/pc_engine.toml and signoff/rosebud_das.toml, and the power
breakdowns of both. With ``SIGNOFF_FLAGS=--release`` it applies the release
bars, and it runs with ``-j4``. Run 17g ran it from a clean clone of commit
98ec069 with an empty home folder. It passed at both levels in 40 minutes,
with the figures of runs 17a, 17b, 17e and 17f and the view checksums of
section 5 byte for byte, and its lock check had no lock folder beside the
clone to compare.
``make eco`` and ``signoff run signoff/pc_engine_eco.toml`` and
``signoff/rosebud_das_eco.toml`` repeat the trials on the rebuilt layouts.
Release 1.3 is reproduced the same way from a clean clone of 4aa7c48 (run
14h).
