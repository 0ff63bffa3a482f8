# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level of release 1.4 after routing](runs/img/17_top_route.png)

## Status

**Release 1.4** is commit 98ec069. It is release 1.3 (commit 4aa7c48)
with spare cells at both levels, a read-only `REVISION` register at 0x0028
that reads 0x00000104 and that a metal-only change can set, and a scripted
metal-only ECO stage for a later fix, with the same ports, pins and outline.
The engine holds 72 spare groups and the top 50, every 130 um, so that
every cell has a spare of each kind within 150 um, and each bit of
`REVISION` comes from a tie cell of its own with a tie of the other value
beside it. The metal-only ECO stage was tried once at each level, and
both trials left the base layers, placement, clock tree, pins and outline
as they were (runs 17c and 17h). The top's first trial run failed its own
goals alone, which counted the spare tie brought into use as an added cell
(run 17d). The top's clock tree is built on the extraction rules'
wire values, so its latest clk_core sink is 4.998 ns, 102 ps under the SoC's
5.1 ns (run 15). Both levels are signed off: the sign-off command ends
SIGNOFF PASS with the release bars for `pc_engine` (run 17e) and for
`rosebud_das` (run 17f), and `make -j4 signoff SIGNOFF_FLAGS=--release` from
a clean clone of 98ec069 passed at both levels in 40 minutes with view sums
equal to the committed ones (run 17g). The release
notes are [doc/release_notes_1.4.rst](doc/release_notes_1.4.rst) and the run record
is [runs/17_release.rst](runs/17_release.rst).

Releases 1.3 and 1.2 are rebuilt from clean clones of 4aa7c48 and f16a79d
with `make -j4 signoff`. Their text views stay under `views/release_1.3`
and `views/release_1.2`, beside release 1.4's under `views/LEVEL`, and their
notes are [doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) and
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
  back-pressure. The sky130 netlist reads the same `REVISION`.
- The hand-off views of both levels, with LEF, Liberty and SDC committed
  under `views/`, and the integration notes.
- Shift simulation of every chain, and the tester's flush and 0011
  patterns, with the spare flops in the chains.
- Releases 1.0 to 1.3 (runs 09, 11, 13 and 14), and release 1.4 (run 17).
- Spare groups at both levels, their places and mix in the integration
  notes (section 8.5) and `doc/spare_groups_*.txt`, and the metal-only ECO
  stage with its two trials signed off (`make eco`, `make eco-checks`,
  signoff/pc_engine_eco.toml and signoff/rosebud_das_eco.toml).
- The top's clock insertion with 50 ps under 5.1 ns at every sink and the
  port registers within 4.8 to 5.1 ns (run 15, figures of run 17).
- The SoC sees no change at the ports or pins: the routed netlists equal
  release 1.3's and 1.2's RTL, taken from git, at `m_axis_*` and `s_axil_*`
  in every cycle of the workload, 34,519 cycles with `m_axis_tready` high
  and 35,973 with it high in 63% of them (`make check-ports-1.3`,
  `make check-ports-1.2`), and both levels' pins and outline equal release
  1.2's abstracts, which release 1.3 kept (`make check-pins`).
- The power goals of release 1.3 at both levels, with the spares' cost
  (runs/17).
- Two of the nine mutant survivors proved to change no output (run 16).
- The engine bench's `workload` run equals engine 0's ports in the top's
  run over all 34,520 edges (`make check-engine-workload`, in `make ci`).
- Parallel make: every built file has its rule, and `make -j4` builds from
  an empty build folder.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 1 track on 1 gcell edge over the capacity held
  back for the detailed router, not short of tracks, with detailed routing
  clean. The edge lies beside the control unit, where the AXI4-Lite nets
  come in from the north pins. Release 1.3 also ended at 1 track and
  release 1.2 at 37 after eleven attempts (runs 07, 08 and 12). The
  engine's overflow is 0.

Known weaknesses, which fail no check:

- Seven of the engine's mutant survivors (18, 29, 90, 94, 96, 98 and 102)
  have neither a test nor a proof. No input that the interface allows was
  found to expose them, the equivalence checker gave no answer on them, and
  they rest on reasoning from the RTL (run 16). The engine's control
  mutants are caught at exactly the bar (14 of 20). The proofs of top 92
  and engine 99 take the compared signals to be the mutated logic's only
  readers from the RTL, and top 92's harness encodes the feed's rules as
  read from `das_engine_feed`, not proved on the top. The banked delays'
  select counter has a reset value that any other start would also serve.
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
  window of 0.14 ns for the mean, and what routing adds to it moved by
  0.05 ns between layouts, so they are set again after a change of
  floorplan or abstract (run 15).
- The top's eco stage routes AXI4-Lite input nets again wide above a slew
  threshold on its own extraction (0.86 ns), a ratio to sign-off's reading
  taken from one net. On one trial layout of run 15 sign-off read 1.30
  times the flow's slew on `s_axil_awaddr[2]`.
- The spare flops run on the free clock and cost 0.81 mW an engine at their
  clock pins, and the engine's tree 1.13 mW more to reach them.
- With the kept revision module, synthesis times the top as a whole and
  its estimate misses the clock by 0.62 ns, where release 1.3's met it.
  Layout repairs it (setup +0.541 ns at sign-off).
- `make check-revision-ties` holds its expected value (0x0104) apart from
  the RTL and the bench, and the top's bench uses all 12 of its runs, so a
  new test must join an existing run.

## Targets and results

Figures come from the runs of release 1.4 on the layouts of commit cd7ea63:
17a and 17e (`pc_engine`) and 17b and 17f (`rosebud_das`), and from the
project's own checks on the same layouts (runs/17/own_checks.txt, from run
17g). The commits after cd7ea63 change records, documents, checks and the
ECO stage, not the layouts, and 98ec069 builds them again byte for byte.
Timing is the sign-off command's, at the slow
corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V, -40 C)
with minimum RC, with 5% derates and the specification's uncertainty.
Release 1.3's figure is given in brackets where it differs.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (17a); 32 checks with the release bars (17e) | PASS, 32 checks (17b); 33 checks with the release bars (17f) | met |
| Power on the workload (goal of release 1.3) | <= 35.4 / 173.6 mW | 31.56 mW (29.66) | 164.5 mW (155.9) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.678 ns (+0.596) | +0.541 ns (+0.338) | met |
| Hold, func, fast min RC | >= 0 | +0.058 ns (+0.042) | +0.097 ns (+0.094) | met |
| Shift and capture modes (40 ns), setup / hold | >= 0 | +27.4 / +0.058 ns | +3.420 / +0.097 ns | met |
| Flat timing across the hierarchy (own check) | >= 0 | - | setup +0.512 ns (+0.169), hold +0.056 ns (+0.031) (func) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass | met |
| Clock insertion, every sink (own check) | <= 5.1 ns, 50 ps to spare | 1.45 ns inside the engine | clk_core 4.597 to 4.998 ns (4.249 to 5.090), clk_cfg 4.946 to 4.990 ns | met |
| Port registers' clock (own check) | 4.8 to 5.1 ns | - | clk_core 4.908 to 4.942 ns, clk_cfg 4.946 to 4.976 ns | met |
| Pins and outline against release 1.2 and 1.3 (own check) | unchanged | 95 pins, outline equal | 245 signal pins, outline equal | met |
| Ports against release 1.3, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles | met |
| Spare of each kind within 150 um of every cell (own check) | each kind | 131.2 um, 72 groups | 140.8 um, 50 groups | met |
| Metal-only ECO trial (own configuration) | SIGNOFF PASS, frozen base layers | PASS, 4 nets rerouted (17c) | PASS, 3 nets rerouted (17h) | met |
| Global-route overflow (flow) | 0 | 0 | 1 track (1) | open |
| Routing, antenna, DRC, LVS | clean | clean | clean | met |
| IR drop a level | <= 1.5% | 0.087%, fed at the top's joins | 0.380%, fed at the straps' ends | met |
| IR drop, both levels added | <= 3% | 0.466% (1.04 + 4.56 mV) | | met |
| Die area | <= 7,000,000 um2 | 1,202,666 um2 | 6,952,361 um2 (3,009.68 x 2,310 um) | met |
| Starting utilization (own check) | 64 +- 1% / at most 60% | 64.4% | 60.0% (59.7%) | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,708 | 17,984 (17,821) | met |
| Coverage, lines / branches | >= 90% | 98.7% / 97.7% | 99.4% / 98.8% | met |
| Mutants caught, all / control | 85% and 70% | 93% / 70% | 100% / 95% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no line over 5 um | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 731 (707) | 30 chains, at most 731 (707) | met |
| sky130 against IHP, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles | met |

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
both layouts. It ends with a line `ci: N passed, N failed`; from a clean
clone of commit e764b88, with an empty home folder, it passed in 10 minutes
(21 passed, 0 failed, run 17i), and from one of e97d1a1 in 9 minutes.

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
| `make pin-places` | Writes `flow/LEVEL/pins.tcl`, a `place_pin` command for each signal pin of release 1.2's abstracts, which the floorplans source |
| `make check-pins`, `make check-pins-bad` | Each level's built LEF against release 1.2's pins and outline (routed stubs and antenna figures left out), and the check on a moved pin, two swapped pins, a POLYGON pin and a missing LEF, which it must refuse |
| `make power-breakdown-NAME` | The power of sign-off run NAME by class, unit and memory in build/power, held to its report within 0.5%; `make check-power-breakdown-bad` must refuse five spoiled inputs |
| `make check-ports-1.2` | The routed netlists against release 1.2's RTL, taken from commit f16a79d with its ECO patch, at every bit of `m_axis_*` and `s_axil_*` in every cycle of the top bench's workload, with `m_axis_tready` high and high in 63% of the cycles |
| `make check-ports-1.2-bad` | The check on its spoiled inputs, which it must refuse |
| `make check-ports-1.3`, `make check-ports-1.3-bad` | The same comparison against release 1.3's RTL, taken from commit 4aa7c48, and its spoiled inputs, which it must refuse; `PORT_NETLIST=synth` runs the synthesized netlists |
| `make check-revision-ties`, `make check-revision-ties-bad` | Each bit of `REVISION` from a tie cell at a gate of its own on both kits' synthesized netlists, value 0x0104, and three spoiled netlists, which it must refuse |
| `make check-spares`, `make check-spares-bad` | Spare groups of both routed levels: the mix, every cell within 150 um of each kind, tied inputs, open outputs, the 16 revision ties with their twins; and three spoiled DEFs, which it must refuse |
| `make spare-places`, `make spare-pictures` | The groups' tables in `doc/spare_groups_*.txt`, and pictures of the spares on the routed layouts |
| `make eco` | The metal-only ECO trials of both levels from the routed databases, with their views and GDS under `build/eco` |
| `make eco-checks` | The own checks (insertion, port registers, flat timing, scan shift, tester patterns) on the trials' databases |
| `make check-engine-workload` | Engine 0's ports in the top bench's workload run against the engine bench's `workload` run, edge for edge |
| `make check-engine-workload-bad` | The check on spoiled recordings, which it must refuse |
| `make prove-mutant-top-92` | Top mutant 92 proved to change no output of an engine driven as the top's feed drives it (146 s in run 16) |
| `make prove-mutant-engine-99` | Engine mutant 99 proved to change no output under any inputs (1 s) |
| `make prove-mutants-bad` | The proof of top 92 with enable free to fall for one cycle, and that of engine 99 with `enable_reg` reset to 1, each of which must fail |
| `make signoff` | Syntheses, layouts and views, the project's own checks, the full sign-off of the engine and of the top, then both power breakdowns; `SIGNOFF_FLAGS=--release` applies the release bars (run 17g) |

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
| [doc/release_notes_1.4.rst](doc/release_notes_1.4.rst) | Release 1.4: spares, `REVISION`, the metal-only ECO stage, figures, open items, view checksums |
| [doc/release_notes_1.3.rst](doc/release_notes_1.3.rst) | Release 1.3: the power recovery |
| [doc/release_notes_1.2.rst](doc/release_notes_1.2.rst) | Release 1.2: the engine ECO |
| [runs/index.rst](runs/index.rst) | The runs and their records |
