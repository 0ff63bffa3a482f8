=======================================
Rosebud-DAS: Ports, Registers and Rules
=======================================

1 Top-Level Ports
=================

The ports of ``rosebud_das`` are grouped by prefix. The edge is the side of the
block outline on which the pins are placed. Budgets count from the mean clock
arrival at the port registers (specification, section 7.3).

=======================  =====  =========  ==================================================
Port                     Dir    Clock      Function
=======================  =====  =========  ==================================================
``clk_core``             in     -          Sample clock, 125 MHz
``clk_cfg``              in     -          Configuration clock, 62.5 MHz, divided from clk_core
``rst_core_n``           in     async      Core domain reset, active low
``rst_cfg_n``            in     async      Configuration domain reset, active low
``adc_i[15:0]``          in     clk_core   Sample, in-phase part, signed
``adc_q[15:0]``          in     clk_core   Sample, quadrature part, signed
``adc_pulse_start``      in     clk_core   Marker: this sample starts a probe pulse
``m_axis_tdata[31:0]``   out    clk_core   Bin (specification, section 3.7)
``m_axis_tvalid``        out    clk_core   AXI4-Stream valid
``m_axis_tready``        in     clk_core   AXI4-Stream ready
``m_axis_tlast``         out    clk_core   Last bin of a packet
``m_axis_tuser``         out    clk_core   Bin 0 of a record
``s_axil_awaddr[13:0]``  in     clk_cfg    Write address (byte address)
``s_axil_awvalid``       in     clk_cfg
``s_axil_awready``       out    clk_cfg
``s_axil_wdata[31:0]``   in     clk_cfg
``s_axil_wstrb[3:0]``    in     clk_cfg
``s_axil_wvalid``        in     clk_cfg
``s_axil_wready``        out    clk_cfg
``s_axil_bresp[1:0]``    out    clk_cfg    00 OKAY or 10 SLVERR
``s_axil_bvalid``        out    clk_cfg
``s_axil_bready``        in     clk_cfg
``s_axil_araddr[13:0]``  in     clk_cfg    Read address (byte address)
``s_axil_arvalid``       in     clk_cfg
``s_axil_arready``       out    clk_cfg
``s_axil_rdata[31:0]``   out    clk_cfg
``s_axil_rresp[1:0]``    out    clk_cfg    00 OKAY or 10 SLVERR
``s_axil_rvalid``        out    clk_cfg
``s_axil_rready``        in     clk_cfg
``scan_en``              in     shift      Scan shift enable
``scan_mode``            in     static     Test mode: clock gates open, resets released.
                                           ``adc_*``, ``s_axil_*`` and ``m_axis_tready`` are
                                           held at 0 inside, so the AXI4-Lite slave makes no
                                           handshake and the ADC and ``m_axis_tready`` are
                                           ignored, and every macro enable is held off
                                           (integration notes, section 7.6.2)
``scan_in[29:0]``        in     shift      Chain inputs
``scan_out[29:0]``       out    shift      Chain outputs
=======================  =====  =========  ==================================================

Chains 6k to 6k+5 run through engine k. Chains 24 to 28 are the top's
``clk_core`` chains and chain 29 is its ``clk_cfg`` chain.

2 Engine Ports
==============

The ports of ``pc_engine`` are listed below. All are timed on ``clk_core``.

=====================  =====  =============================================================
Port                   Dir    Function
=====================  =====  =============================================================
``clk_core``           in     Clock
``rst_core_n``         in     Core domain reset from the top's synchronizer, active low
``enable``             in     Processing enabled; when 0 the engine drops its blocks
``in_valid``           in     A sample of a block is on in_data
``in_first``           in     With in_valid: the first sample of a block (transfer cycle 0)
``in_data[31:0]``      in     Sample, or replica write data while disabled
``out_valid``          out    A kept result, or replica read data while disabled
``out_data[31:0]``     out    Result or replica word; zero while out_valid is 0
``rep_addr[8:0]``      in     Replica RAM address, used while disabled
``rep_we``             in     Replica write of in_data, used while disabled
``rep_re``             in     Replica read, used while disabled
``scan_en``            in     Scan shift enable
``scan_mode``          in     Test mode
``scan_in[5:0]``       in     Chain inputs
``scan_out[5:0]``      out    Chain outputs
``bist_start``         in     Start a memory test, a pulse of one cycle
``bist_busy``          out    Memory test running
``bist_fail[3:0]``     out    Sticky fail bit of each SRAM
=====================  =====  =============================================================

Blocks start at least 1,536 cycles apart. The results of a block are 384
consecutive cycles with ``out_valid`` set, starting at cycle ``1,663 + L`` after its
``in_first``. A replica read returns its word with ``out_valid`` set exactly 4
cycles after the cycle in which ``rep_re`` is set. ``rep_we`` and ``rep_re`` are
never set together and are ignored while ``enable`` is 1.

``rst_core_n`` is asserted asynchronously and released on a rising edge of
``clk_core``. It stays low for 16 ``clk_core`` cycles at least, since it comes
from the top's reset pin through the top's synchronizer (section 4.4). While it
is low, the engine clears its control and output registers and drops the block
in flight. The replica RAM keeps its contents.

A replica strobe is taken at a rising edge of ``clk_core`` at which
``rst_core_n`` is high and ``enable`` is 0. At every other edge ``rep_we`` and
``rep_re`` are ignored, so no strobe is taken while ``rst_core_n`` is low,
whatever ``enable`` is. A write reaches the RAM at the edge after the one that
took it, even when ``rst_core_n`` has fallen in between. A read that the reset
meets before its word is returned gives no ``out_valid``. The first strobe
taken after a reset is the one at the first rising edge after ``rst_core_n``
rises. Where ``rst_core_n`` falls within the setup time of an edge, a strobe
at that edge may be taken or ignored.

``bist_start`` and ``bist_busy`` pass through port registers like the other
ports, and ``bist_fail`` comes straight from the memory test controller's
registers. The engine ignores ``bist_start`` unless its test is idle.
Counted from the edge that takes ``bist_start`` at 1, ``bist_busy`` rises at
the second edge and falls at the 10,248th. ``bist_fail`` holds one bit for
each SRAM, set by a failed compare and cleared by the next start and by a
core reset. The top starts a test only while ``enable`` is 0 and sends no
replica strobe during it (section 4.1). The bits of ``bist_fail`` are listed
below.

=====  ==================================  ============================================
Bit    SRAM                                Wrapper instance
=====  ==================================  ============================================
0      FFT delay of 256 words (stage 9)    ``u_fft.u_stage9.g_memory.u_delay.u_memory``
1      FFT delay of 128 words (stage 8)    ``u_fft.u_stage8.g_memory.u_delay.u_memory``
2      Replica                             ``u_replica.u_memory``
3      Product                             ``u_product.u_memory``
=====  ==================================  ============================================

3 Registers
===========

Registers are 32 bits wide at word addresses, and address bits 1:0 are ignored.
A write must have ``s_axil_wstrb`` equal to 4'hF, or it is answered with SLVERR and
has no effect. The register map is listed below. Domain cfg registers are
answered by the configuration domain alone. Domain core registers and replica
windows need the core domain, and are answered with SLVERR while it is in reset.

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
                                                                   test, reads 0 (section 3.1)
0x0038             ``MBIST_STATUS``   RO      core    0            Memory test state and fail
                                                                   bits (section 3.1)
0x1000 to 0x17FF   ``REPLICA_ALL``    WO      core    -            Replica word k at 0x1000 + 4k,
                                                                   written to all four engines
0x2000 + 0x800 e   ``REPLICA[e]``     RW      core    -            Replica word k of engine e at
                                                                   0x2000 + 0x800 e + 4k
=================  =================  ======  ======  ===========  ==============================

Unused bits read as 0 and are ignored on write. The bits of ``STATUS`` and the
counters are cleared by a core reset only, and counters wrap at 2^32.

``REVISION`` reads the release of the block, 0x00000106 for release 1.6, with
bits 31:16 at 0. It needs no reset and is answered while the core domain is in
reset. The engines carry no revision, so a metal-only change of either level
sets a new value in the top, and the release notes of that change give it.

3.1 Memory Test Registers
-------------------------

``MBIST_CTRL`` starts the memory test of all 23 SRAMs (specification, section
5), and ``MBIST_STATUS`` reports it. Both are in the core domain. The bits of
``MBIST_CTRL`` are listed below.

======  =============  =======  ======  ==================================================
Bits    Name           Access   Reset   Content
======  =============  =======  ======  ==================================================
0       ``START``      W        0       Writing 1 starts a test of all 23 SRAMs. Reads 0
31:1    -              -        0       Reads 0, ignored on write
======  =============  =======  ======  ==================================================

The bits of ``MBIST_STATUS`` are listed below. A start clears ``DONE`` and the
fail bits, and a core reset clears the whole register.

======  ===============  =======  ======  ==================================================
Bits    Name             Access   Reset   Content
======  ===============  =======  ======  ==================================================
0       ``BUSY``         R        0       The top's controller or an engine's is running
1       ``DONE``         R        0       All five controllers have finished since the last
                                          start. Stays set until the next start or a core
                                          reset
7:2     -                R        0       Reads 0
14:8    ``TOP_FAIL``     R        0       One sticky bit for each of the top's SRAMs, listed
                                          below
15      -                R        0       Reads 0
31:16   ``ENGINE_FAIL``  R        0       Bit 16 + 4e + k for SRAM k of engine e, with k as
                                          in ``bist_fail`` (section 2)
======  ===============  =======  ======  ==================================================

The top's SRAMs and their bits in ``TOP_FAIL`` are listed below.

=====  ==================  ====================================
Bit    SRAM                Wrapper instance
=====  ==================  ====================================
8      Ring 0              ``u_framer.u_ring0``
9      Ring 1              ``u_framer.u_ring1``
10     Gauge delay         ``u_gauge.u_delay``
11     Unwrap bank 0       ``u_unwrap.g_bank[0].u_bank``
12     Unwrap bank 1       ``u_unwrap.g_bank[1].u_bank``
13     Unwrap bank 2       ``u_unwrap.g_bank[2].u_bank``
14     Unwrap bank 3       ``u_unwrap.g_bank[3].u_bank``
=====  ==================  ====================================

4 Rules
=======

4.1 Requests That Meet
----------------------

The outcome wherever requests can meet on one address or resource is given in
the table below.

===============================================  ================================================
Case                                             Outcome
===============================================  ================================================
A read and a write are both waiting when the     The write is served first, so a read of the same
slave is idle                                    address returns the new value. A write is
                                                 waiting while AWVALID or WVALID is high, and no
                                                 read starts then
A data-path setting write (``RECORD_BINS``,       SLVERR and no effect while ``ENABLE`` is 1
``GAUGE_LENGTH``, ``AMP_THRESHOLD``,
``MAG_SHIFT``)
A value out of range (``RECORD_BINS`` 0 or over   SLVERR and no effect
4,096, ``GAUGE_LENGTH`` 0 or over 200)
Any replica access while ``ENABLE`` is 1          SLVERR and no effect
A read of ``REPLICA_ALL``                         SLVERR
Writing ``MARKERS``, ``IGNORED``, ``DROPPED``,    SLVERR and no effect
``ID`` or ``REVISION``
An unmapped address                               SLVERR; reads return 0
An access to a core register or replica window    SLVERR and no effect
while the core domain is in reset
A ``STATUS`` write in the cycle that the core     Sticky bits set in that cycle stay set
sets the same bit
``ENABLE`` written to 0 in mid-record             The record ends as in section 4.3
A write to ``MBIST_CTRL`` while ``ENABLE`` is 1  SLVERR and no effect
``ENABLE`` written to 1 while a memory test      SLVERR and no effect
runs
Any replica access while a memory test runs      SLVERR and no effect
A write to ``MBIST_CTRL`` while a memory test    SLVERR and no effect, and the test goes on
runs
A write to ``MBIST_STATUS``                      SLVERR and no effect
Core reset while a memory test runs              The test ends and ``MBIST_STATUS`` returns to 0
===============================================  ================================================

SLVERR read data are 0. The slave holds one transaction at a time, and an access
to the core domain completes before the next one starts.

A memory test runs from the OKAY answer of its start write until ``DONE`` is
set or a core reset ends it. The cfg side refuses ``ENABLE`` and replica
accesses from that answer on, before the core's ``BUSY`` has reached it.

4.2 Markers
-----------

================================================  ================================================
Case                                              Outcome
================================================  ================================================
First marker after processing starts              Accepted
Marker at or after ``2 * RECORD_BINS`` samples    Accepted; the next record follows the last
from the last accepted one                        without a gap when exactly 2R
Marker earlier than that                          Ignored, ``IGNORED`` counts it,
                                                  ``MARKER_IGNORED`` is set
Marker after 32 accepted markers on the 2,303     Ignored and counted as above
samples before it
No marker                                         No record and no output
Marker on sample 0                                Accepted; history before processing started is
                                                  zero
================================================  ================================================

4.3 Back-Pressure, Drops and Ends of Packets
--------------------------------------------

The output holds a FIFO of 8 bins behind the held-back register. A packet is one
record, from bin 0 (``tuser``) to the bin with ``tlast``.

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
``m_axis_tready`` high                             Every bin is sent; bin R-1 carries ``tlast``
The held-back bin must enter a full FIFO           That bin is kept with ``tlast`` set and is sent
                                                   once there is room. The rest of the record is
                                                   dropped and counted, ``TRUNCATED`` is set. The
                                                   FIFO is full if it holds 8 bins in the cycle in
                                                   which the next bin arrives. A bin taken in that
                                                   cycle does not make room. A record's last bin
                                                   that waits for room is not truncated and does
                                                   not set ``TRUNCATED``
Bin 0 of a record arrives while the previous       The whole record is dropped and counted in
record's last bin, truncated or not, still waits   ``DROPPED``, and ``TRUNCATED`` is not set by it
``ENABLE`` falls in mid-record                     The held-back bin is sent with ``tlast``; bins
                                                   already in the FIFO are sent as they are. From
                                                   the second ``clk_core`` rising edge after the
                                                   one at which ``s_axil_bvalid`` rises for the
                                                   write, the output stage discards every bin that
                                                   reaches it, so the last bin sent is the last
                                                   one that it kept before that edge. Discarded
                                                   bins are not counted in ``DROPPED`` and do not
                                                   set ``TRUNCATED``, and after a truncation
                                                   ``DROPPED`` counts only the bins that arrived
                                                   before the cut
Core reset in mid-record                           The FIFO and held-back bin are cleared,
                                                   ``tvalid`` falls with no ``tlast``; a sink finds
                                                   the next record by ``tuser``
Record of one bin                                  The bin has both ``tuser`` and ``tlast``
=================================================  =============================================

A bin offered with ``tvalid`` is never changed or withdrawn before
``m_axis_tready`` takes it, except by a core reset.

4.4 Resets
----------

Each reset's minimum length, its effect on every port and the fate of an access
in flight are listed below.

==============================  ====================================================
Event                           Outcome
==============================  ====================================================
``rst_cfg_n`` low, at least 8   Registers of section 3 in domain cfg return to reset
``clk_cfg`` cycles              values, so processing is disabled. The AXI4-Lite
                                ports accept nothing and drive no valid while the
                                domain is in reset. A core access that the core had
                                already taken completes in the core, and its
                                response is lost. A core access that the slave
                                registered before the domain entered reset may be
                                carried out although the reset cuts its handshake,
                                and its response is lost. The core keeps running.
                                The output stage discards every bin that reaches it
                                from the fourth ``clk_core`` rising edge after
                                ``rst_cfg_n`` falls, or one edge later where the
                                fall is within the setup time of an edge, as when
                                ``ENABLE`` falls in mid-record (section 4.3).
``rst_core_n`` low, at least    The core domain and the engines are cleared, the
16 ``clk_core`` cycles          output FIFO is emptied and ``m_axis_tvalid`` falls.
                                Replica RAM contents are kept. An access waiting for
                                the core is answered with SLVERR. Configuration
                                registers keep their values, so processing restarts
                                with sample 0 if ``ENABLE`` is still set.
Both together                   Both of the above.
First cycle after a reset       The domain accepts a transfer from the first rising
                                edge at which it is out of reset. The slave
                                registers a waiting request at that edge and raises
                                ready after it, so the handshake completes at the
                                next ``clk_cfg`` edge, as at any other time. A cfg
                                access to the core in the first cycles after a core
                                reset is answered with SLVERR until the cfg domain
                                sees the core's reset released, two ``clk_cfg``
                                edges at most.
==============================  ====================================================

Processing may also be stopped by writing ``ENABLE`` to 0. The engines then drop
their blocks, the framer and post-processing stop, and the next ``ENABLE`` starts
again from sample 0 with zero history and a first record that sets the unwrap
state.

4.5 After a Memory Test
-----------------------

A memory test leaves every SRAM with the last background that it wrote. Its
last write element is M4 of the checkerboard pass, which writes the value 0,
and M5 only reads, so bit i of word a holds ``a[0] ^ i[0]`` in every SRAM, at
every address that the SRAM has. A replica RAM then holds 0xAAAAAAAA at even
words and 0x55555555 at odd words. A test that a core reset ends leaves the
SRAMs partly rewritten.

The replica spectra must therefore be loaded again before ``ENABLE`` is set,
or the engines compress with the test's pattern as their replica. After the
reload, the first record equals the one that the same input gives after
power-up, because ``ENABLE`` starts from sample 0 with zero history and a
first record that sets the unwrap state (top bench run ``registers``, which
compares a whole case strictly after a test).
