=======================================
Rosebud-DAS: Release Notes, 1.6
=======================================

1 Release
=========

Release 1.6 of Rosebud-DAS adds test logic for stuck-at coverage in scan
mode and lays both levels out again. Nothing changes in function: with
``scan_mode`` at 0 the RTL is proved equal to release 1.5's at both levels
and with both kits' memory wrappers (``make check-rtl-equal-1.5``), and
only ``REVISION`` reads 0x00000106. The outline and every pin are release
1.5's (``make check-pins``). Release 1.6 is commit b1025c4 (later commits add records and documents). It contains
the following:

* The RTL change of section 2, with its reason in section 3.
* New layouts of ``pc_engine`` and ``rosebud_das`` from release 1.5.2's
  floorplans and flow, with one tie cell per value and per eight tied pins
  of each macro, and their views, whose sums are listed in
  ``doc/release_views.txt`` (written by ``make release-views``).
* Stuck-at patterns, fault lists and coverage reports of both levels,
  generated again on the new netlists, in ``tests/cases/scan``.
* Release 1.5.3's text views under ``views/release_1.5.3``. Release 1.5.3
  stays buildable from a clean clone of a0ee2af.

2 The Change
============

The RTL differs from release 1.5's in the files listed below. The list is
``git diff --stat 480db97`` over ``rtl``.

==============================  ====================================================================
File                            Change
==============================  ====================================================================
``rtl/sram_observe.v``          New. The XOR of a memory's chosen input nets into two observe flops,
                                bit i into flop i mod 2, loaded only in ``scan_mode``
``rtl/ihp/mem_*.v`` (4 files)   Input ``scan_mode``; every enable that logic drives (functional and
                                BIST) ANDed with ``~scan_mode``; an ``sram_observe`` instance with
                                the wrapper's own enables and read address, and its write port
                                (``OBSERVE_PORT``) and BIST bus (``OBSERVE_BIST``) where chosen
``rtl/sky130/mem_*.v``          The same, so that the kits still differ only in the macro instance
(4 files)                       (``make check-kit-files``)
``rtl/das_adc_capture.v``       ``adc_i``, ``adc_q`` and ``adc_pulse_start`` ANDed with
                                ``~scan_mode`` at the first gate after the port
``rtl/das_axil_slave.v``        Every ``s_axil_*`` input ANDed with ``~scan_mode``; ``REVISION``
                                minor value 6
``rtl/das_output.v``            ``m_axis_tready`` ANDed with ``~scan_mode``
``rtl/das_control.v``,          ``scan_mode`` passed down to the units above and to the memory
``rtl/rosebud_das.v``,          wrappers
``rtl/das_framer.v``,
``rtl/das_gauge.v``,
``rtl/das_unwrap.v``,
``rtl/delay_memory.v``,
``rtl/fft_stage.v``,
``rtl/product_buffer.v``,
``rtl/replica_multiply.v``
==============================  ====================================================================

In the SoC's test, the functional inputs need not be driven in scan mode,
since they read 0, and the SRAMs are neither read nor written during shift
and capture. The chains are longer by the new observe flops: 738 and 739
flops in each engine's six chains, 648 and 649 in the top's five on
``clk_core`` and 155 on ``clk_cfg`` (integration notes, section 7.1). The
entry and exit order of the integration notes' section 7.6.3 is unchanged.

3 Reason
========

Release 1.5.3 missed the stuck-at aim of 98% test coverage (97.56% flat,
97.97% for the engines' share, 95.08% for the top's own logic, run record
21). The recovery budget in run record 22 (``runs/22/budget.txt``, written
by ``make atpg-budget`` from release 1.5.3's fault lists) chose the logic,
by the lines below.

* Section 4 of the budget: the 3,318 tie cells on macro pins, one a pin,
  are AU faults that no logic reaches. Sharing them recovers the most for
  nothing, and needs no RTL.
* Sections 2 and 3: 7,496 of the 7,650 faults seen only at SRAM inputs
  reach the macros' pins, and the observe list takes the pin groups with
  the best yield within the spare area of the floorplan (about 3,850 um2 in
  the engine and 6,040 um2 at the top).
* Section 3: the macros' enables held off in ``scan_mode``, so that the
  SRAMs' outputs stay unknown in test as the generator assumes, and the
  top's functional inputs held at 0, which turns the port-fed AU and
  shift-path faults into detected or blocked ones.
* Not built: a bypass of the read data (the SRAM-read class keeps only
  +0.154 ns at 7.5 ns, and a multiplexer costs 0.12 to 0.30 ns), and the
  observation of the functional outputs, the least yield of all (154
  faults for about 1,360 um2).

4 Targets
=========

The targets of this release are listed below, with the figures of the
release run 22y and of ``make atpg`` on the routed netlists of commit a0b3054.

==========================================  ==================  ===================  ===================
Target                                      Required            ``pc_engine``        ``rosebud_das``
==========================================  ==================  ===================  ===================
Sign-off verdict, both grades, release      SIGNOFF PASS        PASS, 31 checks      PASS, 32 checks
bars
Setup, slow corner, 8.0 / 7.5 ns            >= 0                +0.778 / +0.278 ns   +0.617 / +0.117 ns
Hold, fast corner, every mode               >= 30 ps            +0.119 ns            +0.107 ns
Flat timing, 8.0 / 7.5 ns, hold (own        setup >= 0, hold    -                    +0.617 / +0.117 ns,
check)                                      >= 30 ps                                 +0.092 ns
Clock insertion and port registers (own     <= 5.05 ns,         -                    4.586 to 4.990 ns,
check)                                      4.8 to 5.05 ns                           4.824 to 4.946 ns
Power, workload, 125 / 133 MHz              <= 35.4 / 37.7 mW   32.05 / 34.19 mW     167.1 / 178.3 mW
                                            (173.6 / 185.1)
IR drop a level, workload                   <= 1.5%             0.112% / 0.119%      0.399% / 0.426%
Starting utilization                        64 +- 1% / <= 60%   64.9%                59.7%
Stuck-at test coverage, collapsed faults    >= 98%              99.00% (share of     98.62% (flat)
                                                                the flat run)
Stuck-at test coverage, top's own logic     aim >= 98%          -                    96.30%, missed
Patterns, tester time at 25 MHz             reported            369, 10.95 ms        870, 25.78 ms
                                                                (trial)
RTL equal to release 1.5's at scan_mode 0   proved              4 proofs pass        (both levels, kits)
Global-route overflow (flow)                0                   0                    1 gcell edge, open
==========================================  ==================  ===================  ===================

The engine's own file is a trial, and its figure of record is its share
of the flat run. The top's own logic stays under 98% because its capture
registers' D and SCE pins need a known SRAM output, which no logic of this
release gives, and its functional outputs are not observed (run record 22,
section 4).

5 Benches and Checks
====================

The benches only gain checks: the top bench's ``revision`` run first offers
an AXI4-Lite write and read with ``scan_mode`` at 1 and fails on any
handshake, and reads ``REVISION`` as 0x00000106. The new and changed own
checks are listed below, each with a spoiled twin that must fail.

===============================  =========================================================
Target                           Check
===============================  =========================================================
``check-rtl-equal-1.5``          The RTL with ``scan_mode`` and ``scan_en`` at 0 proved
                                 equal to release 1.5's at both levels and with both kits'
                                 wrappers, the revision set back to 0x0105 in the proof's
                                 copy; replaces ``check-rtl-1.5`` in CI and the own checks
``check-atpg-faults-both``       The planted-fault cross-check with the generator's SRAM
                                 stand-ins and again with the kit's SRAM models
``check-stil-budget``            Each committed STIL within the size budget set before
                                 generation (6 MB engine, 64 MB top)
``atpg-budget-bad``,             The budget refuses a fault list that does not match its
``atpg-budget-unit``             model, and its hand-made cases
``check-scan-exit``              Now watches every macro enable besides ``BIST_EN``
===============================  =========================================================

6 Hand-off Views
================

The views' sums are listed in ``doc/release_views.txt`` and the test views'
in ``doc/release_test_views.txt``.

.. include:: release_test_views.txt
   :literal:

7 Open Items
============

The open row of signoff/pending is the top's global-route overflow, now 1
gcell edge, the best of any release. The top's own logic misses the aim of
98% (96.30%), and the known weaknesses are listed in the README, among them
the two observe flops a wrapper, whose parity can cancel a fault that
flips two nets of one tree, and the observe flops' hold in function, which
the equivalence proof does not show.

8 Reproduction
==============

``make -j4 signoff SIGNOFF_FLAGS=--release`` from a clean clone of
b1025c4 with an empty home folder (release run 22y) ends with SIGNOFF PASS
for ``pc_engine``, ``pc_engine_133``, ``rosebud_das`` and
``rosebud_das_133`` with the release bars, every own check, the flat
checks and the memory test's power and IR runs, and the views' sums equal
to ``doc/release_views.txt``. The own checks, the stuck-at ones among them,
run beside the sign-off runs, and had ended when the sign-off runs did, 2,800 s after the start;
the run took 65 minutes (run record 22, section 6). CI from a clean clone of
8603323 passed its 33 steps in 23 minutes (run 22z). Release 1.5.3 is
rebuilt from a clean clone of a0ee2af as before; that was not run again.
