=====================================
Run 03: Engine Layout at FFT_WIDTH 16
=====================================

.. image:: img/03_engine_w16_place.png

The engine's flow ran from the W = 16 netlist through placement, clock tree,
global route and one ECO round. The outline follows from 64% starting
utilization of the scan netlist, with the macro rows of the plan: delay 256 and
replica in the north row, delay 128 and product in the south row, and a logic
strip beside them.

The first global route overflowed on 1,213 edges, all at the east end of the
channel between the macro rows, where every net between the channel and the
rest of the engine had to leave. A 150 um channel floor, 80 um passages between
the macro columns and a 50 um passage along the east edge brought it to 0.

==========================  =============  ========  ==========
Stage                       Setup WNS      TNS       Hold WNS
==========================  =============  ========  ==========
Placed, ideal clock         +0.336 ns      0         -0.659 ns
Clock tree and repair       +0.382 ns      0         +0.102 ns
Global route                +0.559 ns      0         -0.155 ns
ECO round                   +0.779 ns      0         +0.100 ns
==========================  =============  ========  ==========

The outline came to 1,977.6 by 786.2 um, a third wider than the plan's 1,480
um. Two such engines side by side give a die 3,985 um wide, so this width
cannot serve, which confirmed the choice of W = 12 (run 02). Detailed routing
was not run.
