=====================================
Run 20: Memory Test Program, Graded
=====================================

The SoC's functional test of the memories (integration notes, sections 7.4
and 7.5) now runs as written: the memory test, step 1 with every bit of
replica word 0 alone set and alone clear, step 2 with words 0, 511, 2^j and
511 - 2^j, then a known replica and settings with ``RECORD_BINS`` at 4,096
and two back-to-back records compared bin for bin with the model. The
records are the case ``tests/cases/memory_program``, written by
``scripts/memory_program_case.py`` from the model. Each step prints its own
verdict. The program runs on the routed netlists of both levels linked
together, in the top bench's ``registers`` run on the RTL, and once for
each of 232 stuck functional pins on the RTL.

1 Runs
======

The runs of this record are listed below. Runs 20.1 to 20.4 were made at
commit aaee64b, 20.5 and 20.6 at commit 0276ef7, whose benches are those of
aaee64b, and 20.7 at commit 75c2b55, all on the layouts of commit 3cff10d.

======  ===================================================  ==============================================  ======
Run     Command                                              Result                                          Time
======  ===================================================  ==============================================  ======
20.1    ``make check-memory-program``                        PASS, 6 steps, 43,830 cycles, 8,192 bins        26 s
20.2    ``make check-memory-program-bad``                    3 bad inputs, each refused for its cause        41 s
20.3    ``make grade-memory-program``                        232 faults, 211 detected, 21 missed with        683 s
                                                             reasons; selection ignored: 0 of 232 detected
20.4    ``signoff run signoff/rosebud_das.toml --only        bench 16 of 16, coverage 3 of 3 passed          65 s
        bench,coverage --out /var/cache/rosebud/so/
        memtest_top``
20.5    The same with ``--only gatesim``                     24 of 24 passed, the program included           57 s
20.6    The same with ``--only mutants``                     30 of 30 and 19 of 20 (control) caught, as      189 s
                                                             before, survivor 92
20.7    ``make check-kits``                                  PASS, ``registers`` 145,915 cycles identical    62 s
                                                             (102,124 before the program)
======  ===================================================  ==============================================  ======

Run 20.1 simulates 22 s on 4 threads with the kit's cell and SRAM models.
Run 20.2 refuses the committed case with one expected bin changed (the case
check), the routed netlist with address pin 3 of engine 1's product memory
held at 0 (``PROGRAM FAIL record 0`` after the memory test and steps 1 and
2 passed), and the case with bin 1,000 of record 1 one LSB off (``record 1
bin 1000: tdata 0043fad0, expected 0043fad1``). Run 20.3 ran 8 one-thread
runs side by side from one build for each list, the fault-free run first.

2 Sign-off Budget
=================

The program joins the ``registers`` run after its two memory tests, so the
top bench keeps its 12 runs. The run times of the sign-off's bench are
listed below, before (commit 6dbb850) and after (run 20.4). Coverage is
unchanged at 99.447% of lines and 98.932% of branches.

====================  ===========  ===========  ==============
Figure                Before       After        Budget
====================  ===========  ===========  ==============
``registers`` run     1.14 s       1.95 s       -
All 12 runs           7.75 s       8.74 s       40 s
``registers`` length  817 us       1,167 us     -
====================  ===========  ===========  ==============

The sign-off's bench runs the program on the RTL, so no separate RTL target
was needed. Since ``check-kits`` replays the ``registers`` run, the sky130
netlist now takes the program's inputs as well (run 20.7).

3 Fault Grading
===============

Each fault holds one functional pin of one macro at 0 or at 1 from time
zero, selected by ``+fault=N`` in one build of the RTL. The graded macros
are engine 0's replica, stage 9 delay and product memories, ring 0, the
gauge delay and unwrap bank 0. The data bits are the lowest, middle and
highest that the function reads (the wrapper's ``CHECK_MASK``). A run ends
at the first step that fails, which is the step named. The results are
listed below, condensed to pin groups from
``build/memory_program/grade/coverage.rst``.

===========  ================  =================  ==========  ==========
Role         Pin               Function           Stuck at 0  Stuck at 1
===========  ================  =================  ==========  ==========
replica      A_ADDR[0] to [8]  address            step 2      step 2
replica      A_MEN             chip enable        step 1      missed
replica      A_WEN             write enable       step 1      step 2
replica      A_REN             read enable        step 1      missed
replica      A_DIN[0]          data in            step 1      step 1
replica      A_DIN[15]         data in            step 1      step 1
replica      A_DIN[31]         data in            step 1      step 1
FFT delay    A_ADDR[0] to [7]  write address      record 0    record 0
FFT delay    A_MEN             write port enable  record 0    missed
FFT delay    A_WEN             write enable       record 0    missed
FFT delay    B_ADDR[0] to [7]  read address       record 0    record 0
FFT delay    B_MEN             read port enable   record 0    missed
FFT delay    B_REN             read enable        record 0    missed
FFT delay    A_DIN[0]          data in            record 0    record 0
FFT delay    A_DIN[11]         data in            record 0    record 0
FFT delay    A_DIN[23]         data in            record 0    record 0
product      A_ADDR[0] to [8]  address            record 0    record 0
product      A_MEN             chip enable        record 0    missed
product      A_WEN             write enable       record 0    record 0
product      A_REN             read enable        record 0    missed
product      A_DIN[0]          data in            record 0    record 0
product      A_DIN[11]         data in            record 0    record 0
product      A_DIN[23]         data in            record 0    record 0
ring         A_ADDR[0] to [8]  write address      record 0    record 0
ring         A_MEN             write port enable  record 0    missed
ring         A_WEN             write enable       record 0    missed
ring         B_ADDR[0] to [8]  read address       record 0    record 0
ring         B_MEN             read port enable   record 0    missed
ring         B_REN             read enable        record 0    missed
ring         A_DIN[0]          data in            missed      missed
ring         A_DIN[15]         data in            record 0    record 0
ring         A_DIN[31]         data in            record 0    record 0
gauge delay  A_ADDR[0] to [7]  write address      record 0    record 0
gauge delay  A_MEN             write port enable  record 0    missed
gauge delay  A_WEN             write enable       record 0    missed
gauge delay  B_ADDR[0] to [7]  read address       record 0    record 0
gauge delay  B_MEN             read port enable   record 0    missed
gauge delay  B_REN             read enable        record 0    missed
gauge delay  A_DIN[0]          data in            record 0    record 0
gauge delay  A_DIN[15]         data in            record 0    record 0
gauge delay  A_DIN[31]         data in            record 0    record 0
unwrap bank  A_ADDR[0] to [8]  address            record 1    record 1
unwrap bank  A_MEN             chip enable        record 1    record 1
unwrap bank  A_WEN             write enable       record 1    record 1
unwrap bank  A_REN             read enable        record 1    missed
unwrap bank  A_DIN[0]          data in            record 1    record 1
unwrap bank  A_DIN[31]         data in            missed      record 1
unwrap bank  A_DIN[63]         data in            missed      record 1
===========  ================  =================  ==========  ==========

The memory test detected none of the faults, since the kit's model takes
the BIST port in place of the functional pins. Every unwrap bank fault
shows first in record 1, because the first record writes the unwrap state
without reading it. The target's summary was the following.

.. code-block:: text

   GRADE PASS 232 faults graded, 211 detected, 21 missed; step 1 9, step 2 19, record 0 156, record 1 27; table in build/memory_program/grade/coverage.rst
   GRADE PASS 232 runs with the selection ignored, 0 detections
   grade-memory-program: run time 683 s, 8 runs side by side

The pins that are not graded are the tied ones (``A_DLY`` and ``B_DLY`` at
1, the bit masks at all ones, a 2P macro's ``A_REN``, ``B_WEN`` and
``B_DIN``), the BIST port, which the memory test covers, and bits 31:24 of
the FFT delay and product memories, which are written as 0 at
``FFT_WIDTH`` 12 and never read.

4 Misses
========

The 21 misses fall in the five classes listed below. The reasons come from
the RTL and the kit's model, not from a proof.

==================================================  ======  =================================================================
Faults                                              Number  Reason
==================================================  ======  =================================================================
2P ``A_MEN``, ``A_WEN``, ``B_MEN``, ``B_REN``        12      Redundant in function. A port's enable and its write or read
at 1 (FFT delay, ring, gauge delay)                         strobe carry the same signal, and the macro acts only with both
                                                            at 1.
1P ``A_MEN`` at 1 (replica, product)                2       Adds reads only, since ``A_WEN`` still gates writes, and the
                                                            function takes read data only in the cycle after its own read.
1P ``A_REN`` at 1 (replica, product, unwrap bank)   3       A write also drives the written word out (the model's
                                                            write-through), which is never taken.
Ring ``A_DIN[0]`` at 0 and 1                        2       Bit 0 of the sample's I part, which the engine's input shift
                                                            to ``FFT_WIDTH`` 12 drops with bits 3:1.
Unwrap bank ``A_DIN[31]`` and ``A_DIN[63]`` at 0    2       Bit 3 of a bin's fading count, which two records can raise to 2
                                                            at most, so every word written holds 0 there.
==================================================  ======  =================================================================

By that reasoning the first four classes leave every word that the
function takes unchanged, so a longer program would miss them too. The
last one needs a bin that is weak in eight records in a row, which a
program of two records cannot give.

5 Cause and Fix
===============

A first grading, not kept, forced the macro's pins themselves. The
simulator joins a port's net across the hierarchy, so each force also held
every other load of the net that drives the pin: the gauge delay's data-in
faults failed step 1 at a read of the replica, and ring ``A_WEN`` at 1 was
detected through the ring's ``A_MEN``. The faults now go on the kit
model's multiplexer behind each pin, which takes the BIST port while
``BIST_EN`` is 1, so that a fault stays on its one functional pin and the
memory test sees the macro as built. The netlist's deliberate fault in run
20.2 is forced the same way.

6 Not Run
=========

The grading runs on the RTL only, with one instance of each role and three
data bits of each. Data-out pins, the other instances and the netlists are
not graded. The whole ``make signoff`` was not run. The sky130 netlist runs
the program only beside the IHP netlists in ``check-kits`` (run 20.7), where
its ports are compared and its bins are not checked against the model.
