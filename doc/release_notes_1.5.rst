=====================================
Rosebud-DAS: Release Notes, 1.5
=====================================

1 Release
=========

Release 1.5 of Rosebud-DAS is the block ``rosebud_das`` on IHP SG13G2 at
125 MHz, with its four hardened partitions ``pc_engine``, at commit 480db97.
It is release 1.4 (commit 98ec069) with an at-speed memory BIST of all 23
SRAMs, started and read over AXI4-Lite, and the SoC sees the same ports. It
contains the following:

* The RTL, with the memory test's controller, compare and wrappers, the
  two new registers and ``REVISION`` at 0x00000105, the testbenches,
  reference model and test cases. The benches keep every check of release
  1.4, add the memory test to the top's ``registers`` and ``resets`` runs,
  and add the engine's ``mbist`` run.
* The project's own simulation models of the four IHP SRAM macros, which
  carry the kit's rule on ``BIST_EN`` into the gate-level runs
  (``tb/models``).
* The constraints of modes func, shift and capture, with the engine's test
  ports on the data ports' budgets, and the scripts of both levels, from
  which ``make`` rebuilds the layouts to GDS.
* The sign-off configurations of both levels, with 16 memory faults, and
  the own configurations of the test's power and IR drop,
  ``signoff/pc_engine_mbist.toml`` and ``signoff/rosebud_das_mbist.toml``.
* The metal-only ECO stage (``eco/``, ``make eco``) with its two trials on
  release 1.5's layouts. The trials do not ship.
* The hand-off views of both levels (section 5), with the LEF, Liberty and
  SDC files committed under ``views/LEVEL``. Release 1.4's stay under
  ``views/release_1.4``, beside release 1.3's and 1.2's.
* The chain-integrity patterns for the tester, in STIL, under
  ``tests/cases/scan/``, written again for the chains of release 1.5.
* The specification, interface specification, design review, integration
  notes, the tables of the spare groups and the records of the runs.

Release 1.4's notes are doc/release_notes_1.4.rst.

2 The Change
============

Every SRAM's BIST port was tied off in release 1.4, so the 23 SRAMs, about a
third of the die, had no manufacturing test, and the SoC's test flow cannot
insert one into a hardened block. Release 1.5 changes the following.

* Each level has a March C- controller that tests every word of its SRAMs
  twice, on a solid and on a checkerboard background, at speed on
  ``clk_core`` through each macro's BIST port (specification, section 5).
  The engines test their four SRAMs and the top its seven, and the top
  starts all five controllers at once.
* ``MBIST_CTRL`` at 0x0034 starts the test and ``MBIST_STATUS`` at 0x0038
  reads BUSY, DONE and a fail bit for each SRAM (interface specification,
  section 3). DONE reads 1 from 10,251 cycles (82.01 us) after the start
  write is taken. A start while ``ENABLE`` is 1, ``ENABLE`` written to 1
  during a test, a replica access during a test and a start during a test
  are each answered SLVERR with no effect, and a core reset ends a test and
  clears the status.
* After a test the SRAMs hold the last background, so the replica spectra
  must be loaded again before ``ENABLE``. The first record after that is
  the same as after a reset.
* The engine gains ``bist_start``, ``bist_busy`` and ``bist_fail[3:0]``.
* ``REVISION`` reads 0x00000105.
* The test logic takes one more row in each engine and two more in the
  top's band. The engine is 1,479.84 x 816.48 um and the die 3,009.68 x
  2,325 um (6.998 mm2). Every pin keeps its edge and order, the north edge
  and its AXI4-Lite pins are 15 um higher, and the other pins did not move
  (integration notes, section 1.2).

The release runs of the sign-off command are listed below.

======  ===================  ==========================  ===================  =======
Run     Configuration        Command                     Verdict              Time
======  ===================  ==========================  ===================  =======
18g     ``pc_engine``        ``signoff run --release``   PASS, 32 checks      23 min
18h     ``rosebud_das``      ``signoff run --release``   PASS, 33 checks      28 min
18i     Both                 ``make -j4 signoff          PASS, 31 and 32      45 min
                             SIGNOFF_FLAGS=--release``   checks, own checks
                             from a clean clone          pass
======  ===================  ==========================  ===================  =======

3 Targets
=========

Each target is listed below with its figure from runs 18a and 18g
(``pc_engine``), 18b and 18h (``rosebud_das``) and 18c and 18d (the memory
test's own configurations) on the layouts of commit e7642e6, and from the
project's own checks on those layouts, with release 1.4's figure in
brackets where it differs. Timing is at the slow corner (1.08 V, 125 C)
with maximum RC and the fast corner (1.32 V, -40 C) with minimum RC, with
5% derates and the specification's uncertainty.

=========================================  ======================  ======================  ======================
Target                                     Required                ``pc_engine``           ``rosebud_das``
=========================================  ======================  ======================  ======================
Sign-off verdict                           SIGNOFF PASS            PASS (18a, 18g)         PASS (18b, 18h)
Memory test, healthy SRAMs                 pass on RTL and         pass, 10,248 cycles     pass, DONE after
                                           netlists                                        10,251 cycles
Memory faults, each found                  fail the bench,         8 of 8 and 2 rule       8 of 8
                                           naming the SRAM         faults
Power on the workload                      <= 35.4 / 173.6 mW      31.64 mW (31.56)        164.9 mW (164.5)
Power during the memory test               measured                18.14 mW                128.1 mW
Setup, func, slow max RC                   >= 0 at 8.0 / 16.0 ns   +0.429 ns (+0.678)      +0.361 ns (+0.541)
Hold, func, fast min RC                    >= 0                    +0.006 ns (+0.058)      +0.105 ns (+0.097)
Shift and capture (40 ns), setup / hold    >= 0                    +27.8 / +0.006 ns       +3.458 / +0.105 ns
Flat timing across the hierarchy           >= 0                    -                       +0.294 / +0.003 ns
                                                                                           (+0.512 / +0.056)
Slew, capacitance, fanout, port buffers    within limits           pass                    pass
Clock insertion, every sink                <= 5.05 ns              1.31 ns inside (1.45)   4.498 to 4.940 ns
                                                                                           (4.597 to 4.998)
Port registers' clock                      4.8 to 5.05 ns          -                       clk_core 4.816 to
                                                                                           4.888, clk_cfg 4.949
                                                                                           to 4.975 ns
Pins and outline against release 1.4       same edges and order    6 pins added, 3.78 um   every pin in place,
                                                                   taller                  15 um taller
Ports against release 1.4, every cycle     identical               -                       identical, 34,519 and
                                                                                           35,973 cycles
Spares within 150 um of every cell         each kind               132.4 um                141.1 um
Static IR drop, workload, a level          <= 1.5%                 0.095%                  0.417%
Static IR drop, workload, both added       <= 3%                   0.512%, 1.14 + 5.01 mV
Static IR drop, memory test, a level       <= 1.5%                 0.069%                  0.434%
Static IR drop, memory test, both added    <= 3%                   0.503%, 0.83 + 5.21 mV
Routing, antenna, DRC, LVS                 clean                   clean                   clean
Global-route overflow (flow)               0                       0                       25 tracks (1), open
Die area                                   <= 7,000,000 um2        1,208,260 um2           6,997,506 um2
Starting utilization                       64 +- 1% / <= 60%       64.5%, 212 rows         59.0%, 166 band rows
Throughput                                 >= 500 bins a kcycle    -                       500.04
Sample to bin                              <= 3,000 cycles         -                       2,046
Engine block latency                       <= 2,300 cycles         2,057                   -
Coverage, lines / branches                 >= 90%                  98.9% / 98.0%           99.4% / 98.9%
Mutants caught, all / control              85% / 70%               100% / 70%              100% / 95%
Scan chains                                <= 1,200 flops          6, 737 at most          30, 737 at most
TM2.bR spacing (own check)                 5 um by wide lines      -                       no line over 5 um
sky130 against IHP, cycle for cycle        identical               -                       identical (section 4)
ECO trials, own sign-off                   SIGNOFF PASS            PASS (18e)              PASS (18f)
=========================================  ======================  ======================  ======================

4 Port Requirements
===================

One RTL source serves both kits. The sky130 wrappers have no BIST port on
their macros, so they put the test's accesses on the functional pins with
the same cycle behaviour, and the sky130 netlist runs the same test.
``make check-kits`` runs the sky130 netlist beside the routed IHP netlists
on the workload, with and without back-pressure, and on the top bench's
``registers`` run with its two memory tests. ``make check-ports-1.4``,
``check-ports-1.3`` and ``check-ports-1.2`` run the routed netlists beside
those releases' RTL, taken from git. Each compares every output but
``scan_out`` in every ``clk_core`` cycle, and the workload runs never start a
test or read 0x0028. The results are listed below.

==============================  ==========  =======  ==========  ==========  ==========  ==========
Run                             Cycles      Bins     sky130      Release     Release     Release
                                compared             against     1.4         1.3         1.2
                                                     IHP
==============================  ==========  =======  ==========  ==========  ==========  ==========
``m_axis_tready`` high          34,519      12,288   identical   identical   identical   identical
Back-pressure, tready 63%       35,973      10,375   identical   identical   identical   identical
``registers``, two memory       102,124     137      identical   -           -           -
tests
==============================  ==========  =======  ==========  ==========  ==========  ==========

5 Hand-off Views
================

``make views`` builds the views of release 1.5 under ``build/LEVEL/views/``
and their SHA-256 in ``build/views.sha256``. The sums are listed below. The
GDS is written without time stamps, so a rebuild gives the same sums.

.. include:: release_views_1.5.txt
   :literal:

Against release 1.4, every view of both levels is new. The engine's LEF
gains the six test pins and is 3.78 um taller, its other pins in place. The
top's LEF is 15 um taller, with its north pins 15 um higher and the others
in place, and one more TopMetal2 ground strap along the new north edge
(``make check-pins``). The engine's Liberty gives a clock latency of
1.31 ns in place of 1.45 ns and models the test ports. The SDC views hold
the same budgets, with the engine's test ports on the data ports'. The
register map gains ``MBIST_CTRL`` and ``MBIST_STATUS``.

6 Open Items
============

Every check of the sign-off passes at both levels. The one open row of
signoff/pending is a target of the layout flow that the sign-off does not
judge.

==========================  ==========================================================================
Row                         Reason
==========================  ==========================================================================
``global_route_overflow``   The top's final global route ends 25 tracks over the capacity held back for
                            the detailed router, on 25 gcell edges along the pin edges of the north
                            row of SRAMs, where release 1.5 connects the BIST pins, none short of the
                            layer's tracks, and detailed routing is clean. Releases 1.4 and 1.3 ended
                            at 1 track, and release 1.2 at 37. No attempt was made for release 1.5.
==========================  ==========================================================================

The known weaknesses, which fail no check, are listed below. The README
lists them as well.

* Five of the engine's control mutant survivors of this draw (90, 94, 97,
  100 and 104, release 1.4's 90, 94, 96, 98 and 102) have neither a test
  nor a proof and rest on reasoning from the RTL (run 16). The engine's
  control mutants are caught at exactly the bar (14 of 20). Top mutant 92
  is proved with no memory test started.
* Hold margins are 6 ps in the engine and 3 ps in the flat timing, against
  58 and 56 ps in release 1.4.
* The IHP macros' BIST port bypasses their functional pins. The functional
  test program of the integration notes (section 7.5) covers them, shown by
  one stuck functional address pin of each kind, but no bench runs the
  program as written.
* The top's cfg-side test flag is not needed at today's timings, so a
  mutant that holds it at 0 would survive. None was drawn.
* A START in the first cycle after a core reset ends cannot be placed from
  the top's ports; the engine bench covers the controller's first edge.
* ``make signoff-mbist`` gives the top's test-mode figures without the
  engines (``--only power,ir``). The figures of record are whole runs.
* The weaknesses of release 1.4 that still hold: ``rep_we_reg``'s sampling
  of the asynchronous reset, ``reset_read`` passing on release 1.1,
  ``short_disable``'s constants, ``check-engine-workload``'s unknown inputs,
  the clock aims' window, the wide-route slew threshold, the spare flops'
  clock power, synthesis's estimate of the top (now 0.59 ns short) and
  ``check-revision-ties``' separate expected value with all 12 top bench
  runs used.

7 Tools
=======

The tools and versions are those of release 1.2 (doc/release_notes_1.2.rst,
section 7). tools/README.rst names the synthesis, layout, simulation and
equivalence tools and the step that each runs.

8 Reproduction
==============

``make signoff`` rebuilds both levels from a clean checkout to GDS and
their views, runs the project's own checks, the sign-off command with
signoff/pc_engine.toml and signoff/rosebud_das.toml, the power breakdowns
of both and the memory test's power runs. With
``SIGNOFF_FLAGS=--release`` it applies the release bars, and it runs with
``-j4``. Run 18i ran it from a clean clone of commit 480db97 with an empty
home folder. It passed at both levels in 45 minutes, with the figures of
runs 18a, 18b, 18g and 18h and the view checksums of section 5 byte for
byte, and its lock check had no lock folder beside the clone to compare.
Its ``signoff-mbist`` step runs with ``--only power,ir``, where the top
counts the engines' power as zero, so the memory test's figures of record
come from whole runs of ``signoff/pc_engine_mbist.toml`` and then
``signoff/rosebud_das_mbist.toml`` (runs 18c and 18d). ``make eco`` and
``signoff run
signoff/pc_engine_eco.toml`` and ``signoff/rosebud_das_eco.toml`` repeat
the trials on the rebuilt layouts. Release 1.4 is reproduced the same way
from a clean clone of 98ec069 (run 17g).
