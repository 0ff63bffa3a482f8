========================
Rosebud-DAS: Plan Review
========================

1 Findings
==========

The plan was reviewed against the block implementation specification before
design work began. Each finding below is named by its number in that review and
gives the failing case, its severity, the fix now in the specification and the
test or run that covers it.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
DR-1   A 720 um engine left 17 um beside a 702.83 um     Serious   Engine of about 1,480 by 785 um, macros in two      First placement and global route of
       delay macro, 73 nets on about 70 tracks                     facing rows with a 350 um side strip                ``pc_engine`` with no overflow (runs/)
DR-2   At W = 16 the engine needs at least 5,152 flops   Serious   Engine outline from the first synthesis's flop      Cell and flop counts in runs/, utilization
       and would exceed 64% utilization                            count, ``FFT_WIDTH`` set from it, die under 7 mm2   check at placement
DR-3   Ring 0's pins lay over the PLL keep-out, 108      Serious   Gauge delay takes the north row's west end, ring 0  Floorplan check (keep-out, pin sides), top
       nets and the ADC bus on 96 tracks                           moves to the south row                              global route
DR-4   738 signals over the north row on 660             Serious   Replica data on the sample and result buses, two    Top detailed route with no router violation,
       TopMetal1 tracks                                            pairs of engines, tracks counted at 3.28 um         track count in the specification
DR-5   Top utilization of 35% over the die hid 80 to     Minor     Utilization measured over the band's placeable      Floorplan check
       106% in the band                                            area
DR-6   110 AXI4-Lite signals in one 30 um channel on     Minor     Bus spread over the channels and TopMetal1 over     Top global and detailed route
       79 tracks                                                   the engines
DR-7   Record-relative unwrap slots made two records     Serious   Absolute slots on a free-running phase, one-word    Bench run ``markers`` (R = 1,000, periods 2R to
       collide on bank 0 (R = 1,000, period 2,002)                 forwarding buffer                                   2R+4) and ``small_records`` (R = 1, 2, 3)
DR-8   A marker on a record's last sample put two bins   Serious   Markers accepted only 2R samples or more after the  Bench runs ``markers`` and ``small_records``
       one cycle apart                                             last accepted one, others counted                   (periods 2R-1, 2R, 2R+1)
DR-9   The product read at cycle 1,024 reached the FFT   Minor     Reads issued R cycles early, register file of       Engine bench, assertion that the FFT input never
       at 1,025 and met the next block at 1,536                    L + M + R words                                     takes two samples in one cycle
DR-10  A cfg reset mid-transfer corrupted a replica      Serious   Crossing registers reset synchronously, each        Bench run ``reset_phases``
       write's address                                             domain sees the other's reset through a
                                                                   synchronizer, fate of an access in flight stated  
DR-11  Unwritten ring data turned block 0 and the        Serious   History before processing started reads as zero,    Bench run ``start0``, four-state simulation after
       first record's unwrap state to X                            gauge reads zero until G samples have arrived       reset, gate simulations from random SRAM contents
DR-12  A record truncated by back-pressure lost its      Serious   Last bin kept gets ``tlast``, ``TRUNCATED`` set,    Bench run ``backpressure``
       only ``tlast``                                              disable and core reset rules stated
=====  ================================================  ========  ==================================================  ================================================

2 Second Review
===============

A second reading of the plan gave the cases below. Each is entered with its
outcome on the design as it stands.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
R2-1   A 4.0 ns tree passes the 5.1 ns limit but the     Serious   Trees deliver the port registers' clock at 4.8 to   Insertion-delay script on the routed layout of
       stream output changes 0.6 ns before the SoC's               5.1 ns, specification section 2.1                   commit 183cc15, slow corner with max RC: clk_core
       capture at 5.1 ns                                                                                               port registers 4.918 to 5.032 ns and every sink
                                                                                                                       4.149 to 5.086 ns; clk_cfg port registers 5.009
                                                                                                                       to 5.023 ns (run 07)
R2-2   The replica format was undefined and the usual    Serious   Replica defined as the FFT of the time-reversed     Model check that an echo on the marked sample
       conjugate spectrum wraps 128 of 384 results                 conjugate chirp, record offset by 128 samples       peaks in bin 0, bench comparison with the model
R2-3   A core reset cleared a toggle acknowledge and     Serious   Four-phase level handshake with an idle reset       Bench run ``reset_phases``
       the cfg side read it as a completed access                  value, SLVERR when the core is seen in reset
R2-4   A disable after a transferred bin left no bin to  Serious   Held-back register keeps the newest bin until the   Bench run ``backpressure``
       carry ``tlast``, and a stalled bin could not be             next arrives, core reset ends the packet without
       changed                                                     ``tlast``
R2-5   An asynchronous reset assertion could change a    Serious   Crossing reset asserted and released                Bench run ``reset_phases``; zero-delay
       crossing register inside its setup window                   synchronously, used by crossing registers and       simulation cannot show metastability, so the
                                                                   their feeders                                       rule is also held by the RTL's structure
=====  ================================================  ========  ==================================================  ================================================

3 Release 1.2
=============

Release 1.2 changes the engine's replica port by an ECO (runs/13_eco.rst).
Its cases are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
R3-1   An engine carried out a ``rep_we`` strobe that    Serious   ECO: ``rep_we_reg`` takes a strobe only with        Engine bench runs ``reset_write``,
       arrived during its core reset, and one sampled              ``rst_core_n`` high and ``enable`` low, interface   ``reset_write_enabled``, ``reset_release`` and
       with ``enable`` at 1 when a reset followed it               specification section 2                             ``reset_traffic`` (fail on release 1.1's RTL)
R3-2   An asynchronous clear of ``rep_we_reg`` dropped   Serious   The clear was not kept; the strobe is refused at    Top bench run ``reset_phases``, engine runs
       a write taken at the edge before a reset, which             the register's input, so a taken write completes    ``reset_write`` and ``reset_traffic`` (fail on
       the top had answered OKAY                                                                                       the clear)
R3-3   ``short_disable`` passed without reaching its     Minor     The window is timed from engine 1's first bin on    ``make check-short-disable-bad``
       window when the framer's timing moved                       ``m_axis_tdata``, and a miss fails the test
=====  ================================================  ========  ==================================================  ================================================
