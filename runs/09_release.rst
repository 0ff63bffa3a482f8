==========================================
Run 09: Release 1.0
==========================================

The release runs of the sign-off command judged the layouts of run 08 with
the release bars, after the hand-off views were committed (``[[rebuilt]]``)
and the GDS merge stopped writing time stamps. The layouts are the same: a
full rebuild at commit f119116 gave the final DEFs, netlists and SPEF of
93b3c6a byte for byte.

1 Runs
======

======  =========  ==================================================  ==============  ===============  ========================================
Run     Commit     Command                                             Verdict         Time, memory     Note
======  =========  ==================================================  ==============  ===============  ========================================
09a     366b9f3    ``signoff run signoff/pc_engine.toml --release``    PASS, release   8 min, 3.9 GB    32 checks pass, ``rebuilt`` included
09b     e2d7756    ``signoff run signoff/rosebud_das.toml --only ...   PARTIAL         2 min            Renewed the top's figures in
                   --record`` (bench, size, placement, routing,                                         runs/signoff.csv
                   power, slack, exceptions, constrained, levels)
09c     e2d7756    ``signoff run signoff/rosebud_das.toml --release``  PASS, release   13 min, 4.6 GB   33 checks pass, ``frozen`` not
                                                                                                        applicable
09d     ec20f44    ``make signoff`` from a clean clone                 FAIL            23 min           Own checks pass; ``pc_engine``: size,
                                                                                                        gatesim, equiv and record could not read
                                                                                                        ``build/pc_engine/synth.v``
09e     f28cbb4    ``make signoff SIGNOFF_FLAGS=--release`` from a     PASS, release   30 min, 5.5 GB   Own checks pass; 31 and 32 checks pass,
                   clean clone                                                                          ``lock`` not applicable
======  =========  ==================================================  ==============  ===============  ========================================

Between 09a and 09c only documents changed, and runs/signoff.csv by run
09b. Commit ec20f44 moves the layout tool's call of the own checks into the
tool layer and changes no input of the sign-off.

Run 09d found a fault of ``make signoff``: only the synthesis targets copy
the synthesized netlist to ``build/LEVEL/synth.v``, which the sign-off
reads, and ``make signoff`` did not call them, so the engine's size,
gatesim, equiv and record checks failed on a missing file (``files.synth:
there is no file build/pc_engine/synth.v``). The same run showed make
removing the top's timing views as intermediates when it ended. Commit
f28cbb4 makes ``signoff`` build the syntheses, keeps every built file, and
passes ``SIGNOFF_FLAGS`` to the sign-off command, so that the release runs
can be made from a clean clone. Run 09e is release 1.0's run of record.

Run 09b had to follow 09a. A first try with ``--release --record`` stopped
at once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``). A partial run without ``levels`` then
wrote 37.4 mW for the top, its own cells alone, since the engines' power
counts only where the ``levels`` check finds the engine's run on the same
GDS, and the engine's GDS had new bytes (the time stamps); that record was
not kept.

2 Check Lines
=============

Run 09a, ``pc_engine``:

.. include:: 09/engine_release.txt
   :literal:

Run 09c, ``rosebud_das``:

.. include:: 09/top_release.txt
   :literal:

The rebuilt check compared the twelve committed text views with those just
built, for example ``views/rosebud_das/rosebud_das_slow.lib 0 entries differ
from build/rosebud_das/views/rosebud_das_slow.lib``. The figures equal those
of runs 08b and 08c: setup +0.542 ns and hold +0.099 ns at the top, +0.696
and +0.056 ns in the engine, 162.8 mW and 31.3 mW, IR drop 0.12% and 0.07%.

3 Clean Clone
=============

Run 09e cloned commit f28cbb4 into an empty folder, with an empty home
folder, and ran ``make signoff SIGNOFF_FLAGS=--release``: syntheses, both
layouts to GDS, the views, the project's own checks, then the sign-off
command with the release bars at each level. Every verdict and figure of
runs 09a and 09c came out again, and the 22 view checksums equal those of
doc/release_views.txt byte for byte. The ``lock`` check was not applicable
there, since the clone has no copy of the locked limits beside it; it
passed in runs 09a and 09c.

The own checks (pass lines and the deliberate failures that each check
rejects):

.. include:: 09/clone_own.txt
   :literal:

The sign-off's check lines, ``pc_engine`` then ``rosebud_das``:

.. include:: 09/clone_engine.txt
   :literal:

.. include:: 09/clone_top.txt
   :literal:
