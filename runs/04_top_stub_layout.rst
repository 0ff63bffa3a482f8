=============================================
Run 04: Top Layout on a Plan-Size Engine Stub
=============================================

.. image:: img/04_top_stub_place.png

The top's real netlist (first synthesis) ran through detailed routing against
a stub engine of the plan's size, 1,480 by 785 um, to test the floorplan
before the engine's own abstract existed. The die was 3,010 by 2,320 um.

===============================  ==========================
Figure                           Value
===============================  ==========================
Setup WNS, placed                +0.516 ns
Setup WNS, routed and extracted  +0.636 ns
Hold WNS, routed                 +0.100 ns
Router violations                0
Antenna violations               0
Mean clock arrival               4.84 ns (clk_core), 4.90 ns (clk_cfg)
Band utilization, 181 rows       73.7%
===============================  ==========================

Timing and routing closed, but the band started at 73.7% against the 60%
target. Reaching 60% needed 197 rows and a die of 7.16 mm2, over the SoC's
7 mm2. The top's 5,816 flops were the cause, and 2,480 of them formed the
marker delay line, a bit for each of the 2,368 samples between a marker and
the start of its record.

The marker rule now allows at most 32 accepted markers within 2,304 samples,
which only marker periods under 72 samples can reach. The delay line becomes a
queue of 32 sample numbers. With the top's own logic smaller, the band can
reach 60% within 7 mm2.

The run with the real W = 16 engine abstract gave a die of 4,005 by 2,310 um,
which the floorplan script refuses.
