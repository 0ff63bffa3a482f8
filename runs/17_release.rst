==============================================
Run 17: Spare Cells, REVISION and Release 1.4
==============================================

Release 1.4 adds spare cells to both levels, a ``REVISION`` register whose
bits a metal-only change can set, and a scripted metal-only ECO stage, tried
once at each level. The top's tree was rebuilt with 50 ps under
the SoC's 5.1 ns at every sink (run 15), and the mutant survivors were
answered by proofs where no legal input exposes them (run 16). Ports, pins,
outline, clocks, constraints and ``FFT_WIDTH`` are those of release 1.3. The
layouts of record are those of commit cd7ea63. The runs are listed below.

=====  ======================  ==============================================  ======================
Run    Configuration           What                                            Verdict
=====  ======================  ==============================================  ======================
17a    ``pc_engine``           Whole sign-off, ``--record``                    PASS, 31 checks
17b    ``rosebud_das``         Whole sign-off, ``--record``                    PASS, 32 checks
17c    ``pc_engine_eco``       Engine trial, whole, ``--record``               PASS, 30 checks
17d    ``rosebud_das_eco``     Top trial, whole, ``--record``, goals of no     FAIL, goals alone
                               cell added or removed
17e    ``pc_engine``           ``--release``                                   PASS, 32 checks
17f    ``rosebud_das``         ``--release``                                   PASS, 33 checks
17g    Both                    ``make -j4 signoff SIGNOFF_FLAGS=--release``    PASS, 31 and 32 checks
                               from a clean clone of 98ec069, 40 min, view
                               sums equal, own checks pass
17h    ``rosebud_das_eco``     Top trial, whole, ``--record``, goals as the    PASS, 32 checks
                               sign-off counts cells
17i    CI                      ``.ci/run`` from clean clones of e764b88 and    21 passed (10, 9 min)
                               e97d1a1
=====  ======================  ==============================================  ======================

Runs 17a to 17d and 17h are on the layouts of commit cd7ea63, which 98ec069
builds again unchanged, and runs 17e to 17g at 98ec069. The excerpts of each
are in runs/17.

1 Spare Cells
=============

Each group holds 16 gates, two scan flops of the design's kind and an open
tie of each value (integration notes, section 8.5, gives the mix). The
sites lie on a 130 um grid over the rows, each at the row point nearest its
grid point, and one more goes wherever a point of a row lies farther than
130 um from every site. Sites over the rows, not over the cells of the first
placement, also cover the port and hold buffers that come later: a first
layout sited on the cells left ``hold11703``, added by hold repair at the
top's west edge, 494.6 um from the nearest spare. The counts of the layouts
of record are listed below (``make check-spares``).

=====================================  =================  =================
Figure                                 ``pc_engine``      ``rosebud_das``
=====================================  =================  =================
Groups                                 72                 50
Spare cells (ties that hold the        1,800              1,266 (16 of them
inputs included)                                          revision twins)
Spare flops                            144 on clk_core    98 on clk_core,
                                                          2 on clk_cfg
Area of the spares                     23,780 um2         16,629 um2
Share of the other cells' area         4.3%               3.7%
Farthest cell from a kind              131.2 um           140.8 um
Tied pins                              2,592              1,800
Scan chains                            6 of 731           5 of 636 to 637,
                                                          1 of 151
=====================================  =================  =================

The flow handles them as release 1.4's plan asks. The flops are made after the first
global placement, clocked from the root of the nearest flop's clock, with
their scan enable on ``scan_en``, and held at their sites while the rest is
placed again. The scan stitch takes them into the chains by location, the
tree builder balances them like any sink (no flop is under dont_touch yet,
which would stop it), and hold repair finds no path from their tied data. Repair sized two of the engine's and one of the top's to
``sg13g2_sdfrbpq_2``, which ``check-spares`` accepts as the same kind. The
flops are fixed and put under dont_touch at the end of the tree stage. The
gates and ties come after ``repair_tie_fanout`` and, at the top, the tie
clean-up, which would otherwise have given every tied pin a tie of its own
or removed the open ties. They go under dont_touch with their tie nets, and
are fixed after legalization. A tie holds eight pins at most, the kit's
fanout limit.

The sign-off and the own checks read the spares as intended. In runs 17a
and 17b the structure check found no undriven net or pin and no unread
input among 2,592 and 1,800 tied pins and the spares' open outputs::

    PASS  structure    6 of 6 items passed, 28 s
      undriven: 0 unlisted undriven nets and pins
      unread_input: 0 unlisted unread inputs

Equivalence proved both routed netlists equal to their RTL with the spare
flops in them (``make equiv-pc_engine``, and the sign-off's equiv and rtl
checks of runs 17a and 17b), and
the shift simulation and the tester's patterns passed on chains that hold
them::

    PASS spares pc_engine: 72 groups, 1800 spare cells of 23780 um2 (4.3% of the 32998 other cells' 549442 um2),
         2592 tied pins, every cell within 131.2 um of each kind (worst _36191_, sg13g2_xor2_1), 0 revision ties
    PASS spares rosebud_das: 50 groups, 1266 spare cells of 16629 um2 (3.7% of the 28369 other cells' 446032 um2),
         1800 tied pins, every cell within 140.8 um of each kind (worst fanout9482, sg13g2_sdfrbpq_1), 16 revision ties
    SCAN PASS 6 chains of pc_engine
    SCAN PASS 30 chains of rosebud_das
    PATTERNS PASS 3665 vectors, 68144 scan-out values compared, tests/cases/scan/rosebud_das.stil

``make check-spares-bad`` refuses the engine's DEF with a spare input
opened, with a spare output joined to a tie net and with the west half's
xor2 spares moved east, each for its own fault. The spares are shown below
in green on the routed layouts.

.. image:: img/17_engine_spares.png
   :width: 100%

.. image:: img/17_top_spares.png
   :width: 100%

2 REVISION
==========

``REVISION`` reads 0x00000104 at 0x0028. Its 16 bits enter the kept module
``u_control.u_slave.u_revision`` from tie nets (``make check-revision-ties``
on the IHP and sky130 netlists), the layout gives each bit's gate input a
tie of its own after the tie repair, and the flow keeps the 16 ties under
dont_touch with a tie of the other value beside each (``revision ties kept:
16`` in the top's placement log). The top bench's ``revision`` run reads it
with the core domain in reset and out of it, and answers writes to it as
writes to ``ID``.

3 Metal-Only ECO Trials
=======================

``make eco`` runs the stage on both routed databases (``eco/``). Each trial
reconnects pins of cells that stand where they are, lifts and restores
dont_touch on the cells and tie nets that it edits, destroys the touched
nets' wires and routes them again incrementally. Antennas may only be
cured by the router's layer changes, and a violation left after three
passes, or a change of the cell count, stops the stage. The trials are
described below.

* Engine (``eco/replica_gate.tcl``): the xor2 ``_44772_``, which drives the
  data pin of a replica register, is taken over pin for pin by the spare
  ``spare_56_xor2_1_0`` 14.2 um away, and the old gate is left as a spare on
  the spare's former ties. The function is unchanged, so the netlist is
  proved against release 1.4's synthesis.
* Top (``eco/revision_bit.tcl``, ``eco/rosebud_das.patch``): bit 0 of
  ``REVISION``, found as the tie whose gate reaches ``rdata[0]``, moves from
  its tie-lo to the spare tie-hi ``spare_revision_6`` 3.8 um away, and the
  old tie-lo is left open. The patch sets 0x0105 in copies of the RTL and
  the bench, which the trial's configuration reads. Its fault
  ``eco_unpatched`` runs the trial without the patch, which equivalence must
  refuse.

Run 17d failed its own goals alone. The sign-off's netlist holds a cell
only while one of its signal pins is on a net, so the spare tie-hi that
takes the bit counts as added and the tie-lo left open as removed, while
its base_layers and placement checks found no cell added, moved or removed
in the layout::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_added: 1 (at most 0)
            fail cells_removed: 1 (at most 0)
    frozen base_layers pass 0 changes
    frozen placement pass 0 changes

The goals were written before the run as no cell added or removed, on the
reading that the figures count layout cells. They now allow the one spare
brought into use and the one tie left open, with the reason in the
configuration, and run 17h repeats the trial's sign-off with them. The
trials' figures against the base layouts are listed below.

============================  ===================  ===================
Figure                        Engine trial (17c)   Top trial (17h)
============================  ===================  ===================
Pins reconnected              6                    3
Nets rerouted (sign-off)      4                    3
Cells added, removed, moved,  0                    1, 1, 0, 0
resized (sign-off)
Router passes                 1, clean             1, clean
Frozen: base layers,          unchanged            unchanged
placement, clock tree, pins,
pin order, outline
Setup, func, slow             +0.678 ns (same)     +0.541 ns (same)
Hold, func, fast              +0.058 ns (same)     +0.097 ns (same)
clk_core insertion at the     4.597 to 4.998 ns    4.597 to 4.998 ns
top, slow (own check)         (same)               (same)
Port registers, clk_core      4.908 to 4.942 ns    4.908 to 4.942 ns
Flat setup / hold (func)      +0.512 / +0.056 ns   +0.512 / +0.056 ns
Scan shift, tester patterns   pass                 pass
============================  ===================  ===================

The sign-off counted 4 rerouted nets in the engine's trial, the four that
it touched, and 3 in the top's, which touched two (the new net and the one
it emptied). Which third net it counted was not looked up. The insertion
figures equal the base to the picosecond, so no clock net moved
measurably. The own checks read each trial's own netlist and
extraction (``make eco-checks``), where they read the base layout's
extraction until this run. The areas of the changes are shown below, the
rerouted nets outlined.

.. image:: img/17_engine_eco.png
   :width: 60%

.. image:: img/17_top_eco.png
   :width: 60%

4 Clock Insertion
=================

Run 15 found that the top's tree was balanced on the platform's wire values,
on which routing added twice as much to the long branches as to the port
registers' branch, and built the tree and delay chains on the extraction
rules' values. On the layouts of record, with the spare flops, the figures
are listed below (``make check-insertion``, slow corner).

==============================  ======================  ======================
Figure                          Release 1.3             Release 1.4
==============================  ======================  ======================
clk_core, every sink            4.249 to 5.090 ns       4.597 to 4.998 ns
clk_core port registers         4.875 to 4.979 ns       4.908 to 4.942 ns
clk_cfg, every sink             4.957 to 4.989 ns       4.946 to 4.990 ns
clk_cfg port registers          4.958 to 4.976 ns       4.946 to 4.976 ns
==============================  ======================  ======================

The latest sink of each clock is now 102 ps and 110 ps under 5.1 ns.

5 Power
=======

The power of both levels on the workload, measured as release 1.3 measured
it, is listed below (runs/17/power_compare_pc_engine.rst and
runs/17/power_compare_rosebud_das.rst).

=========================  ===========  ===========  ==========  ==========
Level                      Release 1.3  Release 1.4  Change      Goal
=========================  ===========  ===========  ==========  ==========
``pc_engine``              29.66 mW     31.56 mW     +1.90 mW    35.4 mW
``rosebud_das``, engines   155.9 mW     164.5 mW     +8.6 mW     173.6 mW
included
=========================  ===========  ===========  ==========  ==========

The spares cost the engine 1.90 mW. Its spare flops draw 0.81 mW at their
clock pins, and its clock tree 1.13 mW more, since the groups spread 144
sinks over rows that held few flops before. The logic is unchanged within
0.02 mW. At the top the engines add 7.60 mW, and the top's own spares 0.56
mW with 0.51 mW more in its trees.

6 Not Done and Open
===================

* The global route's overflow at the top stays open (signoff/pending), at 1
  track on 1 gcell edge in the final route, as in release 1.3.
* The trials do not ship. Their views and GDS stay under ``build/eco``.
* The spare flops draw clock power in every cycle, 0.8 mW an engine, which
  a clock gate held off could save. They were left free-running so that a
  fix that uses one adds no gate or load to a clock net.
* The structure check was read, not spoiled: ``check-spares`` is the
  project's check of the spares' ties and outputs.
