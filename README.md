# Rosebud-DAS

Rosebud-DAS is the chirped-pulse demodulator of a distributed acoustic sensing
interrogator. It takes one complex ADC sample per cycle at 125 MHz, compresses
each probe pulse's echo by fast convolution with a stored replica in four
pulse-compression engines, and turns the compressed stream into an unwrapped
differential phase for each range bin, sent on AXI4-Stream. It is configured
over AXI4-Lite. The block is implemented on IHP SG13G2 as the top level
`rosebud_das` with four copies of the hardened partition `pc_engine`, and the
same RTL synthesizes on sky130 as a reference.

![Top level after placement](runs/img/top_place.png)

## Targets and results

Figures come from commit 4c89480 (layout, benches, equivalence, CI run of
10 min 19 s from a clean clone) and the project's own checks run on the same
layout. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, from the flow's own extraction. The full
sign-off command has not been run on the layout yet.

| Target | Required | Measured | State |
|---|---|---|---|
| Clock clk_core / clk_cfg | 8.0 / 16.0 ns | routed setup +0.616 ns (engine), +0.432 ns (top); flat +0.318 ns | met (flow figures) |
| Hold, slow and fast | >= 0 | +0.079 ns (engine), +0.066 ns (top); flat fast +0.039 ns | met (flow figures) |
| Placed WNS | >= -0.40 ns | +0.481 ns (engine), +0.505 ns (top) | met |
| Global-route overflow | 0 | 1 track (engine), 5 tracks (top), none short of tracks | open |
| Router DRC, antenna, unrouted | 0 | 0, 0, 0 at both levels | met |
| Clock insertion | <= 5.1 ns | 5.119 ns worst (46 top sinks, max RC); port registers 4.98 to 5.04 ns | open |
| Die area | <= 7 mm2 | 3,009.68 x 2,321 um, 6.985 mm2 | met |
| Starting utilization | 64% / 60% | 63.9% (engine), 59.3% (top band) | met |
| Keep-out, pin sides, orientations, layers | as specified | floorplan check passes | met |
| Scan chains | <= 1,200 flops | 706 (engine), 617 (top) | met |
| Throughput | >= 500 bins a kcycle | 500.04 | met |
| Sample to bin | <= 3,000 cycles | 2,046 | met |
| Engine block latency | <= 2,300 cycles | 2,057 | met |
| Cells | about 27,000 an engine, 22,000 top | 26,689 an engine (FFT_WIDTH 12), 17,472 top | met |
| TM2.bR spacing | 5 um by wide lines | no line over 5 um; check passes | met |
| sky130 against IHP, workload | identical | 34,519 cycles alike | met |
| Equivalence, routed netlist to RTL | proved | both levels proved | met |
| IR drop | 1.5% a level | not measured (full sign-off not run) | open |
| Full sign-off, both modes | SIGNOFF PASS | not run | open |

## Status

The block is **not signed off**. Both levels are built at full size, with
FFT_WIDTH 12, through detailed routing to GDS, and CI (`make ci`) passes on
them: benches and mutants at both levels, the three syntheses, the flow,
early sign-off, the floorplan and scan check and equivalence.

Closed: the trial netlist of the first issue (specification, model, RTL,
benches, constraints, placed timing within 0.40 ns at both levels), except the
small global-route overflow listed in signoff/pending. The second review's
cases are entered in doc/design_review.rst.

Open: the full sign-off runs at both levels in both modes (not run yet, so
IR drop, power, DRC and LVS are unmeasured), coverage, the clock insertion
delay of 46 top registers (signoff/pending), the global-route overflow, the
engine registers' clock at about 4.0 to 4.4 ns against the 4.8 to 5.1 ns
window asked for port registers, and RTL freeze, which is not declared.

## Use

The test command, run by CI on every landing, is

    make ci

It runs the benches through the sign-off command (lock, design, bench and
mutants at both levels), the IHP syntheses of both levels and the sky130
synthesis of the whole design, the layout flow of both levels at full size
through detailed routing, early sign-off of each level's placed database, the
floorplan and scan check, and equivalence of each level's routed netlist with
its RTL. It ends with a line `ci: N passed, N failed`.

Other targets are listed below.

| Target | Result |
|---|---|
| `make model` | Regenerates the test cases in tests/cases from the model |
| `make synth` | Syntheses of both levels on IHP and of the whole design on sky130 |
| `make layout-pc_engine`, `make layout-rosebud_das` | Layout of a level to GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | Every level from a clean build, then the full sign-off at each level |

The project needs the installed sign-off command `signoff`, the IHP SG13G2 and
sky130 kits, the OpenROAD flow's platform files, KLayout and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are listed in [tools/README.rst](tools/README.rst).
`build/` holds every result and is rebuilt by make from the committed files.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The specification: data path, arithmetic, clocks, floorplan, timing plan |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the rules where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | Notes for the SoC integrator |
| [runs/index.rst](runs/index.rst) | The runs and their records |
