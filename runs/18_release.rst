=====================================
Run 18: Memory BIST and Release 1.5
=====================================

Release 1.5 adds an at-speed March C- memory BIST of all 23 SRAMs, one
controller at each level, started and read over AXI4-Lite at 0x0034 and
0x0038, and reads ``REVISION`` 0x00000105. The top's ports,
clocks, constraints and ``FFT_WIDTH`` are those of release 1.4. The engine
gains six test pins, and the test logic takes one more row in each engine
and two in the top's band, so the die grows 15 um north. The layouts of
record are those of commit e7642e6. The runs are listed below.

=====  ========================  ============================================  ======================
Run    Configuration             What                                          Verdict
=====  ========================  ============================================  ======================
18a    ``pc_engine``             Whole sign-off, ``--record``                  PASS, 31 checks
18b    ``rosebud_das``           Whole sign-off, ``--record``                  PASS, 32 checks
18c    ``pc_engine_mbist``       The memory test's power and IR, whole,        PASS, 30 checks
                                 ``--record``
18d    ``rosebud_das_mbist``     The same at the top, engines at 18c           PASS, 31 checks
18e    ``pc_engine_eco``         Engine trial, whole, ``--record``             PASS, 30 checks
18f    ``rosebud_das_eco``       Top trial, whole, ``--record``                PASS, 32 checks
18g    ``pc_engine``             ``--release``                                 PASS, 32 checks
18h    ``rosebud_das``           ``--release``                                 PASS, 33 checks
18i    Both                      ``make -j4 signoff SIGNOFF_FLAGS=--release``  PASS, 31 and 32 checks
                                 from a clean clone of 480db97, 45 min, view
                                 sums equal, own checks pass
18j    CI                        ``.ci/run`` from a clean clone of 480db97     21 passed, 11 min
=====  ========================  ============================================  ======================

Runs 18a to 18h are on the layouts of commit e7642e6, which 480db97 builds
again unchanged (run 18i), and runs/signoff.csv at 480db97 holds the
figures of 18a to 18f. The excerpts of each run are in runs/18, and the own
checks' verdict lines of run 18i in runs/18/own_checks.txt.

1 Memory BIST
=============

Each level has one controller, ``mbist_control``, that runs March C- over a
solid and then a checkerboard background on every word of its SRAMs, one
access a cycle on ``clk_core``, through each macro's BIST port with the bit
mask enabled and ``*_BIST_CLK`` on the port's functional clock net. A
19-bit bus from the controller carries hold, ``BIST_EN``, the access,
address, write data and the compare strobe to every wrapper. The wrappers
compare the bits that the function reads in their existing capture
registers and return one mismatch bit each (specification, section 5). The
top's controller tests ring 0, ring 1, the gauge delay and the four unwrap
banks, each engine's its two FFT delays, the replica and the product
memory, and a write of START to ``MBIST_CTRL`` starts all five at once.

The kit's rule of no access at the edges around a change of ``BIST_EN`` is
asserted in every IHP wrapper for the benches and in the project's own
models of the four macros for the gate-level runs (``tb/models``). Those
models agreed with the kit's on 20,000 edges of random functional and BIST
accesses in a side-by-side simulation that was run once and is not a make
target. The sign-off's
gatesim ran every bench run on the synthesized and routed netlists of both
levels from four starts with those models, and the faults
``bist_enable_early`` and ``bist_enable_early_models`` show that each of
the two assertions stops a run by itself.

2 Budget and Floorplan
======================

Release 1.4's engine filled 64.4% of its 211 rows and the top's band 60.0%
of its rows, so neither had room for the test logic (specification,
section 5.8). The floorplans of release 1.5 are listed below against
release 1.4's.

==============================  ======================  ======================
Figure                          ``pc_engine``           ``rosebud_das``
==============================  ======================  ======================
Cells added, synthesis          228, 36 flops,          547, 52 flops,
                                4,224 um2               7,058 um2
Cells added, scan netlist       4,749 um2               7,815 um2
Room before the change          4,595 um2               130 um2
Rows                            212 (211)               166 in the band (164)
Starting utilization            64.5% (64.4%)           59.0% (60.0%)
Outline                         1,479.84 x 816.48 um    3,009.68 x 2,325 um
                                (812.70)                (2,310), 6.998 mm2
==============================  ======================  ======================

With 211 rows the engine's 497,877 um2 of cells came to 65.004%, just
past the target's 65%, in a first layout of this RTL, so the core took one
more row. The top's floorplan sizes its band for 60% and took two. Every
pin stays on its edge in its order and at its place along the edge: the
engine's six test pins stand east of ``enable`` at the same 6.72 um pitch,
the top's north edge moved up 15 um with its 110 AXI4-Lite pins, and
``make check-pins`` lists what changed::

    taller         SIZE 1479.84 BY 816.48, reference 1479.84 BY 812.7: the north edge moved up by 3.78 um
    new pin        bist_start INPUT on Metal4, south edge, 599.9 to 600.1 um
    taller         SIZE 3009.68 BY 2325, reference 3009.68 BY 2310: the north edge moved up by 15 um
    added supply   VSS TopMetal2 RECT 4.8 2311.78 3004.8 2315.78
    PINS PASS build/pc_engine/pc_engine.lef: 0 items failed
    PINS PASS build/rosebud_das/rosebud_das.lef: 0 items failed

The routed layouts are shown below.

.. image:: img/18_engine_route.png
   :width: 60%

.. image:: img/18_top_route.png
   :width: 100%

The top's final global route ends 25 tracks over on 25 gcell edges, where
release 1.4's ended at 1. The edges lie along the south edges of ring 1 and
unwrap banks 2 and 3 and beside ring 1's west edge, at the pins of the
north row of SRAMs, whose BIST address, data and enable pins release 1.5
connects where release 1.4 tied them off. Detailed routing is clean, and
the row stays open (signoff/pending). No attempt to reduce it was made.

3 Test Length
=============

The controller takes 10,246 cycles from the edge that samples ``start`` to
the edge at which ``busy`` falls: three without access, 10,240 accesses
(two passes of ten operations over 512 addresses) and three without access.
The engine bench's ``mbist`` run measures 10,248 cycles from ``bist_start``
to ``bist_busy`` falling, through the port registers, and the top bench's
``registers`` run reads DONE 10,252 cycles after the START write is taken
and BUSY still at 10,250, which brackets the design's 10,251. Both runs print
these as FIGUREs, which the sign-off records (runs 18a and 18b).

4 Faults
========

Each memory fault is a patch that adds a faulty copy of a wrapper under a
new name and points one instance at it. The BIST faults are caught by the
run that holds the test, which names the SRAM, and some by the functional
runs as well, which the sign-off names when they fail first. The
functional-pin faults pass the memory test, since the BIST port bypasses
those pins, and are caught by the functional runs. The faults of runs 18a
and 18b are listed below with the line of the test's run.

============================  ==========  ========================================================
Fault                         SRAM kind   Caught, with the test run's line
============================  ==========  ========================================================
``bist_replica_dout``         1P 512x32   ``impulse`` first; ``mbist``: BIST fail bit 2 is 1, SRAM
                                          u_replica.u_memory
``bist_product_address``      1P 512x32   ``mbist``: BIST fail bit 3 is 1, SRAM u_product.u_memory
``bist_replica_cell``         1P 512x32   ``mbist``: BIST fail bit 2 is 1, SRAM u_replica.u_memory
``product_address``           1P 512x32   ``impulse`` (functional address pin, the test passes)
``bist_delay_dout``           2P 256x32   ``impulse`` first; ``mbist``: BIST fail bit 0 is 1, SRAM
                                          u_fft.u_stage9.g_memory.u_delay.u_memory
``bist_delay_address``        2P 256x32   ``mbist``: BIST fail bit 0 is 1, same SRAM
``bist_delay_cell``           2P 256x32   ``mbist``: BIST fail bit 0 is 1, same SRAM
``delay_address``             2P 256x32   ``impulse`` (functional address pin)
``bist_ring_dout``            2P 512x32   ``workload`` first; ``registers``: SRAM ring 0
                                          (u_framer.u_ring0) failed its memory test (bit 8)
``bist_ring_address``         2P 512x32   ``registers``: SRAM ring 1 (u_framer.u_ring1), bit 9
``bist_ring_cell``            2P 512x32   ``registers``: SRAM ring 0, bit 8
``ring_address``              2P 512x32   ``workload`` (functional address pin)
``bist_bank_dout``            1P 512x64   ``workload`` first; ``registers``: SRAM unwrap bank 2
                                          (u_unwrap.g_bank[2].u_bank), bit 13
``bist_bank_address``         1P 512x64   ``registers``: SRAM unwrap bank 1, bit 12
``bist_bank_cell``            1P 512x64   ``workload`` first; ``registers``: SRAM unwrap bank 3,
                                          bit 14
``bank_address``              1P 512x64   ``workload`` (functional address pin)
``bist_enable_early``         -           ``mbist``: the wrapper's assertion of the BIST_EN rule
``bist_enable_early_models``  -           ``mbist``: the macro model's assertion, with the
                                          wrappers' assertion removed
============================  ==========  ========================================================

The sign-off's faults check passed 13 of 13 at the engine and 10 of 10 at
the top::

    PASS  faults       13 of 13 items passed, 789 s
    PASS  faults       10 of 10 items passed, 834 s

5 Power and IR Drop During the Test
===================================

Each level's own configuration takes the test's bench run as its power
workload, from the start to the end of the test by the FIGUREs that the run
prints, and is otherwise the level's configuration without faults and power
goal (signoff/pc_engine_mbist.toml, signoff/rosebud_das_mbist.toml). The top
counts each engine with the power of the engine's own ``mbist`` run. The
figures are listed below beside the workload's.

==============================  ======================  ======================
Figure                          Workload (18a, 18b)     Memory test (18c, 18d)
==============================  ======================  ======================
``pc_engine`` power             31.64 mW                18.14 mW
``rosebud_das`` power, engines  164.9 mW                128.1 mW
included
Top's SRAMs and engines         137.9 mW                113.0 mW
(macro power)
Static IR drop, engine          0.095% (1.14 mV)        0.069% (0.83 mV)
Static IR drop, top             0.417% (5.01 mV)        0.434% (5.21 mV)
Both levels added               0.512%                  0.503%
==============================  ======================  ======================

The test draws less than the workload, since the engines' FFT logic stands
still while every SRAM is read or written in each cycle. The top's seven
SRAMs draw 40.4 mW during the test against 11.3 mW on the workload (macro
power less the engines' figures), and the top's drop rises by 0.2 mV, with
the worst point at a capture register of unwrap bank 0. Both levels stay well
within 1.5% each and 3% together::

    PASS  ir           2 of 2 items passed, 746 s
    SIGNOFF PASS rosebud_das_mbist: 31 passed; not applicable: frozen, faults, record

6 Timing, Clock and Power on the Workload
=========================================

The figures of the whole sign-off and the own checks on the workload are
listed below against release 1.4's (runs 17a and 17b).

==============================  ======================  ======================
Figure                          ``pc_engine``           ``rosebud_das``
==============================  ======================  ======================
Setup, func, slow               +0.429 ns (+0.678)      +0.361 ns (+0.541)
Hold, func, fast                +0.006 ns (+0.058)      +0.105 ns (+0.097)
Flat setup / hold (own check)   -                       +0.294 / +0.003 ns
                                                        (+0.512 / +0.056)
clk_core insertion, every sink  1.31 ns inside (1.45)   4.498 to 4.940 ns
                                                        (4.597 to 4.998)
clk_core port registers         -                       4.816 to 4.888 ns
                                                        (4.908 to 4.942)
clk_cfg, every sink             -                       4.949 to 4.975 ns
                                                        (4.946 to 4.990)
Power, workload                 31.64 mW (31.56)        164.9 mW (164.5)
Static IR drop, workload        0.095%, 1.14 mV         0.417%, 5.01 mV
                                (0.087%)                (0.380%)
Scan chains                     6, at most 737 (731)    30, at most 737 (731)
Spares' reach                   132.4 um (131.2)        141.1 um (140.8)
==============================  ======================  ======================

The engine's worst hold path runs from ``u_fft.u_position_stage8``'s
position register to the address of the stage 8 delay memory, 6 ps at the
fast corner, and the flat timing's worst hold is 3 ps. Both pass with the
specification's uncertainty and derates, but the margins are thinner than
release 1.4's, and no repair was made for them. The own checks now hold
every clock sink to 5.05 ns and the port registers to 4.8 to 5.05 ns, the
SoC's 5.1 ns with 50 ps to spare. The power on the workload grew by
0.08 mW in an engine and 0.4 mW at the top with the engines. The
breakdowns of run 18i (runs/18/power_1.5_pc_engine.rst and
power_1.5_rosebud_das.rst) give the controllers 0.006 mW in an engine and
0.007 mW at the top, since their clocks are gated off outside a test. The
rest of the difference was not traced.

7 Metal-Only ECO Trials
=======================

``make eco`` ran both trials again on release 1.5's routed databases.

* Engine (``eco/replica_gate.tcl``): the a21oi ``_46897_``, a driver of a
  replica register, is taken over pin for pin by the spare
  ``spare_50_a21oi_1_0`` 10.0 um away, with the function unchanged.
* Top (``eco/revision_bit.tcl``, ``eco/rosebud_das.patch``): ``REVISION``
  goes from 0x00000105 to 0x00000106. Bit 0 moves from its tie-hi to the
  spare tie-lo ``spare_revision_14`` 1.9 um away, and bit 1 from its tie-lo
  to the spare tie-hi ``spare_revision_12`` 4.3 um away. The script now
  takes a list of bits.

Both passed their own sign-off and the own checks on their databases
(``make eco-checks``). The figures are listed below.

============================  ===================  ===================
Figure                        Engine trial (18e)   Top trial (18f)
============================  ===================  ===================
Verdict                       PASS, 30 checks      PASS, 32 checks
Nets rerouted (sign-off)      5                    4
Cells added, removed, moved,  0, 0, 0, 0           2, 2, 0, 0
resized (sign-off)
Frozen: base layers,          unchanged            unchanged
placement, clock tree, pins,
pin order, outline
Setup, func, slow             +0.429 ns (same)     +0.361 ns (same)
Hold, func, fast              +0.006 ns (same)     +0.105 ns (same)
Fault ``eco_unpatched``       -                    caught by equiv, rdata[0]
                                                   and rdata[1]
============================  ===================  ===================

The top's goals allow two spare ties added and two left open, one of each
for each bit, since the sign-off counts a tie as a cell only while it
drives a net (run 17d). The changes are shown below.

.. image:: img/18_engine_eco.png
   :width: 60%

.. image:: img/18_top_eco.png
   :width: 60%

8 Not Done and Open
===================

* The top's global-route overflow stays open at 25 tracks on 25 edges
  (section 2), and no attempt to reduce it was made.
* The hold margins of 6 ps in the engine and 3 ps flat were not repaired.
* No bench runs the functional test program of the integration notes
  (section 7.5) as written. Its coverage rests on the four functional
  address faults.
* The side-by-side comparison of the own macro models with the kit's was
  run once and is not a make target.
* ``make signoff-mbist``, the last step of run 18i, runs the memory
  test's configurations with ``--only power,ir``. The top's run then counts
  the engines' power as zero and reads 55.5 mW, which the sign-off notes as
  an estimate, so the figures of this record come from the whole runs 18c
  and 18d. The target was not changed after the release commit.
* The trials do not ship. Their views and GDS stay under ``build/eco``.
