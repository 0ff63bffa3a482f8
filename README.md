# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level of release 1.5 after routing](runs/img/18_top_route.png)

## Status

**Release 1.5** is commit 480db97. It is release 1.4 (commit 98ec069) with
an at-speed memory BIST of all 23 SRAMs, started and read over AXI4-Lite,
and `REVISION` reading 0x00000105, with the top's ports unchanged. Each
level has one March C- controller, the engines test their four SRAMs and
the top its seven, and a write of START to `MBIST_CTRL` (0x0034) starts all
five at once. `MBIST_STATUS` (0x0038) reads DONE 10,251 cycles after the
start write is taken, with a fail bit for each SRAM. The test logic took one
more row in each engine and two in the top's band, so the die is 3,009.68 x
2,325 um (6.998 mm2), 15 um taller, with every pin on its edge in its
order. The engine gains six test pins. The sign-off's faults show that the
test finds a stuck data-out bit, a stuck BIST address line and a wrong
stored bit in one SRAM of each of the four kinds and names it, and that the
functional runs find a stuck functional address pin of each kind (runs 18a
and 18b). Both levels are signed off: the sign-off command ends SIGNOFF PASS
with the release bars for `pc_engine` (run 18g) and for `rosebud_das` (run
18h), and `make -j4 signoff SIGNOFF_FLAGS=--release` from a clean clone of
480db97 with an empty home folder passed at both levels in 45 minutes, with
view sums equal to the committed ones (run 18i). The commits after 480db97
add records and documents and correct a comment of the Makefile, and change
no layout, check or configuration. The release notes are
[doc/release_notes.rst](doc/release_notes.rst) and the run record is
[runs/18_release.rst](runs/18_release.rst).

Releases 1.4, 1.3 and 1.2 are rebuilt from clean clones of 98ec069, 4aa7c48
and f16a79d with `make -j4 signoff`. Their text views stay under
`views/release_1.4`, `views/release_1.3` and `views/release_1.2`, beside
release 1.5's under `views/LEVEL`, and their notes are
[doc/release_notes_1.4.rst](doc/release_notes_1.4.rst),
[doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) and
[doc/release_notes_1.2.rst](doc/release_notes_1.2.rst).

**RTL freeze** is declared at commit 86cd40f. An RTL change from there on
names the report line, review finding or failing test that needs it.
Release 1.4's names design review rows R5-1 and R5-2, and release 1.5's row R6-1.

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
- Releases 1.0 to 1.3 (runs 09, 11, 13 and 14), release 1.4 (run 17) and
  release 1.5 (run 18).
- The memory BIST of all 23 SRAMs at both levels: the test passes on
  healthy SRAMs on the RTL and on the synthesized and routed netlists
  (the sign-off's bench and gatesim), the kit's `BIST_EN` rule is asserted
  in every bench and gate-level run, and each of the 16 memory faults fails
  the bench, the BIST faults naming the SRAM (runs 18a and 18b). Its power
  and static IR drop are measured in own configurations (runs 18c and 18d).
- Spare groups at both levels, their places and mix in the integration
  notes (section 8.5) and `doc/spare_groups_*.txt`, and the metal-only ECO
  stage with its two trials signed off on release 1.5's layouts (`make
  eco`, `make eco-checks`, signoff/pc_engine_eco.toml and
  signoff/rosebud_das_eco.toml, runs 18e and 18f).
- The top's clock insertion with 50 ps under 5.1 ns at every sink and the
  port registers within 4.8 to 5.05 ns (run 15, figures of run 18).
- The SoC sees no change at the ports: the routed netlists equal release
  1.4's, 1.3's and 1.2's RTL, taken from git, at `m_axis_*` and `s_axil_*`
  in every cycle of the workload, 34,519 cycles with `m_axis_tready` high
  and 35,973 with it high in 63% of them (`make check-ports-1.4`,
  `make check-ports-1.3`, `make check-ports-1.2`). The pins keep their
  edges, order, layers and places along the edges against release 1.4's
  abstracts, the engine's six test pins listed as new, and both outlines
  are taller by whole rows (`make check-pins`).
- The power goals of release 1.3 at both levels on the workload (run 18).
- Two of the nine mutant survivors of release 1.4 proved to change no output
  (run 16), and both proofs repeated on release 1.5's RTL.
- The engine bench's `workload` run equals engine 0's ports in the top's
  run over all 34,520 edges (`make check-engine-workload`, in `make ci`).
- Parallel make: every built file has its rule, and `make -j4` builds from
  an empty build folder.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 25 tracks on 25 gcell edges over the capacity
  held back for the detailed router, none short of tracks, with detailed
  routing clean. The edges lie along the pin edges of the north row of
  SRAMs, whose BIST pins release 1.5 connects where release 1.4 tied them
  off. Releases 1.4 and 1.3 ended at 1 track and release 1.2 at 37 after
  eleven attempts (runs 07, 08 and 12). No attempt was made for release
  1.5. The engine's overflow is 0.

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
- Hold margins are thin after release 1.5's layout: 6 ps in the engine at
  the fast corner, on the address of the stage 8 delay memory, and 3 ps in
  the own flat timing across the hierarchy, against 58 ps and 56 ps in
  release 1.4. Both pass, with the specification's uncertainty and
  derates.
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
- The top's clock aims (4.72 ns for clk_core, 4.87 ns for clk_cfg) leave a
  window of 0.14 ns for the mean, and what routing adds to it moves
  between layouts, so they are set again after a change of floorplan or
  abstract (run 15). Release 1.5's port registers stand at 4.816 ns, 16 ps
  inside the window's lower edge.
- The top's eco stage routes AXI4-Lite input nets again wide above a slew
  threshold on its own extraction (0.86 ns), a ratio to sign-off's reading
  taken from one net. On one trial layout of run 15 sign-off read 1.30
  times the flow's slew on `s_axil_awaddr[2]`.
- The spare flops run on the free clock and cost about 0.8 mW an engine at
  their clock pins, and the engine's tree about 1.1 mW more to reach them
  (run 17).
- Synthesis's estimate of the top misses the clock by 0.59 ns, which layout
  repairs.
- `make signoff-mbist` runs the memory test's configurations with
  `--only power,ir`, where the top counts the engines' power as zero and
  the sign-off marks the figures as estimates. The test-mode figures of
  record come from whole runs (18c, 18d).
- `make check-revision-ties` holds its expected value (0x0105) apart from
  the RTL and the bench, and the top's bench uses all 12 of its runs, so a
  new test must join an existing run.

## Targets and results

Figures come from the runs of release 1.5 on the layouts of commit e7642e6:
18a and 18g (`pc_engine`), 18b and 18h (`rosebud_das`), 18c and 18d (the
memory test's own configurations) and 18e and 18f (the ECO trials), and
from the project's own checks on the same layouts (runs/18/own_checks.txt).
The commits after e7642e6 change records, documents and checks, not the
layouts. Timing is the sign-off command's, at the slow corner (1.08 V,
125 C) with maximum RC and the fast corner (1.32 V, -40 C) with minimum RC,
with 5% derates and the specification's uncertainty. Release 1.4's figure
is given in brackets where it differs.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (18a); 32 checks with the release bars (18g) | PASS, 32 checks (18b); 33 checks with the release bars (18h) | met |
| Memory test of every SRAM, at speed | passes, each fault found | 4 SRAMs, 10,248 cycles at the ports; 6 BIST and 2 functional faults caught | 7 SRAMs, DONE 10,251 cycles after the start write; 6 BIST and 2 functional faults caught | met |
| Power on the workload (goal of release 1.3) | <= 35.4 / 173.6 mW | 31.64 mW (31.56) | 164.9 mW (164.5) | met |
| Power during the memory test (own configuration) | measured | 18.14 mW (18c) | 128.1 mW, engines included (18d) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.429 ns (+0.678) | +0.361 ns (+0.541) | met |
| Hold, func, fast min RC | >= 0 | +0.006 ns (+0.058) | +0.105 ns (+0.097) | met |
| Shift and capture modes (40 ns), setup / hold | >= 0 | +27.8 / +0.006 ns | +3.458 / +0.105 ns | met |
| Flat timing across the hierarchy (own check) | >= 0 | - | setup +0.294 ns (+0.512), hold +0.003 ns (+0.056) (func) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass | met |
| Clock insertion, every sink (own check) | <= 5.1 ns, 50 ps to spare | 1.31 ns inside the engine (1.45) | clk_core 4.498 to 4.940 ns (4.597 to 4.998), clk_cfg 4.949 to 4.975 ns | met |
| Port registers' clock (own check) | 4.8 to 5.05 ns | - | clk_core 4.816 to 4.888 ns (4.908 to 4.942), clk_cfg 4.949 to 4.975 ns | met |
| Pins and outline against release 1.4 (own check) | same edges and order | 95 pins in place, 6 new, 3.78 um taller | 245 signal pins on their edges in order, 15 um taller | met |
| Ports against release 1.4, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles | met |
| Spare of each kind within 150 um of every cell (own check) | each kind | 132.4 um, 72 groups | 141.1 um, 50 groups | met |
| Metal-only ECO trial (own configuration) | SIGNOFF PASS, frozen base layers | PASS, 5 nets rerouted (18e) | PASS, 2 bits on spare ties, 4 nets rerouted (18f) | met |
| Global-route overflow (flow) | 0 | 0 | 25 tracks (1) | open |
| Routing, antenna, DRC, LVS | clean | clean | clean | met |
| IR drop a level, workload | <= 1.5% | 0.095%, fed at the top's joins | 0.417%, fed at the straps' ends | met |
| IR drop, both levels added, workload | <= 3% | 0.512% (1.14 + 5.01 mV) | | met |
| IR drop during the memory test (own configuration) | <= 1.5% a level, 3% added | 0.069% (18c) | 0.434%; 0.503% added (18d) | met |
| Die area | <= 7,000,000 um2 | 1,208,260 um2 (1,202,666) | 6,997,506 um2 (3,009.68 x 2,325 um) | met |
| Starting utilization (own check) | 64 +- 1% / at most 60% | 64.5% (64.4%), 212 rows | 59.0% (60.0%) | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,936 | 18,531 | met |
| Coverage, lines / branches | >= 90% | 98.9% / 98.0% | 99.4% / 98.9% | met |
| Mutants caught, all / control | 85% and 70% | 100% / 70% | 100% / 95% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no line over 5 um | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 737 (731) | 30 chains, at most 737 (731) | met |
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
both layouts. The benches hold the memory tests of both levels. It ends
with a line `ci: N passed, N failed`; from a clean clone of commit 480db97,
with an empty home folder, it passed in 11 minutes (21 passed, 0 failed,
run 18j).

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
| `make pin-places` | Writes `flow/LEVEL/pins.tcl`, a `place_pin` command for each signal pin of release 1.4's abstracts (the top's north pins from the die's height), which the floorplans source |
| `make check-pins`, `make check-pins-bad` | Each level's built LEF against release 1.4's pins and outline: every pin on its edge, layer and place along the edge and in its order, the engine's six test pins listed as new, an outline taller by whole rows allowed (routed stubs and antenna figures left out); and the check on a moved pin, two swapped pins, a POLYGON pin, a missing new pin, a wider top and a missing LEF, which it must refuse |
| `make power-breakdown-NAME` | The power of sign-off run NAME by class, unit and memory in build/power, held to its report within 0.5%; `make check-power-breakdown-bad` must refuse five spoiled inputs |
| `make check-ports-1.2` | The routed netlists against release 1.2's RTL, taken from commit f16a79d with its ECO patch, at every bit of `m_axis_*` and `s_axil_*` in every cycle of the top bench's workload, with `m_axis_tready` high and high in 63% of the cycles |
| `make check-ports-1.2-bad` | The check on its spoiled inputs, which it must refuse |
| `make check-ports-1.3`, `make check-ports-1.3-bad` | The same comparison against release 1.3's RTL, taken from commit 4aa7c48, and its spoiled inputs, which it must refuse; `PORT_NETLIST=synth` runs the synthesized netlists |
| `make check-ports-1.4`, `make check-ports-1.4-bad` | The same comparison against release 1.4's RTL, taken from commit 98ec069, and its spoiled inputs; `PORT_NETLIST=rtl` runs the present RTL |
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
| `make signoff` | Syntheses, layouts and views, the project's own checks, the full sign-off of the engine and of the top, both power breakdowns and `signoff-mbist`; `SIGNOFF_FLAGS=--release` applies the release bars (run 18i) |
| `make signoff-mbist` | The memory test's power and static IR drop at both levels, each in its own configuration (`signoff/*_mbist.toml`, `--only power,ir`); the top's figure then leaves the engines out (55.5 mW in run 18i), so the figures of record come from whole runs of both configurations, the engine's first (runs 18c and 18d) |

Make runs in parallel. `make -j4` is safe for the syntheses, the layout
stages and `layout-LEVEL`, `views`, `feed`, `engine-feed`,
`pictures`, `reports-*`, `equiv-*`, `check-*`, the project's own checks
together, and `signoff`, whose own checks run in parallel and whose two
sign-off runs follow one after the other. `ci` runs its steps one by one on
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
| [doc/specification.rst](doc/specification.rst) | The specification: data path, arithmetic, clocks, floorplan, timing plan |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the rules where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | Notes for the SoC integrator |
| [doc/release_notes.rst](doc/release_notes.rst) | Release 1.5: the memory BIST, figures, open items, view checksums |
| [doc/release_notes_1.4.rst](doc/release_notes_1.4.rst) | Release 1.4: spares, `REVISION`, the metal-only ECO stage |
| [doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) | Release 1.3: the power recovery |
| [doc/release_notes_1.2.rst](doc/release_notes_1.2.rst) | Release 1.2: the engine ECO |
| [runs/index.rst](runs/index.rst) | The runs and their records |
