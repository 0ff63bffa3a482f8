==============================
Rosebud-DAS: Integration Notes
==============================

1 Design
========

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per ``clk_core`` cycle at
125 MHz, or at 133.33 MHz in the faster speed grade, compresses the echo of
each probe pulse by fast convolution with a stored replica, and sends an
unwrapped differential phase for each range bin on AXI4-Stream. It is
configured over AXI4-Lite on ``clk_cfg`` at half the core clock.

The block is delivered as the hard macro ``rosebud_das`` on IHP SG13G2. It
holds four copies of the hardened partition ``pc_engine`` (``u_engine0`` to
``u_engine3``) in two rows along its north edge, and its own logic with seven
SRAM macros in a band along its south edge. The same RTL synthesizes on sky130
as a reference netlist, which is not a deliverable for integration.

Release 1.6 adds test logic for the stuck-at test and lays both levels out
again from release 1.5.2's floorplans (section 1.6). In scan mode every
memory wrapper observes its SRAM's input pins through XOR trees into scan
flops and holds the macro's enables off, and the top holds its functional
inputs at 0 (section 7.6.8). Nothing changes in function, as an
equivalence proof of the RTL with ``scan_mode`` at 0 against release 1.5's
shows at both levels and in both kits. ``REVISION`` reads 0x00000106, and the outline and every
pin are release 1.5's. The layouts are those of commit a0b3054, and the
figures of these notes come from the sign-off runs of run record 22, which
section 11 lists. Both levels pass the whole sign-off at both grades with
the release bars in the release run 22y (SIGNOFF PASS, commit b1025c4).

Release 1.5.3 added stuck-at capture patterns and their coverage to
release 1.5.2's layouts, which release 1.5.2 had laid out with parasitics
and timing views from the sign-off's own extraction, so that one GDS and
one netlist serve two speed grades, 125 MHz and 133 MHz (specification,
section 9). Release 1.5 added a memory test of all 23 SRAMs, started and
read over AXI4-Lite (section 7.4), to release 1.4's ``REVISION`` register
(section 8.4) and spare cells (section 8.5). The targets that are still
missed, among them the top's share of the stuck-at coverage, are listed in
section 10.

1.1 Deliverables
----------------

The views of release 1.6 are built by ``make views`` from the repository
and the installed kits, for ``rosebud_das`` and alike for ``pc_engine``,
under ``build/LEVEL/views/``. The text views are also committed under
``views/LEVEL/``, and the sign-off's rebuilt check holds them equal to the
built ones. ``make views`` writes the SHA-256 of every built view to
``build/views.sha256``, and ``make release-views`` copies them into
``doc/release_views.txt`` for the layouts of commit a0b3054. The stuck-at
test views are committed files in ``tests/cases/scan``, listed with their
sums in ``doc/release_test_views.txt``, which ``make atpg`` writes.

Release 1.5.3's text views stay under ``views/release_1.5.3``, with the
sums of its hand-off views in ``doc/release_views_1.5.2.txt`` and of its
test views in ``doc/release_test_views_1.5.3.txt``. The text views of
releases 1.5.1, 1.5, 1.4, 1.3 and 1.2 stay under ``views/release_1.5.1``,
``views/release_1.5``, ``views/release_1.4``, ``views/release_1.3`` and
``views/release_1.2``.

The top's views are listed below, and the engine's are named alike. Every
view but the mode constraints serves both grades.

====================  ==================================================  ==========================================
View                  File under ``build/rosebud_das/views/``             Note
====================  ==================================================  ==========================================
GDS                   ``rosebud_das.gds``                                 Engines and SRAMs merged in
LEF abstract          ``rosebud_das.lef`` (committed)                     Pins as drawn, one obstruction a layer
                                                                          inside a 5 um margin, keep-out open
                                                                          (section 2)
Liberty               ``rosebud_das_slow.lib``, ``_typical.lib``,         Slow 1.08 V 125 C, typical 1.20 V 25 C,
                      ``_fast.lib`` (committed)                           fast 1.32 V -40 C, one corner a session,
                                                                          both grades
Netlist               ``rosebud_das.v``, ``rosebud_das_physical.v``       Logic only, and with fill, diodes and
                                                                          supply pins
Parasitics            ``rosebud_das_slow.spef``, ``_typical.spef``,       One a corner, as the sign-off extracts
                      ``_fast.spef``                                      (sections 1.4 and 5.4)
Constraints, 125 MHz  ``rosebud_das_func.sdc``, ``_shift.sdc``,           One mode a file, budgets resolved
                      ``_capture.sdc`` (committed)                        (section 5.4)
Constraints, 133 MHz  ``rosebud_das_func_133.sdc``, ``_shift_133.sdc``,   As at 125 MHz, with a core period of
                      ``_capture_133.sdc`` (committed)                    7.5 ns (section 5.4)
====================  ==================================================  ==========================================

The documents that go with the views are listed below.

==============================  ==============================================================
Document                        Content
==============================  ==============================================================
``doc/specification.rst``       Data path, arithmetic, clocks, floorplan and timing plan
``doc/interface.rst``           Ports, registers and the rules where requests meet
``doc/design_review.rst``       Review findings with their fixes and tests
``doc/integration.rst``         These notes, with the generated pin and strap tables
``runs/index.rst``              The runs of record, with the check lines and worst paths
==============================  ==============================================================

1.2 Release 1.5
---------------

Release 1.5 adds an at-speed memory test of the block's 23 SRAMs, which the
SoC starts and reads over AXI4-Lite (section 7.4). Against release 1.4, the
integrator sees the changes listed below.

==============================  ==========================  ==================================================
Item                            Release 1.4                 Release 1.5
==============================  ==========================  ==================================================
0x0034 and 0x0038               Unmapped, SLVERR            ``MBIST_CTRL`` and ``MBIST_STATUS`` (section 8.1)
``REVISION``                    0x00000104                  0x00000105
``ENABLE`` and replica          As in release 1.3           SLVERR and no effect while a memory test runs
accesses
SRAM contents                   Kept through a core reset   Also overwritten by a memory test, so the replica
                                                            is loaded again after one
Engine abstract                 95 signal pins,             101, with ``bist_start``, ``bist_busy`` and
                                1,479.84 x 812.70 um        ``bist_fail[3:0]``, 1,479.84 x 816.48 um
Top's ports                     Release 1.2's               Unchanged
Top's outline and pins          3,009.68 x 2,310 um         3,009.68 x 2,325 um (6.998 mm2); every pin on
                                                            its edge in its order, the north edge and its
                                                            110 AXI4-Lite pins 15 um higher, the other
                                                            pins where they were
SoC test program                Scan (sections 7.1 to 7.3)  Adds the memory test and the functional test of
                                                            the memories (sections 7.4 and 7.5)
Power and IR drop               On the workload             Also during a memory test (section 7.4)
==============================  ==========================  ==================================================

1.3 Release 1.5.1
-----------------

Release 1.5.1 keeps release 1.5's logic, with the RTL of commit 480db97
byte for byte, and lays it out once more so that the block meets timing at
133 MHz as well as at 125 MHz from one layout. Against release 1.5, the
integrator sees the changes listed below.

==============================  ==============================  ==================================================
Item                            Release 1.5                     Release 1.5.1
==============================  ==============================  ==================================================
Layout, GDS, netlists and       Layouts of commit e7642e6       New, layouts of commit 3cff10d
parasitics
LEF pins and outline            Die 3,009.68 x 2,325 um,        Unchanged (``make check-pins`` against release
                                engine 1,479.84 x 816.48 um     1.5's LEF)
Liberty                         Engine clock latency 1.31 ns    Arcs changed, engine clock latency 1.312 ns,
                                                                one set for both grades
``REVISION``                    0x00000105                      0x00000105
Ports and register map          Section 8.1                     Unchanged
Speed grades                    125 MHz                         125 MHz and 133 MHz (section 5.1)
Mode constraints                One set                         One set a grade, ``LEVEL_MODE.sdc`` at 125 MHz
                                                                and ``LEVEL_MODE_133.sdc`` at 133 MHz
Power and IR drop               125 MHz (run 18)                Each grade, on the workload and during a memory
                                                                test (sections 4.3 and 7.4)
View sums                       ``doc/release_views_1.5.txt``   ``doc/release_views_1.5.1.txt``
==============================  ==============================  ==================================================

``REVISION`` names the logic, which a new layout of the same logic keeps,
so releases 1.5 and 1.5.1 both read 0x00000105. The integrator tells the
two layouts apart by the SHA-256 of their views, listed in
``doc/release_views_1.5.txt`` for release 1.5 and in
``doc/release_views_1.5.1.txt`` for release 1.5.1.

1.4 Release 1.5.2
-----------------

Release 1.5.2 keeps release 1.5's logic and lays it out once more, with the
parasitics and timing views taken from the sign-off's own extraction. In
release 1.5.1 the flow's extraction read 5.0% (engine) and 2.5% (top) more
capacitance than the sign-off's, and the engine's Liberty, characterized on
the nominal parasitics at every corner, was up to 86 ps optimistic in setup
and 125 ps in clock to output at the slow corner. Against release 1.5.1,
the integrator sees the changes listed below.

==============================  ==============================  ==================================================
Item                            Release 1.5.1                   Release 1.5.2
==============================  ==============================  ==================================================
Layout, GDS, netlists           Layouts of commit 3cff10d       New, layouts of commit 32be856
Parasitics                      ``LEVEL_max.spef``,             ``LEVEL_slow.spef``, ``_typical.spef``,
                                ``LEVEL_min.spef``, the flow's  ``_fast.spef``, the sign-off's extraction, equal
                                extraction scaled               to the sign-off's net for net
Liberty                         Every corner on the nominal     Each corner on its own parasitics, held to the
                                parasitics                      engine's layout by an own check
LEF pins and outline            Release 1.5's                   Unchanged (``make check-pins``)
``REVISION``                    0x00000105                      0x00000105
Ports, register map, grades     Sections 5.1 and 8.1            Unchanged
View sums                       ``release_views_1.5.1.txt``     ``doc/release_views_1.5.2.txt``
==============================  ==============================  ==================================================

Releases 1.5, 1.5.1, 1.5.2 and 1.5.3 all read 0x00000105, so the
integrator tells the layouts apart by the SHA-256 of their views, listed in
``doc/release_views_1.5.2.txt`` for releases 1.5.2 and 1.5.3.

The views of each corner go together as listed below. Each corner's SPEF is
the nominal extraction with its capacitance unit scaled, and resistance is
nominal at every corner, as in the sign-off.

==========  ====================  ===================================  ===========  ===========================
Corner      Conditions            Liberty                              Capacitance  SPEF
==========  ====================  ===================================  ===========  ===========================
Slow        1.08 V, 125 C         ``LEVEL_slow.lib``                   1.12         ``LEVEL_slow.spef``
Typical     1.20 V, 25 C          ``LEVEL_typical.lib``                1.0          ``LEVEL_typical.spef``
Fast        1.32 V, -40 C         ``LEVEL_fast.lib``                   0.88         ``LEVEL_fast.spef``
==========  ====================  ===================================  ===========  ===========================

Setup is timed at the slow corner and hold at the fast one. On the
sign-off's parasitics the flat timing across the hierarchy, with each
engine's netlist and SPEF in place of its Liberty, keeps +0.599 ns of setup
at 125 MHz, +0.099 ns at 133 MHz and +0.089 ns of hold (section 5.5).

1.5 Release 1.5.3
-----------------

Release 1.5.3 is release 1.5.2's netlists and layouts with stuck-at capture
patterns for the tester and a coverage report. Every view of release 1.5.2
is unchanged, with the sums of ``doc/release_views_1.5.2.txt``. The test
views that it adds are the STIL files, fault lists and coverage reports of
both levels, with the sums of ``doc/release_test_views_1.5.3.txt``. Its
coverage missed the aim of 98% (97.56% flat, 97.97% for the engines' share
and 95.08% for the top's, run record 21), which release 1.6's test logic
addresses. The SoC's test program must enter and leave scan mode in the
order of section 7.6.3 and end with an all-zero load before ``scan_mode``
falls.

1.6 Release 1.6
---------------

Release 1.6 adds test logic that makes more of the block's stuck-at faults
testable by scan, chosen from release 1.5.3's fault lists by the budget of
run record 22, and lays both levels out again with it (section 7.6.8).
Against release 1.5.3, the integrator sees the changes listed below.

==============================  ==================================  ==================================================
Item                            Release 1.5.3                       Release 1.6
==============================  ==================================  ==================================================
Layout, GDS, netlists,          Layouts of commit 32be856           New, layouts of commit a0b3054
parasitics and Liberty
LEF pins and outline            Release 1.5's                       Unchanged (``make check-pins``)
``REVISION``                    0x00000105                          0x00000106
Function, ports, register map   Release 1.5's                       Unchanged, with ``scan_mode`` at 0 proved equal
and grades                                                          to release 1.5's RTL (``make
                                                                    check-rtl-equal-1.5``)
Functional inputs in test       Left unknown, so the figures        Held at 0 inside the block in scan mode, so the
                                of record hold them unknown         tester need not drive them
SRAMs in scan mode              Read and written at random          Neither read nor written, every macro enable held
                                as the flops shift                  off, outputs unknown
SRAM inputs in scan mode        Not observed                        Observed by 43 scan flops through XOR trees
Scan chains                     30, at most 737 flops               30, at most 739 flops (section 7.1)
View sums                       ``release_views_1.5.2.txt``         ``doc/release_views.txt``
Test view sums                  ``release_test_views_1.5.3.txt``    ``doc/release_test_views.txt``
==============================  ==================================  ==================================================

``REVISION`` tells release 1.6 apart from every earlier layout. A new tester
program is needed for the new chains, from the STIL files of release 1.6
(sections 7.3 and 7.6.5). The entry and exit order of section 7.6.3 holds
as before. A metal-only fix is made on release 1.6's layout (section 8.4).

2 Outline and Keep-Out
======================

The outline is a rectangle of 3,009.68 by 2,325.00 um (6.998 mm2, within the
SoC's 7 mm2), 15 um taller than release 1.4's for the memory test logic. Coordinates count from its lower-left corner in orientation R0.
The PLL keep-out is the square from (0, 0) to (450, 450) um in the south-west
corner. It holds no row, cell, macro, wire or grid shape on any layer, and
carries a placement blockage and a routing obstruction on each routing and cut
layer. The floorplan check (``make check-rosebud_das``) covers the keep-out and
the pin edges, and it passed in CI at commit 51ac044.

The LEF abstract leaves the keep-out open on every layer and gives the
block's footprint as an L-shape on the OVERLAP layer, so that the SoC can
place its PLL in the corner.

The block routes signals on Metal2 to TopMetal1 and uses TopMetal2 for its
supply straps alone. Over the engines the top's wires run on TopMetal1 only.

3 Pin Map
=========

The pins are placed by interface group. The 110 AXI4-Lite pins stand on
TopMetal1 on the north edge, on the tracks nearest the channel between the
north engines that keep clear of the engines' supply straps. The placer sets
the other pins on Metal2, Metal3 and Metal5 inside a region of their edge: the
ADC pins on the west edge between the keep-out and the gauge delay SRAM, the
AXI4-Stream pins on the east edge beside the unwrap banks, and the clocks,
resets and scan pins on the south edge between the keep-out and ring 0. The
pins and the supply straps are set at floorplan and grid, and no later stage
moves them.

.. include:: integration_pins.rst

4 Power
=======

4.1 Supply Pins
---------------

The block's supply pins are its TopMetal2 straps, which run east-west over
the whole block in pairs of VDD and VSS. Each strap is 4 um wide, and the two
nets are 6 um apart. The straps in the band beside the keep-out start 2 um
east of it. Under the TopMetal2 straps, TopMetal1 straps of 2.2 um at a
75.6 um pitch cover
the band, Metal5 straps cross the SRAMs' Metal4 supply pins, and each engine
is joined by TopVia2 where a TopMetal2 strap crosses one of its own TopMetal1
straps.

.. include:: integration_supply.rst

4.2 Hook-Up and Spacing
-----------------------

TopMetal2 is the top metal of the stack, so the SoC's grid reaches the straps
on TopMetal2 across the block's west and east edges. The straps beside the
keep-out can be reached from the east edge alone.

The kit's rule TM2.bR asks 5.0 um of spacing beside a TopMetal2 line wider
than 5.0 um where the two run alongside for more than 50.0 um. No TopMetal2
line of the block is wider than 5 um, so the rule does not bind inside it.
The SoC's TopMetal2 must keep the rule against the block's straps, and a line
of the SoC wider than 5 um that runs along a strap keeps 5.0 um from it.
Because the two nets are 6 um apart, a joint wider than 5 um leaves too little
room (a 7 um line centred on a strap stands 4.5 um from its neighbour). The
TopMetal2 check (``make check-tm2``) found no place under 5.0 um beside a
line wider than 5.0 um on the GDS of commit 32be856 (run 20y).

4.3 IR Drop and Power
---------------------

The static IR-drop budget of 3% is split as 1.5% at the top and 1.5% in each
engine. The sign-off's IR check feeds each supply of the top at the ends of
its TopMetal2 straps on the west and east edges, and from the east end alone
where a strap stops at the PLL keep-out. An engine is fed at the points where
the top's TopMetal2 straps join its TopMetal1 supply pins by TopVia2. The
SoC's grid must therefore join every strap at each end that reaches the
edge. The feed points are listed in signoff/rosebud_das.feed.toml and
signoff/pc_engine.feed.toml.

The power and static IR drop on the sign-off's workload are listed below for
each grade, from runs 22d and 22h at 125 MHz and runs 22e and 22i at 133
MHz, on the layouts of commit a0b3054. The top's power includes the four
engines, each at the power of its own run of the same grade, and an engine's
power is engine 0's share of the workload. The power goals of the 133 MHz
grade are release 1.3's at the same energy per cycle (specification, section
9.1).

=========================  ==================  ==================  =======================
Figure                     125 MHz             133 MHz             Limit
=========================  ==================  ==================  =======================
Power, ``rosebud_das``     167.13 mW           178.27 mW           173.6 and 185.1 mW
Power, ``pc_engine``       32.05 mW            34.19 mW            35.4 and 37.7 mW
IR drop, top               0.399% (4.789 mV)   0.426% (5.108 mV)   1.5%
IR drop, engine            0.112% (1.342 mV)   0.119% (1.431 mV)   1.5%
IR drop, both levels       0.511%              0.545%              3%
=========================  ==================  ==================  =======================

Release 1.5.3 drew 165.47 and 31.75 mW at 125 MHz, with 0.400% of drop at
the top and 0.083% in an engine, 0.483% for both (runs 20q and 20m). The
memory test's power and drop are given in section 7.4.

5 Clocks and Timing
===================

5.1 Clocks
----------

Both clocks enter on their own pins. ``clk_cfg`` is divided from
``clk_core`` outside the block, and its rising edges must coincide at the
block's pins with every second rising edge of ``clk_core``. The two clocks
are timed together with no synchronizer between them, so the SoC times them
together too, with no clock groups or false paths between them. Any skew
between the two clock pins counts against the paths that cross, which
sign-off timed with none.

The clock periods of each mode and grade are listed below.

============  ==============  ==============  ===========  =============================================
Clock         Func, 125 MHz   Func, 133 MHz   Shift and    Domain
                                              capture
============  ==============  ==============  ===========  =============================================
``clk_core``  8.0 ns          7.5 ns          40.0 ns      ADC capture, framer, engines, post-processing
``clk_cfg``   16.0 ns         15.0 ns         40.0 ns      AXI4-Lite slave and configuration registers
============  ==============  ==============  ===========  =============================================

The 133 MHz grade runs ``clk_core`` at 133.33 MHz. In modes shift and
capture both pins receive the same 25 MHz clock in phase, at either grade.

5.2 Insertion Delay
-------------------

The SoC balances its ADC capture and packet registers to 5.1 ns. The block's
trees therefore deliver the clock to any register or macro within 5.1 ns
of its clock pins, and to the port registers, which talk to the SoC, between
4.8 and 5.1 ns. A chain of delay cells at each clock pin stands above the
tree to reach that window. In the SoC's clock tree each of the block's clock
pins is a sink with this insertion delay inside it.

The insertion delays at the slow corner with maximum RC are listed below.
They come from the insertion-delay check (``make check-insertion``) on the
flat layouts of commit a0b3054, with the netlists and parasitics of the
sign-off's runs 22d and 22h, through the engines' hierarchy, and hold at
both grades, since one layout serves both. The check holds every sink to
5.05 ns, the SoC's 5.1 ns less 50 ps, and the port registers to 4.8 to
5.05 ns. The fast corner is not listed.

============  ======  ===================  ==============  ======================
Clock         Sinks   Arrival, all sinks   Port registers  Arrival, port registers
============  ======  ===================  ==============  ======================
``clk_core``  21,025  4.586 to 4.990 ns    74              4.824 to 4.946 ns
``clk_cfg``   155     4.859 to 4.925 ns    86              4.859 to 4.915 ns
============  ======  ===================  ==============  ======================

The sinks include the engines' registers, the spare flops of both levels and
the observe flops. The engines' sinks are not port registers, and they are
held to the ceiling and to flat timing across the hierarchy. The latest
``clk_core`` sink is ``u_pair.bin_first_record``, 60 ps below the 5.05 ns
limit, and the earliest port register stands 24 ps above 4.8 ns. On release
1.5.3's layouts ``clk_core``'s port registers stood at 4.832 to 4.950 ns
and ``clk_cfg``'s at 4.903 to 4.946 ns.

The Liberty views carry the trees as clock-tree-path arcs on the clock pins.
At the slow corner the longest path of ``clk_core`` grows from 4.946 ns with a
sharp edge at the pin to 5.105 ns at 0.33 ns of slew and 5.278 ns at 1 ns
(``make views``, commit 52e9db9, nominal extraction). The check above took the
clock pin driven by an ``sg13g2_buf_4`` (0.033 ns of slew at ``clk_core``). The
SoC must therefore drive the clock pins with a sharp edge, well below the
0.33 ns at which the views' longest path passes 5.1 ns.

The top's delay chains are aimed at a mean arrival of 4.81 ns for
``clk_core`` and 4.85 ns for ``clk_cfg`` when the tree is built, below the
middle of the window by what routing and the slow corner add later. After
repair each chain is trimmed toward its aim among buffers about 20 ps apart,
because a whole buffer moves the mean by more than ``clk_core``'s window
allows.

5.3 Port Budgets
----------------

Port budgets count from the mean clock arrival at the port registers. An input
delay is the time after that arrival at which the SoC's data reach the pin,
and an output delay is the time that the SoC needs after the pin before the
next capture edge. Minimum delays are 0 ns. The budgets keep their values
in nanoseconds at both grades, because the SoC's side of each path does not
shorten with the period. They are listed below.

=====================================  =========  ===============  ===============
Ports                                  Clock      Input delay      Output delay
=====================================  =========  ===============  ===============
``adc_i``, ``adc_q``,                  clk_core   3.2 ns           -
``adc_pulse_start``
``m_axis_tready``                      clk_core   4.0 ns           -
``m_axis_tdata``, ``tvalid``,          clk_core   -                4.0 ns
``tlast``, ``tuser``
``s_axil_*``                           clk_cfg    7.2 ns           7.2 ns
``scan_en``, ``scan_mode``,            clk_core   1.0 ns (func),   1.0 ns (func),
``scan_in[28:0]``, ``scan_out[28:0]``             10.0 ns (shift)  10.0 ns (shift)
``scan_in[29]``, ``scan_out[29]``      clk_cfg    1.0 ns (func),   1.0 ns (func),
                                                  10.0 ns (shift)  10.0 ns (shift)
=====================================  =========  ===============  ===============

The reset pins have no budget against a clock. Inside the block their paths
are bounded to half the core period from the pin, 4.0 ns at 125 MHz and
3.75 ns at 133 MHz, and have no hold check, since no clock launches them.
The budgets assume an ``sg13g2_buf_4`` driving each input pin and a load of
0.01 pF on each output pin, with at most 1.0 ns of slew.

5.4 Constraints at the SoC Level
--------------------------------

At the SoC level the block is timed from its Liberty views, with the SoC's
own constraints. Those constraints must carry the items below, which restate
the block's sign-off constraints from the SoC's side.

============================  =============================  =============================
Item                          Mode func                      Mode shift
============================  =============================  =============================
``clk_core``                  8.0 ns at 125 MHz, 7.5 ns at   40.0 ns at both grades
                              133 MHz
``clk_cfg``                   16.0 ns at 125 MHz, 15.0 ns    40.0 ns, in phase with
                              at 133 MHz, generated from     ``clk_core``
                              ``clk_core`` divided by 2,
                              rising edges aligned
Between the clocks            Timed together, no clock       Timed together
                              groups and no false paths
Uncertainty                   0.25 ns setup, 0.05 ns hold    0.25 ns setup, 0.05 ns hold
On-chip variation             Derates 0.95 and 1.05 on       Derates 0.95 and 1.05 on
                              cells and nets                 cells and nets
``scan_mode``, ``scan_en``    Case analysis 0, 0             Case analysis 1, 1
Reset pins                    Asynchronous, checked by the   As in func
                              views' setup arcs, no hold
============================  =============================  =============================

The block's sign-off constraints (``constraints/rosebud_das.sdc``) select
their mode from ``SIGNOFF_MODE`` and their core period from
``GRADE_PERIOD`` (7.5 for the 133 MHz grade, 8.0 when it is not set), and
source the sign-off command's helper, which sets each budget against the
mean arrival of the layout at hand. That helper is installed with the
sign-off command and is not delivered. For timing the block's netlist and
parasitics inside the SoC, the hand-off constraints of each mode and grade
hold the same budgets with their reference resolved to a port register's
clock pin and the mode's case analysis spelled out. They are
``rosebud_das_func.sdc``, ``rosebud_das_shift.sdc`` and
``rosebud_das_capture.sdc`` at 125 MHz, and ``rosebud_das_func_133.sdc``,
``rosebud_das_shift_133.sdc`` and ``rosebud_das_capture_133.sdc`` at
133 MHz, with the engine's named alike. The Liberty views are written in
the flow's mode (func periods, ``scan_en`` free and ``scan_mode`` a false
path), from the sign-off constraints without their driving cell.

The kit gives one set of extraction rules, the nominal one. The flow
extracts the routed layout with those rules as the sign-off does, and the
SPEF of each corner is that extraction with every capacitance scaled through
the file's capacitance unit, by 1.12 at the slow corner, 1.0 at the typical
and 0.88 at the fast, and resistance left nominal. Each corner's Liberty is
characterized on that corner's SPEF (section 1.4).

5.5 Timing Results
------------------

The block's timing results are listed below. Sign-off timing is at the slow
corner with maximum RC for setup and the fast corner with minimum RC for
hold. The level figures come from runs 22d and 22h at 125 MHz and runs 22e
and 22i at 133 MHz, on the layouts of commit a0b3054. The flat figures come
from the flat timing check (``make check-flat-timing``), which reads both
levels' netlists and parasitics from the sign-off runs' folders, each
engine's in place of its timing view, and takes 30 ps as its hold threshold.
The engine's shift and capture figures are the same at both grades.

=======================================  ==========  ==========  ==========  ============================
Figure                                   Setup,      Setup,      Hold        Run
                                         125 MHz     133 MHz
=======================================  ==========  ==========  ==========  ============================
``rosebud_das``, func                    +0.617 ns   +0.117 ns   +0.107 ns   22h, 22i
``rosebud_das``, shift and capture       +3.400 ns   +3.150 ns   +0.107 ns   22h, 22i
Flat across the hierarchy, func          +0.617 ns   +0.117 ns   +0.092 ns   ``make check-flat-timing``
Flat across the hierarchy, shift         +3.400 ns   +3.150 ns   +0.092 ns   ``make check-flat-timing``
Flat across the hierarchy, capture       +3.400 ns   +3.150 ns   +0.092 ns   ``make check-flat-timing``
``pc_engine``, func                      +0.778 ns   +0.278 ns   +0.119 ns   22d, 22e
``pc_engine``, shift and capture         +27.58 ns   +27.58 ns   +0.119 ns   22d, 22e
=======================================  ==========  ==========  ==========  ============================

The flat hold figures are the same at both grades. Release 1.5.3 gave +0.739
and +0.239 ns of setup in the engine, +0.600 and +0.100 ns at the top and
+0.599 and +0.099 ns flat (runs 20m, 20n, 20q and 20r). At 7.5 ns the engine
is limited by an SRAM read, the replica memory's output ``A_DOUT[5]`` into
its capture register (+0.278 ns), and the top by an SRAM read as well,
framer ring 0's output ``B_DOUT[31]`` into its capture register (+0.117 ns).
In shift and capture the top is limited by ``rst_cfg_n`` to its first
synchronizer stage (+3.400 ns at 125 MHz), held to half the core period by
the reset ports' bound.

6 Resets
========

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer. A domain is in
reset from the second rising edge of its clock after its pin falls until the
second rising edge after the pin rises, so both clocks must run while a reset
is held. Each domain sees the other's reset pin through a two-stage
synchronizer.

The minimum lengths and effects are listed below.

==============  =========  ==========================  ==================================================
Pin             Domain     Minimum length              Effect
==============  =========  ==========================  ==================================================
``rst_cfg_n``   clk_cfg    8 ``clk_cfg`` cycles,       Configuration registers return to their reset
                           128 ns                      values, so processing is disabled. The AXI4-Lite
                                                       slave accepts nothing and drives no valid. The
                                                       core keeps running.
``rst_core_n``  clk_core   16 ``clk_core`` cycles,     The core and the engines are cleared and
                           128 ns                      ``m_axis_tvalid`` falls. Replica RAM contents and
                                                       the configuration are kept, so processing restarts
                                                       from sample 0 if ``ENABLE`` is still set.
==============  =========  ==========================  ==================================================

The resets need no order. A reset of one domain alone clears that domain, and
the other keeps running and treats it as unavailable. After ``rst_core_n``
rises, an access to the core domain is answered with SLVERR until the
configuration domain sees the release, two ``clk_cfg`` edges at most. The fate
of an access in flight is given in the interface specification, section 4.4.
With ``scan_mode`` at 1 the synchronizer outputs are held inactive, so the
reset pins have no effect in test.

At power-up the SoC proceeds as follows:

1. Start both clocks with ``scan_mode`` and ``scan_en`` at 0.
2. Hold both reset pins low for at least their minimum lengths.
3. Release them in either order.
4. Load the replica and the settings (section 8), then set ``ENABLE``.

7 Test
======

7.1 Scan Chains
---------------

Scan is full, with mux-D scan flops. The block has 30 chains, each from
``scan_in[k]`` to ``scan_out[k]``. No chain mixes the two clock domains, so
there is no lockup latch. The chains and their lengths are listed below, as
the scan stitch printed them at placement (``make place-rosebud_das`` and
``make place-pc_engine``, layouts of commit a0b3054). They hold the spare
flops, the memory test's flops and the test logic's observe flops.

=============  =========  ===============================  =============================
Chains         Clock      Flops                            Through
=============  =========  ===============================  =============================
6k to 6k+5     clk_core   738, 738, 738, 738, 738, 739     Engine k, for k = 0 to 3
24 to 28       clk_core   648, 648, 648, 648, 649          The top
29             clk_cfg    155                              The top
=============  =========  ===============================  =============================

The longest chain holds 739 flops, within the limit of 1,200, so a full load
takes 739 shift cycles (29.56 us at 25 MHz). Release 1.5.3's chains held
at most 737 flops.

7.2 Protocol
------------

``scan_mode`` is held at 1 for the whole test. It opens the clock gates and
holds the reset synchronizer outputs inactive. ``scan_en`` at 1 selects
shift, and at 0 the flops capture. Both clock pins run at 25 MHz in phase.
The tester's inputs reach the pins within 10 ns of the mean clock arrival and
it samples the outputs 10 ns before the next edge, a quarter of the shift
period on either side. In func mode ``scan_mode`` and ``scan_en`` must be 0.

The scan shift check (``make check-scan-rosebud_das``) shifted a random
pattern through the 30 chains of the routed netlists with ``scan_mode`` and
``scan_en`` at 1, the reset pins released and both clocks at 40 ns in phase.
Each chain delivered it after its length (``SCAN PASS 30 chains of
rosebud_das``). The check ran on release 1.5.3's routed layouts, commit
32be856 (run 20y), and it runs on those of commit a0b3054 in ``make
signoff``.

7.3 Tester Patterns
-------------------

The chain-integrity patterns for the tester stand in STIL 1.0 files,
``tests/cases/scan/rosebud_das.stil`` and ``pc_engine.stil``, written by
``make scan-patterns`` from the routed netlists and written again for the
layouts of commit a0b3054. Each holds the chains with
their pins, clocks, lengths and cells, a flush pattern (0, then 1, then 0,
each for the longest chain's length, the last plus 4 cycles) and a 0011
pattern (twice the longest chain's length plus 4 cycles), with the expected
scan-out value of each cycle. The period is 40 ns: inputs change at 0 ns,
outputs are strobed at 28 ns and the clocks are high from 30 to 40 ns, which
keeps the tester inside the shift mode's port budgets for an insertion delay
up to 8 ns. ``make check-patterns-rosebud_das`` applies the file to the
routed netlists and compares every expected value (``PATTERNS PASS 3695
vectors, 68652 scan-out values compared`` on release 1.5.3's layouts,
commit 32be856, run 20y), and ``make check-scan-patterns`` holds the
committed files to a fresh trace. The simulations carry no cell
delays, so they prove the chains' wiring and order. The strobe and clock
edges rest on the shift mode's sign-off timing.

Sign-off times three modes. Mode capture, with ``scan_mode`` at 1 and
``scan_en`` at 0, is the tester's capture pulse at 40 ns, and its SDC is
``rosebud_das_capture.sdc`` among the views.

7.4 Memory Test
---------------

The block tests its 23 SRAMs at speed with March C-, on a solid and then a
checkerboard background, through each macro's BIST port, with one controller
at each level (specification, section 5). The test runs on ``clk_core`` in
mode func, with both domains out of reset, ``scan_mode`` at 0 and processing
disabled, and it overwrites every SRAM, the replica spectra included. The
SoC's test program runs it as follows:

1. Write ``CTRL`` with ``ENABLE`` at 0, or leave it at 0.
2. Write ``MBIST_CTRL`` with ``START`` at 1. The write is answered with SLVERR
   and starts nothing while ``ENABLE`` is 1 or a test runs.
3. Poll ``MBIST_STATUS`` until ``DONE`` reads 1, with a time-out of a few
   times the test's length. A core reset during the test clears the
   register, and ``DONE`` then stays at 0.
4. Read the fail bits, ``TOP_FAIL`` (bits 14:8) and ``ENGINE_FAIL`` (bits
   31:16). The test passes when all of them are 0, and each bit that is set
   names one SRAM (interface specification, section 3.1).
5. Load the replica spectra again (section 8.3, steps 2 and 3).
6. Write ``CTRL`` with ``ENABLE`` at 1.

While the test runs, a write of ``ENABLE`` at 1 and every replica access are
answered with SLVERR and have no effect. The settings registers can be written
as usual.

``DONE`` reads 1 from 10,251 ``clk_core`` cycles after the block takes the
start write, 82.01 us at 125 MHz and 76.9 us at 133.33 MHz, since the
engines start and report behind their port registers (top bench run
``registers``, specification, section 5.9). The engine bench's ``mbist``
run passes with a test of 10,248 cycles.

During a test every SRAM is read or written in every cycle, where the
workload reaches each unwrap bank in about one cycle in eight. The test's
power and static IR drop are measured at each level and grade by a sign-off
configuration of the project's own, with the test's run as its workload,
and held to 1.5% a level and 3% for both levels. They are listed below for
both grades of release 1.6 on the layouts of commit a0b3054 and of release
1.5.2, whose layouts release 1.5.3 keeps, beside the workload's figures and
those of releases 1.5 and 1.5.1 at 125 MHz.

===========================  ===============  ==============  ==============  ============  ===============  ==========
Load, release and grade      Power,           Power,          IR drop, top    IR drop,      IR drop, both    Runs
                             ``rosebud_das``  ``pc_engine``                   engine        levels
===========================  ===============  ==============  ==============  ============  ===============  ==========
Workload, 1.5, 125 MHz       164.9 mW         31.64 mW        0.417%          0.095%        0.512%           18a, 18b
Workload, 1.5.1, 125 MHz     166.34 mW        31.75 mW        0.404%          0.083%        0.487%           19m, 19q
Workload, 1.5.2, 125 MHz     165.47 mW        31.75 mW        0.400%          0.083%        0.483%           20m, 20q
Workload, 1.5.2, 133 MHz     176.50 mW        33.87 mW        0.427%          0.089%        0.516%           20n, 20r
Workload, 1.6, 125 MHz       167.13 mW        32.05 mW        0.399%          0.112%        0.511%           22d, 22h
Workload, 1.6, 133 MHz       178.27 mW        34.19 mW        0.426%          0.119%        0.545%           22e, 22i
Memory test, 1.5, 125 MHz    128.1 mW         18.14 mW        0.434%          0.069%        0.503%           18c, 18d
Memory test, 1.5.1, 125 MHz  128.50 mW        18.08 mW        0.458%          0.065%        0.523%           19o, 19s
Memory test, 1.5.2, 125 MHz  127.80 mW        18.09 mW        0.456%          0.065%        0.521%           20o, 20s
Memory test, 1.5.2, 133 MHz  136.32 mW        19.29 mW        0.487%          0.069%        0.556%           20p, 20t
Memory test, 1.6, 125 MHz    129.06 mW        18.22 mW        0.450%          0.080%        0.531%           22f, 22j
Memory test, 1.6, 133 MHz    137.66 mW        19.44 mW        0.480%          0.086%        0.566%           22g, 22k
===========================  ===============  ==============  ==============  ============  ===============  ==========

The top's power includes the four engines, each at the power of its own run
of the same grade and load. The test draws less than the workload because
the engines' FFT logic stands still, while the top's seven SRAMs draw more
than on the workload, so the top's drop is higher during the test. The
figures are the sign-off's, at the typical corner, from the runs named.

7.5 Functional Test of the Memories
-----------------------------------

A macro takes its BIST pins in place of its functional address, data-in and
enable pins, so the memory test leaves those functional pins untested. The
SoC's test program covers them in two steps after the memory test, before the
replica is loaded for use.

First, with ``ENABLE`` at 0, the replica windows are written and read back
over the replica ports, which exercises the functional address, data-in and
enable pins of the four replica memories:

1. For each bit i from 0 to 31, write word 0 through ``REPLICA_ALL`` with
   bit i alone set and read it back from ``REPLICA[e]`` of every engine, then
   do the same with bit i alone clear.
2. Write word 0, word 511, and words 2^j and 511 - 2^j for j = 0 to 8 through
   ``REPLICA_ALL``, each with its index k in bits 15:0 and the inverse of k
   in bits 31:16. Then read the 20 words back from every engine. An address
   pin that is stuck or bridged makes two of these words one, and a read
   returns the other word's value.

Second, known records are compared at ``m_axis_tdata``, which exercises the
functional pins of the FFT delay, product, ring, gauge delay and unwrap
memories. A known replica and the settings are loaded, with ``RECORD_BINS`` at
4,096 so that a record's words cover every address of the four unwrap banks,
and ``ENABLE`` is set. A known sample sequence is then driven on ``adc_*`` with
markers for two records in a row, and their bins are compared with those that
the project's model gives for the same input, replica and settings. The
second record is needed because the first record after ``ENABLE`` sets the
unwrap state without reading it (specification, section 3.6). The SoC needs a
way to drive a known sequence onto ``adc_*`` for this step.

The program covers the replica memories' functional pins through the replica
port, and the other memories' functional pins wherever a stuck value changes a
bin of the known records. It does not cover the following:

* Functional pins whose fault changes no bin of the known records, for
  instance a data bit whose error the arithmetic rounds away.
* Bits that the function never reads, such as bits 31:24 of the engine's
  delay and product memories at ``FFT_WIDTH`` 12, where a fault changes no
  output at all.
* Port A's read pins and port B's write pins of the two-port macros, which
  the function does not use.

The program runs as written here, with the memory test first and the known
records of ``tests/cases/memory_program``, on the routed netlists of both
levels linked together (``make check-memory-program``, 43,830 ``clk_core``
cycles, every step passed at commit aaee64b, run 20a) and on the RTL in the top
bench's ``registers`` run. A fault simulation on the RTL grades it (``make
grade-memory-program`` at commit aaee64b, run 20c). Every functional address
and enable pin (chip, port, write and read enables) and three data-in bits of
one macro of each role are held at 0 and at 1 in turn, and the program detects
211 of the 232 faults. Replica
faults show in steps 1 and 2, those of the FFT delay, product, ring and gauge
delay memories in the first record, and those of the unwrap banks in the
second. The misses are listed below.

=================================================  ======  ====================================================
Faults                                             Number  Reason
=================================================  ======  ====================================================
Port enable or strobe held at 1 on a two-port      12      The enable and the strobe carry the same signal, and
macro (FFT delay, ring, gauge delay)                       the macro acts only with both at 1
Chip enable held at 1 (replica, product)           2       Adds reads whose data the function does not take
Read enable held at 1 on a single-port macro       3       Makes a write also drive the written word out,
(replica, product, unwrap bank)                            which the function does not take
Ring data-in bit 0                                 2       Dropped by the engines' input shift to
                                                           ``FFT_WIDTH`` 12
Unwrap bank data-in bits 31 and 63 held at 0       2       Bit 3 of the fading count, which two records raise
                                                           to 2 at most
=================================================  ======  ====================================================

The memory test detects none of the 232 faults. The sign-off faults of design
review row R6-6 put a stuck functional address pin on one macro of each kind
(the product, stage 9 delay, ring 1 and unwrap bank 0 memories), and the
benches' runs, which compare known records as the program does, must catch
each.

7.6 Stuck-At Test
-----------------

Capture patterns test the logic between the scan flops for stuck-at faults.
They are written by the project's own pattern generator and fault simulator
(``atpg/``) from the routed netlists of release 1.6, the layouts of commit
a0b3054, and stand beside the chain-integrity patterns in
``tests/cases/scan``. Release 1.6's test logic (section 7.6.8) holds the
SRAMs and the top's functional inputs still in scan mode and observes the
SRAMs' inputs, so the SoC's tester drives only the clocks, resets and scan
pins.

7.6.1 Fault Model
~~~~~~~~~~~~~~~~~

The faults are stuck-at 0 and stuck-at 1 on every pin of every standard cell
of the routed netlists. A fault on an input pin acts on that pin alone, and a
fault on an output pin acts on the whole net. Fill, tap, decap and antenna
cells hold no logic and are left out. Spare cells and the test logic's cells
(the ``scan_en`` and ``scan_mode`` trees, the reset gates, the clock gates'
test pins and release 1.6's observe trees, observe flops and hold gates)
are in, and the report gives the spare cells a line of their own.
The SRAM macros' pins are not in the list. Sections 7.4 and 7.5 give the tests
that reach them, and no coverage is claimed for them here.

The list is collapsed by the usual equivalence rules. Within a cell, faults
whose faulty functions are the same form one class, so an AND gate's input
stuck-at 0 joins its output stuck-at 0. A net with one load joins its driver's
output fault to that load's input fault. Flops and clock gates are not
collapsed. Every figure below counts collapsed faults, with the uncollapsed
count beside it.

Each fault is counted once, in the first of the following classes that
holds.

========  ==================================================================
Class     Meaning
========  ==================================================================
DT-chain  Detected by the chain-integrity patterns, found by simulating them
          with the fault, the functional inputs unknown and every flop
          powering up unknown
DT        Detected by a capture pattern
UD        Untestable, by a named structural rule (tied, constant in test
          mode, unused, blocked by a test-mode constant) or by a complete
          search that finds no pattern (redundant)
AU        Untestable by scan because it needs a value that scan can neither
          set nor see, such as an SRAM's read data or inputs
ND        Not detected: aborted, undecided, or possibly detected only
========  ==================================================================

Test coverage is (DT-chain + DT) / (all - UD) and fault coverage is
(DT-chain + DT) / all.

7.6.2 Test Mode
~~~~~~~~~~~~~~~

Every pattern runs with ``scan_mode`` at 1 and both reset pins held at 1,
so no flop can be reset and every flop powers up unknown. A pattern shifts
with ``scan_en`` at 1, then captures with ``scan_en`` at 0 and one pulse of
both clocks in phase, as the capture mode's SDC times it (40 ns period), and
then shifts out while the next pattern shifts in. The capture cycle follows
the shift cycle's waveform: inputs change at 0 ns, outputs are strobed at
28 ns, before the clocks, and the clocks are high from 30 to 40 ns. Each
capture cycle strobes ``scan_out``, and each unload compares every flop's
captured value.

Every macro enable, functional and BIST, is held off in scan mode by its
memory wrapper, and ``BIST_EN`` is ``en_reg & ~scan_mode`` of the memory
test controller, so the SRAMs are neither read nor written during shift and
capture. Their outputs stay unknown, as the pattern generator's model has
them, and the faults that need SRAM read data are AU. The nets that only an
SRAM reads are observed instead, by scan flops that load an XOR of them in
scan mode (section 7.6.8).

The top's functional inputs (``adc_*``, ``s_axil_*`` and ``m_axis_tready``)
are held at 0 inside the block while ``scan_mode`` is 1, so the tester need
not drive them, and their logic sees a known value. The functional outputs
are not compared in the figures of record. A second set of figures, with
the outputs compared, stands beside them. The engine's ports are neither
held nor observed, since in the block they are nets between the engine and
the top's logic, and the engine's own run sets its functional inputs to X
and leaves its outputs unobserved.

7.6.3 Entry and Exit
~~~~~~~~~~~~~~~~~~~~

``BIST_EN`` of every SRAM is ``en_reg & ~scan_mode`` of its memory test
controller, and any load or capture can leave ``en_reg`` at 1 in any of the
five controllers. Dropping ``scan_mode`` with the clocks running would then
raise ``BIST_EN`` beside a functional access, which the kit forbids
(specification, section 5.5). The SoC must therefore enter and leave scan
mode in the order below, with both clocks running throughout.

====  ==========================================  ==========================================
Step  Entry                                       Exit
====  ==========================================  ==========================================
1     Both reset pins low for their minimum       All-zero load: every chain shifted with 0
      lengths                                     for the longest chain's length (739 cycles)
2     ``scan_mode`` rises                         ``scan_en`` falls
3     Both reset pins released                    ``scan_mode`` falls
4     ``scan_en`` rises                           Both reset pins low for their minimum
                                                  lengths, then released
5                                                 Replica and settings loaded again
====  ==========================================  ==========================================

The reset at entry clears ``en_reg``, which is unknown at power-up. In scan
mode the reset pins reach no flop, so only a load of 0 clears ``en_reg``
before ``scan_mode`` falls, and a reset in its place acts one edge too late.
``scan_en`` falls first because a shift in mode func would move chain data
into ``en_reg``. The stuck-at STIL ends with its last unload shifting 0 into
every chain, which is the all-zero load, and every tester program must end
so. The settings are flops on the chains and are loaded again after the
reset. The SRAMs are not written in scan mode, but the replica is loaded
again as well, since no check covers the SRAMs' contents across a test.

7.6.4 Scan Rules
~~~~~~~~~~~~~~~~

The pattern generator runs only after a scan rule check on its gate model
of the routed netlists passes (``atpg/rules.py``). It fails on a flop that
no chain holds or a chain whose length differs from the stitch's, a scan
flop or clock gate whose clock does not trace to a clock port with every
clock gate enabled by ``scan_mode``, a clear or preset pin that is not held
inactive with ``scan_mode`` at 1 and the reset pins at 1, and a
combinational loop. Its results on the routed netlists of commit a0b3054
are listed below. Release 1.5.3's netlists held 4,421 flops in the engine
and 21,069 in the block, without the 8 and 43 observe flops.

=======================================  ========================  ========================
Rule                                     ``pc_engine``             ``rosebud_das``
=======================================  ========================  ========================
Flops on chains, as stitched             4,429 on 6                21,112 on 30
Clock pins from a clock port             4,468                     21,345
Clock gates enabled by ``scan_mode``     39 of 39                  233 of 233
Clears held inactive                     4,429                     21,112
Combinational loops                      None                      None
X sources: functional input ports        47                        103
X sources: SRAM outputs (with loads)     192 (104)                 1,216 (768)
=======================================  ========================  ========================

7.6.5 Patterns
~~~~~~~~~~~~~~

The capture patterns stand in ``tests/cases/scan/rosebud_das_stuck.stil``
and ``pc_engine_stuck.stil``, in STIL 1.0 with ``load_unload`` and
``capture`` procedures and the chain-integrity files' waveform. Each
``load_unload`` call shifts the longest chain's length, 739 cycles in
release 1.6, and unloads the last pattern while it loads the next. The last
call unloads the last pattern and shifts 0 into every chain. The pattern
counts, tester times and file sizes are listed below, at 25 MHz with one
capture cycle a pattern, beside release 1.5.3's. Each file is held to a
size budget set before generation, 6,000,000 bytes for the engine and
64,000,000 for the top (``make check-stil-budget``).

===================  =========  ===========  =============  ===========  ============
Level                Release    Patterns     Tester cycles  Time         File size
===================  =========  ===========  =============  ===========  ============
``rosebud_das``      1.6        870          644,539        25.78 ms     41.9 MB
``rosebud_das``      1.5.3      896          661,985        26.48 ms     43.0 MB
``pc_engine``        1.6        369          273,799        10.95 ms     3.8 MB
``pc_engine``        1.5.3      393          290,771        11.63 ms     4.0 MB
===================  =========  ===========  =============  ===========  ============

The figure of record is the flat run of ``rosebud_das``, on the routed
netlists of both levels linked together, which tests the four engines in
parallel. The engine's own file sets the engine's functional ports to X and
leaves them unobserved, as the block does, and is a trial for a test of the
hard block alone. It is not retargeted onto the top's chains.

7.6.6 Coverage
~~~~~~~~~~~~~~

Stuck-at coverage of the routed netlists of commit a0b3054 is listed below
by class, as collapsed faults. The engines' share of the flat run counts
the faults inside ``u_engine0`` to ``u_engine3``.

=============================  ==========  =========  ========  ========  ======  =========  =========  ==========
Run                            DT-chain    DT         UD        AU        ND      Faults     Test       Fault
=============================  ==========  =========  ========  ========  ======  =========  =========  ==========
``rosebud_das``, all           186,680     558,852    56,767    5,556     4,911   812,766    98.62%     91.73%
Engines' share (of record)     157,519     483,962    47,356    3,080     3,385   695,302    99.00%     92.26%
Top's share                    29,161      74,890     9,411     2,476     1,526   117,464    96.30%     88.58%
``pc_engine`` alone            39,347      120,899    11,840    991       907     173,984    98.83%     92.10%
=============================  ==========  =========  ========  ========  ======  =========  =========  ==========

The uncollapsed figures of the flat run are 98.29% test coverage and 92.17%
fault coverage of 1,187,796 faults. Release 1.5.3 gave 97.56% on the flat
run, 97.97% for the engines' share and 95.08% for the top's (run record
21), and a trial on a first layout of release 1.6, with the observe flops
behind a gated clock, gave 98.51%, 98.85% and 96.48%.

The aim of 98% test coverage is met on the flat run and for the engines'
share, the figures of record. The top's own logic, which aims at 98% too,
reaches 96.30%. The top's share stays short for three reasons
(``runs/22/budget.txt``, section 4). The faults that need SRAM read data
stay AU, the capture registers' data and scan-enable pins among them, since
no bypass feeds those registers. The faults of the top's own logic that
only the functional outputs show stay unobserved. The shift-path faults
whose flops' D sees an SRAM output stay ND. A second run with the
functional outputs compared reaches 98.64% on the flat run and 98.97% for
the engine alone.

The flat run's untested faults are listed below by class and reason, beside
release 1.5.3's.

=====  =============  ===============================================  ========  ========
Class  Reason         Meaning                                          1.6       1.5.3
=====  =============  ===============================================  ========  ========
UD     tied           Tied input or tie cell                           34,289    37,170
UD     constant       Constant in test mode                            2,438     2,208
UD     unused         Unused output                                    17,962    17,962
UD     blocked        Blocked by a test-mode constant                  1,323     917
UD     redundant      No pattern exists                                755       528
AU     au-unobserved  Seen only at SRAM inputs or functional outputs   2,582     7,650
AU     au-access      Needs SRAM read data or a macro pin              2,974     6,157
ND     aborted        Aborted, 100,000 backtracks (1.5.3: 1,000)       289       222
ND     undecided      Search undecided                                 0         4
ND     shift-path     Shift-path fault, D unknown in shift             4,618     4,326
ND     possible       Possibly detected only                           4         10
=====  =============  ===============================================  ========  ========

Every unit under 95% test coverage in the flat run is listed below with its
untested classes. The coverage reports in ``tests/cases/scan`` list every
class by unit.

====================================  ========  =======  =======
Unit                                  Test      AU       ND
====================================  ========  =======  =======
``(glue)``, each engine               91.25%    45       71
``u_out_gate``, each engine           66.67%    0        1
``top/(glue)``                        89.02%    93       140
``top/(own)``                         72.85%    158      6
``top/u_adc_capture``                 89.67%    35       3
``top/u_framer``                      84.24%    422      103
``top/u_unwrap``                      87.05%    1,503    343
====================================  ========  =======  =======

After the second search at 100,000 backtracks 289 faults of the flat run
stay ND aborted or undecided, most in the engines' ``u_fft`` (260),
``u_cordic`` at the top (16) and the engines' ``u_replica`` (8).

7.6.7 Checks
~~~~~~~~~~~~

``make atpg`` writes the patterns, the fault lists and the coverage reports
from the routed netlists. The own checks in ``make signoff`` hold the
committed files without generating them again, and prove the test logic
quiet in function, as listed below.

===============================  ===============================================================
Target                           Check
===============================  ===============================================================
``check-rtl-equal-1.5``          Proves the RTL with ``scan_mode`` and ``scan_en`` at 0 equal to
                                 release 1.5's, taken from commit 480db97, at both levels with
                                 the IHP and the sky130 wrappers, with ``REVISION``'s minor
                                 value set back to 5 for the proof alone
``check-atpg-coverage``          Fault-simulates the committed STIL of each level, with the chain
                                 test simulated again, and holds every fault's class and reason to
                                 the committed list, proving 100 redundant faults again at
                                 100,000 backtracks
``check-stuck-patterns-LEVEL``   Applies the STIL to the routed netlists in the simulator, every
                                 pattern with the flops loaded at once and every captured state
                                 compared, and 40 patterns shifted through the scan ports
``check-atpg-faults``            Plants 210 faults of every class in the simulation, each
                                 through a multiplexer on its pin chosen at run time, and holds
                                 detected or not to the generator's list
``check-atpg-faults-kit``        The same draw with the kit's SRAM models in place of the
                                 stand-ins, each level's log held to the stand-ins'. Only a UD,
                                 AU or ND fault that the kit's run detects may differ
``check-atpg-faults-both``       ``check-atpg-faults`` and then ``check-atpg-faults-kit`` with
                                 its spoiled twin, in one job
``check-stil-budget``            Each committed STIL within its size budget, set before
                                 generation: 6,000,000 bytes for the engine and 64,000,000 for
                                 the top
``check-scan-exit``              The entry and exit order of section 7.6.3 on the kit's SRAM
                                 models, with ``BIST_EN`` and every macro enable watched. An
                                 enable that ``scan_mode`` holds must stay 0 in scan mode, and
                                 none may be unknown in function after the exit
``atpg-budget-bad``              The stuck-at budget's reader (``make atpg-budget``) refuses a
                                 fault list with a pin renamed and the engine's list in place of
                                 the top's
===============================  ===============================================================

Each check has a spoiled twin that must fail (``check-rtl-equal-1.5-bad``
turns each file's terms in ``~scan_mode`` to ``scan_mode``,
``check-stil-budget-bad`` has the writer refuse the engine's file at half
its size, ``check-atpg-faults-kit-bad`` marks a detected fault as
differing), and ``atpg-budget-bad`` is one itself. Run record 22 gives
their results on release 1.6.

7.6.8 Test Logic
~~~~~~~~~~~~~~~~

Release 1.6's test logic lies in the memory wrappers (``rtl/ihp/mem_*.v``
and their sky130 twins, which differ only in the macro instance) and in the
three top units that take functional inputs. It acts only while
``scan_mode`` is 1.

Each wrapper holds one ``sram_observe`` (``rtl/sram_observe.v``). Bit i of
its observed nets is XORed into observe flop i mod 2, so two neighbouring
bits never share a flop, and a wrapper with one observed net has one flop.
The flops load the XOR in scan mode and hold in function, and they carry
``keep`` because only the scan chain reads them. A wrapper observes its
own enables (and a two-port macro's read address), its port's address and
write data, and the BIST bus's address, data and enables. A port or BIST
bus that several memories of a unit share is observed at one of them
(parameters ``OBSERVE_PORT`` and ``OBSERVE_BIST``), after the stuck-at
budget's pin groups in run record 22. The observed groups are listed
below.

=======================  ====================  ==========  ===================================  =====
Memory                   Wrapper               Level       Observed                             Flops
=======================  ====================  ==========  ===================================  =====
Replica                  ``mem_1p_512x32``     Engine      Enables, port                        2
Product buffer           ``mem_1p_512x32``     Engine      Enables, port, BIST bus              2
Stage 8 and 9 delays     ``mem_2p_256x32``     Engine      Enables, read address, port          2 each
Framer ring 0            ``mem_2p_512x32``     Top         Enables, read address, port          2
Framer ring 1            ``mem_2p_512x32``     Top         Enables, read address                2
Gauge delay              ``mem_2p_256x32``     Top         Enables, read address, port, BIST    2
                                                           bus
Unwrap bank 0            ``mem_1p_512x64``     Top         Enables, port                        2
Unwrap banks 1 to 3      ``mem_1p_512x64``     Top         Enable                               1 each
=======================  ====================  ==========  ===================================  =====

The block holds 43 observe flops, 8 in each engine and 11 at the top. The
test logic's cells in the routed netlists of commit a0b3054, traced from
the observe flops and from the macros' enable pins and the functional
input ports, are listed below by role.

===========================================  ===============================  ===============================
Role                                         ``pc_engine``                    ``rosebud_das``, own logic
===========================================  ===============================  ===============================
Observe flops (``sg13g2_sdfrbpq_1``)         8                                11
XOR trees, cells that feed only them         168 (158 XNOR2, 10 XOR2)         155 (147 XNOR2, 8 XOR2)
Hold of the observe flops in function        8 (5 MUX2, 3 merged into the     11 (8 MUX2, 3 merged into the
                                             trees' last gates)               trees' last gates)
Macro enables held off by ``~scan_mode``     20 pins, each from an AND2       34 pins, from NOR2, NOR2B,
                                                                              AND3 and OR3 with inverter
Macro enables tied off                       4                                6
Functional inputs held at 0                  None                             103 bits, 34 (``adc_*``,
                                                                              ``m_axis_tready``) at an AND2;
                                                                              ``s_axil_*`` merged into the
                                                                              slave's first gates
===========================================  ===============================  ===============================

Synthesis added 2,338 um2 to the engine and 3,671 um2 to the top for the
test logic (commit 35bd292, with the observe flops still behind a clock
gate), within the spare area of the floorplan section. The layouts start
at 64.9% (engine) and 59.7% (top) utilization.

The macros' constant pins (``A_DLY``, the bit masks, a two-port macro's
unused read and write enables and data) are tied. The layout flow gives
each macro one tie cell per value and per run of at most eight tied pins,
the kit's fanout limit, in place of one cell a pin. An engine holds 73 such
tie cells, where release 1.5.3 held 552, and the top 146, where it held
1,110 (``build/*/4_place.log``). A tie cell's fault at the other value is
seen only at the macro's pins, so each cell that goes removes an AU fault.

In shift and capture each macro stands still. ``BIST_EN`` is 0, and every
functional and BIST enable (``MEN``, ``BIST_MEN``, ``BIST_WEN``,
``BIST_REN``) is ANDed with ``~scan_mode`` in the wrapper, so the macro
neither reads nor writes. Left to follow the flops, the enables would read
and write the macros at random as the chains shift, and a read's data would
depend on contents that no pattern sets. Held off, the kit model's output
stays unknown, as the pattern generator's stand-in has it, and the scan
exit check (``make check-scan-exit``) watches ``BIST_EN`` and every macro
enable on the kit's models. The read data are not bypassed in scan mode,
because a 2-to-1 multiplexer between a macro's output and its capture
register costs more than the +0.154 ns that the SRAM read paths keep at
7.5 ns (run record 20, section 4). The capture registers' data and
scan-enable pin faults therefore stay AU.

The top's functional inputs (``adc_i``, ``adc_q``, ``adc_pulse_start``,
``m_axis_tready`` and every ``s_axil_*`` input) are ANDed with
``~scan_mode`` at the first gate after each port, in ``das_adc_capture``,
``das_axil_slave`` and ``das_output``. The functional outputs are not
observed, and the engines' ports are neither held nor observed.

The observe flops run on the free ``clk_core`` and load only in scan mode,
through a hold multiplexer. A clock gate with its enable tied low and
``scan_mode`` as test enable was tried first, on a trial layout, and the
timer then stopped the clock at the gate in shift as well, which left the
next flop's scan input untimed. The free clock costs the flops' clock pins
and the hold multiplexers' power in function. The engine draws 32.05 mW on
the workload at 125 MHz (run 22d) against release 1.5.2's 31.75 mW (run
20m), a difference that includes the rest of the test logic and the new
layout.

8 Registers and Replica
=======================

8.1 Register Map
----------------

Registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. A write must have ``s_axil_wstrb`` at 4'hF, or it is answered with
SLVERR and has no effect. Domain cfg registers are answered by the
configuration domain alone. Domain core registers and the replica windows
need the core domain and are answered with SLVERR while it is in reset. The
register map is listed below.

=================  =================  ======  ======  ===========  ==============================
Address            Name               Access  Domain  Reset        Content
=================  =================  ======  ======  ===========  ==============================
0x0000             ``CTRL``           RW      cfg     0            Bit 0 ``ENABLE``
0x0004             ``RECORD_BINS``    RW      cfg     4096         Bins a record, 1 to 4,096 (12:0)
0x0008             ``GAUGE_LENGTH``   RW      cfg     1            G, 1 to 200 (7:0)
0x000C             ``AMP_THRESHOLD``  RW      cfg     0            Strong-bin threshold (31:0)
0x0010             ``MAG_SHIFT``      RW      cfg     0            Magnitude field shift (4:0)
0x0014             ``STATUS``         RW1C    core    0            Bit 0 ``TRUNCATED``, bit 1
                                                                   ``MARKER_IGNORED``, sticky
0x0018             ``MARKERS``        RO      core    0            Accepted markers, wraps
0x001C             ``IGNORED``        RO      core    0            Ignored markers, wraps
0x0020             ``DROPPED``        RO      core    0            Dropped bins, wraps
0x0024             ``ID``             RO      cfg     0x524F5344   Block identifier
0x0028             ``REVISION``       RO      cfg     0x00000106   Release, major (15:8) and minor
                                                                   (7:0), set by tie cells
0x0034             ``MBIST_CTRL``     W       core    0            Bit 0 ``START`` of a memory
                                                                   test, reads 0
0x0038             ``MBIST_STATUS``   RO      core    0            Bit 0 ``BUSY``, bit 1 ``DONE``,
                                                                   fail bits 14:8 and 31:16
0x1000 to 0x17FF   ``REPLICA_ALL``    WO      core    -            Replica word k at 0x1000 + 4k,
                                                                   written to all four engines
0x2000 + 0x800 e   ``REPLICA[e]``     RW      core    -            Replica word k of engine e at
                                                                   0x2000 + 0x800 e + 4k
=================  =================  ======  ======  ===========  ==============================

A write of a data-path setting (``RECORD_BINS``, ``GAUGE_LENGTH``,
``AMP_THRESHOLD``, ``MAG_SHIFT``) or any replica access while ``ENABLE`` is 1
is answered with SLVERR and has no effect. The other cases are given in the
interface specification, section 4.1.

Release 1.4 added the read-only register ``REVISION`` at 0x0028, which was
unmapped in release 1.3 and answered SLVERR. It reads the release's major
number in bits 15:8 and its minor number in bits 7:0, 0x00000106 for release
1.6 and 0x00000105 for releases 1.5 to 1.5.3. A write to it is answered with SLVERR, as one to ``ID``, and has no
effect. Release 1.5 adds ``MBIST_CTRL`` and ``MBIST_STATUS`` at 0x0034 and
0x0038, which release 1.4 answered with SLVERR (section 7.4, interface
specification, section 3.1). The other registers and the top's ports are
those of release 1.3.

From release 1.2 an engine takes a replica strobe only at a rising edge of
``clk_core`` at which its ``rst_core_n`` is high and its ``enable`` is 0, so a
strobe that arrives during a core reset is ignored, whatever ``enable`` is, and
the replica RAM keeps its contents. A write taken at the edge before the reset
still reaches the RAM, so a replica write that the block has answered OKAY is
never lost. Strobes are taken again from the first rising edge after the reset
is released. The interface specification, section 2, gives the rule cycle by
cycle. In release 1.1 an engine still carried out a write that arrived during
its reset.

8.2 Replica Format
------------------

Each engine holds the spectrum R[k] of the impulse response in 512 complex
words, k = 0 to 511. A word holds the real part in bits 15:0 and the
imaginary part in bits 31:16, each a signed Q1.15 number. For a probe chirp
c[0..128] the replica to load is given below, without conjugation of the
spectrum. ::

    R = FFT512(h) * 2^15 / g
    h[m] = conj(c[128 - m])   for m = 0 to 128
    h[m] = 0                  for m = 129 to 511

The gain g is chosen by the user so that every part fits in Q1.15. The
block's compressed stream is then the linear convolution of the input (after
its shift to ``FFT_WIDTH`` bits) with h, divided by 2g. A larger g gives
headroom for strong reflections. An echo that starts on the marked sample
peaks in bin 0 of its record (specification, sections 3.3 and 3.4).

8.3 Loading
-----------

No reset clears the replica RAMs, so the replica is loaded after power-up and
is kept through a core reset. Blocks go to the engines in turn, so all four
engines normally hold the same replica. The replica is loaded as follows:

1. With both domains out of reset, leave ``ENABLE`` at 0, its reset value,
   or write it to 0.
2. Write word k of the replica to 0x1000 + 4k for k = 0 to 511, with
   ``s_axil_wstrb`` at 4'hF. Each write goes to all four engines.
3. Read words back from 0x2000 + 0x800 e + 4k if a check is wanted.
   ``REPLICA_ALL`` cannot be read.
4. Write ``RECORD_BINS``, ``GAUGE_LENGTH``, ``AMP_THRESHOLD`` and
   ``MAG_SHIFT``.
5. Write ``CTRL`` with ``ENABLE`` at 1. Sample 0 is the sample at the first
   ``clk_core`` rising edge after the one at which ``s_axil_bvalid`` rises for
   that write.

8.4 Revision After a Metal-Only Change
--------------------------------------

Each of bits 15:0 of ``REVISION`` comes from a tie cell of its own at one
input of an AND gate, whose other input is the register's select. The gates
stand in the top's instance ``u_control.u_slave.u_revision``, and the layout
places a tie of the other value beside each tie cell (specification, section
1.1). A metal-only change of the top or of an engine sets a new value by
moving the gate input of each bit that changes from its tie to the other one,
in the top's metal layers. The engines carry no revision, so an engine change
needs this edit of the top as well. The release notes of the change give the
new value.

Releases 1.5.1 to 1.5.3 are new layouts of release 1.5's logic, not
metal-only changes, so they keep 0x00000105 (section 1.3). Release 1.6
changes the logic and reads 0x00000106. A metal-only fix is made on release
1.6's layout, which the SHA-256 of its views in ``doc/release_views.txt``
identifies.

8.5 Spare Cells
---------------

Both levels carry groups of spare cells for a later metal-only fix. A group
holds the cells listed below, chosen after the gates that this design uses
most and the and2 and nor2b that release 1.2's functional ECO needed. Every
gate and data input of a spare is tied low, eight pins to a tie cell, and
the flops' clears are tied high. The outputs are open, but for the flops'
scan outputs.

=============================  =====  ==============================================
Cell                           Count  Use
=============================  =====  ==============================================
``sg13g2_inv_1``               2      Inversion
``sg13g2_nand2_1``             2      Two-input NAND
``sg13g2_nor2_1``              1      Two-input NOR
``sg13g2_nor2b_1``             1      NOR with one inverted input
``sg13g2_and2_1``              1      Two-input AND
``sg13g2_or2_1``               1      Two-input OR
``sg13g2_xor2_1``              1      XOR
``sg13g2_xnor2_1``             1      XNOR
``sg13g2_mux2_1``              1      Two-input multiplexer
``sg13g2_a21oi_1``             1      AOI
``sg13g2_a22oi_1``             1      AOI, two by two
``sg13g2_o21ai_1``             1      OAI
``sg13g2_buf_2``               1      Buffer
``sg13g2_sdfrbpq_1``           2      Scan flop with clear, as in the design
``sg13g2_tiehi``               1      Tie-hi, output open
``sg13g2_tielo``               1      Tie-lo, output open
=============================  =====  ==============================================

The groups stand 130 um apart, with more wherever a row lies farther from
one, so that every standard cell has a spare of each kind within 150 um
(Manhattan). The engine holds 72 groups and the top 50, all in its logic
band. On the layouts of commit 32be856 every cell has a spare of each kind
within 132.1 um in the engine and 142.1 um at the top (``make
check-spares``). Their centres and the flops' clocks are listed in
``doc/spare_groups_pc_engine.txt`` and ``doc/spare_groups_rosebud_das.txt``.
The spares take 4.3% of the engine's cell area and 3.7% of the top's, and
count apart from the design's cells.

The spare flops are clocked like the design's flops, free-running, from the
root of the nearest flop's clock. At the top one group, beside the control
unit, runs on ``clk_cfg`` and the others on ``clk_core``. The flops are
sinks of the clock tree, so a fix that uses one adds no load to a clock
net. They sit on the scan chains, so their scan data and enable pins are
already wired, and a fix that uses one keeps the chain's length. To use a
spare flop, its data and clear pins are moved from their ties to the new
logic and the reset net.

A metal-only change is a patch in ``eco/`` with a script after
``eco/replica_gate.tcl`` and ``eco/revision_bit.tcl``, run by ``make eco``
from the routed databases. Its own sign-off configuration keeps the base
layers, the placement, the clock tree, the pins and the outline
(``signoff/pc_engine_eco.toml``, ``signoff/rosebud_das_eco.toml``). The
integrator sees no change of the views' pins or outline from such a fix.

9 Markers and Output
====================

9.1 Marker Rule
---------------

A marker is the ``adc_pulse_start`` bit of a sample. A marker on sample n is
accepted when processing is enabled, fewer than 32 markers were accepted on
samples n - 2,303 to n - 1, and either no marker has been accepted since
processing started or n is at least ``2 * RECORD_BINS`` samples after the
last accepted marker. So at most 32 markers are accepted in any window of
2,304 samples. Because accepted markers are at least ``2 * RECORD_BINS``
samples apart, the window binds only when ``RECORD_BINS`` is 35 or less.

Any other marker on a numbered sample is ignored, counted in ``IGNORED``
and flagged in ``MARKER_IGNORED``. Markers while processing is disabled are
neither accepted nor counted, and both rules start afresh at sample 0. The
cases are given in the interface specification, section 4.2.

9.2 Records and Output
----------------------

An accepted marker on sample n opens a record of ``RECORD_BINS`` bins, formed
from compressed samples y[n + 128] to y[n + 127 + 2 * RECORD_BINS]. Each bin
leaves as one AXI4-Stream transfer with ``tuser`` on bin 0 and ``tlast`` on the
last bin. With markers exactly ``2 * RECORD_BINS`` samples apart the records
follow one another without a gap.

The block's throughput and latency, measured by the benches, are listed
below.

============================  =======================  ===========
Figure                        Value                    Limit
============================  =======================  ===========
Output rate                   500.04 bins a kcycle     500
Sample to output bin          2,045 to 2,048 cycles    3,000
Engine block latency          2,057 cycles             2,300
============================  =======================  ===========

Sample to output bin counts, with ``m_axis_tready`` held high, from the
``clk_core`` rising edge that captures ADC sample s + 2b to the edge at which
bin b of a record that starts at compressed sample s is transferred
(specification, section 8, with the values of each kind of bin).

The output holds a FIFO of 8 bins. A sink that stalls until the FIFO is full
truncates the record, which ends early with ``tlast``, and the rest of the
record is dropped, counted in ``DROPPED`` and flagged in ``TRUNCATED``
(interface specification, section 4.3). The SoC's sink should therefore keep
up with one bin in two ``clk_core`` cycles.

10 Known Misses
===============

The targets that release 1.6 still misses are listed below with their
figures and causes. Detailed routing is clean.

================================  =========================  =====================================================
Item                              Figure                     Cause
================================  =========================  =====================================================
Global-route overflow at the top  1 gcell edge, 1 track      A vertical edge at the die's north edge (x 1598 um,
                                  (layouts of commit         y 2304 um), which the AXI4-Lite inputs
                                  a0b3054)                   ``s_axil_wdata[4]`` and ``[7]`` share. It is the
                                                             best figure of every release. Release 1.5.3 had
                                                             32 edges, and this release's attempt to give the
                                                             long nets their wide rule before the full global
                                                             route ended at 17. The engine's overflow is 0.
Stuck-at test coverage, the       96.30% of collapsed        Faults that need SRAM read data, the capture
top's share of the flat run       faults (aim 98%)           registers' data and scan-enable pins among them,
                                                             which no bypass reaches, faults in the top's own
                                                             logic that only the functional outputs show, and
                                                             shift-path faults whose flops' D sees an SRAM output
                                                             (section 7.6.6).
================================  =========================  =====================================================

In the sign-off runs of the working tree the engine passes every check but
the sign-off's planted-fault check, whose faults were written for release
1.5's RTL and are being written again (runs 22d and 22e), and its
memory-test configurations pass (22f and 22g). Of the top's runs, 22h failed
mutants (its bench did not start) and levels (the engine's run failed), with
30 checks passed, and 22i failed levels (the engine's run failed), with 31
checks passed. Its memory-test configurations passed (22j, 22k).

The known weaknesses, which fail no check, are listed below.

================================  ================================================================================
Weakness                          Effect
================================  ================================================================================
Replica strobe at a reset edge    ``rep_we_reg`` samples ``rst_core_n`` on its data input. A reset that falls within
                                  the setup time of an edge can leave it metastable for that edge, whose strobe the
                                  rule lets go either way. It resolves a cycle before the RAM samples it (run 13).
Clock edge at the pins            The views' longest ``clk_core`` path passes 5.1 ns at 0.33 ns of slew at the
                                  pin (section 5.2, release 1.1's views; not measured again).
Clock aims                        The top's delay chains are aimed at 4.81 ns (``clk_core``) and 4.85 ns
                                  (``clk_cfg``) when the tree is built and trimmed after repair in steps of about
                                  20 ps. ``clk_core``'s port registers stand 24 ps above the window's 4.8 ns and
                                  its latest sink 60 ps below 5.05 ns, so the aims are set again after a change of
                                  floorplan or abstract (section 5.2).
Mutant survivors                  The benches catch 100% of the drawn mutants in the engine and at the top (70%
                                  and 95% of the control mutants). Top 92 and engine 90, 99 and 100 are proved to
                                  change no output, 90 and 100 under the memory test rule of section 7.4. Engine
                                  94, 97 and 104 rest on reasoning from the RTL, not proof (run record 20).
Setup margins at 7.5 ns           +0.278 ns in the engine (run 22e), on the replica memory's read into its
                                  capture register, and +0.117 ns at the top (run 22i), on ring 0's read, and
                                  +0.117 ns in flat timing (section 5.5).
Engine views at the top           The top is timed by the engines' Liberty, which reads hold through the engine
                                  pins better than flat timing does; the flat check holds every path through
                                  them to 30 ps (section 5.5).
Spare flops                       The spare flops run on the free clock and cost an engine 0.81 mW at their clock
                                  pins and 1.13 mW in its tree (run 17).
Memories' functional pins         The memory test bypasses them. The functional test program of section 7.5 covers
                                  211 of 232 graded stuck pins on the RTL; the misses are listed there.
Observe parity                    Each wrapper XORs its observed nets into two flops, bit i into flop i mod 2. A
                                  fault that flips an even number of the bits that meet in one flop cancels there
                                  and stays unseen. The pattern generator simulates the trees, so its classes
                                  count such faults as they are.
Observe flops in function         The equivalence with release 1.5 compares only what the function reads, so it
                                  does not prove that the observe flops hold in function. They load only in
                                  ``scan_mode`` by the RTL and nothing functional reads them (section 7.6.8).
Observe flops' clock              The observe flops run on the free clock, so their clock pins and hold
                                  multiplexers draw power in function (section 7.6.8).
SRAM read data in test            No bypass feeds the capture registers in scan mode, so the faults that need
                                  SRAM read data, the capture registers' data and scan-enable pins among them,
                                  stay AU (section 7.6.8).
================================  ================================================================================

11 Sources of the Figures
=========================

The figures of these notes, and the run or make target that each was read
from, are listed below. The rows that depend on the top's layout are read
again after each change of it. Release 1.6's layouts are those of commit
a0b3054, and the rows that still give commit 32be856 were not read again
on them.

==============================  ============  ================================================  ==========================
Figures                         Depends on    Run or make target                                Commit
==============================  ============  ================================================  ==========================
Pin map, supply straps          Top layout    ``scripts/pin_map.py`` on                         32be856
(sections 3 and 4.1)                          ``build/rosebud_das/final.def``
Outline, pins                   Top layout    ``make check-pins`` against release 1.5's LEF     a0b3054
Keep-out (section 2)            Top layout    ``make check-rosebud_das``                        51ac044
TopMetal2 spacing               Top layout    ``make check-tm2``                                32be856
Insertion delay                 Top layout    ``make check-insertion``                          a0b3054
Clock-tree-path arcs            Top layout    ``make views``, Liberty views                     52e9db9
Flat timing                     Top layout    ``make check-flat-timing``                        a0b3054
Timing, IR, power of the top    Top layout    Sign-off runs 22h (125 MHz) and 22i (133 MHz)     a0b3054
Engine timing, IR, power        Engine        Sign-off runs 22d (125 MHz) and 22e (133 MHz)     a0b3054
Memory test's power and IR      Both layouts  Sign-off runs 22f and 22j (125 MHz), 22g and      a0b3054
(section 7.4)                                 22k (133 MHz)
Scan chains                     Placement     ``make place-rosebud_das``, ``place-pc_engine``   a0b3054
Scan shift (section 7.2)        Top layout    ``make check-scan-rosebud_das``, run 20y          32be856
Tester patterns (section 7.3)   Top layout    ``make check-patterns-rosebud_das``, run 20y      32be856
Spare groups                    Both layouts  ``make check-spares``, ``make spare-places``      32be856
Throughput, latency             RTL           Bench checks of runs 22d and 22h                  a0b3054
Memory test length              RTL           Top bench run ``registers``, engine bench run     a0b3054
(section 7.4)                                 ``mbist``, runs 22d and 22h
Stuck-at patterns, coverage     Both layouts  ``make atpg``, run record 22                      a0b3054 (routed
(section 7.6)                                                                                   netlists)
Scan rules (section 7.6.4)      Both layouts  ``make atpg-rules``                               a0b3054
Scan exit (section 7.6.3)       Both layouts  ``make check-scan-exit``                          32be856
Test logic's cells (7.6.8)      Both layouts  Traced in ``build/*/final.v``                     a0b3054
Tie cells on macro pins         Placement     ``build/*/4_place.log``                           a0b3054
==============================  ============  ================================================  ==========================

The pin and strap tables are generated (section 3) from release 1.5.2's
top, commit 32be856, and are refreshed with the command in their header.
Their rows are release 1.5's, since releases 1.5.2 and 1.6 keep its pins,
outline and straps, and ``make check-pins`` holds the pins against release
1.5's LEF.
