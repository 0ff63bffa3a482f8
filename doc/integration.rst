==============================
Rosebud-DAS: Integration Notes
==============================

1 Deliverables
==============

The block is delivered as the views listed below, built by ``make views`` from
this repository. Nothing built is committed, so every view is rebuilt from the
sources and the installed kits.

=====================  ==============================================  ==============================
View                   File                                            Level
=====================  ==============================================  ==============================
GDS                    ``build/rosebud_das/final.gds``                 Top, engines merged in
LEF abstract           ``build/rosebud_das/rosebud_das.lef``           Top
Liberty                ``build/rosebud_das/rosebud_das_{slow,typical,  Top, one corner a file
                       fast}.lib``
Netlist                ``build/rosebud_das/final.v``                   Top, engines as instances
Parasitics             ``build/rosebud_das/final.spef``                Top
Constraints            ``constraints/rosebud_das.sdc``                 Top, modes func and shift
Engine views           ``build/pc_engine/final.{gds,v,spef}``,         Partition
                       ``pc_engine.lef``, ``pc_engine_*.lib``
=====================  ==============================================  ==============================

The port record is the interface document, section 1.

2 Placement in the SoC
======================

The outline is a rectangle about 3,010 um wide and 2,340 um high, with the
PLL keep-out from (0, 0) to (450, 450) um in its south-west corner. The block
holds no cell, macro, wire or grid shape in the keep-out on any layer. The
pins lie on the edges listed below.

==========================  =======  ==============================================
Ports                       Edge     Note
==========================  =======  ==============================================
``adc_*``                   West     Between the keep-out and the gauge delay macro
``m_axis_*``                East     Beside the unwrap banks
``s_axil_*``                North    On TopMetal1, in the channel between the north
                                     engines
Clocks, resets, ``scan_*``  South    Between the keep-out and ring 0
==========================  =======  ==============================================

3 Power
=======

The block's supply pins are its TopMetal2 straps (VDD and VSS, 4 um wide at a
50 um pitch). The SoC's grid joins them from above. The block routes signals
up to TopMetal1 and uses TopMetal2 for supply alone. The static IR-drop
budget of 3% is shared as 1.5% at the top and 1.5% in each engine.

4 Clocks and Timing
===================

``clk_core`` (125 MHz) and ``clk_cfg`` (62.5 MHz) must be edge-aligned at the
block's ports, with every rising edge of ``clk_cfg`` on a rising edge of
``clk_core``. The block contains no synchronizer between them. The clock trees
deliver the clock to the port registers at 4.8 to 5.1 ns after the clock port,
matching the SoC's balance point of 5.1 ns, and port budgets count from the
mean arrival at the port registers.

The budgets are listed below. Minimum delays are 0 ns.

======================  =========  ============  =============
Ports                   Clock      Input delay   Output delay
======================  =========  ============  =============
``adc_*``               clk_core   3.2 ns        -
``m_axis_tready``       clk_core   4.0 ns        -
``m_axis_*`` outputs    clk_core   -             4.0 ns
``s_axil_*``            clk_cfg    7.2 ns        7.2 ns
======================  =========  ============  =============

5 Resets and Test
=================

Each reset must be held for its minimum length: 16 ``clk_core`` cycles for
``rst_core_n`` and 8 ``clk_cfg`` cycles for ``rst_cfg_n``. The resets may be
asserted at any time and in any order. Their effects are given in the
interface document, section 4.4.

In test mode ``scan_mode`` is held at 1, which opens every clock gate and
releases every reset synchronizer. ``scan_en`` selects shift. Both clocks run
at 25 MHz in phase. The chains are listed in the interface document, section 1.
Each chain holds at most 1,200 flops of one clock domain.
