# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level after routing](runs/img/08_top_route.png)

## Status

**Release 1.3** is commit 4aa7c48. It is release 1.2 (commit f16a79d)
with the power of both levels recovered and the same ports, pins and outline.
One RTL change carries the saving: the FFT's delay lines of 8 to 64 words
(stages 4 to 7) are split into clock-gated banks, so that one bank is
clocked in each enabled cycle, where every flop of the line was before. On
the sustained workload an engine draws 29.66 mW in place of 41.71 mW
(-28.9%, goal 35.4 mW) and the block 155.9 mW in place of 204.3 mW (-23.7%,
goal 173.6 mW), measured as release 1.2 measured them. Release 1.2's replica
strobe patch is now part of `rtl/`, its benches are in `tb/` and locked, and
its ECO stage and `pc_engine_eco.toml` are retired, so
signoff/pc_engine.toml signs off the engine built from `rtl/`. Both levels
are signed off: the sign-off command ends SIGNOFF PASS with the release bars
for `pc_engine` (run 14f) and for `rosebud_das` (run 14g), and
`make -j4 signoff SIGNOFF_FLAGS=--release` from a clean clone of 4aa7c48
passed at both levels in 28 minutes (run 14h). The release notes are [doc/release_notes.rst](doc/release_notes.rst)
and the run record is [runs/14_power.rst](runs/14_power.rst).

Release 1.2 is rebuilt from a clean clone of f16a79d with `make -j4 signoff`.
Its text views stay under `views/release_1.2`, beside release 1.3's under
`views/LEVEL`, and its notes are
[doc/release_notes_1.2.rst](doc/release_notes_1.2.rst).

**RTL freeze** is declared at commit 86cd40f. An RTL change from there on
names the report line, review finding or failing test that needs it. Release
1.3's names the breakdown lines of stages 4 to 7 (runs/14/power_1.2_pc_engine.rst).

Closed:

- The full first pass of sign-off at both levels, with coverage and RTL
  freeze, and closure to SIGNOFF PASS at both levels (runs 06 to 08).
- The port requirements. Only the memory and clock-gate wrappers differ by
  kit, and the sky130 netlist, now synthesized from the same RTL as the IHP
  layouts, matches the routed IHP netlists cycle for cycle, with and without
  back-pressure.
- The hand-off views of both levels, with LEF, Liberty and SDC committed
  under `views/`, and the integration notes.
- Shift simulation of every chain, and the tester's flush and 0011
  patterns.
- Releases 1.0, 1.1 and 1.2 (runs 09, 11 and 13), and release 1.3 with the
  power recovery (run 14).
- The power goals of release 1.3 at both levels, with the breakdown of
  releases 1.2 and 1.3 by class and unit (runs/14).
- The SoC sees no change at the ports or pins: the routed netlists equal
  release 1.2's RTL, taken from git, at `m_axis_*` and `s_axil_*` in every
  cycle of the workload, 34,519 cycles with `m_axis_tready` high and 35,973
  with it high in 63% of them (`make check-ports-1.2`), and both levels'
  pins and outline equal release 1.2's abstracts (`make check-pins`).
- The engine bench's `workload` run equals engine 0's ports in the top's
  run over all 34,520 edges (`make check-engine-workload`, in `make ci`).
- Parallel make: every built file has its rule, and `make -j4` builds from
  an empty build folder.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 1 track on 1 gcell edge over the capacity held
  back for the detailed router, not short of tracks, with detailed routing
  clean. The edges lie in the band where the AXI4-Lite nets come in from
  the north pins, and the figure moved between 1 and 53 tracks with the
  changes of run 14. Release 1.2 carried 37 tracks after eleven attempts
  (runs 07, 08 and 12). The engine's overflow is 0.

Known weaknesses, which fail no check:

- The engine's eight mutant survivors and the top's one are not caught,
  since no input that the interface allows exposes them (run 15). The top's
  mutant 92 is proved to change no output behind the top's feed rules
  (`make prove-mutant-top-92`) and the engine's mutant 99 under any inputs
  (`make prove-mutant-engine-99`). The engine's other seven rest on
  reasoning from the RTL, which is not proof, and its control mutants are
  caught at exactly the bar (14 of 20). The banked delays' select counter
  has a reset value that any other start would also serve.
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
- The top's clk_core insertion ends 10 ps below the 5.1 ns limit. The tree
  is aimed by a delay chain at placement, and lower aims dropped the port
  registers below their 4.8 ns window (run 14).
- The top's eco stage routes AXI4-Lite input nets again wide above a slew
  threshold on its own extraction (0.86 ns), a ratio to sign-off's reading
  taken from one net.

## Targets and results

Figures come from the runs of release 1.3 at commit fca5e52: 14d and 14f
(`pc_engine`) and 14e and 14g (`rosebud_das`), and from the project's own
checks on the same layouts (runs/14/own_checks.txt). The commits after
fca5e52 change records, documents, the records' table generator and
signoff/pending only, and 4aa7c48 is the commit of the clean-clone release
run. Timing is the
sign-off command's, at the slow corner (1.08 V, 125 C) with maximum RC and
the fast corner (1.32 V, -40 C) with minimum RC, with 5% derates and the
specification's uncertainty. Release 1.2's figure is given in brackets where
it differs.

| Target | Required | `pc_engine` | `rosebud_das` | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 32 checks (14f) | PASS, 33 checks (14g) | met |
| Power on the workload (goal of release 1.3) | <= 35.4 / 173.6 mW | 29.66 mW (41.71) | 155.9 mW (204.3) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.596 ns (+0.696) | +0.338 ns (+0.542) | met |
| Hold, func, fast min RC | >= 0 | +0.042 ns (+0.056) | +0.094 ns (+0.099) | met |
| Shift and capture modes (40 ns), setup / hold | >= 0 | +27.2 / +0.042 ns | +2.876 / +0.094 ns | met |
| Flat timing across the hierarchy (own check) | >= 0 | - | setup +0.169 ns (+0.497), hold +0.031 ns (+0.042) (func) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass | met |
| Clock insertion, every sink (own check) | <= 5.1 ns | 1.36 ns inside the engine | 4.249 to 5.090 ns | met |
| Port registers' clock (own check) | 4.8 to 5.1 ns | - | clk_core 4.875 to 4.979 ns, clk_cfg 4.958 to 4.976 ns | met |
| Pins and outline against release 1.2 (own check) | unchanged | 95 pins, outline equal | 245 signal pins, outline equal | met |
| Ports against release 1.2, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles | met |
| Global-route overflow (flow) | 0 | 0 | 1 track (37) | open |
| Routing, antenna, DRC, LVS | clean | clean | clean | met |
| IR drop a level | <= 1.5% | 0.067%, fed at the top's joins | 0.378%, fed at the straps' ends | met |
| IR drop, both levels added | <= 3% | 0.445% (0.80 + 4.53 mV) | | met |
| Die area | <= 7,000,000 um2 | 1,202,666 um2 | 6,952,361 um2 (3,009.68 x 2,310 um) | met |
| Starting utilization (own check) | 64 +- 1% / at most 60% | 64.4% | 59.7% | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,708 (27,294) | 17,821 | met |
| Coverage, lines / branches | >= 90% | 98.7% / 97.7% | 99.4% / 98.8% | met |
| Mutants caught, all / control | 85% and 70% | 93% / 70% | 100% / 95% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no line over 5 um | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 707 | 30 chains, at most 707 | met |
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
differ by kit, and the comparison of the engine bench's workload with the
top's. It ends with a line `ci: N passed, N failed`; from a clean clone of
commit fca5e52, with an empty home folder, it passed in 8 minutes (19
passed, 0 failed, run 14i), and from one of e2e3cb2 in 9 minutes.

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
| `make check-engine-workload` | Engine 0's ports in the top bench's workload run against the engine bench's `workload` run, edge for edge |
| `make check-engine-workload-bad` | The check on spoiled recordings, which it must refuse |
| `make prove-mutant-top-92` | Top mutant 92 proved to change no output of an engine driven as the top's feed drives it (146 s in run 15) |
| `make prove-mutant-engine-99` | Engine mutant 99 proved to change no output under any inputs (1 s) |
| `make prove-mutants-bad` | The proof of top 92 with enable free to fall for one cycle, and that of engine 99 with `enable_reg` reset to 1, each of which must fail |
| `make signoff` | Syntheses, layouts and views, the project's own checks, the full sign-off of the engine and of the top, then both power breakdowns; `SIGNOFF_FLAGS=--release` applies the release bars (run 14h) |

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
release 1.2 (for `check-ports-1.2`), Yosys with its SystemVerilog reader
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
| [doc/release_notes.rst](doc/release_notes.rst) | Release 1.3: the power recovery, figures, open items, view checksums |
| [doc/release_notes_1.2.rst](doc/release_notes_1.2.rst) | Release 1.2: the engine ECO |
| [runs/index.rst](runs/index.rst) | The runs and their records |
