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

4 Release 1.3
=============

Release 1.3 lowers the power of both levels with the same ports, pins and
outline (runs/14_power.rst). The cases of its plan, and those that its
changes brought, are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
R4-1   Release 1.2's bench patch applied a second time   Serious   The patches went into ``rtl/`` and ``tb/`` in the   CI from clean clones of the roll-in (cf4ac67, 17
       once ``tb/`` held it, which stops ``make ci``               commit that copied the locked benches in, and the   passed) and of fca5e52 (run 14i, 19 passed)
                                                                   ECO stage was retired with them
R4-2   The abstracts' routed pin stubs and antenna       Serious   An own pin check against release 1.2's LEF, which   ``make check-pins``, ``make check-pins-bad``
       areas change with any re-layout, so the                     compares each pin's edge, layer, place, width and   (a pin moved by a track, two pins swapped)
       ``rebuilt`` check cannot judge the pins                     order and the outline, and leaves stubs out
R4-3   The pin placer followed the new logic and moved   Serious   Every pin is placed from release 1.2's abstract     ``make check-pins`` on every layout
       125 of the top's pins and 182 engine items                  (``make pin-places``, ``flow/LEVEL/pins.tcl``)
R4-4   The engine's rows were sized from its cell        Serious   The outline is held at release 1.2's 211 rows       ``make check-pins`` (SIZE), ``check-pc_engine``
       area, so the banked delays grew its die by a                                                                    (utilization within 64 +- 1%)
       row
R4-5   A power goal missed under ``--release``           Serious   A pending row does not hold at a release, so the    The release runs of record (runs/14_power.rst)
                                                                   release run records the miss
R4-6   A power figure that falls from the corner, the    Serious   The ``[power]`` tables, port loads and drivers      The configurations against release 1.2's
       port loads or a macro override alone                        stay as in release 1.2, and only the goal is new    (runs/14_power.rst, section 1)
R4-7   A port comparison with no reference it may use    Serious   Release 1.2's RTL is taken from git at run time,    ``make check-ports-1.2``, ``make
                                                                   and a clone without the commit fails                check-ports-1.2-bad`` (no commit, a reference a
                                                                                                                       cycle late)
R4-8   A delay bank whose select runs out of step with   Serious   The select counts the stage's enabled edges on the  Engine benches (bit-exact against the model, with
       the shift register it replaces, when a pass's               stage's own enable, so the banks equal a shift      ``random +midreset``), the top's ``short_disable``,
       window closes early or the engine is disabled               register on every edge                              ``make check-ports-1.2`` on the routed netlists
R4-9   A bank's clock gate enabled late for the first    Serious   Each gate latches the stage's enable and its bank   The sign-off's clock-gate checks, gate-level runs
       word of a pass                                              select, both decided by registers a cycle ahead     of every bench, ``make check-ports-1.2``
R4-10  The engine's workload run no longer copying       Minor     An own check compares engine 0's ports in the top   ``make check-engine-workload``, ``make
       engine 0's share of the top's workload                      bench's run with the engine bench's, edge for edge  check-engine-workload-bad``
=====  ================================================  ========  ==================================================  ================================================

5 Release 1.4
=============

Release 1.4 adds the read-only register ``REVISION``, so that
software can read the block's release and a metal-only change can set it,
spare cells at both levels, and a metal-only ECO stage tried on them. The
cases of these changes are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
R5-1   Software cannot read the block's release, and a   Minor     ``REVISION`` at 0x0028 in the cfg domain, 0x0104    Top bench run ``revision``, with the core domain
       metal-only change has no register to set                    for release 1.4, its bits 15:0 each from a tie      in reset and out of it
                                                                   cell at an AND gate of its own
R5-2   A revision bit folded into the read multiplexer   Serious   The constant enters the kept module                 ``make check-revision-ties`` on both kits'
       by synthesis, which leaves no gate input for a              ``revision_select`` through its port. A ``keep``    synthesized netlists, ``make
       metal-only change to rewire                                 or ``dont_touch`` wire holding it, or a             check-revision-ties-bad`` (a bit on a constant,
                                                                   ``set_dont_touch`` on it, was folded, and so were   two bits exchanged, a gate moved); a copy without
                                                                   the bits of the module without its attribute        the attribute fails the check
R5-3   A write to ``REVISION`` answered otherwise than   Minor     ``REVISION`` takes the write error term of ``ID``   Bench run ``revision`` (fails with ``REVISION``
       a write to ``ID``                                                                                               left out of the term)
R5-4   Release 1.3's bench reads 0x0028 as unmapped      Minor     The unmapped reads and writes moved to 0x002C,      Bench run ``registers``
       and expects SLVERR                                          0x0030 and 0x003C, beside 0x0040 and above
R5-5   A bench run that reads ``REVISION`` puts a read   Minor     Only the ``revision`` run reads 0x0028, and the     ``make check-ports-1.3`` on the synthesized and
       at the ports that release 1.3 answers with                  port comparisons run ``workload`` alone             routed netlists of release 1.4
       SLVERR, and the port comparison would fail
R5-6   A revision bit wrong in the RTL or the netlist    Minor     The bench holds the expected value once, as         Bench run ``revision`` on a copy of the RTL with
                                                                   ``REVISION_VALUE``                                  bit 0 set (29 errors), and the sign-off's
                                                                                                                       gate-level runs of every bench
R5-7   The kept module changes how synthesis estimates   Minor     None in the RTL. The top's layout times it          The top's whole sign-off run of release 1.4
       the top, and the estimate misses the clock by               after repair                                        (runs/17_release.rst)
       0.62 ns, where release 1.3's met it
R5-8   Spare ties removed by the tie clean-up, spare     Serious   Spare flops are placed before the stitch and stay   ``make check-spares`` on every layout (groups,
       flops stopped by the tree builder (a flop under             free through the tree and hold repair, then are     mix, ties, open outputs); the spare counts of
       dont_touch) or left off the chains by the scan              fixed. Gates and ties are added after the tie       each layout in its place log and the run record
       stitch                                                      clean-up, then fixed under dont_touch
R5-9   A spare input tied to a net of more than eight    Minor     Eight tied pins a tie cell                          ``make check-spares`` (fanout of every spare tie
       loads, against the kit's fanout limit                                                                           net), the sign-off's electrical check
R5-10  Cells that repair and the tree add late (port     Serious   Group sites cover every row, not the cells of the   ``make check-spares`` (reach from every cell of
       and hold buffers) standing farther than 150 um              first placement                                     the routed layout), ``make check-spares-bad``
       from a spare                                                                                                    (spares moved away)
R5-11  The revision trial run without its RTL and        Serious   The trial's configuration reads the patched         Fault ``eco_unpatched`` of
       bench patch, so that its netlist and its RTL                copies and their synthesis, and proves the ECO'd    ``signoff/rosebud_das_eco.toml`` (equivalence
       disagree unseen                                             netlist against them                                must fail)
R5-12  Revision ties placed in an engine, which has no   Minor     Revision ties are kept at the top alone; engines    ``make check-spares`` (16 revision ties at the
       read path for them                                          carry spare groups only                             top, none in the engine)
R5-13  A metal change that moves a clock trunk past      Serious   The release's own checks run on the ECO'd           ``make eco-checks`` (insertion at every sink, the
       5.1 ns while the frozen check passes                        databases                                           port registers' window, flat timing, scan shift,
                                                                                                                       tester patterns)
R5-14  A control figure that only an RTL change or a     Minor     Each survivor gets a test under allowed inputs or   runs/16_mutants.rst
       ruled-out input could raise                                 a proof; none changes the RTL or the draw
R5-15  A metal-only ECO whose rerouted nets break an     Serious   The ECO stage lets the router change layers, adds   The trials' ECO logs (one route pass, clean) and
       antenna rule, where a diode would change the                no diode, and stops on any violation left           their sign-off's antenna and DRC checks
       base layers
=====  ================================================  ========  ==================================================  ================================================

6 Release 1.5
=============

Release 1.5 adds an at-speed memory test of the block's 23 SRAMs, with one
controller at each level and two registers in the core domain. The cases of
its plan, and those that its design brings, are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
R6-1   The 23 SRAMs have no manufacturing test, since    Serious   At-speed March C- memory BIST through each macro's  Healthy tests in top bench run ``registers`` and
       every BIST port is tied off                                 BIST port, one controller a level, all five         engine bench run ``mbist``, and the sign-off's
                                                                   started at once from ``MBIST_CTRL``                 faults on copies of the wrappers (a data-out bit
                                                                   (specification, section 5.1)                        stuck, a BIST address line stuck and a stored
                                                                                                                       bit inverted on each macro kind of each level,
                                                                                                                       12 in all), each of which must fail the bench
R6-2   A memory test that needs a thirteenth run of the  Minor     The tests join existing runs, and each memory       Top bench runs ``registers`` and ``resets``,
       top bench, which uses all 12, or a bench that               fault is a sign-off fault, a patch on a copy of a   engine bench run ``mbist`` (its eleventh), the
       reaches inside the design by hierarchical names             wrapper, so the benches see the design at its       sign-off's fault check
       that the netlists do not keep                               ports alone
R6-3   New registers placed where release 1.4's bench    Minor     ``MBIST_CTRL`` at 0x0034 and ``MBIST_STATUS`` at    Bench run ``registers``
       expects SLVERR for an unmapped address (0x002C,             0x0038, and the unmapped checks stay as they are
       0x0030, 0x003C)
R6-4   A core reset in mid-test that drops               Serious   The access enables clear at once with the reset,    The wrappers' assertions of the rule in every
       ``*_BIST_EN`` next to a BIST access, against the            ``en`` one edge later, and ``hold`` stays up two    bench run and the rule inside own models of
       kit's rule of no access in the cycle before and             edges after ``en`` (specification, section 5.5)     every kit macro in gate-level runs, with
       the cycle after a change of ``*_BIST_EN``                                                                       sign-off faults ``bist_enable_early`` and
                                                                                                                       ``bist_enable_early_models`` that must fail the
                                                                                                                       bench, and engine bench run ``mbist`` and top
                                                                                                                       bench run ``resets`` (a reset in mid-test)
R6-5   Test logic that outgrows the room in the          Serious   One controller a level and the compare on the       The budget table from a trial synthesis
       engine's rows, about 4,595 um2 of cells beyond              existing capture registers as AND and OR            (specification, section 5.8)
       release 1.4's, or the top's band within 7 mm2               reductions, with only the bits that the function
                                                                   reads compared
R6-6   A fault on a functional address, data or enable   Serious   A functional test program for the SoC, which        The sign-off's faults with a functional address
       pin of a macro, which the BIST port bypasses                writes and reads back the replica windows and       pin stuck on the product, stage 9 delay, ring 1
                                                                   compares two known records (integration notes,      and unwrap bank 0 memories, one of each macro
                                                                   section 7.5)                                        kind, which the engine's case runs and the top's
                                                                                                                       ``workload`` run must catch
R6-7   A ``*_BIST_CLK`` gated or driven apart from its   Serious   Each ``*_BIST_CLK`` on its port's functional clock  Sign-off timing of both levels
       port's functional clock, which leaves the test's            net, so the timer's reads from ``*_CLK`` also time
       reads untimed                                               the test's reads
R6-8   Every SRAM is accessed in every cycle of a test,  Serious   A sign-off configuration of the project's own at    The power and IR checks of those configurations,
       where the workload reaches each unwrap bank in              each level, with the test's run as its workload,    beside the workload's
       about one cycle in eight, so the workload's                 held to 1.5% a level and 3% for both
       power and IR figures do not bound the test's
R6-9   ``ENABLE`` or a replica access taken by the cfg   Serious   The cfg side sets a flag when it answers the start  Bench run ``registers`` (every refused request
       side right after the start write is answered,               write OKAY and holds it until it has seen the       straight after the start write), bench run
       before the core's busy has crossed to it                    core's busy, through a two-stage synchronizer,      ``resets`` (a core reset in each of 12 cycles of
                                                                   rise and fall, or sees the core in reset            the start write)
                                                                   (interface specification, section 4.1)
R6-10  ``DONE`` set by the top's own controller before   Serious   ``DONE`` needs the top's ``done`` and each          Bench run ``registers`` (``BUSY`` alone up to
       the engines end, since each engine's busy                   engine's ``bist_busy`` seen to rise and fall since  10,250 cycles after the start write is taken,
       reaches the top through the port registers some             the start                                           ``DONE`` alone from 10,251)
       cycles after the start
R6-11  The functional enables gated by ``hold`` in the   Minor     One AND with the inverted ``hold`` on each          Sign-off timing of both levels, and every
       wrappers, which puts one gate on each macro's               functional ``*_MEN``, driven from the controller's  functional bench run, in which ``hold`` stays
       enable path                                                 registers                                           low
R6-12  A scan load that sets the controller's ``en``     Serious   ``scan_mode`` holds ``en`` and ``hold`` low         The RTL's structure, since no bench run sets
       flop, which switches the macros to their BIST               (specification, section 5.6)                        ``scan_mode``
       port and changes ``*_BIST_EN`` in shift and
       capture
R6-13  The controller's clock gate shut during a reset,  Serious   The gate is open during a reset and after the end   Engine bench run ``mbist`` (a test started at
       so that the synchronous resets do not load, or              until the chain has cleared, with ``scan_mode`` as  the first edge after a reset in mid-test, the
       shut at the end of a test before the ``en``                 its test enable                                     replica memory's function after it), top bench
       delay chain has cleared, which leaves ``hold``                                                                  run ``resets`` (a start taken as soon as the
       high                                                                                                            core is out of reset), the sign-off's clock-gate
                                                                                                                       checks
R6-14  A 256-word SRAM addressed at 256 to 511, where    Serious   The wrapper gates the BIST ``*_MEN`` with the       The healthy test of both levels, since without
       its 8-bit BIST address folds the access onto the            inverted address bit 8, and the compare skips       the gate the writes of M3 at 511 to 256 fold
       lower half                                                  reads with ``check_high``                           onto the lower half and its reads there fail
R6-15  The sky130 macros have no BIST port               Minor     The sky130 wrappers switch the test's address,      ``make check-kit-files`` (only the wrappers
                                                                   data and enables onto the functional pins while     differ by kit)
                                                                   ``en`` is 1, with the IHP wrappers' cycle
                                                                   behaviour
R6-16  The first record after a test starts on SRAMs     Minor     The replica spectra are loaded again before         Top bench run ``registers`` (the replicas read
       that hold the test's last background                        ``ENABLE``, and the first record's outcome is       back as the test left them, then a whole case
                                                                   stated (interface specification, section 4.5)       compared strictly after a reload), engine bench
                                                                                                                       run ``mbist``
=====  ================================================  ========  ==================================================  ================================================

7 Release 1.5.1
===============

Release 1.5.1 lays out release 1.5's logic once more and signs it off at
125 MHz and at a second speed grade of 133 MHz from that one layout, with the
cases listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
SG-1   The 133 MHz configurations on the 8 ns design     Serious   Each grade has its own design files, equal but for  The power and levels checks of the 133 MHz whole
       file. The sign-off passes the design's period to            the clocks, and the top's 133 MHz engine entry      runs (runs 19n and 19r), ``make check-grades``
       every bench run, and its power check needs the              reads the engine's 133 MHz run (specification,
       workload's clock within 1% of the constraints'              section 9)
       period, so the grade's power, IR drop and
       test-mode figures fail or are taken at 125 MHz,
       and the top counts its engines at 125 MHz
SG-2   SRAM reads that take nearly all of 7.5 ns.        Serious   Release 1.5's layouts timed at 7.5 ns by path       The baseline table of run record 19, the 133 MHz
       Release 1.5's layouts read -0.071, -0.139 and               class as a baseline before the new layout, then an  whole runs (19n, 19r), ``make
       -0.206 ns at 7.5 ns (engine, top, flat), and a              earlier clock at the SRAMs' clock pins for the      check-flat-timing``
       later clock at the capture registers gains at               reads, with the SRAMs' input setup and the BIST
       most 110 ps under the 5.05 ns ceiling                       bus timed again after it
SG-3   No area for a faster synthesis in the frozen      Serious   Starting utilization held within 64 +- 1% in the    The budget table of run record 19 and the die
       outline. The engine stands at 64.5% with its                engine and at most 60% at the top on the scan       goal (runs 19m to 19r)
       band ending at 65% (about 3,600 um2), and one               netlists, with a budget table, and timing closed
       more engine row takes the die to 7.020 mm2                  mainly in layout
SG-4   ECO trials at 7.5 ns with no configurations of    Minor     ``pc_engine_133_eco`` and ``rosebud_das_133_eco``,  The ECO trial runs of both grades (runs 19u to
       their own, which need the grade's limits and a              written from the 125 MHz trial configurations       19x)
       ``[frozen]`` table
SG-5   Releases 1.5 and 1.5.1 read the same              Minor     The integration notes tell the two layouts apart    The view sums of the release run from a clean
       ``REVISION``                                                by their view sums (``doc/release_views.txt``),     clone (run 19y)
                                                                   and a metal fix is made on release 1.5.1's layout
SG-6   The reset ports' bound of half a core period,     Minor     The bound follows the grade's period, 3.75 ns at    The sign-off's timing of the top at both grades
       4.0 ns, which is no longer half of 7.5 ns                   133 MHz                                             (runs 19q and 19r)
=====  ================================================  ========  ==================================================  ================================================

8 Release 1.5.2
===============

Release 1.5.2 keeps release 1.5's logic and gives the integrator parasitics
and timing views that agree with the sign-off, with the flat timing proved on
the sign-off's own parasitics. The findings of its review are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
PX-1   Hand-off parasitics that are not the sign-off's.  Serious   Every routed layout is extracted as the sign-off    ``make check-parasitics`` (every net over 10 fF
       The flow's own extraction read 5.0% (engine) and            extracts it, in the open OpenROAD with the kit's    within 2%, none missing) and its spoiled twin;
       2.5% (top) more capacitance than the sign-off's             rules, and each corner scales it as the sign-off    0.00% on release 1.5.2's layouts (run record
       on release 1.5.1's layouts, with 2,860 of 4,701             does; the SPEF of each corner is a hand-off view,   20, sections 1 and 2)
       engine nets over 10 fF more than 2% apart                   and the repair after routing reads the corner it
                                                                   repairs for
PX-2   The engine's Liberty, by which the top is timed,  Serious   Each corner's view is characterized on that         ``make check-engine-liberty`` against the
       characterized on the nominal SPEF at every                  corner's parasitics, and an own check holds its     engine's whole run, and its spoiled twin;
       corner and held to no layout: at the slow                   arcs to the routed netlist within 3 ps (setup,      ``make report-engine-boundary`` for the top's
       corner its setup arcs were up to 86 ps and its              hold) and 15 ps (clock to output)                   slack through the engine pins beside flat
       clock to output up to 125 ps optimistic
PX-3   Flat timing, insertion and the port-register      Serious   The flat checks read each level's netlist and       ``make check-flat-timing``, ``check-insertion``
       window judged on the flow's scaled SPEF. On the             parasitics from the sign-off's run folders, after   and ``check-layout-bad`` (seven spoiled cases)
       sign-off's, release 1.5.1's clk_core port                   the whole runs, and fail on a missing file, an      in ``make signoff``; the clock aims set again
       registers came 0.06 to 0.08 ns earlier and                  unannotated net or another layout                   (run record 20, section 3)
       clk_cfg's 15 ps from the window's edge
PX-4   The functional memory test program of the         Serious   The program runs in the top bench's ``registers``   ``make check-memory-program`` and its spoiled
       integration notes never run by a bench and not              run and on the routed netlists of both levels,      twin in the own checks, the sign-off's bench and
       graded, so faults of the SRAMs' functional pins             and is fault-graded on the RTL                      gatesim, ``make grade-memory-program`` (211 of
       that the memory test bypasses could go unseen                                                                   232 faults, misses listed)
PX-5   Five engine control mutant survivors without a    Minor     Proofs under the interface's memory test rule for   ``make prove-mutants`` and
       test or proof, and top mutant 92 proved only                90 and 100, and of top 92 with ``bist_start``       ``prove-mutants-bad``; 94, 97 and 104 stay open
       with no memory test started                                 free, each with a bad twin                          with their reasoning (runs/20/mutants.rst)
=====  ================================================  ========  ==================================================  ================================================

9 Release 1.5.3
===============

Release 1.5.3 adds stuck-at capture patterns and a coverage report to
release 1.5.2's netlists and layouts, which do not change. The findings of
its review are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
AT-1   Engine patterns that set and observe the          Serious   The engine's own run holds its functional inputs    ``make atpg`` (both reports); the engine's
       engine's functional ports, which no tester                  unknown and leaves its functional outputs           figure of record is its share of the flat run
       reaches in the block                                        unobserved, as the top's run does, and its file     (integration notes, section 7.6.6)
                                                                   is a trial, not retargeted onto the top's chains
AT-2   A fault planted by forcing an input port forces   Serious   Each drawn fault is planted through a multiplexer   ``make check-atpg-faults`` (210 faults of every
       the whole net, so a correct tool's UD fault                 on its own pin, or on the stem for an output pin,   class at both levels) and its spoiled twin,
       shows as detected                                           chosen at run time in one compile                   which must fail with one DT fault tied
AT-3   Chain-test credit checked with parallel load,     Serious   DT-chain credit comes only from replaying the       ``make check-atpg-faults`` (DT-chain faults run
       which never uses the shift path, and a serial               chain-integrity patterns cycle by cycle; capture    serially); ``make check-stuck-patterns-LEVEL``
       cross-check over every pattern far over budget              credit is refused to faults that change the shift   (every pattern in parallel, 40 shifted through
                                                                   path; the serial check of the capture patterns is   the ports); ``make check-chain-simulators``
                                                                   a drawn sample of 40
AT-4   A coverage check of committed patterns cannot     Serious   The fault list of each level, with every fault's    ``make check-atpg-coverage`` and its spoiled
       tell UD, AU and ND apart without the committed              class and reason, is committed beside the STIL;     twin (a flipped expected value and a detected
       lists, and time-based aborts vary with load                 aborts are counts of backtracks and decisions       fault called aborted must each fail)
AT-5   Leaving scan mode with ``en_reg`` at 1 raises     Serious   Every tester program ends with an all-zero load     ``make check-scan-exit`` and its spoiled twin
       ``BIST_EN`` beside a functional SRAM access                 before ``scan_mode`` falls, and the entry and exit  without the load, or with a reset in its place,
                                                                   order is given in the integration notes, section    which must fail
                                                                   7.6.3; the stuck-at STIL ends with a zero unload
=====  ================================================  ========  ==================================================  ================================================

10 Release 1.6
==============

Release 1.6 adds test logic for stuck-at coverage in scan mode (SRAM input
observation, macro enables held off and the top's functional inputs held at
0 in ``scan_mode``), shares the macros' tie cells, and lays both levels out
again. The findings of its review are listed below.

=====  ================================================  ========  ==================================================  ================================================
No.    Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  ================================================
TL-1   A bypass multiplexer on the SRAM read path costs  Serious   No bypass is built. The SRAM inputs are observed    The SRAM-read class before and after at both
       more than the 7.5 ns grade's +0.154 ns in that              off the read path, by XOR trees into observe scan   grades (run record 22, section 3); the capture
       class                                                       flops, and the capture registers' D and SCE faults  pins' faults stay AU in the budget
                                                                   stay AU                                             (``runs/22/budget.txt``)
TL-2   The proposed logic reaches neither the macros'    Serious   The budget counts each class apart before any RTL:  ``make atpg-budget`` and its spoiled twin;
       tie cells, nor the capture pins without a                   the tie cells are shared in layout (one a value     ``make atpg`` on the new netlists (run record
       bypass, nor the functional outputs, and adds                and eight pins of a macro), the capture pins and    22, section 4)
       untestable faults of its own, so the top's                  functional outputs stay untested, and the new
       share cannot reach 98% without a budget                     logic's own untestable faults are counted
TL-3   An equivalence proof of 1.6 against 1.5 fails on  Serious   The proof sets the candidate's revision back to     ``make check-rtl-equal-1.5`` (four proofs) and
       the revision read, and ``check-rtl-1.5`` fails              0x0105 in its own copy, and replaces                its spoiled twin, in which every hold written
       on any RTL change                                           ``check-rtl-1.5`` in CI and the own checks;         with ``~scan_mode`` acts at ``scan_mode`` 0;
                                                                   0x0106 is held by the bench's read and              ``make check-revision-ties``
                                                                   ``check-revision-ties``
TL-4   The stuck-at checks already take about 23 of the  Serious   Both chain tests start in the background as soon    The release run (run record 22, section 6),
       20 minutes allowed                                          as the routed netlists exist and overlap the        with the own checks' time against the sign-off
                                                                   sign-off runs, and the flat one runs at 8 threads   runs'
=====  ================================================  ========  ==================================================  ================================================
