# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Routed design](runs/release_1_1.png)

The picture is the final layout of release 1.1 (`runs/release_1_1.rst`),
drawn by `make picture` from its DEF: the three register-file pairs along
the north edge, registers coloured by unit with the key below the die,
other cells and fill grey, and the reserved M7 tracks hatched.

The figures below come from the sign-off run of release 1.1, `make
signoff` in a clean clone of commit 975152f (`runs/release_1_1.rst`).
Release 1.0 (commit 29b4e96, `runs/release.rst`) is the earlier release;
its figure is given where it differs.

| Target | Specification | Release 1.1 | Release 1.0 | State |
|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | 4.0 | met |
| Latency | fixed, at most 300 cycles | 209 in every run | 209 | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | setup slack +5.0 ps, TNS 0 | +7.5 ps | met |
| Hold, every corner and mode | 0 ps | +12.1 ps (FF) | +9.4 ps | met |
| APB clock | 5 ns | met in `func` | met | met |
| Scan shift | 10 ns, 16 chains, scan_en timed | setup +2,785.9 ps at SS (scan_en), hold +12.1 ps at FF; 15 chains of 971 or 972 on clk, 601 on pclk, flushed | +2,703.9 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | met |
| Clocks | tree built, port registers near the mean | core port registers within 10.4 ps of the mean in `func` (limit 47.1), 42.9 ps in `shift` (limit 500); clock-pin slew 30.3 ps | 19.1 and 41.5 ps | met |
| Static IR drop | 3% per rail | 1.53% | 1.53% | met |
| DRC, LVS | no error beyond a stock block's | 0 judged markers; LVS connectivity clean | the same | met |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | equal; every run passes on both netlists | the same | met |
| Vt mix | SLVT at most 32% | 5.5% | 13.9% | met |
| Outline | frozen die 32,630 to 32,650 um^2, 1.6:1, 53% at placement | 228.528 x 142.830 um = 32,640.7 um^2 | the same | met, frozen |
| M7 | at most two-thirds a region, a full-height third reserved | busiest region 28.2%, reserve of 1,200 tracks empty | 28.0% | met |
| Cells | about 50,000 (estimate) | 104,884 synthesized, 117,855 placed | 116,045 placed | twice the estimate |
| Coverage, mutants | 90%; sign-off bars | 99.8% lines, 98.8% branches; 100% and 85% of mutants | the same | met |
| Four-state reset simulation | no unknown control output | pass, with a clock-gate model | pass | met |
| Block power (workload, TT, less the register files' estimate) | at most 58.7 mW, 10% below release 1.0 | 63.57 mW (clock 8.99, sequential 24.36, combinational 30.22) | 65.27 mW | **open**, 2.6% below release 1.0 |
| Leakage at SS, 100 C | reported | 0.705 mW (block), 0.773 mW (register files' view) | 1.449 mW | recorded |
| Spare cells | about 1% of the cell area, fixed before placement | 132 groups of 13 cells, 165.5 um^2, all in place and unconnected | none | met |

## Status

Release 1.1 is commit 975152f. In a clean clone of it, `make signoff` gave
SIGNOFF OPEN (27 checks passed; the block power goal open, as listed in
`signoff/pending` with its figure and reason). Every project check passed
and failed on its faulty input but one: the views check failed on both
stand-alone SDC views, because it counted the 132 spare flip-flops, whose
clocks are tied off, as unclocked registers. Commit e41d8ba mends that
check and CI's constraint check, which had the same fault, and its views
check passed on the release run's views in the same clone. `signoff run
signoff/tramore_cpr.toml --release` gave SIGNOFF FAIL on the open goal
alone (28 passed), as the release bars allow nothing open, and `signoff
lock` passed (`runs/release_1_1.rst`). Release 1.1 is therefore **not
signed off**. Release 1.0 (commit 29b4e96) stays the last release with
SIGNOFF PASS, and it still builds from its commit. The commits after
e41d8ba add run records and documents only. The RTL is frozen at commit
da4159e (WINDOW_TAPS = 5), as stated in the specification (section 15),
and the outline is frozen with it.

Power of the block at TT with the workload's activity, less the register
files' estimate, by group (`runs/power.rst`):

| Group | Release 1.0 (mW) | Release 1.1 (mW) | Change |
|---|---|---|---|
| Clock | 9.08 | 8.99 | -0.09 |
| Sequential | 25.24 | 24.36 | -0.88 |
| Combinational | 30.95 | 30.22 | -0.73 |
| Block | 65.27 | 63.57 | -1.70 (-2.6%) |

Closed in this release:

- The Liberty views come as an early and a late view for each corner, for
  `read_liberty -min` and `-max`, with setup, hold, recovery, removal and
  clock-to-output from the block's derated timing on the side each belongs
  to. The reset arcs (`rst_n`, `presetn`) are set and checked like the
  others. The views check compares both views with flat timing and fails
  on a copy whose early view carries the late figures.
- The abstract LEF covers every M8 and M9 shape outside a supply pin with
  an obstruction, and the views check finds none of the database's M8 and
  M9 shapes outside the LEF's pins and obstructions.
- The ECO stage repairs in rounds until the routed wires give its 10 ps
  hold margin at FF with no setup miss: release 1.1 ended after two rounds
  at +12.1 ps of hold and +5.0 ps of setup.
- Vt recovery by slack in the ECO stage (31,811 cells moved up one flavor)
  takes 1.70 mW off the block and halves the leakage at SS.
- 132 spare-cell groups (inverters, buffers, NAND2, NOR2, AOI21, OAI21, a
  multiplexer from AO22 and an inverter, a flip-flop with its clock tied
  off, LVT with an SLVT inverter and buffer) are placed before global
  placement, fixed, with inputs on their own tie-low nets. Equivalence,
  structure, scan, gate-level simulation, DRC and LVS pass with them, and
  `make spare-check` holds the final layout to `doc/spare_cells.csv`.

Open:

- Block power: 63.57 mW against the goal of 58.7 mW. The best measured
  figure is 62.27 mW (4.6% below release 1.0), with BUFx4 clock leaves on
  top of release 1.1's flow, from a development run whose power check alone
  was run. The flip-flops of the stream pipeline, clocked every cycle, draw
  24.3 mW that no enable of the design gates. The attempts and their
  figures are in `runs/power.rst`.

## Hand-off views

`make views` writes the views of the signed-off layout into `build/views/`,
each by its own script in `views/`. They are built, not committed. The
integration notes (`doc/integration.rst`) describe their use.

| View | File | Contents |
|---|---|---|
| Layout | `tramore_cpr.gds` | the signed-off stream |
| Abstract | `tramore_cpr.lef` | size, every signal pin with its layer and shape, VDD and VSS on M9, obstructions on M1 to M7 that leave the 1,200 reserved M7 tracks open from edge to edge, and on every M8 and M9 shape outside a supply pin (the grid's via pads) |
| Timing | `tramore_cpr_SS_early.lib` and `_SS_late.lib`, the same for TT and FF | functional mode, one session a corner, without a driving cell on the clock; read with `read_liberty -min` (early) and `-max` (late); the register files' arcs are estimates |
| Netlist | `tramore_cpr.v`, `tramore_cpr_physical.v` | without and with fill, tap and supply connections |
| Parasitics | `tramore_cpr_SS.spef`, `_TT.spef`, `_FF.spef` | the final extraction (the kit has one rule set) |
| Constraints | `tramore_cpr_func.sdc`, `tramore_cpr_shift.sdc` | stand-alone, with the port budgets' reference to the mean clock arrival written as `-reference_pin` |
| Model | `model.tar.gz` | the bit-exact Python model |
| Verdict | `signoff.json` | the sign-off verdict, check states and figures of the run that signed the layout off |

`make views-check`, which `make signoff` runs, holds the LEF's size and
pins to the database, finds no obstruction on a reserved M7 track, reads
each SDC with the netlist with no unmatched object and no unconstrained
endpoint, finds no M8 or M9 shape of the database outside the LEF's pins
and obstructions, and holds every arc of both Liberty views (setup, hold,
recovery, removal, early and late clock-to-output) to within 5 ps of a
flat timing of the same ports at that corner. `make views-bad` shows it
failing on nine faulty copies.

## Known weaknesses

- The block synthesizes to about 105,000 cells, twice the planned 50,000,
  at every window length. The eight derotators, the eight lane term units
  and the solver's multiplier and divider hold most of the logic
  (`runs/window_taps.rst`). The outline was derived again from the netlist.
- The routing of each ECO round moves hold at FF by several ps against the
  round's estimate (10.0 to 1.1 ps in release 1.1's first round, as the
  router also moves neighbouring wires), so the rounds stop only on the
  extracted figures, and a stage can take up to three rounds.
- `write_timing_model` ignores timing derates, so the views' arcs are set
  from the derated flat timing of the same session, and the views check
  compares them with a separate timing run. The models' own clock tree
  figures keep the tool's value without OCV: a chip that times the block
  with propagated clocks reads its output arcs up to 0.4 ps later than the
  check's tables.
- The abstract LEF carries no antenna data.
- The block power goal is open (see Status).
- The spare flip-flops are on no scan chain, and an ECO that takes a spare
  into use must rename it and drop it from `doc/spare_cells.csv`, or
  `make spare-check` fails.
- Mutant 109 is proved in four parts (energy window, slicer, final
  derotator, terms unit). Joining them rests on the top level's
  connections, read from the RTL and not checked by a tool. Proofs run
  from a zero start with the core reset asserted first.
- The four-state reset simulation replaces the clock gate by a model that
  gives no edge until its enable is first known, so a gate enable without
  its reset is seen (`make bad-inputs` removes it from the output gain
  gate). Of fourteen enable resets removed one at a time, seven are seen
  by the run; the other seven reach no output that the run checks. An
  enable that turns unknown later still clocks its registers as the kit
  cell does, and the clock-gate wrapper's own cell is not simulated in
  this run.
- The fullscale run keeps S4 below 10% of 2^31, so the 32-bit range bound
  of design review R9 is checked by the model's unit test and not near its
  limit in the RTL.
- The fitted kappa of the workload run is held to 15% of its true value,
  because the 8-bit input quantizes the phase of inner 16QAM points and
  biases the fit.
- Branches not reached by the bench: an unaligned APB access, one branch
  of the pilot grid's lock, and the test-mode side of the reset
  synchronizer.
- Sign-off's DRC deck ran on 69 of the die's 345 windows, drawn by its
  default seed, so faults may stand in windows that were not drawn. ASAP7
  has no LVS deck, so LVS traced the GDS's metal to the cells' pins and
  extracted no device.
- The register files are black boxes with a typical-only Liberty, so the
  paths through them, their power and the IR drop are estimates.
- Timing-driven global placement runs with its resizer changes discarded,
  because kept changes broke the logic of 160 registers
  (`runs/first_route.rst`). Equivalence was run on each stage's database
  of one run only.
- Nothing fences the units, and they do not follow the data from west to
  east (specification, section 12.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tramore_cpr` |
| `macros/` | model of the `fakeregfile_128x64` macro with its LEF pins |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/` | top-level testbench (Verilator) |
| `tests/cases/` | generated inputs and expected outputs, with `generate.py` |
| `tests/fourstate/` | four-state reset simulation (Icarus) with a clock-gate model |
| `tests/scan_flush/` | scan shift simulation of a gate-level netlist (Verilator) |
| `formal/` | SBY proofs that surviving mutants change no output |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | synthesis settings, the project's Tcl stages and the views' rules |
| `views/` | scripts of the hand-off views and their check |
| `scripts/` | floorplan and scan check, layout checks, M7 and unit reports, spare-cell table and check, power breakdown and SS leakage, timing reports, faulty-layout generator, sine table generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
SymbiYosys with ABC for the mutant proofs, and Python 3 with pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the four-state reset simulation and
`signoff run signoff/tramore_cpr.toml --only lock,design,bench,coverage,mutants`
at 8 jobs, beside the flow through global placement with its checks
(unconstrained endpoints in every mode, unmatched constraints, macro
legality, supply connections, floorplan and scan targets) and `signoff run
--early` on the globally placed database. On a clean clone of commit
e41d8ba with an empty HOME and environment it passed in 33 minutes
(1,996 s), beside the views check of the release run on the same machine,
against the 20 aimed at. The flow through global placement, now with the
spare cells, is most of it (synthesis 5 minutes, global placement 30).

The sign-off of the level, from a clean checkout:

    make signoff

It builds every stage to GDS, runs `signoff run signoff/tramore_cpr.toml
--record` (both modes, SS, TT and FF), then the project's own reports and
checks: `make flow-timing` (the flow's slack, one mode and one corner a
session), `make power-report` (sign-off power by group, role, unit and Vt,
and the leakage at SS, 100 C), `make worst-paths`, `make picture`, the
layout checks (Vt mix, outline, utilization), the M7 report, `make
unit-report`, `make spare-check`, the scan flush of the final netlist, the
four-state reset simulation, `make views-check` and `make bad-inputs`,
which requires each check to fail on a faulty copy of its input. With 6 threads it took 3 hours 21 minutes in the run of
release 1.1, 149 of them to GDS; detailed routing and the ECO stage each
need about 18 GB, so two flow runs at once must stay out of those stages
together (two ECO stages beside a detailed route ran out of the machine's
47 GB in this work).

The release, after `make signoff` and `make views` in the same clone:

    signoff run signoff/tramore_cpr.toml --release

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make final` (each stage saves a database in `build/flow` and reruns only
when its inputs' content changes), `make spare-table` (regenerates
`doc/spare_cells.csv` from the spares stage's database), `make views`,
`make views-bad`,
`make m7-report`, `make scan-flush`, `make mutant-proofs` and
`make mutant-proofs-bad` (about 17 and 20 minutes, outside CI), and
`python3 tests/cases/generate.py` to rebuild the test cases from the model.
