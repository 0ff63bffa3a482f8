==========================================
Run 16: Mutant Survivors With Open Benches
==========================================

Release 1.3's sign-off leaves eight surviving mutants in the engine and one
at the top. With the benches open again for release 1.4, each survivor was traced
cycle by cycle through the RTL in search of an input sequence that the
interface allows and that changes an output. None was found, so no bench
test was added and the caught counts stand where they were. Top mutant 92
is proved to change no output under the top's drivers (``make
prove-mutant-top-92``). Run 10 had argued it equivalent on a wrong reading
of the mutant, and it does change an engine's output when the engine's
enable falls for a single cycle, which the top never gives. Engine mutant
99 is proved to change no output under any inputs (``make
prove-mutant-engine-99``). The other seven engine survivors remain open: no
legal input exposes them, but no proof of this was reached.

1 Runs
======

The runs of this record are listed below. The benches and
``designs/pc_engine.json`` are those of commit 6339ec0, since no test was
added, so the top's function checks were not run again.

======  ==========================================================  ==========================================  ==========
Run     Command                                                     Result                                      Time
======  ==========================================================  ==========================================  ==========
16a     ``signoff run signoff/pc_engine.toml --only                 bench, coverage, mutants pass; 28 of 30     2 min
        bench,coverage,mutants --out /var/cache/rosebud/so/         and 14 of 20 mutants caught
        mut_engine`` at 6339ec0
16b     ``make prove-mutant-top-92`` at c6481e8                     PASS, both assertions proved                146 s
16c     ``make prove-mutant-top-92-bad`` at c6481e8                 FAIL at step 1,026, as it must              60 s
16d     Differential search on the sign-off's mutated engine        no difference on any survivor               -
        (scratch, not kept)
16e     Equivalence checker, six runs on four survivors (scratch,   no pass (tools/README.rst, section 5)       43 min
        not kept)
16f     ``make prove-mutant-engine-99`` at c6481e8                  PASS by k-induction over 3 steps            1 s
16g     ``make prove-mutant-engine-99-bad`` at c6481e8              FAIL at step 1, as it must                  1 s
======  ==========================================================  ==========================================  ==========

The caught counts before and after are given in the table below. Before is
the sign-off of the release 1.3 build that this run started from, and run
16a gave the same verdict for every mutant of the engine's draw.

===============  =======  ==========  ===========
Level            Draw     Before      After
===============  =======  ==========  ===========
``pc_engine``    all      28 of 30    28 of 30
``pc_engine``    control  14 of 20    14 of 20
``rosebud_das``  all      30 of 30    not run
``rosebud_das``  control  19 of 20    not run
===============  =======  ==========  ===========

The mutants check of run 16a is shown below (survivor lines cut).

.. code-block:: text

   PASS  bench        13 of 13 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 16 s
   PASS  mutants      2 of 2 items passed, 89 s
   all pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

2 Top 92, ``in_live & enable`` Stuck at 1
=========================================

2.1 What the Mutant Does
------------------------

The mutant holds the whole term ``in_live & enable`` at 1, so ``live_input``
is set in every cycle of ``in_first``, whatever ``in_live`` and ``enable``
are. Run 10 (section 3.7) read it as ``enable`` stuck at 1, which leaves the
term equal to ``in_live``. The FFT's ``in_first`` is ``fft_first``, set by a
block start or by the inverse start at block cycle 1,024. A block start
comes with ``enable_reg`` at 1. The inverse start can come in the one cycle
after ``enable_reg`` falls, since ``running`` clears an edge later. The
mutant then sets ``previous_live``, and if ``enable_reg`` is back at 1 in the
next cycle the dropped pass runs on through the FFT as a live inverse pass.
In a scratch simulation of the engine alone, enable low for the one cycle
at transfer cycle 1,024 after ``in_first`` gave 384 results that the design
does not give, from cycle 1,702 of that simulation on. The same drop one to four cycles
earlier or one to two later changed no output.

2.2 Why the Top Never Exposes It
--------------------------------

``das_engine_feed`` registers an engine's ``enable``, ``in_valid`` and
``in_first`` from ``en_core`` at the same edge, so a block reaches the engine
only with ``enable`` at 1, and a replica strobe only with it at 0.
``en_core`` is ``cfg_enable & cfg_ready_core`` registered on ``clk_core``.
``cfg_enable`` changes on ``clk_cfg`` edges alone, and ``clk_cfg`` is
``clk_core`` divided by 2, so it stays low for two ``clk_core`` samples at
least. ``cfg_ready_core`` follows ``rst_cfg_n``, which is low for 16
``clk_core`` cycles at least. An engine's ``enable`` therefore never falls for
a single cycle, and the mutant's pass dies at the next edge with every live
flag.

2.3 Proof
---------

``scripts/proof_harness.v`` builds these rules in front of the engine as
logic (``engine_fed_by_top``): ``enable`` is the request ANDed with the
request of the cycle before, so that every low lasts two cycles, a block is
passed only with ``enable`` and a strobe only without it. The core reset
stays a free input, which covers more than the top gives. The miter
``miter_top_92`` of ``scripts/mutant_miters.sv`` drives the design and the
mutated copy, each behind the harness, with the same inputs and asserts
that the two readers of the mutated term agree in every cycle:
``window_stage1``, and ``previous_live`` ANDed with ``enable_reg``, which is
how ``live_input``, ``window_stage2`` and ``u_position_rom3`` read it. All
other logic of the two engines is identical and reads the term only
through these, so their agreement from reset on gives equal registers and
equal outputs. Kit cells and macros are black boxes, outside the cone of
the compare points. abc pdr proved both assertions (run 16b).

.. code-block:: text

   [build/mutant_proofs/top-92/proof] summary: engine_0 (abc pdr) returned PASS
   [build/mutant_proofs/top-92/proof] DONE (PASS, rc=0)
   top-92: PASS expected, 2 assertions, sby exit 0 after 146 s

The bad input is the same proof with ``SHORTEST_LOW = 1``, where ``enable``
follows the request as the engine's own interface allows. It must fail, and
it failed at the inverse start (run 16c).

.. code-block:: text

   [build/mutant_proofs/top-92-bad/proof] summary:   failed assertion miter_top_92.previous_live at scripts/mutant_miters.sv:55.9-56.104 step 1026
   [build/mutant_proofs/top-92-bad/proof] summary:   failed assertion miter_top_92.window_stage1 at scripts/mutant_miters.sv:54.9-54.107 step 1026
   [build/mutant_proofs/top-92-bad/proof] DONE (FAIL, rc=2)

The equivalence checker was tried first on the whole engine behind the same
harness and ended without an answer after 8 minutes, so the model checker
stands in for it here.

3 Engine 99, ``enable_reg`` Without Its Reset
=============================================

Without its reset ``enable_reg`` follows ``enable`` while the core is in
reset. Every register that it gates is cleared by the reset, and since
release 1.2 the replica write strobe is gated by ``enable`` and
``rst_core_n`` directly rather than by ``enable_reg``. Only the replica
RAM's address pins differ, while the RAM is idle, so the mutant changes no
output under any inputs. Run 10 (section 3.6) found a difference only
through the strobe gating that release 1.2 replaced.

The miter ``miter_engine_99`` compares every reader of ``enable_reg``
(``u_control``'s registers, the FFT's live flags and clock windows, the
replica RAM's enable, write enable and, while enabled, address,
``spectrum_valid``, the product write, ``result_valid`` and
``replica_pending``), and with them the trackers' positions and inverse
flags and the port registers that these read, so that the assertions are
inductive. k-induction over 3 steps proved all eight assertions from reset
(run 16f). The bad input resets ``enable_reg`` to 1 in place of 0, which loses a
replica write taken at the edge before a reset. Its proof failed at the
first step (run 16g), and the engine bench built on that copy fails
``reset_write`` and ``reset_traffic`` on the read-back.

.. code-block:: text

   [build/mutant_proofs/engine-99/proof] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/mutant_proofs/engine-99/proof] DONE (PASS, rc=0)
   engine-99: PASS expected, 8 assertions, sby exit 0 after 1 s
   [build/mutant_proofs/engine-99-bad/proof] summary:   failed assertion miter_engine_99.replica_enable at scripts/mutant_miters.sv:164.9-165.95 step 1
   engine-99-bad: FAIL expected, 8 assertions, sby exit 2 after 1 s

The first form of the miter left out the top bit of ``previous_position``
by a width error, and induction failed on it.

4 Engine Survivors Without Proof
================================

Each of the seven is listed below with the only change it makes and the
reason that no legal input carries that change to an output. The reasons are
worked from the RTL and were not proved.

=======  ======================================  ==============================================================
Mutant   Change                                  Why no legal input shows it
=======  ======================================  ==============================================================
18       Stage 9 delay RAM written on the        A write on the falling edge stores the word that the design
         falling edge                            stores at the next rising edge. Only a reset asserted in the
                                                 low half of a stage 9 cycle leaves one more word, which every
                                                 live pass overwrites in its first 256 cycles, before any
                                                 live output reads it
90       Replica RAM read at the ahead           The word goes to the multiply, clocked only on
         position in every enabled cycle         ``spectrum_valid`` two cycles after a live read, and to a
                                                 read-back, whose read is made with ``enable_reg`` at 0
98       Product RAM read from block cycle 1     Writes keep the port, and the capture register is read from
                                                 cycle 1,024, when it holds the read of cycle 1,022 in both
29, 94   Position of stage 4 (29) or ROM 7       The position is wrong only until the upstream point first
         (94) not reset                          passes ``LAG - 1``, while every live flag is clear. At ROM 7
                                                 the upper flag of stage 7 differs in the two slots before the
                                                 first pass, whose words leave in slots of no live pass
96, 102  Live flag of ROM 9 (96) or stage 4      The flag outlives position 511 only while a new pass has
         (102) kept past position 511            realigned the point upstream, for fewer than 127 (ROM 9) or 6
                                                 (stage 4) cycles, in which the passes on both sides hold the
                                                 same clock windows open and no next tracker starts
=======  ======================================  ==============================================================

For 96 and 102 the bound on the extra cycles
needs passes to start 512 cycles apart or more, which the block spacing of
1,536 cycles gives. Blocks restarted every few cycles could keep the flag
alive, so these two hold only under the interface's spacing rule.

No proof was reached for any of the seven. The equivalence checker compares
a macro at its pins, where mutants 90, 98 and 99 change an address or a
read while the word goes unused, and where mutant 18 inverts a clock. With
the memories written as logic for the proof, the engine grew to about
195,000 cells and the checker found no relation in 9 minutes. Mutant 96
ended without an answer, and mutant 102 with free inputs gave a difference
at a delay memory's data pin in frame 3,734, whose trace was not kept, so
it is not known whether that run broke the block spacing. abc pdr on mutant
102 behind a harness that holds blocks 1,536 cycles apart had no answer
after 30 minutes, and that harness was not kept.

5 Search
========

The candidate sequences of the task were also run in a scratch
differential bench, the design from ``rtl/`` beside the sign-off's own
mutated engine (``mutants/mutated.v`` of the release 1.3 build's mutants
check, one mutant switched on), with ``out_valid`` and ``out_data`` compared in every cycle
after reset. Each run drew 60 events (84,544 cycles with the first seed): blocks
1,536 cycles apart or more, idle gaps of up to 8,000 cycles, enable low for
1 to 12 cycles with replica reads inside, replica reads right after a
disable, and core resets asserted at a random point of a cycle, with enable
high or low, and released 0.1 ns after a rising edge. With 25 seeds no
survivor differed in any run. Caught mutants 91 and 100 differed in the
first seed, and the design against itself did not. The search proves
nothing and was not kept.

6 Not Done and Open
===================

* No bench test was added, so the control figure of the engine stays at 14
  of 20, exactly the bar.
* Seven engine survivors (18, 29, 90, 94, 96, 98 and 102) have neither a
  catching test nor a proof. Section 4 gives the reasoning. Mutants 96 and
  102 rest on the block spacing, the others on no input rule.
* The proofs of top 92 and engine 99 compare the readers of the mutated
  logic, and that these are its only readers is read from the RTL, not
  checked by a tool.
  It holds for one engine behind the harness, which stands for the top's
  feed and is itself reasoned from ``das_engine_feed`` and the clock
  relation, not proved on the top.
* The sign-off's mutants check still counts top 92 and engine 99 as
  survivors, since its own proof does not settle them. The top's function checks
  were not run again.
* Run 10's section 3.7 is left as written. This record corrects its
  reading of mutant 92.
