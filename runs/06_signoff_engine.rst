==========================================
Run 06: Whole Sign-off of ``pc_engine``
==========================================

.. image:: img/06_engine_route.png

The routed engine of commit a5b67fe (the figure above, drawn by ``make
pictures`` from its final DEF: the delay 256 and replica RAMs in the north
row, the delay 128 and product RAMs in the south row, signal wires on every
layer). The sign-off command ran whole on it, in modes ``func`` and
``shift``, at the slow corner with maximum RC, the typical corner and the
fast corner with minimum RC.

1 Runs
======

======  =============  ========  ============  =======================================================
Run     Layout         Verdict   Time, memory  Failing checks
======  =============  ========  ============  =======================================================
06a     d098982        FAIL      14 min, 3.9   electrical (45 clear pins over 1 ns of slew), record
                                 GB            (no runs/signoff.csv yet)
06b     139207b        PASS      16 min, 4.1   none; written with ``--record``
                                 GB
06c     a5b67fe        PASS      16 min, 3.9   none; written with ``--record`` into runs/signoff.csv
                                 GB
06d     acfdbc5        PASS      15 min, 4.0   none; record compared; the bench holds the run with a
                                 GB            reset inside a block; the layout is that of 06c
======  =============  ========  ============  =======================================================

Run 06a read the layout of the first session's flow. Its only design miss was
slew on the clear pins of registers without a reset: synthesis had tied
groups of eight behind one ``sg13g2_buf_1`` each, and a group spread across
the engine (``in_data_reg[31]`` by the pins, the capture registers of the
delay 128 in the south row) reached 1.364 ns. The flow's timing holds a
tied net constant and never saw it. Synthesis now ties each clear pin alone,
and the layout gives every pin a tie cell beside it (commit 34d29e4). A
margin of 30% on repair_design's slew was tried first and left 27 pins over
(1.52 ns), since repair does not act on a constant net; it was not kept.

Commit 139207b also spread the engine's 95 pins to 14 Metal4 tracks apart
for the top (run 07). Commit a5b67fe loads the engine's outputs with
0.35 pF, what a north engine's wire to the band extracted to at the top
(318 fF against the output pins' 300 fF), so that the engine's output
buffers drive it. Run 06d, on the same layout with the bench's new run
(a reset inside a block), is the engine's sign-off of record: setup
+0.696 ns, hold +0.056 ns, 31.3 mW on the random run, coverage 98.7% of
lines and 97.7% of branches, 93% of the mutants and 70% of the control
mutants caught, every check passed (31, and record compared with 06c).

The mutants that survive (named in the check's notes): the position
trackers' counters without their reset, a tracker's ``!= 511`` term stuck
at 1, ``ahead_live`` stuck at 1 in the replica read, ``block_cycle >=
READ_FIRST`` stuck at 1 in the product read, ``enable_reg`` without its
reset, and the clock of a delay RAM inverted. By reading, the counters
restart at every frame's start and the stuck terms act only where the live
flags are already clear, so the outputs may not change; this is not proved.
The run with a reset inside a block does not catch them.

2 Check Lines of Run 06d
========================

The verdict line of each check as the command printed it (lines cut at 150
characters), from ``scripts/signoff_excerpt.py``. The first run's lines are
in 06/engine_first_run.txt.

.. include:: 06/engine_run.txt
   :literal:

3 Worst Paths
=============

The five worst setup and hold paths of ``clk_core`` in each mode, at the slow
corner with maximum RC and the fast corner with minimum RC, from the sign-off
run's own path reports, condensed by ``scripts/path_excerpts.py`` to the
start and end points, the slack and the two stages with the most delay.

.. include:: 06/engine_paths.txt
   :literal:

What limits the engine:

* Setup at the slow corner: the twiddle ROMs' position counters and twiddle
  registers into the twiddle multiplies of stages 7 and 9, and the products
  into the delay RAM of stage 9 (+0.696 to +0.710 ns); no path is within
  0.69 ns of the 8 ns period.
* Hold at the fast corner: the input registers into the replica RAM
  (+0.056 ns), the RAM's hold time against a register beside it, padded by
  the flow's hold buffers.
* Shift mode times the same memory paths, and its 40 ns period leaves setup
  far from binding; hold there equals func, since the memory paths pass no
  scan multiplexer.
