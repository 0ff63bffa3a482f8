==========================================
Run 10: Mutant Survivors
==========================================

The release sign-off of run 09 left eight surviving mutants in the engine and
two at the top. Each was traced through the RTL and then tried on the release
draw, in scratch builds of the check's mutated RTL, with sequences that the
interface allows. Only top mutant 100 changed an output. The new top test
``short_disable`` catches it. The other nine change no output in any
reachable state by the reasoning of section 3, and engine mutant 99 differs
only under a replica write strobe that the interface rules out.

1 Runs
======

Both levels ran the four function checks at commit e3183a9, side by side.
The engine's bench is unchanged since release 1.0.

======  ====================================================  =========================================  ===========
Run     Command                                               Result                                     Time
======  ====================================================  =========================================  ===========
10a     ``signoff run signoff/rosebud_das.toml --only         bench, coverage, gatesim, mutants pass;     6 min
        bench,coverage,mutants,gatesim``                      30 of 30 and 19 of 20 mutants caught
10b     ``signoff run signoff/pc_engine.toml --only           bench, coverage, gatesim, mutants pass;     3 min
        bench,coverage,mutants,gatesim``                      28 of 30 and 14 of 20 mutants caught
======  ====================================================  =========================================  ===========

The caught counts before and after are given in the table below, from the
release runs 09a (``pc_engine``) and 09c (``rosebud_das``). The release bars
are 26 of 30 and 14 of 20.

===============  =======  ==============  ==============
Level            Draw     Run 09a, 09c    Run 10a, 10b
===============  =======  ==============  ==============
``pc_engine``    all      28 of 30        28 of 30
``pc_engine``    control  14 of 20        14 of 20
``rosebud_das``  all      30 of 30        30 of 30
``rosebud_das``  control  18 of 20        19 of 20
===============  =======  ==============  ==============

The mutants check of run 10a, with that of run 09c before it (lines cut):

.. code-block:: text

   run 09c  PASS  mutants      2 of 2 items passed, 602 s
                    note: survivor 92 (control): rtl/fft_pipeline.v:86: 'in_live & enable' stuck at 1 ...
                    note: survivor 100 (control): rtl/position_tracker.v:45: u_engine1.u_fft.u_position_ahead.enable
                          stuck at 1 in 'live_reg & enable', in the logic of u_engine1.u_fft.u_position_stage4.live_reg
   run 10a  PASS  mutants      2 of 2 items passed, 337 s
                    note: survivor 92 (control): rtl/fft_pipeline.v:86: 'in_live & enable' stuck at 1 ...

2 The New Test
==============

``short_disable`` loads the workload case and starts a pass. Engine 1 takes
block 1 at cycle 726 after sample 0, and the block's inverse pass enters the
FFT's fourth stage at cycle 1,759 and would move on to the fifth at 1,767. At
cycle 1,753 the test writes ENABLE to 0 and, once that write is answered, to
1, so that the engines see ENABLE low in cycles 1,761 to 1,766 only. The pass
that restarts from sample 0 must then match the case bin for bin, and MARKERS
must count the marker on sample 64 of the stopped pass as well.

Mutant 100 keeps stage 4's live flag through the disable, so the dropped pass
runs on through the FFT and engine 1 sends its 384 results into the new
pass's compressed stream. The first record is then wrong from its first bin
(the mutant's run in run 10a):

.. code-block:: text

   ERROR cycle 10155: record 0 bin 0: tdata 0093ffff, expected 100a0212
   ERROR cycle 10157: record 0 bin 1: tdata 0168fffd, expected 100602ff (case line 1)

The cycles 726 and 1,759 were read from engine 1's trackers in a scratch
simulation of the RTL. The bench itself reads ports only.

The runs of each bench were timed one after another on an idle machine, from
the builds of run 10a and 10b, as listed below.

===============  ====  ===============  ========================
Level            Runs  All runs         ``short_disable``
===============  ====  ===============  ========================
``rosebud_das``  11    4.7 s            0.43 s
``pc_engine``    4     0.12 s           -
===============  ====  ===============  ========================

While both sign-off runs went side by side, the check's own logs gave 16.4 s
for the top's eleven runs, 1.48 s of them for ``short_disable``. On the
synthesized and routed netlists ``short_disable`` passed from three random
starts and from all ones (8 runs, 1.1 to 2.9 s each).

3 Survivors Without an Exposing Input
=====================================

Each argument below is reasoning from the RTL, not a proof. The directed
sequences named with each were run on the mutant and on the design, and
``out_valid`` and ``out_data`` compared in every cycle.

3.1 Engine 17, Stage 9 Delay Written on the Falling Edge
--------------------------------------------------------

Port A's enable, address and data come from registers of the rising edge, so
a write on the falling edge stores the same word at the same address as the
design's write on the next rising edge, half a cycle earlier. Port B reads
``write_pointer + 2`` on the rising edge, never the word being written, and
both ports step under one enable. Only a core reset asserted in the low half
of a cycle while stage 9 is clocked separates the two: the mutant has then
written one more word. The reset clears the pointer, and the next pass
overwrites every address in its first 256 clocked cycles while reading the
old words only into stage 9's first-half outputs, which belong to no live
pass. A reset 2 ns after a falling edge, at 14 points from 512 to 2,612
cycles after a block's first sample, changed no output.

3.2 Engines 28 and 94, Tracker Position Without Its Reset
---------------------------------------------------------

A tracker counts in every cycle and restarts at 0 one cycle after its
upstream point reaches ``LAG - 1``, so an unreset counter holds a wrong
position after a reset only until its upstream point first passes that
value. The live flag keeps its reset and is set only at a restart, so the
position is wrong only while the flag is clear. The position then reaches
the stage's selects, the twiddle ROM and the next tracker's start, but every
stage and twiddle register is held by its clock window, and the next
tracker's start can copy only a clear flag. Stage 7's upper flag, two cycles
behind ROM 7, meets only the two words before a pass, which leave in slots
of no live pass. Blocks in the first cycle after a reset changed no output.

3.3 Engines 96 and 101, End-of-Frame Term Stuck at 1
----------------------------------------------------

While the counters run in step, a tracker reaches position 511 in the cycle
of its start, and the start sets the live flag, so the ``!= 511`` term acts
only when a new pass has realigned the upstream point while this point still
holds the old pass. The mutant then keeps the old pass live for ``d - 512``
cycles, where d is the spacing of the two passes, and that gap is shorter
than the tracker's LAG (6 at stage 4, 128 at ROM 9). The flag reaches its
clock windows, which the new pass upstream and the old pass downstream hold
open in the gap anyway, and the next tracker's start, which needs position 7
at stage 4 and 256 at ROM 9, beyond the gap. A disable clears every live
flag, and every realignment while enabled is a live pass. Blocks 1,536 to
2,136 cycles apart, with idle gaps of up to 1,112 cycles between passes,
changed no output.

3.4 Engine 90, Replica Read Outside Live Passes
-----------------------------------------------

With ``ahead_live`` stuck at 1 the replica RAM is read at the ahead position
in every enabled cycle outside the inverse pass. The word goes to the
replica multiply, whose first-stage registers are clocked only while
``spectrum_valid`` is set, and to the read-back path. The output tracker is
two cycles behind the ahead tracker and takes its live flag from it, so each
cycle with ``spectrum_valid`` follows the same read in the design. A read-back
follows a read made with ``enable_reg`` at 0, which takes the access port in
both. Replica reads from the cycle of a disable on, with the disable at 14
points of a block's passes, changed no output.

3.5 Engine 98, Product Reads From Block Cycle 1
-----------------------------------------------

Without its lower bound the product RAM is also read in block cycles 1 to
1,021. A product write takes the port wherever both are asked, as in the
design. The read data reaches the FFT only through ``inverse_select`` from
cycle 1,024 on, when the capture register holds the read of cycle 1,022,
which both make, so the extra reads only reload that register before it is
used.

3.6 Engine 99, ``enable_reg`` Without Its Reset
-----------------------------------------------

Without the reset ``enable_reg`` follows the enable port during a core reset,
where the design holds it at 0. Every register that it gates is then in
reset or has a clear live flag, except the replica RAM's write, which comes
from the unreset ``rep_we_reg``. The two therefore differ only when
``rep_we`` is set with ``enable`` at 1 during the reset: the design writes
the word and the mutant does not. The interface (section 2) says that such a
strobe is ignored, so no legal sequence separates them, and a test that
expected the write would test a case the interface rules out. A strobe with
``enable`` at 1 in reset did show the difference in a scratch run. At the top
the feed clears both the engine's enable and its strobes in a core reset,
and never sets them together.

3.7 Top 92, ``in_live & enable`` Stuck at 1
-------------------------------------------

``in_live`` is the control's ``fft_live``, which is already ``enable &
(block_start | running)`` on the same ``enable_reg`` that the FFT takes as
its enable, so ``in_live & enable`` equals ``in_live`` in every cycle. The
mutant is equivalent to the design. The check's proof did not settle it on
the whole top.

4 Not Done and Open
===================

* The engine's bench is unchanged. None of its eight survivors has an
  exposing input that the interface allows, so its counts stay at 28 of 30
  and 14 of 20.
* The RTL carries out a replica write strobe given with ``enable`` at 1
  while the core reset is asserted, against the rule that such strobes are
  ignored. No top-level input produces it. The RTL is frozen and was not
  changed.
* ``short_disable`` finds its window through fixed cycle numbers. A change of
  the framer's or the engine's timing would move the window, and the test
  would go on passing without reaching it. It checks only that the new
  sample 0 follows the first write's answer within 4 cycles.
* Besides the directed sequences, 40 random legal sequences of about 80
  events each (blocks, idle gaps, disables with replica accesses, enable low
  for 1 to 12 cycles, core resets with enable high or low at release) were
  compared with and without each engine survivor in a scratch bench, with no
  difference. That search proves nothing and is not kept.
* Only the four function checks ran. The release sign-off was not repeated.
