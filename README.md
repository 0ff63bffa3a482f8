# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level of release 1.5.1 after routing](runs/img/19_top_route.png)

## Status

**Release 1.5.1** is commit 87e76da. It is release 1.5's logic (commit
480db97), with the same RTL, benches, ports and `REVISION` (0x00000105),
laid out once more and signed off at two speed grades from one layout:
125 MHz and 133.33 MHz (`clk_core` at 7.5 ns, `clk_cfg` at 15.0 ns). One
GDS, LEF, netlist and SPEF of each level serve both grades, with each
grade's mode constraints beside them (specification, section 9). At 7.5 ns
release 1.5's layouts missed setup by 0.071 ns in the engine, 0.139 ns at
the top and 0.206 ns flat (run 19, the baseline by path class). The new
layout clocks the top's SRAMs one buffer stage early, gives the engines'
reset pins a buffer of their own, takes each via's resistance from the
technology LEF as the sign-off's extraction does, and trims the clock
chains, in the same outlines and pins. Hold is at least 30 ps at every
level and grade, as a goal of every configuration. Both levels are signed
off at both grades: the sign-off command ends SIGNOFF PASS for `pc_engine`
and `pc_engine_133` (runs 19m and 19n), `rosebud_das` and `rosebud_das_133`
(runs 19q and 19r), their memory-test configurations (19o, 19p, 19s, 19t)
and the ECO trials of both grades (19u to 19x), and `make -j4 signoff
SIGNOFF_FLAGS=--release` from a clean clone of 87e76da with an empty home
folder passed at both levels and grades in 48 minutes, with the release
bars, the own checks and view sums equal to the committed ones (run 19y). The commits
after 87e76da add records and documents. The release notes are
[doc/release_notes.rst](doc/release_notes.rst) and the run record is
[runs/19_speed_grade.rst](runs/19_speed_grade.rst).

Release 1.5 is rebuilt from a clean clone of 480db97 with `make -j4
signoff`, its text views stay under `views/release_1.5` and its notes are
[doc/release_notes_1.5.rst](doc/release_notes_1.5.rst). Releases 1.4, 1.3
and 1.2 are rebuilt from clean clones of 98ec069, 4aa7c48 and f16a79d with
`make -j4 signoff`. Their text views stay under
`views/release_1.4`, `views/release_1.3` and `views/release_1.2`, beside
release 1.5.1's under `views/LEVEL`, and their notes are
[doc/release_notes_1.4.rst](doc/release_notes_1.4.rst),
[doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) and
[doc/release_notes_1.2.rst](doc/release_notes_1.2.rst).

**RTL freeze** is declared at commit 86cd40f. An RTL change from there on
names the report line, review finding or failing test that needs it.
Release 1.4's names design review rows R5-1 and R5-2, and release 1.5's row R6-1.
Release 1.5.1 changes no RTL (`make check-rtl-1.5`).

Closed:

- The full first pass of sign-off at both levels, with coverage and RTL
  freeze, and closure to SIGNOFF PASS at both levels (runs 06 to 08).
- The port requirements. Only the memory and clock-gate wrappers differ by
  kit, and the sky130 netlist, synthesized from the same RTL as the IHP
  layouts, matches the routed IHP netlists cycle for cycle, with and without
  back-pressure and through the top bench's `registers` run with its two
  memory tests. The sky130 netlist reads the same `REVISION`.
- The hand-off views of both levels, with LEF, Liberty and SDC committed
  under `views/`, and the integration notes.
- Shift simulation of every chain, and the tester's flush and 0011
  patterns, with the spare flops and the test logic's flops in the chains.
- Releases 1.0 to 1.3 (runs 09, 11, 13 and 14), release 1.4 (run 17),
  release 1.5 (run 18) and release 1.5.1 at both speed grades (run 19).
- The 133 MHz speed grade of release 1.5's logic on the same layout as the
  125 MHz grade (specification, section 9): setup at 7.5 ns at each level,
  in the flat timing across the hierarchy and in the memory test's
  configurations, the port budgets in nanoseconds, the reset ports' bound
  at half the period, power within release 1.3's energy per cycle, the
  memory test's power and IR drop at 133.33 MHz, and the ECO trial at 7.5
  ns (runs 19m to 19x). The 133 MHz grade's design files and
  configurations are written from the 125 MHz ones (`make grades`, held by
  `make check-grades`).
- Hold of at least 30 ps at the fast corner at each level, in every mode
  and grade, and in the flat timing: 113 ps in the engine, 88 ps at the top
  and 83 ps flat (release 1.5: 6, 105 and 3 ps).
- The memory BIST of all 23 SRAMs at both levels: the test passes on
  healthy SRAMs on the RTL and on the synthesized and routed netlists
  (the sign-off's bench and gatesim), the kit's `BIST_EN` rule is asserted
  in every bench and gate-level run, and each of the 16 memory faults fails
  the bench, the BIST faults naming the SRAM (runs 18a and 18b, and at both
  grades runs 19m, 19n, 19q and 19r). Its power and static IR drop are
  measured in own configurations at both grades (runs 19o, 19p, 19s and
  19t).
- Spare groups at both levels, their places and mix in the integration
  notes (section 8.5) and `doc/spare_groups_*.txt`, and the metal-only ECO
  stage with its two trials signed off on release 1.5.1's layouts at both
  grades (`make eco`, `make eco-checks`, signoff/pc_engine_eco.toml,
  signoff/rosebud_das_eco.toml and their `_133` twins, runs 19u to 19x).
- The top's clock insertion with 50 ps under 5.1 ns at every sink and the
  port registers within 4.8 to 5.05 ns (run 15, figures of run 19).
- The SoC sees no change at the ports: the routed netlists equal release
  1.5's, 1.4's, 1.3's and 1.2's RTL, taken from git, at `m_axis_*` and
  `s_axil_*` in every cycle of the workload, 34,519 cycles with
  `m_axis_tready` high and 35,973 with it high in 63% of them (`make
  check-ports-1.5` and the same for 1.4, 1.3 and 1.2). The pins and
  outlines are release 1.5's at both levels, every pin on its edge, layer
  and place along the edge and in its order (`make check-pins`), and rtl/
  is release 1.5's file for file (`make check-rtl-1.5`).
- The power goals of release 1.3 at both levels on the workload, and at
  133.33 MHz the same goals at the same energy per cycle (runs 19m, 19n,
  19q and 19r).
- Two of the nine mutant survivors of release 1.4 proved to change no output
  (run 16), and both proofs repeated on release 1.5's RTL.
- The engine bench's `workload` run equals engine 0's ports in the top's
  run over all 34,520 edges (`make check-engine-workload`, in `make ci`).
- Parallel make: every built file has its rule, and `make -j4` builds from
  an empty build folder.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 6 gcell edges over the capacity held back for
  the detailed router, in the band's channel below unwrap bank 2 (x 1,534
  to 1,634 um, y 288 to 346 um), with detailed routing clean. Release 1.5
  ended at 25 tracks on 25 edges along the north row's pin edges. Run 19
  tried half-density strips below the north SRAMs' pin edges (1 to 183
  edges as the other changes of each trial moved the placement, and the
  strip below the gauge pushed its capture registers away) and a north row
  split in two pairs under the engines' channel (1,434 edges). The layouts
  of record keep the strips below banks 2 and 3. The engine's overflow is
  0.

Known weaknesses, which fail no check:

- Five of the engine's control mutant survivors of this draw (90, 94, 97,
  100 and 104) have neither a test nor a proof. They are the changes that
  run 16 traced for release 1.4 (its 90, 94, 96, 98 and 102): no input
  that the interface allows was found to expose them, and they rest on
  reasoning from the RTL. The sixth, 101, is release 1.4's engine 99,
  which `make prove-mutant-engine-99` proves with `bist_start` free. The
  engine's control mutants are caught at exactly the bar (14 of 20). Top
  mutant 92 is proved with no memory test started: with `bist_start` free
  the proof also passed once, in 1,523 s, over the own checks' limit. The
  sign-off took engine mutant 26 (`active` stuck at 1 in `mbist_control`)
  as proved equivalent, though the `mbist` run fails with that change made
  by hand, since `busy` then falls four edges early.
- Setup margins at 7.5 ns are thin: +0.188 ns in the engine (the stage 9
  delay memory's data input), +0.078 ns at the top and +0.026 ns in the
  flat timing, both at the gauge compare's synchronous reset from the core
  reset synchronizer, and +0.155 ns at ring 1's reads. They pass, with the
  specification's uncertainty and derates.
- The flat timing check reads the flow's own extraction with its
  capacitance scaled by 1.12 and 0.88, not the sign-off's, and the two
  differ by up to 0.1 ns on long paths in either direction (run 19's
  baseline: the engines' paths 0.1 ns slower flat than in the engine's
  sign-off). From run 19l both take the technology LEF's via resistances.
- The top's cfg-side flag that refuses ENABLE and replica accesses right
  after a START is answered is not needed at today's timings, since the
  synchronized BUSY arrives before the slave's next decision can, so a
  mutant that holds the flag at 0 would survive. No such mutant was drawn.
- A START in the first cycle after a core reset ends cannot be placed from
  the top's ports. The top bench uses the first START that the slave
  accepts, and the engine bench covers the controller's first edge.
- The IHP macros' BIST port bypasses their functional address, data and
  enable pins, so the memory test cannot see faults there. The functional
  test program of the integration notes (section 7.5) covers them and was
  shown by one stuck functional address pin of each kind, but no bench runs
  the program as written. The stored-bit faults are modelled at the
  wrapper's write data, not inside the macro. Bits 31:24 of the engine's
  delay and product memories are written by the test but never compared,
  since the function never reads them.
- `rep_we_reg` samples `rst_core_n`, whose assertion is asynchronous, on its
  data input. A reset that falls within the setup time of an edge can leave
  it metastable for that edge, whose strobe the rule lets go either way. It
  resolves a cycle before the RAM samples it (reasoning, not a test).
- The engine bench's `reset_read` passes on release 1.1 as well, since the
  read strobe was already cleared by the reset there.
- `short_disable` follows timing changes ahead of the engines, but its lead
  from the fourth FFT stage to the output port and its model of the enable
  path are constants of the present RTL.
- `make check-engine-workload` takes the top's engine inputs that are
  unknown (at edge 0, and `in_data` and `rep_addr` up to the first replica
  write, where the engine bench drives 0) as equal.
- The top's clock aims (4.725 ns for clk_core, 4.77 ns for clk_cfg) leave
  clk_core's mean a window of about 0.05 ns: its port registers come 0.02
  to 0.04 ns after the flow's final mean and ring 1's capture registers,
  its latest sinks, 0.21 to 0.22 ns after it, and what repair and routing
  add moved by 0.02 ns between layouts (runs 19g to 19j). The chains are
  trimmed in steps of about 20 ps, and the aims are set again after a
  change of floorplan or abstract. Release 1.5.1's port registers stand at
  4.910 to 4.932 ns and its latest sink at 4.953 ns.
- The top's eco stage routes every signal net wide whose slew passes
  0.77 ns on its own extraction, a ratio to the sign-off's reading taken
  from the nets of runs 15 and 19k. On release 1.5.1's layout it routed six
  AXI4-Lite inputs wide, and the sign-off's worst slew is 0.835 ns against
  the limit of 1.0 ns.
- The spare flops run on the free clock and cost about 0.8 mW an engine at
  their clock pins, and the engine's tree about 1.1 mW more to reach them
  (run 17).
- Synthesis's estimate of the top misses the clock by 0.59 ns at 8.0 ns,
  which layout repairs; the syntheses stay at 8.0 ns for both grades, and
  the layout closes 7.5 ns.
- `make signoff-mbist` runs the memory test's configurations with
  `--only power,ir`, where the top counts the engines' power as zero and
  the sign-off marks the figures as estimates. The test-mode figures of
  record come from whole runs (19o, 19p, 19s and 19t).
- The proof of top mutant 92 hangs on the model checker's path through
  the miter, which the names of its cells steer: it took 85 s with build/
  a link and over 1,800 s in a clean clone until the sources were read
  inside the proof's folder (218 s, and 171 s in run 19y).
- `make check-revision-ties` holds its expected value (0x0105) apart from
  the RTL and the bench, and the top's bench uses all 12 of its runs, so a
  new test must join an existing run.

## Targets and results

Figures come from the runs of release 1.5.1 on the layouts of commit
3cff10d, which 87e76da builds unchanged: 19m and 19n (`pc_engine` at 125
and 133 MHz), 19q and 19r (`rosebud_das`), 19o, 19p, 19s and 19t (the
memory test's own configurations) and 19u to 19x (the ECO trials), and
from the project's own checks on the same layouts (run 19y,
runs/19/own_checks.txt). Timing is the
sign-off command's, at the slow corner (1.08 V, 125 C) with maximum RC and
the fast corner (1.32 V, -40 C) with minimum RC, with 5% derates and the
specification's uncertainty. Release 1.5's figure at 125 MHz is given in
brackets where it differs.

The targets of the 133 MHz grade (specification, section 9) are listed
below.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (19n) | PASS, 32 checks (19r) | met |
| Setup, func, slow max RC | >= 0 at 7.5 / 15.0 ns | +0.188 ns | +0.078 ns | met |
| Hold, every mode, fast min RC | >= +30 ps | +0.113 ns | +0.088 ns | met |
| Flat timing across the hierarchy (own check) | setup >= 0, hold >= 30 ps | - | +0.026 / +0.083 ns (func) | met |
| Power on the workload at 133.33 MHz | <= 37.7 / 185.1 mW | 33.86 mW | 177.4 mW | met |
| IR drop a level / both added, workload | <= 1.5% / 3% | 0.089% | 0.430%; 0.519% added | met |
| Memory test's power and IR drop at 133.33 MHz (own configuration) | measured, <= 1.5% a level | 19.29 mW, 0.069% (19p) | 137.1 mW, 0.489%; 0.558% added (19t) | met |
| Reset ports' bound | half the period, 3.75 ns | - | met (19r) | met |
| Metal-only ECO trial at 7.5 ns (own configuration) | SIGNOFF PASS, frozen base layers | PASS, 4 nets rerouted (19v) | PASS, bits 1 and 0 of `REVISION` on spare ties, 2 cells added and 2 removed, 4 nets rerouted (19x) | met |

The targets of the 125 MHz grade, which are release 1.5's, and those that
both grades share on the one layout are listed below.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (19m) | PASS, 32 checks (19q) | met |
| Memory test of every SRAM, at speed | passes, each fault found | 4 SRAMs, 10,248 cycles at the ports; 6 BIST and 2 functional faults caught | 7 SRAMs, DONE 10,251 cycles after the start write; 6 BIST and 2 functional faults caught | met |
| Power on the workload (goal of release 1.3) | <= 35.4 / 173.6 mW | 31.75 mW (31.64) | 166.3 mW (164.9) | met |
| Power during the memory test (own configuration) | measured | 18.08 mW (19o) | 128.5 mW, engines included (19s) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.688 ns (+0.429) | +0.578 ns (+0.361) | met |
| Hold, every mode, fast min RC | >= +30 ps | +0.113 ns (+0.006) | +0.088 ns (+0.105) | met |
| Shift and capture modes (40 ns), setup / hold | >= 0 / >= +30 ps | +27.93 / +0.113 ns | +3.283 / +0.088 ns | met |
| Flat timing across the hierarchy (own check) | setup >= 0, hold >= 30 ps | - | +0.526 / +0.083 ns (+0.294 / +0.003) (func) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass | met |
| Clock insertion, every sink (own check) | <= 5.1 ns, 50 ps to spare | 1.31 ns inside the engine | clk_core 4.471 to 4.953 ns (4.498 to 4.940), clk_cfg 4.835 to 4.877 ns | met |
| Port registers' clock (own check) | 4.8 to 5.05 ns | - | clk_core 4.910 to 4.932 ns (4.816 to 4.888), clk_cfg 4.839 to 4.860 ns | met |
| Pins and outline against release 1.5 (own check) | same pins, edges, order and outline | 101 pins in place | 245 signal pins in place, same outline | met |
| RTL against release 1.5 (own check) | identical files | 50 files of rtl/ identical | | met |
| Ports against release 1.5, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles (also against 1.4, 1.3 and 1.2) | met |
| Spare of each kind within 150 um of every cell (own check) | each kind | 132.1 um, 72 groups | 140.6 um, 50 groups | met |
| Metal-only ECO trial (own configuration) | SIGNOFF PASS, frozen base layers | PASS, 4 nets rerouted (19u) | PASS, the same change (19w) | met |
| Global-route overflow (flow) | 0 | 0 | 6 gcell edges (25) | open |
| Routing, antenna, DRC, LVS | clean | clean | clean | met |
| IR drop a level, workload | <= 1.5% | 0.083%, fed at the top's joins | 0.404%, fed at the straps' ends | met |
| IR drop, both levels added, workload | <= 3% | 0.487% | | met |
| IR drop during the memory test (own configuration) | <= 1.5% a level, 3% added | 0.065% (19o) | 0.458%; 0.523% added (19s) | met |
| Die area | <= 7,000,000 um2 | 1,208,260 um2 | 6,997,506 um2 (3,009.68 x 2,325 um) | met |
| Starting utilization (own check) | 64 +- 1% / at most 60% | 64.5%, 212 rows | 59.0%, 166 band rows | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,936 | 18,531 | met |
| Coverage, lines / branches | >= 90% | 98.9% / 98.0% | 99.4% / 98.9% | met |
| Mutants caught, all / control | 85% and 70% | 100% / 70% | 100% / 95% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no place under 5 um beside a wider line | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 737 | 30 chains, at most 737 | met |
| sky130 against IHP, cycle for cycle (own check) | identical | - | identical, 34,519, 35,973 and 102,124 cycles (`registers`) | met |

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
both layouts, the 133 MHz grade's files against their generator and rtl/
against release 1.5's. The benches hold the memory tests of both levels. It
ends with a line `ci: N passed, N failed`; from a clean clone of commit 7d1e6c7, with an empty home folder, it
passed in 9 minutes (23 passed, 0 failed, run 19z).

Other targets are listed below.

| Target | Result |
|---|---|
| `make model` | Regenerates the test cases in tests/cases from the model |
| `make synth` | Syntheses of both levels on IHP and of the whole design on sky130 |
| `make layout-pc_engine`, `make layout-rosebud_das` | The layout of a level to GDS |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with their SHA-256 |
| `make views-commit` | Copies the built LEF, Liberty and SDC over the committed ones in `views/` |
| `make engine-feed`, `make engine-feed-commit` | The engine's supply feed points where the top joins it, for the engine's IR check |
| `make scan-patterns` | Writes the tester's STIL patterns in tests/cases/scan from the routed netlists |
| `make pictures` | Routed pictures of both levels and the top's congestion map |
| `make pin-places` | Writes `flow/LEVEL/pins.tcl`, a `place_pin` command for each signal pin of release 1.5's abstracts (the top's north pins from the die's height), which the floorplans source |
| `make check-pins`, `make check-pins-bad` | Each level's built LEF against release 1.5's pins and outline: every pin on its edge, layer and place along the edge and in its order, no new pin and the same outline (routed stubs and antenna figures left out); and the check on a moved pin, two swapped pins, a POLYGON pin, a missing pin, a wider and a taller top and a missing LEF, which it must refuse |
| `make grades`, `make check-grades`, `make check-grades-bad` | Writes the 133 MHz grade's design files and configurations from the 125 MHz ones (`scripts/grade_configs.py`); holds the committed ones to what it writes, and refuses two spoiled copies |
| `make check-rtl-1.5`, `make check-rtl-1.5-bad` | rtl/ against release 1.5's files by their SHA-256 (doc/release_1.5_rtl.sha256, written from commit 480db97 by `make rtl-freeze-list`), and a changed, a missing and an added file, which it must refuse |
| `make power-breakdown-NAME` | The power of sign-off run NAME by class, unit and memory in build/power, held to its report within 0.5%; `make check-power-breakdown-bad` must refuse five spoiled inputs |
| `make check-ports-1.2` | The routed netlists against release 1.2's RTL, taken from commit f16a79d with its ECO patch, at every bit of `m_axis_*` and `s_axil_*` in every cycle of the top bench's workload, with `m_axis_tready` high and high in 63% of the cycles |
| `make check-ports-1.2-bad` | The check on its spoiled inputs, which it must refuse |
| `make check-ports-1.3`, `make check-ports-1.3-bad` | The same comparison against release 1.3's RTL, taken from commit 4aa7c48, and its spoiled inputs, which it must refuse; `PORT_NETLIST=synth` runs the synthesized netlists |
| `make check-ports-1.4`, `make check-ports-1.4-bad` | The same comparison against release 1.4's RTL, taken from commit 98ec069, and its spoiled inputs; `PORT_NETLIST=rtl` runs the present RTL |
| `make check-ports-1.5`, `make check-ports-1.5-bad` | The same comparison against release 1.5's RTL, taken from commit 480db97, and its spoiled inputs |
| `make check-revision-ties`, `make check-revision-ties-bad` | Each bit of `REVISION` from a tie cell at a gate of its own on both kits' synthesized netlists, value 0x0105, and three spoiled netlists, which it must refuse |
| `make check-spares`, `make check-spares-bad` | Spare groups of both routed levels: the mix, every cell within 150 um of each kind, tied inputs, open outputs, the 16 revision ties with their twins; and three spoiled DEFs, which it must refuse |
| `make spare-places`, `make spare-pictures` | The groups' tables in `doc/spare_groups_*.txt`, and pictures of the spares on the routed layouts |
| `make eco` | The metal-only ECO trials of both levels from the routed databases, with their views and GDS under `build/eco` |
| `make eco-checks` | The own checks (insertion, port registers, flat timing, scan shift, tester patterns) on the trials' databases |
| `make check-engine-workload` | Engine 0's ports in the top bench's workload run against the engine bench's `workload` run, edge for edge |
| `make check-engine-workload-bad` | The check on spoiled recordings, which it must refuse |
| `make prove-mutant-top-92` | Top mutant 92 of release 1.4 proved to change no output of an engine driven as the top's feed drives it, with no memory test started (about 100 s) |
| `make prove-mutant-engine-99` | Engine mutant 99 of release 1.4 (`enable_reg` without its reset) proved to change no output under any inputs, `bist_start` included (1 s) |
| `make prove-mutants-bad` | The proof of top 92 with enable free to fall for one cycle, and that of engine 99 with `enable_reg` reset to 1, each of which must fail |
| `make signoff` | Syntheses, layouts and views, the project's own checks, the full sign-off of each level at both grades (the engine's two configurations side by side, then the top's), the power breakdowns and `signoff-mbist`; `SIGNOFF_FLAGS=--release` applies the release bars (run 19y) |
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
pictures and the GDS merge, GNU patch, git with the history back to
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
| [doc/release_notes.rst](doc/release_notes.rst) | Release 1.5.1: the 133 MHz grade on a new layout of release 1.5's logic, figures of both grades, open items, view checksums |
| [doc/release_notes_1.5.rst](doc/release_notes_1.5.rst) | Release 1.5: the memory BIST |
| [doc/release_notes_1.4.rst](doc/release_notes_1.4.rst) | Release 1.4: spares, `REVISION`, the metal-only ECO stage |
| [doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) | Release 1.3: the power recovery |
| [doc/release_notes_1.2.rst](doc/release_notes_1.2.rst) | Release 1.2: the engine ECO |
| [runs/index.rst](runs/index.rst) | The runs and their records |
