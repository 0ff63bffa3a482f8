==============================================
Run 07: Whole Sign-off of ``rosebud_das``
==============================================

.. image:: img/07_top_route.png

The routed top of commit 183cc15, drawn by ``make pictures`` from its final
DEF at 3 um a pixel: the four engines (``u_engine0`` to ``u_engine3``) in
two rows along the north edge, the band with its two SRAM rows (gauge delay,
ring 1 and unwrap banks 2 and 3 in the north row, ring 0 and banks 0 and 1
in the south row), and the PLL keep-out in the south-west corner. TopMetal1
wires cross the engines from their pins and from the AXI4-Lite pins on the
north edge.

1 Runs
======

The sign-off command ran whole on the top, in modes ``func`` and ``shift``,
at the slow corner with maximum RC, the typical corner and the fast corner
with minimum RC, with the engine's views of run 06.

======  =============  ========  ============  ========================================================
Run     Layout         Verdict   Time, memory  Failing checks
======  =============  ========  ============  ========================================================
07a     a5b67fe        FAIL      26 min, 4.9   electrical (16 pins over 1 ns of slew, worst 1.142 ns),
                                 GB            drc (5 Metal4 notches of 75 nm at engine pins)
07b     d6bbd06        FAIL      24 min        routing (1 Metal4 spacing miss at an engine pin),
                                               drc clean but its pending row left standing;
                                               electrical listed as open
07c     183cc15        OPEN      23 min, 4.7   electrical only (6 pins over 1 ns of slew, worst
                                 GB            1.312 ns, listed); 30 checks pass; written with
                                               ``--record``, the run of record
======  =============  ========  ============  ========================================================

Before run 07a, partial runs (``--only``) on the layouts between them found
and led to these fixes, each in its commit:

* Slew on constant nets: repair had strung buffers and inverters behind tie
  cells (391 clear pins up to 2.1 ns). The flow now gives every pin of such
  a tree its own tie cell and holds the tie nets.
* Port buffers: setup repair had removed 18 AXI4-Lite input buffers.
* Constant outputs and unread address bits: listed under ``[[allow]]`` with
  the interface's reasons.
* scan_mode's net to the clock gates (1.16 ns): the flow now times it as a
  false path instead of holding it constant, so that repair sees its slew.
* An engine output at 318 fF against its pins' 300 fF: the engine's outputs
  are loaded with 0.35 pF (run 06c).
* The routing check timed out after 30 minutes on the 61 MB engine abstract:
  the abstract now covers Metal1 to Metal5 above its pin strip (60 kB), and
  the check took 10 minutes.

Run 07a's notches came from the abstract, which had cut each engine wire
stub back from its pin: the top's via on the pin then ended 75 nm from the
stub's jog inside the engine. With the stubs part of the pins, run 07b's
DRC was clean, and its routing check found one spacing miss against the
engine wire that continues a stub north; every shape that touches a pin or
its stubs within the 3 um pin strip is now part of the pin (run 07c).

The port budgets now bind by mode: in ``shift`` the sdc check's audit reads
``set_input_delay 10.000000 ... -max`` on every ``scan_in`` pin, and the
project fault that keeps them at 1 ns in shift (tests/faults/shift_budget.patch)
is caught by the check's item ``input_delay/shift`` ("[0, 1] ns against the
mean clock arrival"), in run 07a and again in 07c.

2 Check Lines of the Run of Record
==================================

From ``scripts/signoff_excerpt.py`` (lines cut at 150 characters):

.. include:: 07/top_run.txt
   :literal:

3 Worst Paths
=============

The five worst setup and hold paths of each clock in each mode, at the slow
corner with maximum RC and the fast corner with minimum RC, from the sign-off
run's path reports (the engines are their timing views):

.. include:: 07/top_paths.txt
   :literal:

Flat across the hierarchy, with each engine's routed netlist and extracted
parasitics (``make check-flat-timing``), the five worst paths through an
engine's pins. In func mode the chains' scan inputs are timed into the
engines' scan data pins, and they are the worst of those paths; every
path between the top and an engine keeps at least 2.1 ns of setup and
0.21 ns of hold.

.. include:: 07/flat_boundary_paths.txt
   :literal:

The project's own checks on the same layout:

.. include:: 07/own_checks.txt
   :literal:

.. include:: 07/insertion.txt
   :literal:

4 Global-Route Congestion
=========================

.. image:: img/07_top_congestion.png

The final global route before detailed routing ends with 37 tracks over the
capacity held back for the detailed router, on 37 gcell edges, none short of
the layers' own tracks; detailed routing is clean (routing check, 0
violations). The picture shows the band between ring 0 and ring 1 and the
gaps between ring 1 and bank 2 above and ring 0 and bank 0 below (x 990 to
1440 um, y 210 to 440 um), with the edges over capacity outlined: a column
at x 1375 to 1418 um, where the vertical wires between the two gaps cross
the band, and a row at y 388 to 403 um under ring 1's pins. The others lie
under the north row's pins between x 2030 and 2620 um. The figure moved
between 5 and 37 tracks over the layouts of this session with no change of
floorplan; three attempts, each on a cause read from the map, are listed in
signoff/pending, and none reached zero.

5 What Limits the Top
=====================

* Setup at the slow corner: the framer's ring 1 read (6.93 ns of SRAM
  access) into its capture registers, +0.541 ns; the band's logic has more.
* Hold at the fast corner: the unwrap banks' write data into bank 1,
  +0.054 ns, the SRAM's hold time against a register beside it; flat across
  the hierarchy, +0.042 ns inside an engine, and at least +0.21 ns on paths
  through an engine's pins.
* The AXI4-Lite pins stand on the north edge, 1.9 mm of wire over the
  engines from the band, with no row within reach for a buffer beside a
  pin: the inputs, driven from outside by the SDC's ``sg13g2_buf_4``, and
  some long two-pin nets in the band exceed 1 ns of slew.
* The clock chains' aim: routing adds 0.1 to 0.26 ns to the placed estimate
  at clk_core's port registers, and that figure moves by 0.1 ns from one
  layout to the next, against a window of 0.2 ns between the port
  registers' 4.8 ns and the latest sinks' 5.1 ns.
