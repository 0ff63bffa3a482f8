=====================================
Run 02: Trial Synthesis and FFT_WIDTH
=====================================

The first syntheses ran at the slow corner (1.08 V, 125 C) with the
technology LEF for wire estimates, same-polarity registers and registers kept
as the RTL names them. Cell counts below include the macros and exclude
nothing, and the area includes the macros (352,000 um2 in an engine).

===============  =========  =======  ======  ==========  ===========
Level            FFT_WIDTH  Cells    Flops   Area (um2)  Worst slack
===============  =========  =======  ======  ==========  ===========
``pc_engine``    16         37,516   6,509   965,582     -1.28 ns
``pc_engine``    14         33,362   5,789   897,580     -0.94 ns
``pc_engine``    13         31,439   5,429   865,985     -1.04 ns
``pc_engine``    12         29,371   5,069   830,014     -1.21 ns
``rosebud_das``  -          26,354   5,816   1,483,965   -1.09 ns
sky130, whole    16         119,766  31,852  8,178,161   -1.97 ns
===============  =========  =======  ======  ==========  ===========

The worst slack is the synthesis tool's own figure before any repair, with
ideal clocks and wires by fan-out. The worst paths were the first stages of
the twiddle and replica multipliers and, at the top, a CORDIC stage and the
gauge's partial products.

At W = 16 an engine needs about 613,000 um2 of standard cells before scan,
over half of it in 6,509 flops (127 delay words of 32 bits alone take 4,064).
With scan twins at 64% utilization that is an engine of about 1.55 mm2 and a
die of over 9 mm2. W = 12 is nearest the planned 27,000 cells an engine and
saves 22% of the engine's cell area, so ``FFT_WIDTH`` is set to 12, as the
plan's review (DR-2) foresaw.
