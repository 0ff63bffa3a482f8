==========================================
Run 08: Closure of ``rosebud_das``
==========================================

.. image:: img/08_top_route.png

The routed top of commit 93b3c6a, drawn by ``make pictures`` from its final
DEF. Its floorplan, placement, clock tree and routing up to detailed routing
are those of run 07; the eco stage gained a round of repair on the extracted
wires. The engine's layout is that of run 06 (unchanged since a5b67fe).

1 Runs
======

The sign-off command ran whole on the top, and partially between layouts,
in modes ``func`` and ``shift`` at all three corners, with the engine's views
of run 06.

======  =============  ========  ============  ========================================================
Run     Layout         Verdict   Time, memory  Failing checks
======  =============  ========  ============  ========================================================
08a     93b3c6a        FAIL      38 s          ``--only slack,electrical``: electrical passes; the two
                                               slew rows of signoff/pending fail because nothing
                                               fails under them, and were removed
08b     93b3c6a        PASS      25 min, 4.7   none: 32 checks pass, ``frozen`` and ``rebuilt`` are
                                 GB            not applicable (no frozen database, no committed view
                                               listed at this commit)
08c     93b3c6a        PASS      15 min, 3.8   ``pc_engine`` whole, on the engine's layout of run 06
                                 GB            (unchanged): 30 checks pass, written with
                                               ``--record`` (no figure moved)
======  =============  ========  ============  ========================================================

Run 08b is the top's first SIGNOFF PASS. Its check lines, from
``scripts/signoff_excerpt.py``:

.. include:: 08/top_run.txt
   :literal:

2 Classes
=========

Each class of the closure is listed below with its count before (run 07c)
and after (run 08b), in both modes.

==========================  ==================================  ==================================
Class                       Run 07c                             Run 08b
==========================  ==================================  ==================================
Physical                    routing, antenna, DRC, LVS,         the same
                            placement, macros pass
Grid and IR drop            0.12% VDD, 0.10% VSS (limit 1.5%)   0.12% VDD, 0.10% VSS
Timing, slow max RC         setup +0.542 ns                     setup +0.542 ns
Timing, fast min RC         hold +0.054 ns                      hold +0.099 ns
Electrical                  6 pins over 1 ns of slew, worst     0 pins over; worst 0.964 ns
                            1.312 ns, in each mode              (``s_axil_rdata[25]``)
Clocks                      insertion 4.149 to 5.086 ns, port   the same; port skew 0.098 ns
                            registers 4.918 to 5.032 ns
Global route                37 tracks over on 37 edges          37 tracks over (section 3)
Function and logic          gatesim, equiv, rtl, structure,     the same
                            crossings pass
Project                     levels, goals, faults, record       the same
==========================  ==================================  ==================================

2.1 Electrical
--------------

The six pins over the slew limit were three two-pin nets in the band, each
a repair buffer (``sg13g2_buf_1``) driving an inverter 600 to 760 um away:
``load_slew9071`` to ``rebuffer2904`` (1.312 ns), ``load_slew9063`` to
``rebuffer2885`` (1.181 ns) and ``load_slew9062`` to ``rebuffer2883``
(1.047 ns). The global routes had put them under 0.8 ns, which the repair
before detailed routing aims at. The flow's own extraction of the routed
database read 1.15 and 1.03 ns for the first two::

    rebuffer2904/A                          1.00    1.15   -0.15 (VIOLATED)
    load_slew9071/X                         1.00    1.15   -0.15 (VIOLATED)
    rebuffer2885/A                          1.00    1.03   -0.03 (VIOLATED)

The eco stage now extracts the routed wires after the antenna rounds and
repairs on them (slew margin 25%, since the sign-off's maximum RC read about
14% above this extraction), then routes the changed nets incrementally and
checks antennas again, before fill. The round resized 23 cells and added 16
buffers. The stronger drivers made a few paths faster, which then read 6 ps
short of hold on the extracted wires, so the round also repairs hold with a
margin of 70 ps (132 delay buffers). The detailed router ended with 0
violations and the antenna check with none.

The AXI4-Lite pins, named in the pending row before, were not among the
pins over the limit: ``s_axil_rdata[25]``, a north-edge output driven from
the band over 1.9 mm of TopMetal1, is the worst pin at 0.964 ns, within
the limit by 36 ps.

2.2 Timing
----------

The sign-off's worst paths of each mode and clock, at the slow corner with
maximum RC and the fast corner with minimum RC, are listed below. Setup is
bound by the framer's ring 1 read (6.93 ns of SRAM access into its capture
registers), hold by ``u_framer.sample_count[0]`` into ring 0's enable.

.. include:: 08/top_paths.txt
   :literal:

Flat across the hierarchy, with each engine's routed netlist and
parasitics (``make check-flat-timing``), the worst clk_core paths through an
engine's pins:

.. include:: 08/flat_boundary_paths.txt
   :literal:

2.3 Clocks, grid and project checks
-----------------------------------

The project's own checks on the same layout (``make check-rosebud_das
check-flat-timing check-insertion check-tm2``):

.. include:: 08/own_checks.txt
   :literal:

.. include:: 08/insertion.txt
   :literal:

3 Global Route
==============

The layout of record keeps the overflow of run 07: the full global route
after the eco stage's repair ends 57 tracks over, and the incremental
route after the hold round 37 tracks on 37 edges, all within the layers'
tracks. The post-route repair's incremental route adds none. Detailed
routing is clean. The congestion map is that of run 07
(img/07_top_congestion.png).

The router's resource table reads the cause on TopMetal1::

    Layer     Direction    Resources     Resources    Reduction (%)
    TopMetal1    Vertical       229891        134434          41.52%

TopMetal1's tracks are 3.28 um apart, so a 7.2 um gcell holds two or three
of them, and the share of 10% held back for the detailed router rounds down
by a whole track: over the north row of SRAMs, where TopMetal1 is the only
vertical layer, most gcells keep one track. The engines' buses cross the
north row there, 95 pins an engine, and the two engines of a column have
their pins at the same x (828 to 1433 um of the engine's width), so two
buses share the same gcells. The overflowing edges lie at the north row's
pin faces (y 396 to 403 um under ring 1, 425 to 432 um under banks 2
and 3), where those wires and the SRAMs' own pins meet, and in a column at
x 1375 to 1418 um through the channel.

Six attempts have been made. The first three are those of run 07. The
other three were made on copies of the flow from the placed database on,
with the engine's layout of run 06, and judged at the final global route:

==============================================  ============  ===========  ============================
Attempt                                         Overflow      Setup (est)  Kept
==============================================  ============  ===========  ============================
Layout of record (placement density 0.80)       37 tracks     +0.497 ns    yes
North row lowered, pin edges in the upper       22 tracks     +0.400 ns    no: the pin faces of ring 1
half of a gcell                                                            cleared, others moved
Engine pins 28 tracks apart (13.4 um)           61 tracks     +0.555 ns    no: overflow moved into the
                                                                           band's west end
Placement density 0.70                          12 tracks     +0.293 ns    no: 30 tracks at 0.65, and
                                                                           56 with the lowered row
==============================================  ============  ===========  ============================

The overflow moved between 12 and 61 tracks with the placement's draw, and
no single change moved it in one direction. It stays listed in
signoff/pending with its best figure (12 tracks, density 0.70, not kept
since the same lever gave 30 and 56) and what limits it. The setup column
is the flow's own estimate on the extracted wires.

4 Not Run or Open
=================

* The engine's whole run was repeated as run 08c (see the runs table and
  08/engine_run.txt); the engine's layout did not change.
* The committed hand-off views and their ``[[rebuilt]]`` entries came
  later; ``rebuilt`` was not applicable in run 08b.
* The IR-drop check feeds each supply over all the top's TopMetal2 straps,
  since the SoC's bump or strap positions are not given.
