=====================================================
Run 20: Sign-off Parasitics and Release 1.5.2
=====================================================

Release 1.5.2 is release 1.5's logic laid out once more, with the flow's
parasitics, timing views and flat checks taken from the sign-off's own
extraction. The RTL is release 1.5's file for file (``make check-rtl-1.5``),
``REVISION`` stays 0x00000105, and the outline and pins are release 1.5's
(``make check-pins``). The runs of this record are listed below.

=========  ===================================  ==========================================  =================================
Run        Configuration or target              What                                        Result
=========  ===================================  ==========================================  =================================
20         All four, ``--only timing``          Release 1.5.1's layouts (commit 3cff10d),   Parasitics baseline, section 1
                                                the sign-off's parasitics
20h - 20k  Flat and insertion checks            On the flow's and on the sign-off's         runs/20/flat_baseline.rst
                                                parasitics, 3cff10d's layouts
20a        Both levels, ``--only timing``       New layouts on the sign-off's extraction    Section 3
20b, 20c   ``rosebud_das``, flat                Clock aims and the long-net rule set again  Section 3
20.1-20.7  Top bench, check-kits                The memory test program in the registers    runs/20/memory_program.rst
                                                run
=========  ===================================  ==========================================  =================================

The runs of record and the release run are listed in section 5.

1 Parasitics Baseline
=====================

Release 1.5.1's hand-off parasitics were the flow's own extraction, with
capacitance scaled by 1.12 and 0.88 for maximum and minimum RC, and every
Liberty view was characterized on the nominal file at every corner. The
sign-off's timing was run on release 1.5.1's layouts (``signoff run CONFIG
--only timing --out build/base29/CONFIG``, all four configurations, 8 checks
passed each), and its parasitics were compared with the flow's net by net
(``scripts/spef_compare.py``, runs/20/parasitics_baseline.txt). The totals
and the nets over 10 fF are listed below.

=====================================  ==============  ==============
Figure                                 ``pc_engine``   ``rosebud_das``
=====================================  ==============  ==============
Total capacitance, flow against        +4.95%          +2.51%
sign-off (typical)
Ground capacitance                     -23.7%          -25.4%
Coupling capacitance                   +100.3%         +39.4%
Total resistance                       -0.43%          -0.45%
Nets over 10 fF                        4,701           7,411
Capacitance: mean, spread (stdev)      +2.87%, 3.11%   +1.88%, 3.87%
Capacitance: nets outside 2%           2,860           3,331
Clock nets: mean, largest              +6.31%, +17.6%  +8.34%, +99.1%
Resistance: nets outside 2%            30              34
Resistance: largest differences        -10.1%, +12.8%  -29.5%
Hand-off max against slow: outside 2%  3,455 of 5,444  3,824 of 8,092
Hand-off min against fast: outside 2%  2,270 of 3,946  2,836 of 6,692
=====================================  ==============  ==============

The causes are the following.

* **The extraction engine.** Both read the kit's one rules file with the
  same via resistances, but the place-and-route tool's extraction is its own
  engine, not OpenRCX. It keeps twice the coupling that OpenRCX keeps in the
  engine and grounds less, and ends 5.0% and 2.5% higher in total. Its
  ``-cc_model`` and ``-context_depth`` options moved the engine's total by
  0.2% at most, and 2,720 nets stayed outside 2%.
* **Wide routes.** Clock nets, routed at twice the width and spacing, read
  6% to 8% more capacitance on average and up to 99% more
  (``clknet_8_4__f_clk_core``). The top's AXI4-Lite nets that the eco
  stage routes wide read up to 29.5% less resistance (``s_axil_wdata[1]``).
* **Vias.** Since run 19l the flow takes the technology LEF's via
  resistances, so the total resistance is within 0.45%.
* **Resistance scaling.** Neither scales resistance by corner, so the
  maximum and minimum files differ from the sign-off's corners by the same
  ratios as the nominal one.

On these parasitics the flat timing gained 58 ps of setup at both grades
(+0.026 to +0.084 ns at 7.5 ns) and 5 ps of hold, and clk_core's port
registers came 0.06 to 0.08 ns earlier (4.827 to 4.869 ns), since the
clock nets are lighter (runs/20/flat_baseline.rst, runs 20h and 20i). The
engine's Liberty of release 1.5.1 fails the new Liberty check against
these parasitics, with setup up to 86 ps and clock to output up to 125 ps
optimistic at the slow corner (runs/20/engine_liberty.rst).

2 The Flow's Extraction
=======================

The flow now extracts every routed layout as the sign-off does. The eco
stage writes the routed DEF, the open OpenROAD extracts it with the kit's
rules and the technology LEF's cut resistances (``flow/extract.tcl``), and
each corner reads that SPEF with its capacitance unit scaled by 1.12, 1.0
or 0.88 (``read_corner_parasitics`` in ``flow/lib.tcl``). The repair on the
extracted routes, the top's long-net rule, the timing view of each corner
and the mode constraints read it, and the SPEF of each corner is a hand-off
view. ``make check-parasitics`` holds the views' SPEFs to the sign-off's run
of the same layout, every net over 10 fF within 2% and none missing, and
``check-parasitics-bad`` shows it refusing a SPEF with 3% more capacitance
and one with a net cut off.

On the new layouts the hand-off SPEF of every corner equals the sign-off's
net for net (0.00% on capacitance and resistance at both levels), and the
flow's last timing equals the sign-off's within 5 ps, as listed below.

===============================  ==============  ==============  ==============
Figure, 7.5 ns                   Flow            Sign-off        Difference
===============================  ==============  ==============  ==============
``pc_engine`` setup              +0.239 ns       +0.239 ns       0
``pc_engine`` hold               +0.120 ns       +0.115 ns       5 ps
``rosebud_das`` setup (20c)      +0.099 ns       +0.100 ns       1 ps
``rosebud_das`` hold (20c)       +0.089 ns       +0.088 ns       1 ps
===============================  ==============  ==============  ==============

The estimates before routing keep the platform's wire values at both
corners, since they serve placement and the tree, whose figures are set
again on the extraction.

3 Layouts
=========

Both levels were laid out again from the floorplan, since the flow's
scripts and the engine's Liberty feed every stage. The synthesized
netlists are release 1.5.1's (same SHA-256), and the starting utilization
is unchanged.

**20a.** The engine met 7.5 ns with +0.239 ns of setup and +0.115 ns of hold
at sign-off, against +0.188 and +0.113 ns in release 1.5.1. At the top the
lighter clock nets moved clk_core's sinks 0.1 ns earlier, so its port
registers stood at 4.729 to 4.831 ns, 72 of 74 below the window's 4.8 ns.
The long-net rule, now at 0.9 ns on the sign-off's slew, routed three
AXI4-Lite inputs wide, at 0.995 to 1.056 ns of slew where the limit is
1.0 ns, so the rule stays. Their widened access on Metal2 to Metal5 took
three gcell edges of the channel below unwrap bank 2, where their port
buffers stand, by five tracks (the only overflow of 20a).

**20b.** Both clock aims rose by the middle of what the window left
(clk_core 4.725 to 4.835 ns, clk_cfg 4.77 to 4.85 ns), and the long nets
are widened on Metal4 and TopMetal1 alone, the vertical layers of their
runs over the engines. clk_core's port registers came to 4.853 to 4.970 ns,
but its latest sink reached 5.033 ns.

**20c.** clk_core's aim came down by 25 ps to 4.81 ns. The layouts of
record are those of commit 32be856 (run 20c for the top, 20a for the
engine), whose figures are listed below.

=======================================  ==================  ==================
Figure                                   Release 1.5.1       20c
=======================================  ==================  ==================
clk_core sinks, slow (flat)              4.471 to 4.953 ns   4.524 to 5.007 ns
clk_core port registers                  4.910 to 4.932 ns   4.832 to 4.950 ns
clk_cfg sinks                            4.835 to 4.877 ns   4.903 to 4.952 ns
clk_cfg port registers                   4.839 to 4.860 ns   4.903 to 4.946 ns
Flat setup, 8.0 / 7.5 ns                 +0.526 / +0.026 ns  +0.599 / +0.099 ns
Flat hold                                +0.083 ns           +0.089 ns
Top setup, 8.0 / 7.5 ns (sign-off)       +0.578 / +0.078 ns  +0.600 / +0.100 ns
Engine setup, 8.0 / 7.5 ns (sign-off)    +0.688 / +0.188 ns  +0.739 / +0.239 ns
Global-route overflow, top               6 edges             32 edges
=======================================  ==================  ==================

The routed top of the layouts of record is shown below, the engines as
their abstracts (``make pictures``); the engine's routed picture is
runs/img/20_engine_route.png.

.. image:: img/20_top_route.png
   :width: 100%

The release 1.5.1 insertion figures came from the flow's extraction, whose
clock nets were 6% to 8% heavier. The limiting setup path at 7.5 ns is
still the core reset synchronizer's fan-out to the CORDIC's and the gauge
compare's synchronous resets at the top, and the stage 9 delay memory's
data input in the engine.

4 Global-Route Overflow
=======================

The overflow of 20a was the wide nets' own access in the channel below
unwrap bank 2 (three edges, ``s_axil_wdata[5]`` and ``[6]``). The third
attempt, from that map, widens the long nets only on the vertical layers
that carry their runs over the engines. No edge of 20b or 20c holds a wide
net, but the placement that the new clock aims gave crowds the north SRAM
row's pin edges again (23 vertical edges at y 396 to 475 um, each by one
track), as in release 1.5, and 9 horizontal edges in the band below them,
for 33 tracks over 32 edges in the router's report. The row stays in
``signoff/pending`` with the best figure of this release (3 edges, 20a)
and the layouts of record's (32 edges). What limits it is the pin edges' crowding, which
moves with every placement (1 to 183 edges in runs 19 and 20 with the
same floorplan). Detailed routing is clean on every layout.

.. image:: img/20_top_congestion.png
   :width: 100%

The congestion map of 20c is shown above, the markers on the gcell edges
over capacity with 40 um around them.

5 Runs of Record and Release
============================

The runs of record are listed below, all on the layouts of commit 32be856.
Whole runs were first made in the build of the working tree (SIGNOFF PASS
for all four main configurations, 32 and 33 checks, excerpts in
runs/20/*_whole_validation*.txt). Their figures were then written to
runs/signoff.csv by ``--record`` runs of the checks that give them (bench,
size, placement, timing, power, routing, and levels at the top, so that the
top counts each engine at its own run), since a release run may not
record.

=========  ===============================  ==========================================  ==============================
Run        Configuration                    What                                        Verdict
=========  ===============================  ==========================================  ==============================
20m, 20n   ``pc_engine``, ``_133``          Whole runs of the release run 20y           PASS, 31 checks each
20o, 20p   ``pc_engine_mbist``, ``_133``    Memory test, whole, ``--record``            PASS, 30 checks
20q, 20r   ``rosebud_das``, ``_133``        Whole runs of the release run 20y           PASS, 32 checks each
20s, 20t   ``rosebud_das_mbist``, ``_133``  Memory test, whole, ``--record``, engines   PASS, 31 checks
                                            at 20o and 20p
20u - 20x  ``*_eco``, ``*_133_eco``         Metal-only ECO trials of both levels and    PASS, 30, 30, 32 and 32
                                            grades, ``make eco-checks``                 checks
20y        Both levels and grades           ``make -j4 signoff                          PASS, 31, 31, 32 and 32
                                            SIGNOFF_FLAGS=--release`` from a clean      checks, own and flat checks
                                            clone of fa15da4, empty home folder         pass, view sums equal, 54 min
20z        CI                               ``.ci/run`` from a clean clone of 19a23ba   23 passed, 10 min
=========  ===============================  ==========================================  ==============================

Three earlier attempts at run 20y stopped. The first, on 48d6f4a,
failed in ``check-grades``, since the memory test program's make include
had named its own folder ``GRADE_OUT`` and sent the speed grades' written
files there (fixed in 5d199fa). The second asked for ``--release --record``,
which the sign-off refuses. The third, beside the ECO trials and the
memory-test runs, ran out of disk in the faults check, whose planted copies
of the project took the free space (``No space left on device``); old build
folders were removed before the fourth. The first memory-test run of
``rosebud_das_mbist`` failed its mutants check on a busy bench file (``Text
file busy``) and passed when run again.

The ECO trials changed the same cells as before on the new layouts: in the
engine a replica gate taken over by the spare ``spare_56_xor2_1_0``
(18.0 um away), 4 nets rerouted; at the top ``REVISION`` bits 0 and 1 on
the spare ties ``spare_revision_15`` and ``spare_revision_11``. The top's
trial now searches 12 cells from each revision gate, since repair put bits
0 and 3 nine cells from their read data register (``eco/revision_bit.tcl``).
Each trial keeps the figures of its base layout (setup +0.739 / +0.239 ns
and +0.600 / +0.100 ns, hold +0.115 and +0.088 ns).

The memory test's figures are listed below beside release 1.5.1's.

=============================  ==============  ==============  ==============  ==============
Figure                         125 MHz         133 MHz         1.5.1, 125 MHz  1.5.1, 133 MHz
=============================  ==============  ==============  ==============  ==============
Power, ``pc_engine``           18.09 mW        19.29 mW        18.08 mW        19.29 mW
Power, ``rosebud_das``         127.8 mW        136.3 mW        128.5 mW        137.1 mW
IR drop, engine                0.065%          0.069%          0.065%          0.069%
IR drop, top                   0.456%          0.487%          0.458%          0.489%
=============================  ==============  ==============  ==============  ==============
