============================================
Run 05: Both Levels at FFT_WIDTH 12 to GDS
============================================

.. image:: img/05_top_place.png

Both levels ran from the final RTL of the trial-netlist work (commit 4c89480)
through detailed routing, antenna repair, fill and GDS, and CI ran the same
flow from a clean clone in 10 min 19 s (``ci: 15 passed, 0 failed``).

The top's first band of 176 rows gave 49.0% utilization and a die of
7.133 mm2. The band is now the smallest that holds the top's cells at 60%,
with the ADC pins on Metal3 and Metal5 so that a 35 um strip above the
keep-out serves them. That gave 165 rows at 59.3% and a die of 6.985 mm2.
A trial with half-density strips along the SRAM pin edges raised the top's
global-route overflow from 5 to 25 tracks and was dropped.

===============  ============  ==========  ==========  ========  ===  ===========
Level            Placed WNS    Routed WNS  Hold WNS    Overflow  DRC  Area
===============  ============  ==========  ==========  ========  ===  ===========
``pc_engine``    +0.481 ns     +0.616 ns   +0.079 ns   1         0    1.208 mm2
``rosebud_das``  +0.505 ns     +0.432 ns   +0.066 ns   5         0    6.985 mm2
===============  ============  ==========  ==========  ========  ===  ===========

The overflow is against the capacity held back for the detailed router, with
no edge short of tracks, and detailed routing is clean. The insertion check
found 46 top registers clocked at up to 5.119 ns at max RC, over 5.1 ns.
Both stay open in signoff/pending. The full sign-off command was not run.
