# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level after routing](runs/img/07_top_route.png)

## Status

The block is **not signed off**. `pc_engine` is signed off: the whole
sign-off run passes at its level in modes `func` and `shift` (SIGNOFF PASS,
run 06d, commit acfdbc5; the layout is that of a5b67fe, unchanged since). `rosebud_das` ends
SIGNOFF OPEN: every check passes but those listed in
[signoff/pending](signoff/pending) (run 07c, commit 183cc15).

**RTL freeze** is declared at commit 86cd40f, the last change of `rtl/`. From
here on an RTL change names the report line, review finding or failing test
that needs it. CI runs coverage with the benches from the freeze on.

Closed: the full first pass of sign-off at both levels in both modes, with
records of every check, the worst paths of each level and mode and the
congestion map (runs 06 and 07); coverage at both levels; the port-budget,
clock-tree, review-table and planned-size findings of the review of the
landed design; the clock insertion delay (every sink within 5.1 ns, the port
registers inside their window). The engines' registers, clocked at 4.149 to
5.072 ns through the hierarchy (17,134 sinks), are not port registers: the window of
the specification's section 2.1 is for the block's own ports, and the
engines' registers are held to the 5.1 ns ceiling (the insertion check
counts every sink of the flat layout, 20,046 for clk_core) and to flat
timing across the hierarchy, which passes in both modes at both corners.

Issues: the full first pass of sign-off, coverage and RTL freeze is closed;
closure to SIGNOFF PASS at both levels is open on the items below; the port
requirements, hand-off views, integration notes and release 1.0 are not
started (the release waits on closure).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- `rosebud_das` electrical: slew over 1 ns on 6 pins (worst 1.312 ns). The
  AXI4-Lite pins stand on the north edge, 1.9 mm of wire over the engines
  from the band, with no row within reach for a buffer by a pin; the others
  are long two-pin nets in the band.
- Global-route overflow at the top: 37 tracks on 37 gcell edges over the
  capacity held back for the detailed router (none short of tracks;
  detailed routing clean). The engine's is 0.
- Known weakness, not a failing check: the IR-drop check feeds each supply
  over all the top's TopMetal2 straps (the command's default), since the
  SoC's bump or strap positions are not given; 0.12% at the top and 0.07% in
  an engine are lower than a real feed would give.
- Mutant survivors (the benches still catch 93% and 100% of the drawn
  mutants): see run 06; a reset-inside-a-block run was added for the
  survivors that drop a reset, which it does not catch.

## Targets and results

Figures come from the whole sign-off runs 06d (`pc_engine`, commit acfdbc5)
and 07c (`rosebud_das`, commit 183cc15), and from the project's own checks
on the layout of 183cc15, as named. Timing is the sign-off command's, at
the slow corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V,
-40 C) with minimum RC, with 5% derates and the specification's uncertainty.
The engine's layout is the same at both commits (its DEF is unchanged since a5b67fe).

| Target | Required | `pc_engine` (06d) | `rosebud_das` (07c) | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks | OPEN, 30 checks pass | open at top |
| Setup, func, slow max RC | >= 0 at 8.0 / 16.0 ns | +0.696 ns | +0.542 ns | met |
| Hold, func, fast min RC | >= 0 | +0.056 ns | +0.054 ns | met |
| Shift mode (40 ns), setup / hold | >= 0 | +27.8 / +0.056 ns | +3.42 / +0.054 ns | met |
| Flat timing across the hierarchy (own check) | >= 0 | - | setup +0.497 ns, hold +0.042 ns | met |
| Slew, capacitance, fanout, port buffers | within limits | pass | 6 pins over 1 ns of slew (1.312 ns) | open at top |
| Clock insertion, every sink (own check) | <= 5.1 ns | 1.32 ns inside the engine | 4.149 to 5.086 ns | met |
| Port registers' clock (own check) | 4.8 to 5.1 ns | - | clk_core 4.918 to 5.032 ns, clk_cfg 5.009 to 5.023 ns | met |
| Global-route overflow (flow) | 0 | 0 | 37 tracks | open at top |
| Routing, antenna, DRC, LVS | clean | clean | clean (0 router, 0 DRC markers; antenna and LVS pass) | met |
| IR drop a level | <= 1.5% | 0.07% | 0.12% | met (see weakness) |
| Power on the workload | reported | 31.3 mW (random run) | 162.7 mW (workload run, engines included) | - |
| Die area | <= 7,000,000 um2 | 1,202,666 um2 | 6,952,361 um2 (3,009.68 x 2,310 um) | met |
| Throughput | >= 500 bins a kcycle | - | 500.04 | met |
| Sample to bin | <= 3,000 cycles | - | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | - | met |
| Cells (synthesis) | at most 1.5 times the plan | 27,284 | 17,821 | met |
| Coverage, lines / branches | >= 90% | 98.7% / 97.7% | 99.4% / 98.8% | met |
| Mutants caught | 85% and 70% | 93% / 70% | 100% / 90% | met |
| TM2.bR spacing (own check) | 5 um by wide lines | - | no line over 5 um | met |
| Scan chains | <= 1,200 flops | 6 chains, about 706 | 30 chains, at most 617 | met |

## Use

The test command, run by CI on every landing, is

    make ci

It runs the benches through the sign-off command (lock, design, bench,
coverage and mutants at both levels), the IHP syntheses of both levels and
the sky130 synthesis of the whole design, the layout flow of both levels at
full size through detailed routing, early sign-off of each level's placed
database, the floorplan and scan check, and equivalence of each level's
routed netlist with its RTL. It ends with a line `ci: N passed, N failed`;
from a clean clone of commit 51ac044 it passed in 9 minutes (15
passed, 0 failed).

Other targets are listed below.

| Target | Result |
|---|---|
| `make model` | Regenerates the test cases in tests/cases from the model |
| `make synth` | Syntheses of both levels on IHP and of the whole design on sky130 |
| `make layout-pc_engine`, `make layout-rosebud_das` | Layout of a level to GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make pictures` | Routed pictures of both levels and the top's congestion map |
| `make signoff` | The project's own checks, then the full sign-off at each level |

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
| [runs/index.rst](runs/index.rst) | The runs and their records |
