====================================================
Rosebud-DAS Chirped-Pulse Demodulator: Specification
====================================================

1 Design
========

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes the coherent receiver's complex samples at one sample per
clock, compresses the echo of each probe pulse by fast convolution with a stored
replica, and turns the compressed stream into an unwrapped differential phase for
each range bin. Results leave on an AXI4-Stream port and the block is configured
over AXI4-Lite.

The block is hardened as one top level, ``rosebud_das``, which holds four
identical pulse-compression partitions of the module ``pc_engine``. The target is
IHP SG13G2 at 125 MHz, slow corner 1.08 V and 125 C with 5% on-chip variation.
From release 1.5.1 the same layout is also signed off at 133 MHz (section 9).
The same RTL also synthesizes on sky130 as a reference netlist. Only the memory
and clock-gate wrappers differ between the kits.

The levels are listed in the table below. Cell counts exclude buffers and ties.

=========  ===============  ==========================  ================  ============  ======
Level      Module           Instances                   Cells (estimate)  Cells (plan)  Macros
=========  ===============  ==========================  ================  ============  ======
Top        ``rosebud_das``  1                           22,000            17,500        7
Partition  ``pc_engine``    4 (``u_engine0`` to ``3``)  27,000 each       27,000 each   4 each
=========  ===============  ==========================  ================  ============  ======

The first estimate of the top held a delay line for the markers. The 32-entry
marker queue of section 3.4 replaced it, so that the top fits the 7 mm2 die
(section 6.1), and the top's planned size is now about 17,500 cells: its
synthesis at ``FFT_WIDTH`` 12 gives 17,472. The function is unchanged.

The engine is hardened once and placed four times, with no parameter override on
any instance. ``FFT_WIDTH`` (written W below) is the FFT's I and Q word width. It
is the sizing parameter, within 12 to 16 bits. No port changes width with it.

1.1 Revision
------------

The register ``REVISION`` (interface specification, section 3) reads the
block's release, its major number in bits 15:8 and its minor number in bits
7:0, so that a metal-only change can set a new value. The number names the
logic, so a new layout of the same logic keeps it: release 1.5.1 reads
0x00000105, as release 1.5 does (section 9.2). Each of bits 15:0 must
come from a tie cell of its own at an AND gate with the register's select,
which neither synthesis nor layout may fold into the read multiplexer. The
gates stand in the module ``revision_select``, which synthesis keeps whole
through its ``dont_touch`` attribute. No kit cell is named in the RTL, so
that one RTL serves both kits. Layout must keep each tie cell and place a
tie of the other value beside it.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

Both clocks enter as ports. ``clk_cfg`` is divided from ``clk_core`` outside the
block, and its rising edges coincide with every second rising edge of
``clk_core``. The two clocks are timed together and no synchronizer stands
between them. A signal that crosses is held for at least one whole ``clk_cfg``
cycle, or is part of a four-phase level handshake.

The clocks of each mode are listed below.

============  ===========  ==========================  ==============================================
Clock         Mode func    Modes shift and capture     Domain
============  ===========  ==========================  ==============================================
``clk_core``  8.0 ns       40.0 ns                     ADC capture, framer, engines, post-processing
``clk_cfg``   16.0 ns      40.0 ns                     AXI4-Lite slave and configuration registers
============  ===========  ==========================  ==============================================

These are the clocks of the 125 MHz grade. The 133 MHz grade's clocks are
listed in section 9.

Uncertainty is 250 ps for setup and 50 ps for hold in every mode. The insertion
delay from a clock port to any register or macro, through the hierarchy, is at
most 5.1 ns. The SoC balances its ADC capture and packet registers to 5.1 ns, so
the trees are built to deliver the clock to the port registers at 5.1 ns, within
0.3 ns below it, and the ports are timed against an external clock latency of
5.1 ns (section 7.3).

2.2 Resets
----------

Each domain has its own active-low reset port, ``rst_core_n`` and ``rst_cfg_n``.
Each domain derives two internal resets from its port:

* The domain reset is asserted asynchronously and released through a two-stage
  synchronizer. It clears the domain's ordinary logic and the engines.
* The crossing reset is asserted and released through a two-stage synchronizer,
  so it changes only on a clock edge. It is a synchronous reset for every
  register that drives the other domain and every register that feeds one.

A domain is in reset from the second rising edge of its clock after its reset
port falls until the second rising edge after the port rises. The minimum reset
length is 8 ``clk_cfg`` cycles for ``rst_cfg_n`` and 16 ``clk_core`` cycles for
``rst_core_n`` (128 ns each). This covers both synchronizers, the other domain's
two-stage view of the reset and the return of the access handshake to idle.

Each domain sees the other's reset port through a two-stage synchronizer. A
reset of one domain alone clears that domain only. The other domain keeps
running and treats the first as unavailable (section 5.5).

2.3 Modes
---------

In mode ``func`` the block runs at speed. In mode ``shift`` the tester drives both
clocks at 25 MHz in phase, ``scan_en`` is 1, and ``scan_mode`` holds every clock
gate open and every reset synchronizer output inactive. Mode ``capture`` is the
tester's capture pulse between shifts. It differs from ``shift`` only in
``scan_en``, which is 0, so the functional paths are timed at 40 ns with the
clock gates open and the resets held off. Scan is full, with mux-D scan
flops. No chain is longer than 1,200 flops and no chain mixes the two clock
domains, so no lockup latch is needed.

3 Data Path
===========

3.1 Numbers
-----------

All arithmetic is two's complement. ``x >> k`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat_W(x)`` limits x to the range of a W-bit
signed number. A complex word holds I in bits 15:0 and Q in bits 31:16, each a
16-bit signed number.

Samples are numbered from 0 from the start of processing. Sample 0 is the sample
on ``adc_i`` and ``adc_q`` at the first ``clk_core`` rising edge at which the core
domain sees ``ENABLE`` set. That is the first ``clk_core`` rising edge after the
one at which ``s_axil_bvalid`` rises for the write that sets ``ENABLE``, or the
third ``clk_core`` rising edge after ``rst_core_n`` rises while ``ENABLE`` is set.
The last numbered sample is the one at the ``clk_core`` rising edge at which
``s_axil_bvalid`` rises for the write that clears ``ENABLE``, or at the second
``clk_core`` rising edge after ``rst_cfg_n`` falls (one edge later where the
fall is within the setup time of an edge). A marker belongs to the sample that
is captured with it.

3.2 Framer
----------

The framer writes sample n at address ``(n >> 1) mod 512`` of ring ``n mod 2``.
Block k holds the 512 samples ``x[384k - 128 + m]`` for positions m = 0 to 511.
Samples with a negative index are zero, so block 0 starts with 128 zeros and no
unwritten ring data is ever read. Block k goes to engine ``k mod 4``.

Each block is sent at one sample per cycle in bit-reversed order: in transfer
cycle j the engine receives position ``bitrev9(j)``. The transfer of block k
reaches the engine's ports 341 cycles after sample 384k is captured, which is
469 cycles after its position 0. Transfer cycle j needs position
``bitrev9(j)``, captured ``469 + j - bitrev9(j)`` cycles before. The smallest
margin is 4 cycles (j = 15 and j = 31, where ``bitrev9(j) - j`` is 465), which
covers the ring's write, its read latency and the engine feed register. At
j = 31 position 496 is written at one edge and read at the next. Transfers
last 512 cycles and start every 384, so two overlap for 128 cycles. During the
overlap the older transfer reads only odd positions (ring 1) and the newer only
even ones (ring 0), so each ring's read port serves one transfer. The oldest
sample of block k is overwritten 45 cycles after its transfer ends.

3.3 Engine
----------

The engine computes, for each block, the circular convolution of the block with
the impulse response whose spectrum is held in its replica RAM. It uses one
512-point FFT twice: forward on the block and inverse on the product.

**FFT.** The FFT is a decimation-in-time radix-2^2 transform with bit-reversed
input and natural-order output, defined here exactly because its rounding is
part of the result. The data are an array ``a[0..511]`` of W-bit complex values,
where ``a[j]`` is the input received in transfer cycle j. The input is the top W
bits of each 16-bit part (``v >> (16 - W)``). Nine stages s = 1 to 9 follow, with
span ``h = 2^(s-1)``.

* Twiddle multiply, before stages 3, 5, 7 and 9. Before stage s in {3, 5, 7}
  every element at position p is multiplied by ``T(e * 512 / (4h))`` with
  ``c = (p mod 4h) div h``, ``i = p mod h`` and ``e = i * [0, 2, 1, 3][c]``.
  Before stage 9 the element at position p is multiplied by
  ``T(p mod 256)`` when ``p mod 512 >= 256``, and by ``T(0)`` otherwise.
* Butterfly, in every stage, for every p with ``(p mod 2h) < h``, between
  ``u = a[p]`` and ``v = a[p + h]``. In even stages 2, 4, 6 and 8, when
  ``(p mod h) >= h/2``, v is first multiplied by -j, which is exact
  (``(vi, -vr)``, formed inside the sums so that nothing overflows). Odd
  stages halve, so ``a[p] = (u + v) >> 1`` and ``a[p + h] = (u - v) >> 1`` for
  each part. Even stages keep the gain, so ``a[p] = sat_W(u + v)`` and
  ``a[p + h] = sat_W(u - v)``. Stage 9 has span 256 and no -j step.

The twiddle table is ``T(k) = (round(16384 cos(2 pi k / 512)),
round(-16384 sin(2 pi k / 512)))`` for k = 0 to 511, with halves rounded away
from zero. A twiddle multiply forms the exact complex product of a W-bit value
and ``T(k)``, shifts each part right by 14 and applies ``sat_W``. Multiplying by
``T(0)`` therefore returns its input. The output ``X[k] = a[k]`` is the DFT of the
input scaled by 1/32.

Halving only in the odd stages keeps the level of a noise-like block about
constant through the transform, since each stage pair doubles its power and
halves its amplitude once. Halving in every stage would lose a factor of 22.6
(the square root of 512) in each pass and leave the compressed backscatter of
a half-scale input at a few LSB. Fibre backscatter is noise-like. A coherent
tone grows faster and saturates the forward pass above 1/16 of full scale.
Each floor adds a fixed mean offset, up to about 14 LSB in the first forward
bins, which the model reproduces exactly.

**Replica multiply.** The replica RAM holds the spectrum ``R[k]`` as complex words
in Q1.15. Each forward output is multiplied by ``R[k]``, read in natural order,
as ``P[k] = sat_W((X[k] * R[k]) >> 15)`` for each part of the exact complex
product. ``P[k]`` is written to the product buffer at address k.

**Inverse.** The inverse pass reads ``P`` in bit-reversed order and runs the same
FFT with I and Q exchanged at its input and at its output, which gives
``16 * IDFT(P)``. The products enter the inverse pass as they are, without the
input shift of the forward pass. Positions 128 to 511 of the inverse output are
the engine's results.
Each result leaves as a complex word with each W-bit part sign-extended to 16
bits.

For a probe chirp ``c[0..128]`` the replica to load is ``R = FFT(h) * 2^15 / g``,
where ``h[m] = conj(c[128 - m])`` for m = 0 to 128 and zero elsewhere, without
conjugation of the spectrum, and g is a gain chosen by the user so that every
part fits in Q1.15. The kept results are then the linear convolution
``y[n] = sum over t of h[t] x[n - t]``, scaled and free
of wrap-around. With the scaling above, y is the convolution of x and h divided
by 2g, where x is the input after its shift to W bits. An echo that starts at sample n peaks at
``y[n + 128]``. A larger g gives headroom for strong reflections.

**Cycle plan.** Counted from an engine's first input sample, with L the FFT's
latency beyond 511 cycles and M the replica multiply's latency, the cycle plan
is as follows.

======================  ==========================================================
Cycles                  Activity
======================  ==========================================================
0 to 511                Forward input from the framer
511 + L onward          Forward output, replica multiply, product writes
1,024 to 1,535          Inverse input, products read in bit-reversed order
1,535 + L to 2,046 + L  Inverse output in natural order, positions 128 to 511 kept
1,536                   Next block's forward input
======================  ==========================================================

The product buffer is single-port. Its reads for the inverse pass are issued R
cycles early, where R is its read latency including the capture register.
Products whose write would fall into the read window are kept in a register file
of ``L + M + R`` words, at most 47, and read from there. The engine returns a
block's last result at cycle ``2,046 + L``, which must not exceed 2,300.

**Delays.** The FFT's delays of 1 to 64 words are flip-flops. From release
1.3 a delay of 8 words or more is split into 2, 4 or 8 banks behind clock
gates of their own, with word k in bank k mod N, so one bank is clocked in
each enabled cycle. The 128-word delay
is the lower half of one 256x32 two-port macro and the 256-word delay fills the
other. Every SRAM read lands in a register at the macro's pins with no logic
between, and every multiply of 16 bits or more is split over at least two
pipeline stages.

3.4 Reassembly and Markers
--------------------------

The kept results of the four engines follow one another without a gap, so the
top rebuilds the compressed stream ``y[n]``, where result position m of block k
is ``y[384k + m - 128]``.

A marker on sample n is accepted when processing is enabled, fewer than 32
markers were accepted on samples n - 2,303 to n - 1, and either no marker has
been accepted since processing started or n is at least ``2 * RECORD_BINS``
samples after the last accepted marker. Every other marker on a numbered
sample is ignored and counted. Markers while processing is disabled are
neither accepted nor counted, and both rules start afresh at sample 0.

An accepted marker waits about 2,150 cycles for the start of its record in the
compressed stream. The 32-entry limit bounds the markers in flight, so the top
keeps their sample numbers in a small queue instead of a delay line of one bit
per sample. Because accepted markers are at least 2R samples apart, the limit
can bind only when ``RECORD_BINS`` is 35 or less, far below any fibre's
record. An accepted marker on sample n opens a record of ``RECORD_BINS`` bins
formed from ``y[n + 128]`` to ``y[n + 127 + 2 * RECORD_BINS]``. The 128-sample
offset places the compressed peak of an echo that starts on the marked sample
at ``y[n + 128]``, the first sample of bin 0.

3.5 Gauge, Pair and CORDIC
--------------------------

The gauge stage forms ``z[n] = y[n] * conj(y[n - G])`` exactly (33-bit parts), with
``G = GAUGE_LENGTH`` from 1 to 200, through a 256x32 two-port delay line.
``y[n - G]`` is zero while ``n < G``.

Bin b of a record that starts at compressed sample ``s = n + 128`` is
``S[b] = z[s + 2b] + z[s + 2b + 1]`` (34-bit parts).

The CORDIC works in vectoring mode on 36-bit parts and a 16-bit angle, in which
65,536 is a full turn. With ``(x, y) = S[b]``:

1. If ``x < 0``, then ``x = -x``, ``y = -y`` and the angle is 32,768. Otherwise the
   angle is 0.
2. For i = 0 to 13: if ``y >= 0``, then ``x = x + (y >> i)``, ``y = y - (x_old >> i)``
   and the angle grows by ``A[i]``; otherwise ``x = x - (y >> i)``,
   ``y = y + (x_old >> i)`` and the angle falls by ``A[i]``. ``x_old`` is x before
   the step.
3. The phase is ``((angle + 8) >> 4) mod 4096`` as a 12-bit signed number, and the
   magnitude is ``x >> 3`` as a 32-bit unsigned number.

The angle table is ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5, 3, 1`` (``round(atan(2^-i) * 65536 / (2 pi))``). All angle sums are modulo
65,536.

3.6 Unwrap
----------

Each bin keeps 32 bits of state: the previous wrapped phase (12 bits, 27:16),
the unwrapped phase (16 bits, 15:0) and the fading count (4 bits, 31:28). Two
bins share a 64-bit word, bin 2w in bits 31:0 and bin 2w+1 in bits 63:32. Bank
``w div 512`` holds word w at address ``w mod 512``.

A bin is strong when its magnitude is at least ``AMP_THRESHOLD``. For each bin of
a record, with phase p:

===============================  ==================================================
Case                             New state
===============================  ==================================================
First record since processing    previous = p, unwrapped = p sign-extended,
started                          fading = 0 if strong, else 1
Strong                           d = (p - previous) mod 4096 as a signed 12-bit
                                 number, unwrapped = unwrapped + d (mod 65,536),
                                 previous = p, fading = 0
Weak                             previous and unwrapped kept, fading =
                                 min(fading + 1, 15)
===============================  ==================================================

A word is read once and written once per record, with both of its bins updated
before the write. Reads and writes take absolute slots on a free-running cycle
phase of ``clk_core``, not slots counted from the record's start, so the last
write of one record and the first read of the next never meet on a bank. A
one-word write buffer with forwarding covers a read of a word whose write is
still pending. A record with an odd bin count writes its last word with the
unused half unchanged. Unwrap state is updated for every bin of every record,
whether or not the output drops the bin.

3.7 Output
----------

Each bin leaves as one AXI4-Stream transfer. The bin's fields are listed below.

=============  ========  ==========================================================
Field          Bits      Content
=============  ========  ==========================================================
Unwrapped      15:0      New unwrapped phase, 65,536 per 16 turns (4,096 a turn)
Magnitude      27:16     ``min(magnitude >> MAG_SHIFT, 4095)``
Fading         31:28     New fading count
``tuser``                1 on bin 0 of a record
``tlast``                1 on the last bin of a packet
=============  ========  ==========================================================

A held-back register keeps the newest bin of a record until the next bin of the
record arrives or the record ends. The record's last bin is passed on with
``tlast``. The rules for drops and ends of packets are in the interface document,
section 4.

4 Latency and Throughput
========================

The figures below follow from the plan and are measured by the benches. Exact
values of L, M and the post-processing latency are given in section 8 after the
RTL is built.

==================================  ===============================  ==========
Figure                              Plan                             Limit
==================================  ===============================  ==========
Engine block latency                ``2,046 + L`` cycles             2,300
Sample to ``y[n]``                  ``341 + 1,535 + 128 + 1 + L`` =  -
                                    ``2,005 + L`` cycles
Sample to output bin (section 8)    ``2,003 + L`` + post-processing  3,000
Output rate                         one bin every two cycles         500 a
                                                                     kcycle
==================================  ===============================  ==========

5 Memories
==========

Every memory is a kit macro behind a wrapper, with its delay inputs tied to 1.
The wrappers have the same cycle behaviour on both kits: inputs are sampled on
a rising edge and the read data stand in the wrapper's capture register after
the next rising edge (read latency 2). From release 1.5 each IHP macro's BIST
port carries the memory test of section 5.1, where release 1.4 tied it off.
The memories are listed below with the bit that reports each one's test, in
``MBIST_STATUS`` at the top and in ``bist_fail`` in an engine (interface
specification, sections 2 and 3.1).

=======  ==================  ===================================  ===========================  ==========
Level    Instance            IHP macro                            Function                     Fail bit
=======  ==================  ===================================  ===========================  ==========
Top      ring 0, ring 1      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  Even and odd samples         8, 9
Top      gauge delay         ``RM_IHPSG13_2P_256x32_c2_bm_bist``  ``y[n - G]``                 10
Top      unwrap bank 0 to 3  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  Unwrap state                 11 to 14
Engine   delay 256, 128      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  The FFT's longest delays     0, 1
Engine   replica             ``RM_IHPSG13_1P_512x32_c2_bm_bist``  Replica spectrum             2
Engine   product             ``RM_IHPSG13_1P_512x32_c2_bm_bist``  Products between passes      3
=======  ==================  ===================================  ===========================  ==========

5.1 Test Algorithm
------------------

Each level tests its SRAMs with March C-, run twice over every word, first on
a solid background and then on a checkerboard. The six elements of a pass are
listed below in their order.

=======  =========  ==========  =================
Element  Addresses  Operations  Cycles an address
=======  =========  ==========  =================
M0       Up         w0          1
M1       Up         r0, w1      2
M2       Up         r1, w0      2
M3       Down       r0, w1      2
M4       Down       r1, w0      2
M5       Up         r0          1
=======  =========  ==========  =================

One address counter of 9 bits serves every SRAM of a level. It runs from 0 to
511 in an element that goes up and from 511 to 0 in one that goes down. A
256-word SRAM takes part only at the addresses whose bit 8 is 0. The
controller makes one access a cycle, so an element with two operations spends
two cycles at each address, the read first.

The value written to data bit i at address a is
``v ^ (checker & (a[0] ^ i[0]))``, where v is the element's value (0 or 1) and
``checker`` is 0 in the solid pass and 1 in the checkerboard pass. Every even
bit of a word therefore carries ``data_even = v ^ (checker & a[0])`` and every
odd bit ``data_odd = v ^ (checker & ~a[0])``. A read expects the same function
of the element's read value. The checkerboard is defined on the logical
address and bit, not on the bit cells' places in the array.

5.2 Faults Covered
------------------

March C- detects every stuck-at, transition and address-decoder fault of an
array, and the unlinked inversion, idempotent and state coupling faults
between any two cells of different words. The solid pass gives all bits of a
word one value, so it cannot excite a coupling between two bits of the same
word. The checkerboard pass gives the even and the odd bits of every word
opposite values, so the two passes together read each pair of an even and an
odd bit of one word in all four states, which finds the state couplings
between them, among them every pair of logically adjacent bits. Other
couplings inside a word are not covered, since a write changes all its bits
at once. The test has no pause, so it does not look for data-retention faults.

A macro takes its BIST pins in place of its functional address, data and
enable pins, so the test reaches the decoders, the array and the read data but
none of those functional pins. The functional test program in the integration
notes, section 7.5, covers them. Port A's read path and port B's write path
of a two-port macro, which the function never uses, are not tested.

Only the bits that the function reads are compared. At ``FFT_WIDTH`` 12 the
engine's delay and product memories hold 24-bit words, and bits 31:24 are
written as 0 and never read. A fault there changes no output, and those bits
have no capture flop in release 1.4, so the test writes them but does not
compare them, rather than add eight flops to each of the three wrappers.

5.3 Access and Compare
----------------------

The test runs at speed on ``clk_core`` through each macro's BIST port, with
the bit mask all enabled. Each ``*_BIST_CLK`` is on the same net as its port's
functional clock, so the timer's paths from ``*_CLK`` also time the test's
reads and writes. A two-port macro is written on port A and read on port B,
and a single-port macro takes both on its one port. The wrapper drives the
macro's pins from the bus of section 5.4 as listed below.

================  ======================  ======================  ======================
Pin               Single-port             Two-port, port A        Two-port, port B
================  ======================  ======================  ======================
``*_BIST_CLK``    ``clk``                 ``clk``                 ``clk``
``*_BIST_EN``     en                      en                      en
``*_BIST_MEN``    write or read           write                   read
``*_BIST_WEN``    write                   write                   0
``*_BIST_REN``    read                    0                       read
``*_BIST_ADDR``   addr                    addr                    addr
``*_BIST_DIN``    data_odd, data_even     data_odd, data_even     -
                  repeated                repeated
``*_BIST_BM``     All ones                All ones                All ones
``*_MEN``         Functional enable and   Functional enable and   Functional enable and
                  not hold                not hold                not hold
``*_DLY``         1                       1                       1
================  ======================  ======================  ======================

A 256-word macro also gates its BIST ``*_MEN`` with the inverse of address
bit 8. The sky130 memories have no BIST port, so their wrappers switch the
test's address, data and enables onto the functional pins while ``en`` is 1,
with the same cycle behaviour. One RTL serves both kits, and only the wrappers
differ.

The compare reads the wrapper's existing capture register, so the macros'
read paths gain no logic. The top's ring reads take about 6.9 ns of the 8.0 ns
cycle into their capture registers at the slow corner (6.93 ns in runs 07 and
08), which leaves no room for logic before the register. A read requested in
cycle t is sampled by the macro at edge t and reaches the capture register at
edge t+1. The controller raises ``check`` between edges t+1 and t+2, and the
compare's flop samples at edge t+2. The compare reduces the masked even bits
with AND and OR and sets them against the expected even bit, and does the same
for the odd bits, which takes fewer cells than an XOR for each bit. Its
``mismatch`` flop has no reset and pulses once for each failed compare. A
256-word SRAM does not compare a read at an address of 256 or more
(``check_high``).

5.4 Controllers and Bus
-----------------------

Each level holds one controller, ``mbist_control``, for its own SRAMs, four in
each engine and seven at the top. A write of 1 to ``START`` in ``MBIST_CTRL``
starts the top's controller and, through each engine's ``bist_start``, the
four engines' controllers behind their port registers, so the five tests run
together. A test needs processing disabled, and the top refuses the start
write while ``ENABLE`` is 1 (interface specification, section 4.1). A
controller ignores a start unless it is idle. It sets ``done`` at the end of a
test and holds a sticky ``fail`` bit for each of its SRAMs, and a start or a
core reset clears both. ``DONE`` in ``MBIST_STATUS`` is set when all five
controllers have finished, which the top takes as its own ``done`` and each
engine's ``bist_busy`` seen to rise and fall since the start.

Each controller drives a bus of 19 bits, ``bist_bus``, into every wrapper of
its level, and each wrapper returns one ``mismatch`` pulse for each failed
compare. The bus is listed below.

======  ============  ==============================================================
Bit     Name          Meaning
======  ============  ==============================================================
0       hold          Forces the functional memory enables low in the wrappers
1       en            Drives every ``*_BIST_EN`` of the level
2       write         BIST write in this cycle (port A of a two-port macro, the one
                      port of a single-port macro)
3       read          BIST read in this cycle (port B of a two-port macro, the one
                      port of a single-port macro)
12:4    addr          BIST address. A 256-word SRAM uses bits 7:0 and ignores an
                      access with bit 8 set
13      data_even     Write data of the even bits
14      data_odd      Write data of the odd bits
15      check         The wrappers' capture registers hold BIST read data to compare
                      now
16      check_high    That read was at an address of 256 or more, which 256-word
                      SRAMs do not compare
17      expect_even   Expected value of the even bits
18      expect_odd    Expected value of the odd bits
======  ============  ==============================================================

5.5 BIST Enable Rule
--------------------

The kit's operation tables forbid a read or write, functional or BIST, in the
cycle before and the cycle after a change of ``*_BIST_EN``. As checked, the
rule says that where ``*_BIST_EN`` sampled at edge n of the macro's clock
differs from its value at edge n-1, no access (functional ``*_MEN`` or
``*_BIST_MEN`` high) may be sampled at edges n-1, n and n+1. The controller
keeps the rule as listed below.

======================  ==================================================================
Event                   Sequence
======================  ==================================================================
Entry                   ``hold`` rises first and ``en`` one edge later. No BIST access is
                        made in the two cycles after ``en`` rises.
Exit                    No access is made in the cycle after the last one, then ``en``
                        falls, and ``hold`` stays up for two more edges.
Core reset in mid-test  ``write``, ``read`` and ``check`` fall with the reset, since each
                        output is ANDed with it. ``en`` falls at the next edge through its
                        synchronous reset, and ``hold`` stays up until two edges after
                        ``en`` has fallen, since ``hold`` is the controller's ``busy``, the
                        OR of its running state, ``en`` and two delayed copies of
                        ``en``. The reset clears ``done`` and ``fail`` at once, and
                        ``busy`` falls with ``hold``.
Start in the first      The test starts as after any other idle cycle.
cycle after a reset
======================  ==================================================================

Each IHP wrapper asserts the rule on its own macro's pins, so that a violation
fails any bench run. Gate-level runs lose the wrappers, so the sign-off takes
own simulation models of the macros, which check the rule at every edge of
each port, in place of the kit's. Both levels' configurations give them for
every kit macro (commits 25f2bad and 701bc46). The engine's sign-off faults
``bist_enable_early`` and ``bist_enable_early_models`` make the controller
access the memories at the edge after ``en`` rises, the second also without
the wrappers' assertions, and each must fail the bench.

5.6 Scan Mode and Clock Gate
----------------------------

``scan_mode`` holds ``en`` and ``hold`` low, so every ``*_BIST_EN`` stays at 0
in modes shift and capture, and a scan load into the controller's flops never
switches a macro to its BIST port. The controller's registers are clocked
through a ``clock_gate`` wrapper whose test enable is ``scan_mode``. The gate
is open for a start, while a test runs, during a core reset, so that the
synchronous resets load, and after the end of a test until the ``en`` delay
chain has cleared. It is shut at every other time.

5.7 Engine Ports
----------------

Each engine gains three ports, ``bist_start``, ``bist_busy`` and
``bist_fail[3:0]``, timed with the engine data ports' budgets of section 7.3.
``bist_start`` and ``bist_busy`` pass through port registers like the others,
and ``bist_fail`` leaves straight from the controller's registers. It holds
the engine's fail bits in the order of the table in section 5. The interface
specification, section 2, lists the ports. The top's ports do not change.

5.8 Budget
----------

Release 1.4's engine filled 64.4% of its 211 rows (765,914 um2), so the
floorplan check's 64 +- 1% left it about 4,595 um2 for more cells. The top's
band started at 60.0% against its limit of 60%, so the top's test logic had
no room in its rows. At the die's width of 3,009.68 um, 7 mm2 allows a height
of 2,325.8 um, 15.8 um above release 1.4's 2,310 um. Each engine row adds
7.56 um to the die, since two engines stand one above the other.

A trial synthesis of the controller and the compare alone on IHP (commit
30fb2d1) gave 118 cells and 2,346 um2 for a controller of four SRAMs and 129
cells and 2,544 um2 for one of seven, and 283, 343 and 572 um2 for the compares
of a 32-bit word with 24 bits read, a 32-bit word and a 64-bit word. The
engine's controller and four compares thus take 3,538 um2 and the top's
5,861 um2, before the engine's port registers, the enable gates and the top's
register logic.

The test logic at each level is listed below as the difference between
release 1.5's and release 1.4's synthesis and scan netlists, with the rows
that each level needed. Synthesis counts plain flops, and the scan swap at
the floorplan adds 14.5 um2 to each (``sg13g2_sdfrbpq_1`` at 63.50 um2
against ``sg13g2_dfrbpq_1`` at 48.99 um2).

========  ==============  ==============  ================  ==========  ===============================
Level     Cells added     Synthesis       Scan netlist      Room        Rows
========  ==============  ==============  ================  ==========  ===============================
Engine    228, 36 flops   4,224 um2       4,749 um2         4,595 um2   One more: 212 rows, 64.5%
Top       547, 52 flops   7,058 um2       7,815 um2         130 um2     Two more in the band: 166
                                                                        rows, 59.0%
========  ==============  ==============  ================  ==========  ===============================

The engine's 497,877 um2 of cells would fill 65.004% of 211 rows, just past
the check's limit, so its core has 212 rows (771,476 um2) and the engine is
1,479.84 x 816.48 um. The top's floorplan sizes its band for its cells at
60% and took two more rows (604,297 um2 of rows). With the taller engines
the die is 3,009.68 x 2,325 um, 6.998 mm2, with an aspect of 1.29. Every pin
stays on its edge in its order. The north edge moved up by 15 um with the
AXI4-Lite pins on it, and the engine's north edge by 3.78 um. The figures
come from the floorplans of release 1.5 (run 18).

5.9 Test Length
---------------

A pass spends 10 cycles at each of 512 addresses (section 5.1), so the two
passes take 10,240 cycles of access, 81.92 us at 125 MHz. Each controller adds
three cycles without access after the edge that samples ``start`` and three
after its last access, up to the edge at which ``busy`` falls. The engines
start and report behind their port registers, and the top's status register
adds its own, so the top's count from the start write to ``DONE`` is longer.
The counts are listed below.

==============================  ========  ================  ==============================
Count                           Cycles    Time at 125 MHz   Source
==============================  ========  ================  ==============================
Each controller, start to       10,246    81.97 us          The controller's RTL, commit
``busy`` falling                                            30fb2d1
Engine ports, ``bist_start``    10,248    81.98 us          Engine bench run ``mbist``,
to ``bist_busy`` falling                                    commit ded7af2
Top, start write taken to       10,251    82.01 us          Top bench run ``registers``,
``DONE`` read                                               commit 55d1d9a
==============================  ========  ================  ==============================

6 Floorplan
===========

6.1 Outline and Budget
----------------------

The die is sized from the scan netlists of the syntheses at ``FFT_WIDTH`` 12
(commit d6bbd06, run 07). The budget is derived in the table below. Heights are in um
and the die is held within the SoC's 7 mm2.

==========================  ==================  ==================================================
Quantity                    Value               Derivation
==========================  ==================  ==================================================
Engine cells (scan)         487,455 um2         4,232 flops with their scan twins
Engine rows                 765,914 um2         Cells at 64% (63.6% after rounding to whole rows)
Engine outline              1,479.84 x 812.70   Width from the plan, 211 rows of 3.78 um
Die width                   3,009.68            2 x 1,479.84 + 30 (channel) + 2 x 10 (margin)
Top cells (scan)            347,142 um2         3,233 flops with their scan twins
Band                        164 rows, 623.70    Smallest band that holds the top's cells at 60%
                                                (59.7%), with 150 um between the SRAM rows and
                                                35 um for the ADC entry above the keep-out
Die height                  2,310.00            Band, 20.9 um to the south engines, 2 x 812.70,
                                                30 (channel) and 10 (margin)
Die area                    6.952 mm2           Limit 7 mm2
==========================  ==================  ==================================================

Release 1.5's memory test logic gives the engine 212 rows (1,479.84 x
816.48 um) and the top's band 166 rows, for a die of 3,009.68 x 2,325 um
(6.998 mm2), as section 5.8 derives.

At ``FFT_WIDTH`` 16 the engine needed 1,977.6 um of width (run 03), and the
first top with a delay line for the markers needed 197 rows (run 04). Both are
over the budget, which set W = 12 and the 32-entry marker queue.

6.2 Engine
----------

The engine is placed R0 with its 101 ports on its south edge. The delay 256 and
the replica RAM form the north row with their pins down, and the delay 128 and
the product RAM the south row (MX) with their pins up. The channel between
the rows holds the last FFT stages and the replica multiply, and a strip of
221.3 um beside the rows carries the early stages and vertical routing. The
engine routes signals on Metal1 to Metal5, with its grid on Metal5 and
TopMetal1 and its supply pins on TopMetal1. Each input port has an antenna
diode beside its first gate, because the top sees no antenna data in the
abstract.

6.3 Top Level
-------------

The engines stand in two rows of two along the north edge, all R0, with
30 um channels. The top's logic and its seven SRAMs fill a band along the
south edge that wraps around the PLL keep-out. The positions found by the
floorplan script are listed below (lower-left corners in um, layout of
commit 93b3c6a).

===================  ===================================  ======  ==========  ==========
Instance             Macro                                Orient  x           y
===================  ===================================  ======  ==========  ==========
``u_engine0``        ``pc_engine``                        R0      10.00       644.60
``u_engine1``        ``pc_engine``                        R0      1,519.84    644.60
``u_engine2``        ``pc_engine``                        R0      10.00       1,487.30
``u_engine3``        ``pc_engine``                        R0      1,519.84    1,487.30
Gauge delay          ``RM_IHPSG13_2P_256x32_c2_bm_bist``  R0      4.80        486.73
Ring 1               ``RM_IHPSG13_2P_512x32_c2_bm_bist``  R0      721.44      403.93
Unwrap bank 2        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  R0      1,421.28    432.36
Unwrap bank 3        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  R0      2,220.00    432.36
Ring 0               ``RM_IHPSG13_2P_512x32_c2_bm_bist``  MX      721.44      3.78
Unwrap bank 0        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  MX      1,421.28    3.78
Unwrap bank 1        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  MX      2,220.00    3.78
===================  ===================================  ======  ==========  ==========

The north row holds 2,957.28 um of macros in a core 3,000 um wide, so its
gaps of 14.24 um lie inside the 10 um halos. The gauge delay, the lowest
macro, takes the west end above the keep-out (review finding DR-3). The
channel between the SRAM rows runs from 223.55 to 403.93 um. The keep-out
from (0, 0) to (450, 450) um has no rows, a hard placement blockage and a
routing obstruction on every routing and cut layer.

The pins are placed by group. ``adc_*`` lie on the west edge on Metal3 and
Metal5 between the keep-out and the gauge delay, ``m_axis_*`` on the east edge
beside the unwrap banks, clocks, resets and scan on the south edge between the
keep-out and ring 0, and ``s_axil_*`` on TopMetal1 on the north edge in the
channel between the north engines.

6.4 Power Grid
--------------

The SoC supplies VDD and VSS on TopMetal2, and the top's TopMetal2 straps (4 um
wide at a 50 um pitch, VDD and VSS 6 um apart) are the block's supply pins. No
TopMetal2 line is wider than 5 um, so the kit's TM2.bR spacing of 5 um between
wide lines does not bind. TopMetal1 straps (2.2 um at 75.6 um) cover the band,
and Metal5 straps cross every SRAM's Metal4 supply pins. Each engine is joined
from TopMetal2 by TopVia2 where a TopMetal2 strap crosses one of its own
TopMetal1 straps. The IR-drop budget of 3% is shared as 1.5% at the top and
1.5% in each engine. The top's drop is computed with each TopMetal2 strap fed
at its ends on the west and east edges, where the SoC's grid meets it, and
from the east end alone where it stops at the PLL keep-out. An engine is fed
over its TopMetal1 supply pins, which the top's TopMetal2 straps cross every
50 um.

6.5 TopMetal1 Tracks
--------------------

The engines' buses and the AXI4-Lite bus cross the north row of SRAMs on
TopMetal1. Counted at 3.28 um, the north row has 914 tracks, 740 of them clear
of supply straps, for 4 x 95 engine signals and 110 AXI4-Lite signals (490 in
all, review finding DR-4). Release 1.5's six test pins an engine bring the count
to 514. Each engine leaves 367 of its 451 tracks free of
its own straps.

7 Timing Plan
=============

7.1 Clocks
----------

Both clocks are created on their ports with the waveforms of section 2.1 and
are timed together. The 133 MHz grade's waveforms are given in section 9.
Setup uncertainty is 250 ps, hold uncertainty 50 ps, and cells and nets are
derated by 5% early and late. Asynchronous resets are bounded by a maximum
delay with a written reason. The trees are built so that the port registers
receive their clock between 4.8 and 5.1 ns after the clock port (review case
R2-1), which a chain of delay cells at each clock port provides above the
tree.

7.2 Engine Ports
----------------

The engine's ports are registered on both sides. A signal between a top
register and an engine register crosses up to about 1,000 um of the band and
an engine on TopMetal1, which takes about 1.5 ns at the slow corner. The top
side gets 3.5 ns, and the engine keeps 8.0 - 0.25 - 3.5 = 4.25 ns between its
port and its first or last register, both counted from the mean clock
arrival. At the 133 MHz grade's 7.5 ns the engine keeps 3.75 ns, as section
9.3 derives.

7.3 Port Budgets
----------------

Port budgets count from the mean clock arrival at the port registers. The
minimum input and output delays are 0 ns. The budgets are listed in the table
below.

======================  =========  ============  =============
Ports                   Clock      Input delay   Output delay
======================  =========  ============  =============
``adc_*``               clk_core   3.2 ns        -
``m_axis_tready``       clk_core   4.0 ns        -
``m_axis_*`` outputs    clk_core   -             4.0 ns
``s_axil_*``            clk_cfg    7.2 ns        7.2 ns
Engine data ports       clk_core   3.5 ns        3.5 ns
======================  =========  ============  =============

8 Measured Figures
==================

The cycle constants of the RTL, measured by the benches, are listed below
(L = 11, M = 1, R = 2, so ``L + M + R`` = 14 and the register file holds
11 words).

===============================  =====================  ========
Figure                           Value                  Limit
===============================  =====================  ========
Engine block latency             2,057 cycles           2,300
Framer start after sample 384k   341 cycles             -
Sample to y[n]                   2,005 + L              -
Sample to output bin             2,045 to 2,048 cycles  3,000
Output rate                      500.04 a kcycle        500
Replica read at the engine       4 cycles               -
===============================  =====================  ========

Sample to output bin is counted for bin b of a record that starts at
compressed sample s (section 3.5), with ``m_axis_tready`` held high, from the
``clk_core`` rising edge that captures ADC sample s + 2b (the number of the
bin's first compressed sample) to the edge at which the bin is transferred. It
is 2,046 or 2,047 cycles for a bin inside a record, by the record's start
against the free-running two-cycle phase of section 3.6; 2,045 or 2,046 for a
record's last bin, which leaves the held-back register without waiting for a
next bin; and 2,046 to 2,048 for a bin that a stop sends with ``tlast``. The
top bench's figure is the largest in its workload case, whose records all
start in one phase: 2,046.

Layout figures are kept in the run records, which name the run that made each.

9 Speed Grades
==============

From release 1.5.1 the block is signed off at two speed grades from one
layout. The logic is release 1.5's, with the RTL unchanged byte for byte
from commit 480db97, and it is laid out once more so that one GDS and one
netlist serve both grades. The grades are listed below.

=======  =====================  ===========  =================================
Grade    ``clk_core``           ``clk_cfg``  Modes shift and capture
=======  =====================  ===========  =================================
125 MHz  8.0 ns (125 MHz)       16.0 ns      40.0 ns (25 MHz tester)
133 MHz  7.5 ns (133.33 MHz)    15.0 ns      40.0 ns (25 MHz tester)
=======  =====================  ===========  =================================

In both grades ``clk_cfg`` is ``clk_core`` divided by two and is timed with it
as in section 2.1. Uncertainty is 250 ps for setup and 50 ps for hold, and
cells and nets are derated by 5% early and late. Setup is timed at the slow
corner with maximum RC and hold at the fast corner with minimum RC. The
constraints take the grade's core period as ``GRADE_PERIOD``, 7.5 for the
133 MHz grade and 8.0 when it is not set, and derive both clocks and the reset
ports' bound from it. Counts in cycles hold at both grades, so the minimum
reset lengths of section 2.2 last 120 ns at 133 MHz.

9.1 Targets of the 133 MHz Grade
--------------------------------

The port budgets of section 7.3 keep their values in nanoseconds, because
the SoC's side of each path does not shorten with the grade. The other
targets of the 133 MHz grade are listed below, with power taken on the
workload at 133.33 MHz.

==============================  ====================  ==========================================
Figure                          Target                Note
==============================  ====================  ==========================================
Setup, each level               At least 0 ns         Every mode
Setup, flat across the levels   At least 0 ns         Flat timing check, with the same derates
                                                      and uncertainty
Reset ports, maximum delay      3.75 ns               Half the core period (4.0 ns at 125 MHz)
Engine ports, inside engine     3.75 ns               Section 9.3
Clock insertion                 At most 5.05 ns       Every ``clk_core`` sink at the slow
                                                      corner, insertion check, as at 125 MHz
Port registers' clock           4.8 to 5.05 ns        Slow corner, insertion check
Power, each engine              At most 37.7 mW       Release 1.3's goal of 35.4 mW at the same
                                                      energy per cycle
Power, block                    At most 185.1 mW      Release 1.3's goal of 173.6 mW at the same
                                                      energy per cycle
Static IR drop                  At most 1.5% a level  At the workload's power
==============================  ====================  ==========================================

The power figures are goals in the 133 MHz configurations. The memory
test's power and static IR drop at 133.33 MHz are measured from whole runs of
the grade's memory-test configurations.

9.2 Both Grades
---------------

The requirements that both grades share on the one layout are listed below.

=========================  ==================================================================
Item                       Requirement
=========================  ==================================================================
Hold                       At least +30 ps at the fast corner, at each level and in the flat
                           timing, in every mode. It is a goal on the sign-off's
                           ``hold_slack_ns`` in every configuration and the flat check's
                           threshold.
Die                        3,009.68 x 2,325 um (6.998 mm2), release 1.5's outline
Engine                     1,479.84 x 816.48 um, release 1.5's outline
Pins                       Release 1.5's abstracts, held by the pin check
Starting utilization       64 +- 1% in the engine and at most 60% at the top, on the scan
                           netlists and measured as in section 5.8
Release 1.5's targets      Every one at 125 MHz on the new layout, with release 1.3's power
                           goals of 35.4 and 173.6 mW
=========================  ==================================================================

The die leaves 2,494 um2 of the SoC's 7 mm2, less than one more engine row,
which adds 7.56 um of height and would take the die to 7.020 mm2. The faster
grade gains no area for a faster synthesis, and its timing closes mainly in
layout.

The hand-off views are listed below, with ``LEVEL`` for ``pc_engine`` or
``rosebud_das`` and ``MODE`` for ``func``, ``shift`` or ``capture``.

===================================  ===================================  ==========
View                                 Files                                Grades
===================================  ===================================  ==========
GDS, LEF, netlist and SPEF           One set for each level               Both
Liberty, slow, typical and fast      One set for each level               Both
Mode constraints                     ``views/LEVEL/LEVEL_MODE.sdc``       125 MHz
Mode constraints                     ``views/LEVEL/LEVEL_MODE_133.sdc``   133 MHz
===================================  ===================================  ==========

``REVISION`` reads 0x00000105 in both grades and in both releases, because
the number names the logic, which a new layout of the same logic keeps.
Layouts of release 1.5 and 1.5.1 are told apart by the sums of their views,
and a metal fix is made on release 1.5.1's layout.

9.3 Engine Port Budget
----------------------

The engine's ports stay registered on both sides (section 7.2). The top's
share holds clock to output and the route on TopMetal1, about 1.5 ns at the
slow corner, which does not shorten with the period. The top therefore keeps
3.5 ns on either side at both grades, and the engine's share falls with the
period. The split is listed below, counted from the mean clock arrival.

=======  ======  ===========  ==============  ===========================
Grade    Period  Uncertainty  Top, each side  Engine, port to register
=======  ======  ===========  ==============  ===========================
125 MHz  8.0 ns  0.25 ns      3.5 ns          8.0 - 0.25 - 3.5 = 4.25 ns
133 MHz  7.5 ns  0.25 ns      3.5 ns          7.5 - 0.25 - 3.5 = 3.75 ns
=======  ======  ===========  ==============  ===========================

Release 1.5's engine had at least 1.15 ns to spare on its port paths at
8.0 ns, so the 0.5 ns that the 133 MHz grade takes still leaves room.

9.4 Design Files and Configurations
-----------------------------------

The sign-off passes the design's period to every bench run and checks the
power workload's clock against the constraints' period, so each grade has
design files and configurations of its own at each level. They are listed
below, the configurations by their names under ``signoff/``.

===================  ==================================  ==================================
File                 125 MHz grade                       133 MHz grade
===================  ==================================  ==================================
Design, engine       ``designs/pc_engine.json``          ``designs/pc_engine_133.json``
Design, top          ``design.json``                     ``designs/rosebud_das_133.json``
Whole run            ``pc_engine``, ``rosebud_das``      ``pc_engine_133``,
                                                         ``rosebud_das_133``
Memory test          ``pc_engine_mbist``,                ``pc_engine_133_mbist``,
                     ``rosebud_das_mbist``               ``rosebud_das_133_mbist``
ECO trial            ``pc_engine_eco``,                  ``pc_engine_133_eco``,
                     ``rosebud_das_eco``                 ``rosebud_das_133_eco``
``GRADE_PERIOD``     Not set (8.0)                       7.5
===================  ==================================  ==================================

The 133 MHz design files equal the 125 MHz ones except for the clocks. The
133 MHz configurations differ from the 125 MHz ones in the grade's limits,
design file, ``GRADE_PERIOD``, power goals and engine entry, and the top's
133 MHz engine entry reads the engine's 133 MHz run. Both kinds of file are
written from the 125 MHz ones by ``scripts/grade_configs.py``
(``make grades``), and ``make check-grades`` fails where a committed file
differs from what the script writes.

9.5 Closure
-----------

At 7.5 ns an SRAM's read takes nearly the whole period, since the kit's slow
table gives ``RM_IHPSG13_2P_512x32_c2_bm_bist`` up to 6.86 ns of access,
7.21 ns derated. A
later clock at the capture registers can gain at most 110 ps under the
5.05 ns insertion ceiling, with the latest sink of release 1.5 at 4.940 ns
(run 18). The main lever for the SRAM reads is therefore an earlier clock at
the SRAMs' clock pins, after which the SRAMs' input setup (address setup up
to about 1.4 ns in the kit's tables) and the BIST bus are timed again.
Buffering and placement of long nets, and sizing, close the rest. No
multicycle path is added to meet the grade on a single-cycle path. A target
that three different, well-founded attempts miss stays in the project's
pending list with its best figure and what limits it, and the 125 MHz grade
is never given up for the 133 MHz one.
