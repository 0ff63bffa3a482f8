=====================================
Rosebud-DAS: Release Notes, 1.3
=====================================

1 Release
=========

Release 1.3 of Rosebud-DAS is the block ``rosebud_das`` on IHP SG13G2 at
125 MHz, with its four hardened partitions ``pc_engine``, at commit
4aa7c48. It is release 1.2 (commit f16a79d) with the power of both
levels recovered, and the SoC sees the same ports, pins and outline. It
contains the following:

* The RTL, with release 1.2's replica strobe rule and the banked delay
  lines, the locked testbenches, reference model and test cases.
* The constraints of modes func, shift and capture, unchanged, and the
  scripts of both levels, from which ``make`` rebuilds the layouts to GDS.
  The pins are placed from release 1.2's abstracts (``flow/LEVEL/pins.tcl``).
* The hand-off views of both levels (section 5), with the LEF, Liberty and
  SDC files committed under ``views/LEVEL``. Release 1.2's stay under
  ``views/release_1.2``.
* The chain-integrity patterns for the tester, in STIL, under
  ``tests/cases/scan/``, written again from the new routed netlists.
* The specification, interface specification, design review, integration
  notes and the records of the runs.

Release 1.2's notes are doc/release_notes_1.2.rst.

2 The Change
============

Release 1.2's breakdown (runs/14/power_1.2_pc_engine.rst) put 46% of an
engine's power in its flops, nearly all of it their clock pins, and 13.9 mW
in FFT stages 4 to 7, most of it in their delay lines, shift registers of 8 to 64 words in
which every flop is clocked in each enabled cycle. From release 1.3 each of
these lines is split into 2, 4 or 8 banks, each behind a clock gate of its
own, with word k in bank k mod N, so one bank is clocked in each enabled
cycle. A select counter clocked with the stage's enable picks the output
bank, and the delay equals the shift register on every edge. No interface,
latency or result changes. The power of both levels before and after is
listed below (runs 13b, 13e, 14d and 14e).

=========================  ===========  ===========  ==========
Level                      Release 1.2  Release 1.3  Change
=========================  ===========  ===========  ==========
``pc_engine``              41.71 mW     29.66 mW     -28.9%
``rosebud_das``, engines   204.3 mW     155.9 mW     -23.7%
included
Goal of release 1.3        -            35.4 mW and  met
                                        173.6 mW
=========================  ===========  ===========  ==========

The power is measured as release 1.2 measured it: typical corner, mode
func, the whole ``test=workload`` run, the same port loads and drivers, no
macro override, and each engine counted at the top at its own workload run.
The change costs the engine 414 cells at synthesis, 22 clock gates, 17,183
um2 of cell area (64.4% starting utilization in the same outline) and 0.10
ns of setup slack. The top's own cells draw within 0.2 mW of release 1.2's.
The layout changes that the re-layout needed (frozen pins and outline, soft
blockages beside the engine's single-port memories, a lower clock aim at the
top, and wide routes for two long AXI4-Lite inputs) are in runs/14_power.rst,
section 4.

The release runs of the sign-off command are listed below.

======  ===================  ==========================  ===================  =======
Run     Configuration        Command                     Verdict              Time
======  ===================  ==========================  ===================  =======
14f     ``pc_engine``        ``signoff run --release``   PASS, 32 checks      8 min   
14g     ``rosebud_das``      ``signoff run --release``   PASS, 33 checks      13 min  
14h     Both                 ``make -j4 signoff          PASS, 31 and 32      28 min  
                             SIGNOFF_FLAGS=--release``   checks, own checks
                             from a clean clone          pass
======  ===================  ==========================  ===================  =======

3 Targets
=========

Each target is listed below with its figure from runs 14d and 14f
(``pc_engine``) and 14e and 14g (``rosebud_das``) at commit fca5e52, and
from the project's own checks on those layouts, with release 1.2's figure
in brackets where it differs. Timing is at the slow corner (1.08 V, 125 C)
with maximum RC and the fast corner (1.32 V, -40 C) with minimum RC, with 5%
derates and the specification's uncertainty.

=========================================  ======================  ======================  ======================
Target                                     Required                ``pc_engine``           ``rosebud_das``
=========================================  ======================  ======================  ======================
Sign-off verdict                           SIGNOFF PASS            PASS (14f)              PASS (14g)
Power on the workload                      <= 35.4 / 173.6 mW      29.66 mW (41.71)        155.9 mW (204.3)
Setup, func, slow max RC                   >= 0 at 8.0 / 16.0 ns   +0.596 ns (+0.696)      +0.338 ns (+0.542)
Hold, func, fast min RC                    >= 0                    +0.042 ns (+0.056)      +0.094 ns (+0.099)
Shift and capture (40 ns), setup / hold    >= 0                    +27.2 / +0.042 ns       +2.876 / +0.094 ns
Flat timing across the hierarchy           >= 0                    -                       +0.169 / +0.031 ns
                                                                                           (+0.497 / +0.042)
Slew, capacitance, fanout, port buffers    within limits           pass                    pass
Clock insertion, every sink                <= 5.1 ns               1.36 ns inside          4.249 to 5.090 ns
Port registers' clock                      4.8 to 5.1 ns           -                       clk_core 4.875 to
                                                                                           4.979, clk_cfg 4.958
                                                                                           to 4.976 ns
Pins and outline against release 1.2       unchanged               equal                   equal
Ports against release 1.2, every cycle     identical               -                       identical
Static IR drop, a level                    <= 1.5%                 0.067%, fed at the      0.378%, fed at the
                                                                   top's joins             straps' ends
Static IR drop, both levels added          <= 3%                   0.067% (0.80 mV)        0.378% (4.53 mV), sum
                                                                                           0.445%
Routing, antenna, DRC, LVS                 clean                   clean                   clean
Global-route overflow (flow)               0                       0                       1 track (37), open
Die area                                   <= 7,000,000 um2        1,202,666 um2           6,952,361 um2
Throughput                                 >= 500 bins a kcycle    -                       500.04
Sample to bin                              <= 3,000 cycles         -                       2,046
Engine block latency                       <= 2,300 cycles         2,057                   -
Coverage, lines / branches                 >= 90%                  98.7% / 97.7%           99.4% / 98.8%
Mutants caught, all / control              85% / 70%               93% / 70%               100% / 95%
Scan chains                                <= 1,200 flops          6, 707 at most          30, 707 at most
TM2.bR spacing (own check)                 5 um by wide lines      -                       no line over 5 um
sky130 against IHP, cycle for cycle        identical               -                       identical (section 4)
=========================================  ======================  ======================  ======================

4 Port Requirements
===================

One RTL source serves both kits, and from this release the sky130 reference
is synthesized from the same RTL as the IHP layouts, release 1.2's patch
included. ``make check-kit-files`` passes only if every module whose file
differs by kit is a memory or clock-gate wrapper (5 of 41). ``make
check-kits`` runs the sky130 netlist beside the routed IHP netlists on the
sustained workload, and ``make check-ports-1.2`` runs the routed netlists
beside release 1.2's RTL, taken from git. Both compare every output but
``scan_out`` in every ``clk_core`` cycle. The results are listed below.

==============================  ================  =======  ==============  ======================  ======================
Run                             Cycles compared   Bins     Stalled cycles  sky130 against IHP      Release 1.2 against 1.3
==============================  ================  =======  ==============  ======================  ======================
``m_axis_tready`` high          34,519            12,288   0               identical               identical
Back-pressure, tready 63%       35,973            10,375   6,296           identical               identical
==============================  ================  =======  ==============  ======================  ======================

5 Hand-off Views
================

``make views`` builds the views of release 1.3 under ``build/LEVEL/views/``
and their SHA-256 in ``build/views.sha256``. The sums are listed below. The
GDS is written without time stamps, so a rebuild gives the same sums.

.. include:: release_views_1.3.txt
   :literal:

Against release 1.2, the GDS, netlists and parasitics of both levels are new
layouts. The LEF's pins stand at release 1.2's places, with the same names,
layers, sizes and order and the same outline (``make check-pins``). Their
routed stubs, antenna areas and obstructions changed. The Liberty of both
levels changed in its arcs, and the engine's clock latency is 1.36 ns in
place of 1.32 ns. The SDC views hold the same budgets, counted from another
reference register.

6 Open Items
============

Every check of the sign-off passes at both levels. The one open row of
signoff/pending is a target of the layout flow that the sign-off does not
judge.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends 1 track over the capacity held back for
                            the detailed router, on 1 gcell edge, not short of the layer's tracks, and
                            detailed routing is clean. The edges of this layout lie in the band where
                            the AXI4-Lite nets come in from the north pins, beside the band's SRAMs.
                            The figure moved between 1 and 53 tracks with the changes of run 14.
                            Release 1.2 carried 37 tracks.
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below.

* The engine's eight mutant survivors and the top's one are not caught.
  Run 10 argues from the RTL that none changes an output under inputs that
  the interface allows, which is reasoning, not proof. The engine's control
  mutants are caught at exactly the bar (14 of 20).
* ``rep_we_reg`` samples ``rst_core_n``, whose assertion is asynchronous, on
  its data input, and can go metastable at an edge within its setup time.
  The rule allows the strobe at that edge either outcome, which is
  reasoning, not a test.
* The engine bench's ``reset_read`` passes on release 1.1 as well.
* ``short_disable``'s lead from the fourth FFT stage to the output port and
  its model of the enable path are constants of the present RTL.
* ``make check-engine-workload`` takes the top's engine inputs that are
  unknown before the first replica write as equal to the engine bench's 0.
* The top's latest clk_core sink is 10 ps below the 5.1 ns limit, and lower
  aims of the tree dropped the port registers below 4.8 ns.
* The wide routes of the long AXI4-Lite inputs are chosen by a threshold
  on the flow's extraction, a ratio to sign-off taken from one net.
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
bars, and it runs with ``-j4``. Run 14h ran it from a clean clone of commit
4aa7c48 with an empty home folder. It passed at both levels in 28
minutes, with the figures of runs 14d to 14g and the view checksums of
section 5 byte for byte, and its lock check had no lock folder beside the
clone to compare. Release 1.2 is
reproduced the same way from a clean clone of f16a79d (run 13g).
