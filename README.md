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

**Release 1.1** is commit 89b1bf7. The commits after it add records and
documents, the reasons of signoff/pending, and a trial of the top's
floorplan (run 12) that was reverted, so the RTL, constraints, flow, layout
and sign-off configurations of the main branch equal the release's. Both
levels are signed off. The sign-off command ends
SIGNOFF PASS with the release bars at `pc_engine` and at `rosebud_das`, in
modes `func`, `shift` and `capture`, in runs 11d and 11f on the layout of
commit 93b3c6a, which every later commit rebuilds byte for byte, and in run
11h, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 89b1bf7.
Release 1.1 adds the capture mode, the top's IR drop fed at its straps'
ends and a new top test to release 1.0 (commit f28cbb4, runs 09). The
release notes are [doc/release_notes.rst](doc/release_notes.rst).

**RTL freeze** is declared at commit 86cd40f, the last change of `rtl/`. An
RTL change from here on names the report line, review finding or failing
test that needs it.

Closed:

- The full first pass of sign-off at both levels, with coverage and RTL
  freeze.
- Closure to SIGNOFF PASS at both levels. The top's last misses, six pins
  over the slew limit, were three long two-pin nets in the band, now
  repaired on their extracted wires (run 08).
- The port requirements. Only the memory and clock-gate wrappers differ by
  kit, and the sky130 netlist matches the routed IHP netlists cycle for
  cycle, with and without back-pressure.
- The hand-off views of both levels, with LEF, Liberty and SDC committed
  under `views/`, and the integration notes.
- Shift simulation of every chain, and the tester's flush and 0011
  patterns.
- Release 1.0, and release 1.1 with the capture mode timed at both levels
  and the top's IR drop fed at the straps' ends (run 11).
- The surviving mutants of release 1.0: the top's `short_disable` test
  catches one, and run 10 gives the reasoning for the other nine.

Open, in [signoff/pending](signoff/pending) with its figure and cause:

- Global-route overflow at the top, a target of the layout flow that the
  sign-off does not judge: 37 tracks on 37 gcell edges over the capacity held
  back for the detailed router, none short of tracks, with detailed routing
  clean. TopMetal1, the only vertical layer over the north SRAM row, limits
  it. Eleven attempts moved it between 10 and 61 tracks (runs 07, 08 and 12).
  The best, a wider band gap with the north row's pin edges on gcell
  boundaries, reached 10 tracks but was not kept, since its layout broke
  the slew limit on three AXI4-Lite inputs that the router led 3.3 mm round
  (run 12). The engine's overflow is 0.

Known weaknesses, which fail no check:

- The engine's eight mutant survivors and the top's one are not caught.
  Run 10 argues from the RTL that none changes an output under inputs that
  the interface allows, which is reasoning, not proof.
- An engine carries out a replica write strobe that arrives while its core
  reset is asserted, even with `enable` at 1, which its interface says is
  ignored. The top clears its strobes in a core reset, so no input of the
  block produces it (run 10).
- The top test `short_disable` finds its window by fixed cycle numbers, so
  a change of the framer's or engine's timing would leave it passing
  without reaching the window.
- An engine's IR drop is computed with it fed over its whole TopMetal1
  supply pins, which the top joins every 50 um.

## Targets and results

Figures come from the release runs 11f (`rosebud_das`) and 11d
(`pc_engine`) on the layout of commit 93b3c6a, and from the project's own
checks on that layout (runs 08 and 11). Timing is the sign-off command's, at the
slow corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V,
-40 C) with minimum RC, with 5% derates and the specification's
uncertainty. The engine's layout is that of a5b67fe, unchanged since.

| Target | Required | `pc_engine` (08c) | `rosebud_das` (08b) | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 32 checks (11d) | PASS, 33 checks (11f) | met |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.696 ns | +0.542 ns | met |
| Hold, func, fast min RC | >= 0 | +0.056 ns | +0.099 ns | met |
| Shift mode (40 ns), setup / hold | >= 0 | +27.8 / +0.056 ns | +3.418 / +0.099 ns | met |
| Capture mode (40 ns), setup / hold | >= 0 | +27.8 / +0.056 ns | +3.418 / +0.099 ns | met |
| Flat timing across the hierarchy (own check) | >= 0 | - | setup +0.497 ns, hold +0.042 ns (func) | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | pass (worst slew 0.964 ns) | met |
| Clock insertion, every sink (own check) | <= 5.1 ns | 1.32 ns inside the engine | 4.149 to 5.086 ns | met |
| Port registers' clock (own check) | 4.8 to 5.1 ns | - | clk_core 4.918 to 5.032 ns, clk_cfg 5.011 to 5.023 ns | met |
| Global-route overflow (flow) | 0 | 0 | 37 tracks | open |
| Routing, antenna, DRC, LVS | clean | clean | clean | met |
| IR drop a level | <= 1.5% | 0.07% | 0.37%, fed at the straps' ends | met |
| Power on the workload | reported | 31.3 mW (random run) | 162.8 mW (workload run, engines included) | - |
| Die area | <= 7,000,000 um2 | 1,202,666 um2 | 6,952,361 um2 (3,009.68 x 2,310 um) | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,284 | 17,821 | met |
| Coverage, lines / branches | >= 90% | 98.7% / 97.7% | 99.4% / 98.8% | met |
| Mutants caught, all / control | 85% and 70% | 93% / 70% | 100% / 95% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no line over 5 um | met |
| Scan chains | <= 1,200 flops | 6 chains, at most 706 | 30 chains, at most 706 | met |
| sky130 against IHP, cycle for cycle (own check) | identical | - | identical, 34,519 and 35,973 cycles | met |

## Use

The test command, run by CI on every landing, is

    make ci

It runs the benches through the sign-off command (lock, design, bench,
coverage and mutants at both levels), the IHP syntheses of both levels and
the sky130 synthesis of the whole design, the layout flow of both levels at
full size through detailed routing, early sign-off of each level's placed
database, the floorplan and scan check, equivalence of each level's
routed netlist with its RTL, and the check that only the wrappers differ by
kit. It ends with a line `ci: N passed, N failed`; from a clean clone of
commit 3d421c4, with an empty home folder, it passed in 9 minutes (17
passed, 0 failed).

Other targets are listed below.

| Target | Result |
|---|---|
| `make model` | Regenerates the test cases in tests/cases from the model |
| `make synth` | Syntheses of both levels on IHP and of the whole design on sky130 |
| `make layout-pc_engine`, `make layout-rosebud_das` | Layout of a level to GDS |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with their SHA-256 |
| `make views-commit` | Copies the built LEF, Liberty and SDC over the committed ones in `views/` |
| `make scan-patterns` | Writes the tester's STIL patterns in tests/cases/scan from the routed netlists |
| `make pictures` | Routed pictures of both levels and the top's congestion map |
| `make signoff` | Syntheses, layouts, views and the project's own checks, then the full sign-off at each level; `SIGNOFF_FLAGS=--release` applies the release bars (30 minutes from a clean clone, run 09e) |

The project needs the installed sign-off command `signoff`, the IHP SG13G2 and
sky130 kits, the OpenROAD flow's platform files, OpenROAD and KLayout for
pictures and the GDS merge, and Python 3 with NumPy. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst). `build/` holds every
result and is rebuilt by make from the committed files. runs/signoff.csv is
written by `signoff run --record` from the runs of record.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification: data path, arithmetic, clocks, floorplan, timing plan |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the rules where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | Notes for the SoC integrator |
| [doc/release_notes.rst](doc/release_notes.rst) | Release 1.1: contents, figures, open items, view checksums |
| [runs/index.rst](runs/index.rst) | The runs and their records |
