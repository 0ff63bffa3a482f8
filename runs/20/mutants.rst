===============================================
Run 20: Engine Control Mutant Survivors Proved
===============================================

The engine's control draw leaves six survivors on release 1.5's RTL: 90,
94, 97, 100, 101 and 104. Mutant 101 was already proved by ``make
prove-mutant-engine-99``. Each of the other five was traced cycle by cycle
from the RTL and run in a scratch differential bench, and no input that the
engine's interface allows was found to expose one, so no bench test was
added. Mutants 90 and 100 are now proved to change no output under the
memory test rule of the interface. Top mutant 92 is proved with
``bist_start`` free in 1 s. Mutants 94, 97 and 104 remain open.

1 Runs
======

The runs of this record are listed below. All were made on branch
h-mutants from commit 6dbb850 on, with the build folder of commit 3cff10d.

======  ============================================================  ====================================  ========
Run     Command                                                       Result                                Time
======  ============================================================  ====================================  ========
20a     ``signoff run signoff/pc_engine.toml --only                   PASS, 30 of 30 and 14 of 20 caught    2 min
        bench,coverage,mutants --out /var/cache/rosebud/so/
        mutants_engine`` at 6dbb850
20b     Scratch differential bench on the sign-off's mutated engine   no difference on any survivor         -
20c     ``make prove-mutant-engine-90`` at 3b96241                    PASS, k-induction, 38 assertions      2 s
20d     ``make prove-mutant-engine-100`` at 3b96241                   PASS, k-induction, 38 assertions      2 s
20e     ``make prove-mutant-top-92-bist`` at 3b96241                  PASS, k-induction, 7 assertions       1 s
20f     ``make prove-mutants-bad`` at 3b96241                         every bad input fails as it must      199 s
20g     ``make prove-mutant-top-92`` at 3249e4e                       PASS, abc pdr                         915 s
20h     Run 20a repeated at 3b96241                                   PASS, 30 of 30 and 14 of 20 caught    2 min
======  ============================================================  ====================================  ========

The caught counts are given in the table below. The benches did not
change, and a proof of the project's own does not change the sign-off's
count.

===============  =======  ==========  ==========
Level            Draw     Before      After
===============  =======  ==========  ==========
``pc_engine``    all      30 of 30    30 of 30
``pc_engine``    control  14 of 20    14 of 20
===============  =======  ==========  ==========

2 Search for Tests
==================

The scratch bench drove the engine as the design and as the sign-off's
``mutated.v`` with one mutant switched on, and compared ``out_valid``,
``out_data``, ``bist_busy`` and ``bist_fail`` in every cycle. It was not
kept. The sequences and their outcomes are listed below.

=========================================  ========  ===================================================
Sequence                                   Mutants   Outcome
=========================================  ========  ===================================================
141 blocks, spacing 1,536 + d for d = 0    97, 104   54,144 results, all equal
to 140
Replica read, enable set at the next       90        equal, 3 seeds. The read's word is in the
edge                                                 capture register before the mutant's first read
20 resets at a random phase, blocks 0 to   94        15,360 results, all equal, 4 seeds
700 cycles after each
Memory test started in a block, at block   90, 100   equal. The test holds both RAMs, and the stale
cycles 600 to 1,020 (outside the rule)               word only moves output position 0, which is
                                                     dropped, or is lost to rounding
=========================================  ========  ===================================================

Caught mutant 91 differed in every one of its sequences. The reasons why
no legal input can help are given with each mutant below.

3 Proofs
========

3.1 Engine 90 and 100, Extra RAM Reads
--------------------------------------

Mutant 90 reads the replica RAM at the ahead position in every enabled
cycle of a forward pass, and mutant 100 reads the product RAM from block
cycle 1. Neither changes a register, only the port of one macro. The macros
are black boxes in the proof, so the miter ``miter_engine_reads`` follows
what each one holds: a read sets its output to the addressed word, and a
write leaves it. The compare points are listed below.

===================  ==============================================================
Assertion            Content
===================  ==============================================================
``replica_writes``   Every replica write is the same in both copies
``product_writes``   Every product write is the same in both copies
``replica_word``     The replica capture register is used (multiply, read-back,
                     memory test compare) only while both copies hold the same word
``product_word``     The product capture register is used (FFT input of the
                     inverse pass, compare) only while both hold the same word
===================  ==============================================================

The first proof of ``replica_word`` with the memory test free failed: a
test started during a block holds the RAMs, and the capture register then
keeps the last word read before it. The harness ``engine_memory_rule``
therefore builds the rule of the interface document, section 2, in front
of the engine: a test starts only with ``enable`` at 0, and ``enable`` and
the replica strobes stay low from the start pulse until ``bist_busy`` has
fallen. The first harness also let a read come with a write and a reset of
one cycle, which the interface forbids and which left the memory test's
enable chain set; the harness now holds the reset for three edges at least.

abc pdr ran more than 11 minutes on each of the two proofs without an
answer. Helper assertions then made the compare points inductive, and
k-induction over 3 steps proved all 38 assertions in 2 s each (runs 20c
and 20d). They tie each forward pass to ``block_cycle`` (at most its
position plus the point's lag, 1 at the FFT input to 520 at the output),
the output point to the ahead point's reads two cycles earlier, and the
memory test to a disabled and idle engine.

.. code-block:: text

   [build/mutant_proofs/engine-90/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   engine-90: PASS expected, 38 assertions, sby exit 0 after 2 s
   [build/mutant_proofs/engine-100/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   engine-100: PASS expected, 38 assertions, sby exit 0 after 2 s

The memory test controller runs on a gated clock, which the model checker
cannot take through a black box, so these proofs read an ungated model of
the clock cell (``scripts/proof_clock_gate.v``). The gate is open whenever
a controller register would change a BIST pin or the compare strobe.

The bad input of 90 is mutant 90 with a read let in beside a write. It
failed at step 7, where the read-back returns the word of the mutant's own
read. The bad input of 100 leaves out the product read of block cycle
1,022, which makes the engine bench's ``tone`` and ``random`` runs fail on
the first result. Its difference lies 1,024 cycles from reset: abc pdr was
at frame 241 after 22 minutes and abc bmc3 at depth 276 after 30 minutes,
so the target asks k-induction to fail on it instead (verdict NOPROOF),
which it does at ``product_fresh``.

3.2 Top 92 With the Memory Test Free
------------------------------------

The compare points of ``miter_top_92`` read only the engine's control, the
FFT input's position and live flag, and the harness's enable register, so
``bist_start`` never reaches them. The times of abc pdr on the same miter
follow the cell names and not the problem: 171 s in run 19y, 1,523 s once
with ``bist_start`` free, and 915 s in run 20g after new modules were added
to the harness file. ``miter_top_92_bist`` adds five helper assertions (the
two copies' shared registers are equal, ``enable_reg`` implies the
request's register, ``in_first_reg`` implies ``enable_reg``, a running
block with ``enable_reg`` at 0 has a low request, and ``previous_live``
differs only with the engine disabled and idle), and k-induction proves
all seven in 1 s. Its bad input, enable free to fall for one cycle, turns
the helpers off and fails at step 1,026 in 56 s.

.. code-block:: text

   [build/mutant_proofs/top-92-bist/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   top-92-bist: PASS expected, 7 assertions, sby exit 0 after 1 s
   [build/mutant_proofs/top-92-bist-bad/proof] summary:   failed assertion miter_top_92_bist.previous_live at mutant_miters.sv:473.9-474.104 step 1026
   top-92-bist-bad: FAIL expected, 2 assertions, sby exit 2 after 56 s

4 Mutants Still Open
====================

The three mutants below have neither a test nor a proof. The reasons come
from the RTL and the runs of section 2, and were not proved.

=======  =======================================  ==========================================================
Mutant   Change                                   Why no legal input shows it
=======  =======================================  ==========================================================
94       Position of ROM 7 not reset              The position is wrong only until ROM 7's first start
                                                  after reset, and every live pass reaches ROM 7 through a
                                                  start. Only the two slots before the first pass differ,
                                                  through stage 7's upper flag, and stage 8's window is
                                                  still closed when their words leave stage 7
97       Live flag of ROM 9 kept past position    The flag outlives position 511 only while a block that
         511                                      starts up to 128 cycles after 1,536 has moved stage 8's
                                                  alignment. The output point is still live, so the stage
                                                  9 window is open anyway, and the flag ends before
                                                  position 256, where the ahead point would take it
104      Live flag of stage 4 kept past position  The same for a block up to 5 cycles after 1,536. The
         511                                      new pass already holds stage 2's and ROM 3's windows
                                                  open, and the old pass stage 6's
=======  =======================================  ==========================================================

A proof of 97 and 104 needs the block spacing of the interface and helper
assertions on the alignment of each pair of trackers. Blocks a few cycles
apart would keep either flag alive up to the next point's start, where it
would begin a pass of its own. A proof of 94 needs the words of stage 7's
delay line, 64 words of 24 bits. Neither was reached within this run.

5 Sign-Off After
================

Run 20h repeated run 20a with the proofs committed. Its mutants check is
shown below (survivor lines cut).

.. code-block:: text

   PASS  bench        14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 75 s
   all pass 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The survivors are the same six as in run 20a, and the caught counts are
unchanged.

6 Not Done and Open
===================

* No bench test was added, so the engine's control count stays at 14 of
  20, exactly the bar.
* Mutants 94, 97 and 104 remain open (section 4).
* The proofs of 90 and 100 hold under the memory test rule, which the
  interface document states for the top, and rest on the macro reading
  that a read sets the output word and a write leaves it, as the kit
  models in ``tb/models`` do. That the compare points are the only readers
  of the changed pins is read from the RTL.
* The bad input of 100 is shown by k-induction failing, not by a trace
  from reset, since no search reached its depth.
* ``make prove-mutant-top-92`` took 915 s (run 20g) against 171 s in run
  19y. ``make prove-mutant-top-92-bist`` covers the same claim and more in
  1 s.
* The top's function checks were not run.
