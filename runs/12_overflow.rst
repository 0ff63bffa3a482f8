===================================================
Run 12: Top Floorplan Against Global-Route Overflow
===================================================

The layout of record, kept by releases 1.0 and 1.1, ends the top's final
global route 37 tracks over the capacity held back for the detailed router,
on 37 gcell edges, after six attempts in runs 07 and 08. Three more changes
of the top's floorplan, each taken from the congestion report and the
placement picture, brought it to 10 tracks on 10 edges. The whole sign-off
of that layout (run 12a) then failed the electrical check on AXI4-Lite
inputs that the new floorplan let the router lead round, a fourth change
against that made the overflow worse, and a fifth without the wider gap
ended at 23 and 29 tracks. The layout was not kept, and the row
stays on signoff/pending with the record's 37 tracks and this run's best
figure.

1 Causes and Changes
====================

Each change was judged on the top's full flow from the floorplan on (about
a minute a run), at the route stage's global route and at the eco stage's
final one, with the engine's layout unchanged.

* **Band gap.** The two engines of a column stack their buses, 190 wires on
  about 605 um, in the same columns. The buses reach the gap between the
  band and the south engines and must fan out there on Metal3 and Metal5
  before they cross the north row of SRAMs on TopMetal1, the only vertical
  layer over it. At 20 um the gap gave them little room. At 35 um, which
  brings the die to 3,009.68 by 2,325 um (6.998 mm2, within the 7 mm2
  limit), TopMetal1's overflow at the route stage fell from 44 to 28 tracks.
* **Ring 0 shifted west.** The remaining edges were mostly horizontal ones
  that filled the whole height of the 180 um channel between the rings at
  their east ends (x 1,332 to 1,418 um), where the band's east-west traffic,
  the control block and the AXI4-Lite bus meet. Ring 0 now stands 80.16 um
  west of ring 1, which opens the south row between ring 0 and bank 0 to
  the full height of the band there. The column cleared.
* **Pin edges on gcell boundaries.** The north row's pin edges lay 0.36 to
  0.73 um inside a 7.2 um gcell, so that gcell counted as macro on the
  lower layers where the buses leave TopMetal1 and the SRAMs' pins are
  reached. Each pin edge is now lifted to the next gcell boundary (ring 1 to
  410.40 um, banks 2 and 3 to 439.20 um, the gauge delay to 489.60 um), and
  the gcells under the pins are wholly free.

The overflow after each change is listed below, in tracks, from the
router's own line (``GRT-9010``).

================================================  ===========  ===========  ======================
Layout                                            Route stage  Eco, final   Extracted setup / hold
================================================  ===========  ===========  ======================
Layout of record, run 08 (commit 93b3c6a)         96           37           +0.497 / +0.104 ns
Band gap 35 um                                    53           25           +0.505 / +0.099 ns
Band gap and ring 0 shifted                       15           11           +0.253 / +0.096 ns
All three (commit 0d5c86f)                        2            14           +0.514 / +0.107 ns
All three, clk_cfg aim 4.82 ns (commit f5cd358)   7            10           +0.508 / +0.104 ns
AXI4-Lite pins east of the channel as well        -            55           +0.435 / +0.106 ns
================================================  ===========  ===========  ======================

The eco stage adds the repair's buffers and reroutes, which takes the near
clean route of the route stage back up to 10 to 14 tracks. The edges that
remain lie where the ring 1 to bank 2 gap meets the channel (x 1,368 to
1,425 um, y 316 to 446 um) and at bank 3's pin edge, as the congestion
report of commit f5cd358 gives them::

   Horizontal  capacity 23 usage 24  (1375.2, 316.8) - (1382.4, 324.0)
   Horizontal  capacity 23 usage 24  (1411.2, 396.0) - (1418.4, 403.2)
   Vertical    capacity 11 usage 13  (1418.4, 432.0) - (1425.6, 439.2)
   Vertical    capacity 24 usage 25  (1411.2, 439.2) - (1418.4, 446.4)
   Vertical    capacity 2  usage 3   (2376.0, 432.0) - (2383.2, 439.2)

.. image:: img/12_top_congestion.png

2 Clock Aim
===========

The new floorplan moved the clock pins' region west with ring 0, and
routing with the slow corner's maximum RC then added 0.13 to 0.16 ns to
``clk_cfg``'s tree, against 0.03 to 0.10 before. The insertion check failed
on commit 0d5c86f::

   FAIL clk_cfg insertion 5.057 to 5.149 ns at slow, 18 of 149 sinks over 5.1 ns
   FAIL clk_cfg port registers 5.069 to 5.102 ns at slow, 2 of 86 outside 4.8 to 5.1 ns

As the clock script says for a change of floorplan, the aim was set again:
4.82 ns for ``clk_cfg`` in place of 4.90 (commit f5cd358). The check then
gives ``clk_cfg`` 4.951 to 5.033 ns with its port registers at 4.957 to
4.988 ns, and ``clk_core`` 4.131 to 5.034 ns with its port registers at
4.920 to 4.973 ns.

3 Sign-Off and Why It Was Not Kept
==================================

Run 12a, ``signoff run signoff/rosebud_das.toml`` at commit f5cd358 (the
layout of all three changes with the new clock aim), passed 32 checks and
failed one (26 min, check lines in 12/top_whole.txt)::

   FAIL  electrical   22 of 28 items passed, 97 s
         fail slew/func/slow_1p08V_125C: 7 pins over; worst load_slew12470/A 1.422 ns (at most 1),
              ANTENNA_196/A 1.41 ns (at most 1)

Every own check of ``make signoff`` passed on the same layout (commit
1ac0411, with the top's tester patterns rewritten for its new chains),
among them flat timing at +0.360 ns of setup and +0.042 ns of hold in func,
and the insertion check. The seven pins lie on three AXI4-Lite inputs,
``s_axil_wdata[13]``, ``[4]`` and ``[11]``. Their pins are on the north
edge at x 1,598 to 1,634 um. With the wider band gap the router led
``s_axil_wdata[13]`` down the channel between the engines, east along the
gap on Metal5 to cross bank 2 on TopMetal1 at x 2,064 um, and back west to
its first cell at x 1,617 um: 3.26 mm against 1.94 mm on the layout of
record. No cell can stand on that path outside the band, so the post-route
repair had no place for a buffer, and the antenna diode that the first
route had put at the old sink, 330 um east, stayed on the net.

A fourth change put the AXI4-Lite pins east of the channel, over engine 3,
so that their bus would cross bank 2 in columns that no engine bus uses.
It raised the final overflow to 55 tracks (extracted setup +0.435 ns) and
was dropped at global route.

A fifth try kept the 20 um gap of the layout of record with the other two
changes, so that the die stays at 6.952 mm2 and the inputs have no wide gap
to run along. It ended at 23 tracks, with every slew within its limit
(``signoff run --only electrical,slack``: worst 0.896 ns, setup +0.520 ns,
hold +0.102 ns), but with 879 ``clk_core`` sinks over 5.1 ns (up to 5.175
ns). With ``clk_core`` aimed 0.09 ns lower to meet the insertion limit, the
placement moved and the overflow came to 29 tracks, with the flow's own
setup estimate at +0.157 ns. Both figures lie within the spread that the
placement's draw gave the earlier attempts (12 to 61 tracks), so this
layout was not taken through a whole sign-off either.

The main figures of run 12a, beside those of the layout of record (run
11f), are listed below.

===========================================  ========================  ========================
Figure                                       Run 11f (93b3c6a)         Run 12a (f5cd358)
===========================================  ========================  ========================
Die                                          3,009.68 x 2,310 um,      3,009.68 x 2,325 um,
                                             6.952 mm2                 6.998 mm2
Global-route overflow, final                 37 tracks                 10 tracks
Setup, slow max RC                           +0.542 ns                 +0.449 ns
Hold, fast min RC                            +0.099 ns                 +0.084 ns
Worst slew against the 1 ns limit            0.964 ns                  1.422 ns (7 pins over)
Power on the workload                        162.8 mW                  162.4 mW
===========================================  ========================  ========================

Commit 85be567 reverts the three changes, and the layout, views, feed points
and tester patterns are again those of release 1.1 (a rebuild gave its final
DEFs, netlists and view checksums byte for byte).

4 Not Done and Open
===================

* The target of no overflow is missed after eleven attempts. The layout of
  record keeps 37 tracks; the best figure, 10 tracks, came with a layout
  that broke the slew limit.
* A layout that keeps the wider gap would need the AXI4-Lite inputs held to
  their straight path (a routing guide or a region for their first
  buffers at the north row), or a place for a buffer outside the band. Neither
  was tried.
* The floorplan with the wider gap uses 6.998 of the SoC's 7 mm2.
