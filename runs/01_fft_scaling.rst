================================
Run 01: FFT Scaling on the Model
================================

The first model of the engine halved in all nine FFT stages, as the first
specification stated. Generating the workload case at ``FFT_WIDTH`` 16 showed
the compressed backscatter of a half-scale input (4,600 rms a part) at about
7.4 LSB rms, 1.9 at W = 14 and 0.7 at W = 12. Each pass lost the square root
of 512 on a noise-like block, so the stream that the gauge and CORDIC work on
carried almost no information at the widths the area budget allows.

The specification now halves only in the odd stages and saturates in the even
ones, for a forward gain of 1/32. A stage pair then keeps the level of a
noise-like block, and the kept results become the convolution divided by 2g.

The table below compares the two schedules on the regenerated cases (model
only, W = 16).

==================================  ============  ===============
Figure                              All stages    Odd stages only
==================================  ============  ===============
y rms, workload (LSB)               7.4           1,878
y peak, workload (LSB)              -             23,411
Saturated y samples, all top cases  0             0
FFT rounding error, forward (rms)   -             0.66 LSB
==================================  ============  ===============

A coherent tone now saturates the forward pass above 1/16 of full scale, which
the engine cases exercise on purpose. The RTL followed in a later commit.
