# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level of release 1.5.2 after routing](runs/img/20_top_route.png)

## Status

**Release 1.6** adds test logic that makes more of the block's stuck-at
faults testable by scan, and lays both levels out again with it from
release 1.5.2's floorplans and flow. In `scan_mode` each memory wrapper
XORs its SRAM's input pins into observe scan flops (`rtl/sram_observe.v`,
43 flops in the block) and holds every macro enable off, so the SRAMs are
neither read nor written in shift and capture, and the top holds its
functional inputs (`adc_*`, `s_axil_*`, `m_axis_tready`) at 0. The layout
gives each macro one tie cell per value and per eight tied pins, 73 an
engine and 146 at the top, where release 1.5.3 had one a pin (552 and
1,110). The budget of run record 22 chose this logic from release 1.5.3's
fault lists. `REVISION` reads 0x00000106. Nothing changes in function,
which `make check-rtl-equal-1.5` proves by equivalence of the RTL with
`scan_mode` at 0 against release 1.5's at both levels and in both kits,
and the pins and outline are release 1.5's (`make check-pins`). The layouts
are those of commit a0b3054, with chains of at most 739 flops.

`make atpg` on the routed netlists of commit a0b3054 gives 870 capture
patterns (25.78 ms at 25 MHz) and 98.62% stuck-at test coverage (91.73%
fault coverage) of 812,766 collapsed faults on the flat run, 99.00% for the
engines' share and 96.30% for the top's, and the engine alone (a trial)
gives 369 patterns and 98.83% (integration notes, section 7.6.6). A trial on
a first layout, with the observe flops behind a gated clock, gave 98.51%
flat, 98.85% for the engines' share and 96.48% for the top's. Release 1.6
is commit b1025c4: run 22y, `make -j4 signoff SIGNOFF_FLAGS=--release`
from a clean clone with an empty home folder, passed at both levels and
grades in 65 minutes (SIGNOFF PASS with 31, 31, 32 and 32 checks and
the release bars), with every own check, the stuck-at ones beside the
sign-off runs, the flat checks and the views' sums equal to
`doc/release_views.txt`. CI from a clean clone of 8603323 passed its 33
steps in 23 minutes (run 22z). The whole runs of the working tree with
`--record` (22d to 22k) give the figures of record; there the engine failed
only the planted-fault check, whose patches were then written again for
the new wrappers, and the top only `levels`, which read that engine run
(with, in 22h, an error of the mutants check, whose bench did not start).
The engine's metal-only ECO trials pass on the new layouts (22u, 22v); the
top's (22w, 22x) are open. The commits after b1025c4 add records and
documents. The release notes are
[doc/release_notes.rst](doc/release_notes.rst).

**Release 1.5.3** is commit a0ee2af. It added stuck-at capture patterns
and a fault coverage report to release 1.5.2's netlists and layouts, with
the RTL of release 1.5 file for file and `REVISION` at 0x00000105. Its flat
run gave 896 patterns and 97.56% test coverage, 97.97% for the engines'
share and 95.08% for the top's, short of the aim of 98% (run record
[runs/21_stuck_at.rst](runs/21_stuck_at.rst)). Run 21y, `make -j4 signoff
SIGNOFF_FLAGS=--release` from a clean clone, passed at both levels and
grades. Its notes are
[doc/release_notes_1.5.3.rst](doc/release_notes_1.5.3.rst), its text views
stay under `views/release_1.5.3` and its test views' sums are in
`doc/release_test_views_1.5.3.txt`.

**Release 1.5.2** is commit fa15da4, with its layouts of commit 32be856,
which release 1.5.3 keeps. It is release 1.5's logic laid out with
parasitics and timing views that agree with the sign-off's own extraction,
signed off at 125 MHz and 133.33 MHz from one layout (runs 20m, 20n, 20q
and 20r). Its notes are
[doc/release_notes_1.5.2.rst](doc/release_notes_1.5.2.rst), its run record
[runs/20_parasitics.rst](runs/20_parasitics.rst) and its views' sums
`doc/release_views_1.5.2.txt`.

Releases 1.5.1, 1.5, 1.4, 1.3 and 1.2 are rebuilt from clean clones of
87e76da, 480db97, 98ec069, 4aa7c48 and f16a79d with `make -j4 signoff`.
Their text views stay under `views/release_1.5.1`, `views/release_1.5`,
`views/release_1.4`, `views/release_1.3` and `views/release_1.2`, and their
notes are [doc/release_notes_1.5.1.rst](doc/release_notes_1.5.1.rst),
[doc/release_notes_1.5.rst](doc/release_notes_1.5.rst),
[doc/release_notes_1.4.rst](doc/release_notes_1.4.rst),
[doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) and
[doc/release_notes_1.2.rst](doc/release_notes_1.2.rst).

**RTL freeze** is declared at commit 86cd40f. An RTL change from there on
names the report line, review finding or failing test that needs it.
Release 1.4's names design review rows R5-1 and R5-2, release 1.5's row
R6-1, and release 1.6's the stuck-at budget of run record 22. Releases
1.5.1 to 1.5.3 change no RTL (`make check-rtl-1.5`).

Closed:

- The full first pass of sign-off at both levels, with coverage and RTL
  freeze, and closure to SIGNOFF PASS at both levels (runs 06 to 08).
- Releases 1.0 to 1.3 (runs 09, 11, 13 and 14), release 1.4 (run 17),
  release 1.5 (run 18), release 1.5.1 (run 19), release 1.5.2 (run 20) and
  release 1.5.3 (run 21).
- Test logic for the stuck-at test in release 1.6: SRAM input observation,
  macro enables and the top's functional inputs held in `scan_mode`, and one
  tie cell per value and per eight pins of each macro, with nothing changed
  in function. `make check-rtl-equal-1.5` proves the RTL with `scan_mode` and
  `scan_en` at 0 equal to release 1.5's at both levels and in both kits, and
  its spoiled twin, each file's terms in `~scan_mode` turned to `scan_mode`,
  must fail every proof that reads the file. It replaces `check-rtl-1.5` in
  CI and in `make signoff`.
- The interface specification at release 1.6: `REVISION` at 0x00000106,
  what `scan_mode` holds at the ports, and the rules that it left open where
  requests, resets and back-pressure meet (sections 4.1, 4.3 and 4.4): when
  a write counts as waiting, when the output FIFO counts as full, a record
  dropped behind a last bin that waits, the `clk_core` edge from which a
  stop discards bins (the second after the one at which `s_axil_bvalid`
  rises for the `ENABLE` write, the fourth after `rst_cfg_n` falls), a core
  access that a cfg reset cuts, and the handshake after a reset.
- The last numbered sample (specification, section 3.1), how Sample to
  output bin is counted and its range by kind of bin, 2,045 to 2,048 cycles
  (specification, section 8), and `TRUNCATED` left clear by a record's last
  bin that waits for room (interface specification, section 4.3).
- The stuck-at aim of 98% test coverage of collapsed faults on the figures
  of record: 98.62% on the flat run and 99.00% for the engines' share, on the
  routed netlists of commit a0b3054 (`make atpg`, integration notes,
  section 7.6.6).
- Hand-off parasitics and timing views that agree with the sign-off: the SPEF
  of each corner is the sign-off's extraction, equal net for net on both
  levels at every corner (every net over 10 fF within 2%, `make
  check-parasitics`, with a spoiled twin), each corner's Liberty is
  characterized on that corner's parasitics, and the flow's repair after
  routing reads the corner it repairs for. The flow's last timing equals the
  sign-off's within 5 ps (run record 20, section 2).
- The engine's Liberty against its layout, an own check that the sign-off
  does not make: every setup, hold and clock-to-output arc at the slow and
  fast corners against the routed netlist and the sign-off run's parasitics
  (`make check-engine-liberty`, seen failing on release 1.5.1's Liberty and
  on a spoiled copy). The top's slack through each engine pin group beside
  the flat slack of the same paths is in runs/20/engine_boundary_1.5.2.txt
  (`make report-engine-boundary`).
- Flat timing across the hierarchy, clock insertion and the port-register
  window on the sign-off's own netlists and parasitics, at both grades, every
  mode and both corners, after the whole runs in `make signoff`, on the
  layouts of commit a0b3054: +0.617 ns of setup at 8.0 ns, +0.117 ns at
  7.5 ns and +0.092 ns of hold; clk_core's sinks at 4.586 to 4.990 ns and
  its port registers at 4.824 to 4.946 ns, clk_cfg's at 4.859 to 4.925 ns
  (limit 5.05 ns, window 4.8 to 5.05 ns). The checks fail on a missing
  file, an unannotated net or a run of another layout (`make
  check-layout-bad`, seven spoiled cases).
- The functional memory test program of the integration notes (section
  7.5) as written: in the top bench's `registers` run on the RTL, and on the
  routed netlists of both levels linked together (`make
  check-memory-program`, with a spoiled twin). Its fault grading on the RTL
  (`make grade-memory-program`, 13 minutes) detects 211 of 232 stuck
  functional pins of one macro of each role; the 21 misses are listed with
  their reasons in runs/20/memory_program.rst.
- Engine mutants 90 and 100 proved to change no output under the
  interface's memory test rule, and top mutant 92 proved with `bist_start`
  free (`make prove-mutants`, each proof with a bad twin in `make
  prove-mutants-bad`).
- The port requirements. Only the memory and clock-gate wrappers differ by
  kit, and the sky130 netlist, synthesized from the same RTL as the IHP
  layouts, matches the routed IHP netlists cycle for cycle, with and without
  back-pressure and through the top bench's `registers` run with its two
  memory tests and the functional test program. The sky130 netlist reads the
  same `REVISION`.
- The hand-off views of both levels, with LEF, Liberty and SDC committed
  under `views/`, and the integration notes.
- Shift simulation of every chain, and the tester's flush and 0011
  patterns, with the spare flops and the test logic's flops in the chains.
- The 133 MHz speed grade of release 1.5's logic on the same layout as the
  125 MHz grade (specification, section 9), with its own design files and
  configurations written from the 125 MHz ones (`make grades`, held by
  `make check-grades`).
- Hold of at least 30 ps at the fast corner at each level, in every mode
  and grade, and in the flat timing: 119 ps in the engine (runs 22d and
  22e), 107 ps at the top (runs 22h and 22i), and 92 ps flat.
- The memory BIST of all 23 SRAMs at both levels, its power and static IR
  drop in own configurations at both grades (runs 22f, 22g, 22j and 22k).
- Spare groups at both levels, their places and mix in the integration
  notes (section 8.5) and `doc/spare_groups_*.txt`, and the metal-only ECO
  stage, whose engine trial is signed off on release 1.6's layouts at both
  grades (`make eco-checks`, runs 22u and 22v); the top's trial is open
  (below).
- The SoC sees no change at the ports: the routed netlists equal release
  1.5's, 1.4's, 1.3's and 1.2's RTL, taken from git, at `m_axis_*` and
  `s_axil_*` in every cycle of the workload (`make check-ports-1.5` and the
  same for 1.4, 1.3 and 1.2). The pins and outlines are release 1.5's at
  both levels (`make check-pins`), and the RTL with `scan_mode` at 0 is
  release 1.5's by equivalence (`make check-rtl-equal-1.5`). The port
  comparisons ran on release 1.5.3's netlists (run 21y).
- The power goals of release 1.3 at both levels on the workload, and at
  133 MHz the same goals at the same energy per cycle (runs 22d, 22e, 22h
  and 22i).
- The engine bench's `workload` run equals engine 0's ports in the top's
  run over all 34,520 edges (`make check-engine-workload`, in `make ci`).
- Parallel make: every built file has its rule, and `make -j4` builds from
  an empty build folder.
- Stuck-at capture patterns of both levels in STIL 1.0 with their fault
  lists and coverage reports (`make atpg`), the scan rule check before any
  pattern, and own checks that hold the committed files to the routed
  netlists: coverage as committed (`make check-atpg-coverage`), every pattern
  on the gates with 40 shifted serially (`make check-stuck-patterns-LEVEL`),
  210 planted faults of every class agreeing with the lists (`make
  check-atpg-faults`), and the same draw with the kit's SRAM models (`make
  check-atpg-faults-kit`), the two chain-test simulators against each other
  (`make check-chain-simulators`), the scan exit with `BIST_EN` and every
  macro enable watched (`make check-scan-exit`) and each STIL within the
  size budget set before generation (`make check-stil-budget`), each with a
  spoiled twin (run records 21 and 22). The aborted and undecided faults
  are searched a second time at 100,000 backtracks.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 1 gcell edge over the capacity held back for the
  detailed router at the layouts of record (commit a0b3054), a vertical edge
  at the die's north edge that the AXI4-Lite inputs `s_axil_wdata[4]` and
  `[7]` share by one track, with detailed routing clean. This release's
  attempt, from the trial layout's map, gave the long nets their wide rule
  before the full global route, so that its congestion iterations would
  make room. It flagged 43 nets and ended at 17 edges, so it was not kept.
  The layouts of record hold the best figure of every release (release 1.5.2
  ended at 32 edges). The engine's overflow is 0.

Open, a target of the stuck-at test that the sign-off does not judge:

- Stuck-at test coverage of the top's own logic: 96.30% of its collapsed
  faults in the flat run, under the aim of 98%, where the flat run (98.62%)
  and the engines' share (99.00%) meet it. The shortfall comes from three
  groups of faults (`runs/22/budget.txt`, section 4). Faults that need SRAM
  read data, the capture registers' data and scan-enable pins among them,
  stay AU, since no bypass feeds those registers. A multiplexer on the read
  path would cost more than the 7.5 ns grade's margin in that class. The 154
  faults of the top's own logic that only the functional outputs show stay
  unobserved, because their observe logic did not fit the top's spare area.
  Shift-path faults whose flops' D sees an SRAM output stay ND.

Open, the top's metal-only ECO trial on the new layouts:

- The top's trials (runs 22w and 22x, `REVISION` bit 0 moved to a spare
  tie) passed every check that ran, DRC and LVS among them, but `levels`,
  which read the engine's run of record 22d and its failure of the planted
  faults written for release 1.5's RTL. They were stopped before their
  record check, and the trials' own checks on the ECO'd databases did not
  run (run record 22, section 5). The engine's trials passed (22u, 22v).

Known weaknesses, which fail no check:

- Engine control mutant survivors 94, 97 and 104 have neither a test nor a
  proof. No input that the interface allows was found to expose them
  (runs/20/mutants.rst, section 4), and their proofs would need the
  block-spacing rule and the stage 7 delay line's contents in the harness.
  The engine's control mutants are caught at exactly the bar (14 of 20), as
  the sign-off counts them, since a proof does not change its count. The
  proofs of 90 and 100 rest on the interface's memory test rule, on the kit
  models' read and write behaviour and on an ungated model of the clock
  cell, and the bad twin of 100 is a failed induction, since its difference
  lies 1,024 cycles from reset. The sign-off took engine mutant 26 (`active`
  stuck at 1 in `mbist_control`) as proved equivalent, though the `mbist`
  run fails with that change made by hand.
- The fault grading of the memory test program runs on the RTL, one macro of
  each role, three data bits a macro and no data-out pins, with the fault
  on the kit model's input multiplexer behind each pin. Two unwrap bank bits
  (31 and 63 at 0) are beyond any two-record program as the notes write it.
- The engine's Liberty check compares clock to output at loads up to the
  engine's design load of 0.35 pF, leaves out pulse-width, minimum-period
  and clock-tree arcs, output transitions, pin capacitances, the typical
  view and modes shift and capture, and allows 15 ps on clock to output,
  the model's own error between its table points.
- The top's sign-off times the engines by their Liberty. On release 1.5.2's
  layouts it agrees with flat timing through every engine pin group within
  7 ps, but for `scan_out`, whose hold it reads 69 ps better (0.516 against
  0.447 ns), and `rst_core_n`, whose setup it reads 0.23 ns worse
  (runs/20/engine_boundary_1.5.2.txt; release 1.5.1's Liberty read hold up
  to 199 ps better, runs/20/engine_boundary.txt). The flat check holds
  every path through the pins to 30 ps of hold.
- The estimates before routing keep the platform's wire values at both
  corners; only the repair after routing reads each corner's extraction.
- Setup margins at 7.5 ns stay thin: +0.278 ns in the engine, on the replica
  memory's read into its capture register (run 22e), and +0.117 ns at the
  top (run 22i) and in flat timing, on framer ring 0's read into its capture
  register.
- The top's clock aims (4.81 ns for clk_core, 4.85 ns for clk_cfg) leave
  clk_core a window of about 0.08 ns on the sign-off's extraction: its port
  registers stand 24 ps above 4.8 ns and its latest sink 60 ps below
  5.05 ns. The aims are set again after a change of floorplan or abstract.
- The flat checks accept a run folder of any verdict that holds the layout
  of record, and compare the top's DEF by its sorted lines, since the
  sign-off writes its blockages in another order.
- The top's eco stage routes every signal net wide whose slew at the slow
  corner passes 0.9 ns; on release 1.5.3's layouts it widened four AXI4-Lite
  nets that read 0.96 to 1.08 ns, over the limit of 1.0 ns, before.
- The IHP macros' BIST port bypasses their functional address, data and
  enable pins, so the memory test cannot see faults there; the functional
  test program covers them. The stored-bit faults are modelled at the
  wrapper's write data, not inside the macro. Bits 31:24 of the engine's
  delay and product memories are written by the test but never compared.
- The top's cfg-side flag that refuses ENABLE and replica accesses right
  after a START is answered is not needed at today's timings, so a mutant
  that holds it at 0 would survive. No such mutant was drawn.
- A START in the first cycle after a core reset ends cannot be placed from
  the top's ports. The top bench uses the first START that the slave
  accepts, and the engine bench covers the controller's first edge.
- `rep_we_reg` samples `rst_core_n`, whose assertion is asynchronous, on its
  data input. A reset that falls within the setup time of an edge can leave
  it metastable for that edge. It resolves a cycle before the RAM samples it
  (reasoning, not a test).
- The engine bench's `reset_read` passes on release 1.1 as well.
- `short_disable`'s lead from the fourth FFT stage to the output port and
  its model of the enable path are constants of the present RTL.
- `make check-engine-workload` takes the top's engine inputs that are
  unknown (at edge 0, and `in_data` and `rep_addr` up to the first replica
  write) as equal.
- The spare flops run on the free clock and cost about 0.8 mW an engine at
  their clock pins, and the engine's tree about 1.1 mW more (run 17).
- Synthesis's estimate of the top misses the clock by 0.59 ns at 8.0 ns,
  which layout repairs; the syntheses stay at 8.0 ns for both grades.
- `make signoff-mbist` runs the memory test's configurations with
  `--only power,ir`, where the top counts the engines' power as zero; the
  test-mode figures of record come from whole runs (22f, 22g, 22j, 22k).
- The flat top's DT-chain credit for the engines' faults is carried over
  from the engine's own chain test (`atpg/chain_transfer.py`), on streams
  checked equal in every vector and on the monotony of three-valued
  simulation; only the engines' undetected faults and the top's are
  simulated flat in `make atpg` and `make signoff`. A one-off flat run of
  every candidate on release 1.5.3's netlists (run 21h, 29 minutes) found
  the same 186,992 faults, and it was not repeated on release 1.6's.
- The chain-test simulators are the project's own; the labelled one and the
  bit-parallel one agree on drawn samples and on the whole engine, and the
  gate-level cross-check plants 210 faults, not every one.
- The planted-fault cross-check with the kit's SRAM models (`make
  check-atpg-faults-kit`) accepts a difference only for a UD, AU or ND fault
  that the kit's run detects. On release 1.5.3's netlists the one
  difference was a top scan-enable buffer fault seen through SRAM data
  written during shift. Release 1.6 holds every macro enable off in scan
  mode, which closes that route: on its netlists all 150 engine faults and
  60 top faults agree with the kit's models, and none is detected through
  read data (release run 22y). The draw is still 210 faults, not every
  one.
- The parallel load of the flat top's bench uses a bench flop model built
  from the kit's primitives; its equality with the kit's model is shown on
  the engine's first 100 patterns, and the top's serial sample (40
  patterns) runs on the kit's model.
- The SRAMs take one clock edge in the parallel load instead of 739 shifts;
  this is harmless only while every SRAM output is unknown in the
  expectations.
- The coverage check proves 100 drawn redundant faults again, not all of
  them, and confirms 2,000 drawn detections by a second simulation.
- The engine's own file is a trial, not retargeted onto the top's chains.
- 289 faults stay ND aborted or undecided in the flat run after the second
  pass at 100,000 backtracks, most in the engines' `u_fft` (260), `u_cordic`
  at the top (16) and the engines' `u_replica` (8).
- The stuck-at checks of `make -j4 signoff` start both chain tests in the
  background as soon as the routed netlists exist and give the flat one
  8 threads (`make atpg-chain-start`). Their time beside the sign-off runs
  has not been measured with nothing else running, so the budget of 20
  minutes is not shown met.
- Each wrapper XORs its observed nets into two observe flops, bit i into
  flop i mod 2. A fault that flips an even number of bits that meet in one
  flop, such as a stuck net that reaches two such bits, cancels in the
  parity and stays unseen. The pattern generator simulates the trees, so
  the coverage counts such a fault as untested.
- The equivalence with release 1.5 compares only what the function reads,
  so it does not prove that the observe flops hold in function. They load
  only in `scan_mode` by the RTL, and nothing functional reads them, but no
  check shows them quiet with `scan_mode` at 0, and their spoiled twin
  turns only the terms in `~scan_mode`.
- The observe flops run on the free clock, so their clock pins and hold
  multiplexers draw power in function. A clock gate held off stopped their
  clock in shift too, in the timer, and left the next flop's scan input
  untimed.
- No bench checks the stop rules of the interface specification, sections
  4.3 and 4.4 (the edge from which bins are discarded and so which bin ends
  a cut record), the last numbered sample of the specification, section
  3.1, or the core access that a cfg reset cuts after the slave registered
  it: the top bench accepts any cut point, and these rules were seen only in
  simulations that are not kept.
- No bench checks Sample to output bin by kind of bin (specification,
  section 8): the top bench reports the largest of each pass, and the ends
  of the range for a bin that a stop sends with `tlast` (2,046 and 2,048)
  are read from the RTL, not seen in a simulation.
- The metal-only ECO configurations (`signoff/*_eco.toml`) still describe
  release 1.5.1 in their comments and frozen reasons, and the top's its
  change of `REVISION` from 0x00000105 to 0x00000106 on two bits, while
  `make eco-top` applies release 1.6's change, 0x00000106 to 0x00000107 on
  bit 0.
- `make check-revision-ties` holds its expected value (0x0106) apart from
  the RTL and the bench, and the top's bench uses all 12 of its runs, so a
  new test joins an existing run, as the memory test program joined
  `registers`.

## Targets and results

Figures come from the sign-off runs of release 1.6's working tree on the
layouts of commit a0b3054 (run record 22): 22d and 22e (`pc_engine` at 125
and 133 MHz), 22h and 22i (`rosebud_das`), and 22f, 22g, 22j and 22k (the
memory test's own configurations), and from the release run 22y on the
same layouts (verdicts and the project's own checks). The stuck-at figures
come from `make atpg` on the same layouts. Timing is the sign-off
command's, at the slow corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V, -40 C) with minimum RC, with
5% derates and the specification's uncertainty. Release 1.5.3's figure
(runs 20m, 20n, 20q and 20r) is given in brackets where it differs.

The targets of the 133 MHz grade (specification, section 9) are listed
below.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (22y; working-tree run 22e failed only the planted faults of the old wrappers) | PASS, 32 checks (22y) | met |
| Setup, func, slow max RC | >= 0 at 7.5 / 15.0 ns | +0.278 ns (+0.239) | +0.117 ns (+0.100) | met |
| Hold, every mode, fast min RC | >= +30 ps | +0.119 ns (+0.115) | +0.107 ns (+0.088) | met |
| Flat timing on the sign-off's parasitics (own check) | setup >= 0, hold >= 30 ps | - | +0.117 / +0.092 ns (func; +0.099 / +0.089) | met |
| Power on the workload at 133.33 MHz | <= 37.7 / 185.1 mW | 34.19 mW (33.87) | 178.3 mW (176.5) | met |
| IR drop a level / both added, workload | <= 1.5% / 3% | 0.119% (0.089%) | 0.426%; 0.545% added (0.427%; 0.516%) | met |
| Memory test's power and IR drop at 133.33 MHz (own configuration) | measured, <= 1.5% a level | 19.44 mW, 0.086% (22g) | 137.7 mW, 0.480%; 0.566% added (22k) | met |
| Reset ports' bound | half the period, 3.75 ns | - | met (22i) | met |
| Metal-only ECO trial at 7.5 ns (own configuration) | SIGNOFF PASS, frozen base layers | PASS, a replica gate taken over by a spare (22v) | every check that ran passed but levels, stopped before record (22x); bit 0 of `REVISION` on a spare tie | open |

The targets of the 125 MHz grade and those that both grades share on the
one layout are listed below.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (22y; working-tree run 22d failed only the planted faults of the old wrappers) | PASS, 32 checks (22y) | met |
| Hand-off SPEF against the sign-off's (own check) | every net over 10 fF within 2%, each corner | pass (22y) | pass (22y) | met |
| Engine Liberty against its layout (own check) | 3 ps setup and hold, 15 ps clock to output | pass at slow and fast (22y) | - | met |
| Memory test of every SRAM, at speed | passes, each fault found | 4 SRAMs, 10,248 cycles at the ports (22f) | 7 SRAMs, DONE 10,251 cycles after the start write (22h) | met |
| Functional memory test program (own checks) | runs as written | - | passes on the RTL and the routed netlists; 211 of 232 stuck pins detected on release 1.5's RTL (20y); program passes (22y) | met |
| Power on the workload (goal of release 1.3) | <= 35.4 / 173.6 mW | 32.05 mW (31.75) | 167.1 mW (165.5) | met |
| Power during the memory test (own configuration) | measured | 18.22 mW (22f) | 129.1 mW, engines included (22j) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.778 ns (+0.739) | +0.617 ns (+0.600) | met |
| Hold, every mode, fast min RC | >= +30 ps | +0.119 ns (+0.115) | +0.107 ns (+0.088) | met |
| Flat timing on the sign-off's parasitics (own check) | setup >= 0, hold >= 30 ps | - | +0.617 / +0.092 ns (func; +0.599 / +0.089) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass | met |
| Clock insertion, every sink (own check, sign-off's parasitics) | <= 5.1 ns, 50 ps to spare | 1.307 ns inside the engine (22d) | clk_core 4.586 to 4.990 ns, clk_cfg 4.859 to 4.925 ns | met |
| Port registers' clock (own check) | 4.8 to 5.05 ns | - | clk_core 4.824 to 4.946 ns, clk_cfg 4.859 to 4.915 ns (4.832 to 4.950 and 4.903 to 4.946 ns) | met |
| Pins and outline against release 1.5 (own check) | same pins, edges, order and outline | 101 pins in place | 245 signal pins in place, same outline | met |
| RTL with `scan_mode` at 0 against release 1.5 (own check) | equivalent, both levels and kits | proved (run record 22) | proved (run record 22) | met |
| Ports against release 1.5, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles (also against 1.4, 1.3 and 1.2; 22y) | met |
| Spare of each kind within 150 um of every cell (own check) | each kind | 132.4 um, 72 groups (22y) | 139.1 um, 50 groups (22y) | met |
| Metal-only ECO trial (own configuration) | SIGNOFF PASS, frozen base layers | PASS, a replica gate taken over by a spare (22u) | every check that ran passed but levels, stopped before record (22w) | open |
| Global-route overflow (flow) | 0 | 0 | 1 gcell edge (32) | open |
| Routing, antenna, DRC, LVS | clean | clean (22d) | clean (22h) | met |
| IR drop a level, workload | <= 1.5% | 0.112%, fed at the top's joins (0.083%) | 0.399%, fed at the straps' ends (0.400%) | met |
| IR drop, both levels added, workload | <= 3% | 0.511% (0.483%) | | met |
| IR drop during the memory test (own configuration) | <= 1.5% a level, 3% added | 0.080% (22f) | 0.450%; 0.531% added (22j) | met |
| Die area | <= 7,000,000 um2 | 1,208,260 um2 | 6,997,506 um2 (3,009.68 x 2,325 um) | met |
| Starting utilization (own check) | 64 +- 1% / at most 60% | 64.9% (64.5%) | 59.7% (59.0%) | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 (22h) | met |
| Sample to output bin: from the edge that captures ADC sample s + 2b to the transfer of bin b, sink ready (specification, section 8) | <= 3,000 cycles | - | 2,045 to 2,048 (specification, section 8); 2,046, the largest of the workload case (22h) | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 28,161 (27,936) | 18,737 (18,531) | met |
| Coverage, lines / branches | >= 90% | 98.4% / 97.6% (98.9% / 98.0%) | 99.5% / 98.9% (99.4% / 98.9%) | met |
| Mutants caught, all / control | 85% and 70% | 100% / 70% | 100% / 95% (22i; 1.5.3: 100% / 95%) | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no place under 5 um beside a wider line (22y) | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 739 | 30 chains, at most 739 | met |
| Stuck-at test coverage, collapsed faults (own run, `make atpg`) | aim >= 98% | 99.00%, share of the flat run (98.83% alone; 97.97%) | 98.62% (fault coverage 91.73%; 97.56%), top's share 96.30% (95.08%) | met flat and engines; top open |
| Stuck-at patterns and tester time at 25 MHz | reported | 369, 10.95 ms (trial) | 870, 25.78 ms | met |
| STIL size (own check, `check-stil-budget`) | within the budget set before generation | 3,789,253 of 6,000,000 bytes | 41,905,294 of 64,000,000 bytes | met |
| Committed stuck-at patterns on the routed netlists (own checks) | every value, no difference | pass (22y) | pass (22y) | met |
| sky130 against IHP, cycle for cycle (own check) | identical | - | identical, 34,519, 35,973 and 145,915 cycles (`registers`, with the memory test program; 22y) | met |

## Use

The test command, run by CI on every landing, is

    make ci

It runs the benches through the sign-off command (lock, design, bench,
coverage and mutants of the engine and of the top), the IHP syntheses of
both levels and the sky130 synthesis of the whole design, the layout flow of
both levels at full size through detailed routing, early sign-off of each
level's placed database, the floorplan and scan check, equivalence of each
level's routed netlist with its RTL, the check that only the wrappers
differ by kit, the comparison of the engine bench's workload with the
top's, the revision ties of both kits' netlists and the spare groups of
both layouts, the 133 MHz grade's files against their generator, the RTL's
equivalence with release 1.5's at `scan_mode` 0, and the stuck-at tool's
hand-made cases, the scan rule and chain simulator checks, the engine's
stuck-at STIL on its routed netlist, the scan exit, the STIL size budget and
the stuck-at budget's hand-made cases, each with its spoiled inputs. The benches hold
the memory tests of both levels. It ends with a line `ci: N passed, N
failed`; from a clean clone of commit 8603323, with an empty home folder,
it passed in 23 minutes beside the release run of release 1.6 (33 passed,
0 failed, run 22z, runs/22/ci.txt).

Other targets are listed below.

| Target | Result |
|---|---|
| `make model` | Regenerates the test cases in tests/cases from the model |
| `make synth` | Syntheses of both levels on IHP and of the whole design on sky130 |
| `make layout-pc_engine`, `make layout-rosebud_das` | The layout of a level to GDS |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with their SHA-256 |
| `make views-commit` | Copies the built LEF, Liberty and SDC over the committed ones in `views/` |
| `make release-views` | Writes `doc/release_views.txt` from the built views' SHA-256 in `build/views.sha256`, with the commit it was made at |
| `make engine-feed`, `make engine-feed-commit` | The engine's supply feed points where the top joins it, for the engine's IR check |
| `make scan-patterns` | Writes the tester's STIL patterns in tests/cases/scan from the routed netlists |
| `make atpg` | Writes the stuck-at STIL, fault lists and coverage reports of both levels in tests/cases/scan from the routed netlists, and `doc/release_test_views.txt`, with the chain tests (on release 1.5.3's netlists about 6 minutes for the engine at 4 threads and 14 for the flat rest at 8) and the pattern generation with a second pass at 100,000 backtracks (about 2 minutes for the flat top at 4 threads) |
| `make atpg-chain-start`, `make atpg-chain-wait`, `make atpg-chain-checks` | Start both chain tests in the background as soon as the routed netlists exist, wait for them, and run the stuck-at checks that read their lists; `make signoff` runs them beside the sign-off runs |
| `make atpg-placed` | The same generation on netlists that the router writes from each level's placed DEF, with chain files traced in them, under `build/atpg_placed` and never into tests/cases/scan, to judge test logic before routing (30 minutes on release 1.5.3's placed DEFs) |
| `make atpg-budget`, `make atpg-budget-bad`, `make atpg-budget-unit` | The stuck-at recovery budget: `runs/22/budget_pins.txt` and `runs/22/budget.txt` from the flat model and release 1.5.3's fault list, the generator run on edited copies of the model; a renamed and a foreign fault list, which it must refuse; and its cases on a hand-made model |
| `make check-stil-budget`, `make check-stil-budget-bad` | Each committed stuck-at STIL within its budget (`STIL_BUDGET_pc_engine`, `STIL_BUDGET_rosebud_das`), and the writer refusing the engine's file at half its size |
| `make check-atpg-faults-kit`, `make check-atpg-faults-kit-bad`, `make check-atpg-faults-both` | The planted-fault draw with the kit's SRAM models, each log held to the stand-ins' run (11 minutes on release 1.5.3's netlists); a detected fault marked as differing, which it must refuse; and both draws in one job |
| `make check-atpg-coverage`, `make check-stuck-patterns-LEVEL`, `make check-atpg-faults`, `make check-chain-simulators`, `make check-scan-exit` | The stuck-at checks of the committed files, each with a `-bad` twin (`check-atpg-rules-bad` for the scan rules); `check-scan-exit` watches `BIST_EN` and every macro enable on the kit's SRAM models |
| `make pictures` | Routed pictures of both levels and the top's congestion map |
| `make pin-places` | Writes `flow/LEVEL/pins.tcl`, a `place_pin` command for each signal pin of release 1.5's abstracts (the top's north pins from the die's height), which the floorplans source |
| `make check-pins`, `make check-pins-bad` | Each level's built LEF against release 1.5's pins and outline: every pin on its edge, layer and place along the edge and in its order, no new pin and the same outline (routed stubs and antenna figures left out); and the check on a moved pin, two swapped pins, a POLYGON pin, a missing pin, a wider and a taller top and a missing LEF, which it must refuse |
| `make grades`, `make check-grades`, `make check-grades-bad` | Writes the 133 MHz grade's design files and configurations from the 125 MHz ones (`scripts/grade_configs.py`); holds the committed ones to what it writes, and refuses two spoiled copies |
| `make check-rtl-equal-1.5`, `make check-rtl-equal-1.5-bad` | The RTL with `scan_mode` and `scan_en` at 0 proved equal to release 1.5's, taken from commit 480db97, at both levels with the IHP and the sky130 wrappers, `REVISION`'s minor value set back to 5 for the proof alone (4 proofs, 22 s on release 1.5's own tree); and a copy for each file with its terms in `~scan_mode` turned to `scan_mode`, which every proof that reads the file must refuse |
| `make check-rtl-1.5`, `make check-rtl-1.5-bad` | rtl/ against release 1.5's files by their SHA-256 (doc/release_1.5_rtl.sha256, written from commit 480db97 by `make rtl-freeze-list`), for releases 1.5.1 to 1.5.3, and a changed, a missing and an added file, which it must refuse |
| `make power-breakdown-NAME` | The power of sign-off run NAME by class, unit and memory in build/power, held to its report within 0.5%; `make check-power-breakdown-bad` must refuse five spoiled inputs |
| `make check-ports-1.2` | The routed netlists against release 1.2's RTL, taken from commit f16a79d with its ECO patch, at every bit of `m_axis_*` and `s_axil_*` in every cycle of the top bench's workload, with `m_axis_tready` high and high in 63% of the cycles |
| `make check-ports-1.2-bad` | The check on its spoiled inputs, which it must refuse |
| `make check-ports-1.3`, `make check-ports-1.3-bad` | The same comparison against release 1.3's RTL, taken from commit 4aa7c48, and its spoiled inputs, which it must refuse; `PORT_NETLIST=synth` runs the synthesized netlists |
| `make check-ports-1.4`, `make check-ports-1.4-bad` | The same comparison against release 1.4's RTL, taken from commit 98ec069, and its spoiled inputs; `PORT_NETLIST=rtl` runs the present RTL |
| `make check-ports-1.5`, `make check-ports-1.5-bad` | The same comparison against release 1.5's RTL, taken from commit 480db97, and its spoiled inputs |
| `make check-revision-ties`, `make check-revision-ties-bad` | Each bit of `REVISION` from a tie cell at a gate of its own on both kits' synthesized netlists, value 0x0106, and three spoiled netlists, which it must refuse |
| `make check-spares`, `make check-spares-bad` | Spare groups of both routed levels: the mix, every cell within 150 um of each kind, tied inputs, open outputs, the 16 revision ties with their twins; and three spoiled DEFs, which it must refuse |
| `make spare-places`, `make spare-pictures` | The groups' tables in `doc/spare_groups_*.txt`, and pictures of the spares on the routed layouts |
| `make eco` | The metal-only ECO trials of both levels from the routed databases, with their views and GDS under `build/eco` |
| `make eco-checks` | `eco-signoff`, then the own checks (insertion, port registers, flat timing on the trials' own runs, scan shift, tester patterns) on the trials' databases |
| `make check-engine-workload` | Engine 0's ports in the top bench's workload run against the engine bench's `workload` run, edge for edge |
| `make check-engine-workload-bad` | The check on spoiled recordings, which it must refuse |
| `make prove-mutants` | Top mutant 92 proved to change no output of an engine driven as the top's feed drives it, with no memory test started (`prove-mutant-top-92`, about 170 s) and with `bist_start` free (`prove-mutant-top-92-bist`, 1 s); engine mutant 99 (release 1.4's numbering, `enable_reg` without its reset) under any inputs (1 s); engine mutants 90 and 100 under the memory test rule (2 s each) |
| `make prove-mutants-bad` | Each proof's bad twin (enable free to fall for one cycle, `enable_reg` reset to 1, a replica read beside a write, a product read left out), each of which must fail |
| `make check-parasitics`, `make check-parasitics-bad` | The views' SPEF of each level and corner against the sign-off's run of the same layout (`build/signoff/LEVEL`), every net over 10 fF within 2% in capacitance and resistance and none missing; and a SPEF 3% heavier and one with a net cut off, which it must refuse |
| `make check-engine-liberty`, `make check-engine-liberty-bad` | The engine's Liberty at the slow and fast corners against its routed netlist and the sign-off run's parasitics, every setup, hold and clock-to-output table point (3 ps and 15 ps), about 5 minutes; and a copy with one setup and one clock to output 0.1 ns smaller, which it must refuse by pin |
| `make report-engine-boundary` | The top's worst slack through each engine pin group beside the flat slack of the same paths, both grades, into `BOUNDARY_RECORD` |
| `make check-memory-program`, `make check-memory-program-bad` | The integration notes' functional memory test program on the routed netlists of both levels linked together, and a changed case, a stuck address pin and a wrong expected bin, which it must refuse |
| `make grade-memory-program` | The program's fault grading on the RTL: 232 stuck functional pins, 8 runs side by side, about 13 minutes, with the coverage table in `build/memory_program/grade/coverage.rst` |
| `make eco-signoff` | The ECO trials' whole sign-off at both grades, the engine's first (`SIGNOFF_FLAGS` applies) |
| `make signoff` | Syntheses, layouts and views, then the full sign-off of each level at both grades (the engine's two configurations side by side, then the top's) with the project's own checks in the background beside them, the stuck-at chain tests and both fault cross-checks among them, then the checks that read the sign-off runs (flat timing, insertion, `check-layout-bad`, parasitics, the engine's Liberty), the power breakdowns and `signoff-mbist`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-mbist` | The memory test's power and static IR drop at both levels and grades, each in its own configuration (`signoff/*_mbist.toml`, `--only power,ir`); the top's figure then leaves the engines out, so the figures of record come from whole runs of the configurations, the engine's first (runs 19o, 19p, 19s and 19t) |

Make runs in parallel. `make -j4` is safe for the syntheses, the layout
stages and `layout-LEVEL`, `views`, `feed`, `engine-feed`,
`pictures`, `reports-*`, `equiv-*`, `check-*`, the project's own checks
together, and `signoff`, whose own checks run in parallel and whose
sign-off runs go two at a time, the engine's grades before the top's. `ci` runs its steps one by one on
purpose. The `bench-*` and `early-*` targets are sign-off runs and go one at
a time. `scan-patterns` writes what `check-scan-patterns`, `check-patterns-*`
and `check-scan-bad` read, `model` writes what the benches read, and
`views-commit`, `feed-commit`, `engine-feed-commit`, `pin-places` and
`clean-LEVEL` change files that others read, so none of these runs beside
them. Every layout job runs 4 threads.

The project needs the installed sign-off command `signoff`, the IHP SG13G2 and
sky130 kits, the OpenROAD flow's platform files, OpenROAD and KLayout for
pictures, the GDS merge and the extraction of the routed layouts, GNU patch, git with the history back to
releases 1.2 and 1.3 (for `check-ports-1.2` and `check-ports-1.3`), Yosys with its SystemVerilog reader
and SBY (for the mutant proofs), and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in [tools/README.rst](tools/README.rst).
`build/` holds every result and is rebuilt by make from the committed files.
runs/signoff.csv is written by `signoff run --record` from the runs of
record.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification: data path, arithmetic, clocks, floorplan, timing plan, speed grades |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the rules where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | Notes for the SoC integrator |
| [doc/release_notes.rst](doc/release_notes.rst) | Release 1.6: test logic for the stuck-at test, new layouts, figures and view checksums |
| [doc/release_notes_1.5.3.rst](doc/release_notes_1.5.3.rst) | Release 1.5.3: stuck-at patterns and coverage, open items, test view checksums |
| [doc/release_notes_1.5.2.rst](doc/release_notes_1.5.2.rst) | Release 1.5.2: parasitics and timing views from the sign-off's extraction on a new layout of release 1.5's logic, figures of both grades, view checksums |
| [doc/release_notes_1.5.1.rst](doc/release_notes_1.5.1.rst) | Release 1.5.1: the 133 MHz grade |
| [doc/release_notes_1.5.rst](doc/release_notes_1.5.rst) | Release 1.5: the memory BIST |
| [doc/release_notes_1.4.rst](doc/release_notes_1.4.rst) | Release 1.4: spares, `REVISION`, the metal-only ECO stage |
| [doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) | Release 1.3: the power recovery |
| [doc/release_notes_1.2.rst](doc/release_notes_1.2.rst) | Release 1.2: the engine ECO |
| [runs/index.rst](runs/index.rst) | The runs and their records |
