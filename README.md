# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Routed design](runs/release_1_2.png)

The picture is the final layout of release 1.2 (`runs/release_1_2.rst`),
drawn by `make picture` from its DEF: the three register-file pairs along
the north edge, registers coloured by unit with the key below the die,
other cells and fill grey, and the reserved M7 tracks hatched.

The figures below come from the release run of release 1.2, `make
signoff` in a clean clone of commit 4dfda44 (`runs/release_1_2.rst`).
Releases 1.1 (commit 975152f, `runs/release_1_1.rst`) and 1.0 (commit
29b4e96, `runs/release.rst`) are the earlier releases.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 | State |
|---|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | 4.0 | 4.0 | met |
| Latency | fixed, at most 300 cycles | 209 in every run | 209 | 209 | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | setup slack +5.0 ps, TNS 0 | +5.0 ps | +7.5 ps | met |
| Hold, every corner and mode | 0 ps | +13.1 ps (FF) | +12.1 ps | +9.4 ps | met |
| APB clock | 5 ns | met in `func` | met | met | met |
| Scan shift | 10 ns, 16 chains, scan_en timed | setup +2,367.4 ps at SS (scan_en), hold +13.1 ps at FF; 15 chains of 979 or 980 on clk, 601 on pclk, flushed | +2,785.9 ps | +2,703.9 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | met |
| Clocks | tree built, port registers near the mean | core port registers within 33.3 ps of the mean in `func` (limit 47.1), 38.7 ps in `shift` (limit 500); clock-pin slew 48.9 ps (limit 60) | 10.4, 42.9 and 30.3 ps | 19.1, 41.5 and 31.2 ps | met |
| Static IR drop | 3% per rail | 1.36% | 1.53% | 1.53% | met |
| DRC, LVS | no error beyond a stock block's | 0 judged markers; LVS connectivity clean | the same | the same | met |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | equal; every run passes on both netlists | the same | the same | met |
| Vt mix | SLVT at most 32% | 6.6% | 5.5% | 13.9% | met |
| Outline | frozen die 32,630 to 32,650 um^2, 1.6:1, 53% at placement | 228.528 x 142.830 um = 32,640.7 um^2, 521 rows, 53.3% | the same | the same | met, frozen |
| M7 | at most two-thirds a region, a full-height third reserved | busiest region 30.6%, reserve of 1,200 tracks empty | 28.2% | 28.0% | met |
| Cells | about 50,000 (estimate) | 104,439 synthesized, 111,786 placed | 117,855 placed | 116,045 placed | twice the estimate |
| Coverage, mutants | 90%; sign-off bars | 99.8% lines, 98.9% branches; 100% and 85% of mutants | 99.8%, 98.8% | the same | met |
| Four-state reset simulation | no unknown control output | pass, with a clock-gate model | pass | pass | met |
| Block power (workload, TT, less the register files' estimate) | at most 58.7 mW, 10% below release 1.0 | 57.87 mW (clock 7.34, sequential 21.74, combinational 28.78) | 63.57 mW | 65.27 mW | met |
| Leakage at SS, 100 C | reported | 0.774 mW (block), 0.773 mW (register files' view) | 0.705 mW | 1.449 mW | recorded |
| Spare cells | about 1% of the cell area, fixed before placement | 132 groups of 13 cells, 165.5 um^2, all in place and unconnected | the same | none | met |

## Status

Release 1.2 is commit 4dfda44. From a clean clone with an empty build
folder and 6 threads, `make signoff` (with `--record`) gave SIGNOFF PASS, every
project check passed and failed on its faulty input, `make views` and its
check passed, `signoff run --release` gave SIGNOFF PASS (29 checks, nothing pending), and `signoff
lock` passed (`runs/release_1_2.rst`). Release 1.2 is the first release
since 1.0 with SIGNOFF PASS. Releases 1.1 (975152f, block power 63.57 mW
against the goal of 58.7) and 1.0 (29b4e96) still build from their
commits. Commits after 4dfda44 change the run records, the documents and
`.ci/run` (a fallback for a Python that refuses packages of its own), and
no stage or view input.

Release 1.2 changes the RTL for power, for the first time since the
freeze, and the flow:

- RTL (commit ee5bd73, frozen again there, specification section 15): the
  divider's 17 stages are clocked through clock gates opened by a valid
  bit that travels with each division, and the three long delay lines of
  the data path are rotating banks behind clock gates. Function and the
  209-cycle latency are unchanged: every bench run passes, the four-state
  run passes, coverage is 99.8% of lines and 98.9% of branches, mutants are
  caught at 100% and 85% with release 1.1's three survivors. The change
  was reviewed before it was committed (`doc/design_review.rst`, section
  2), and four mutants that only add clock pulses are proved equivalent by
  SBY (`make mutant-proofs`).
- Flow (commits c085f35, 220f803, c2cd5a0 and 4dfda44): BUFx4 clock leaves
  and a BUFx8 trunk, scan chains stitched again by clock leaf after the
  tree (7,111 of release 1.1's 8,089 hold buffers lay on scan links
  between leaves), synthesis buffers with more than 150 ps of placed slack
  removed before repair, power recovery after the tree, the outline held
  at its frozen 521 rows, ECO rounds that also reroute their neighbours'
  nets, stop only on both margins, and route again after DRT-1231 with the
  wires of the named pins' nets removed.

The block power by group, as the sign-off command's power check measured
it with the workload at TT, is given in the following table
(`runs/power.rst`, sections 4 to 6, with each method's figure).

| Group | Release 1.0 (mW) | Release 1.1 (mW) | Release 1.2 (mW) |
|---|---|---|---|
| Clock | 9.08 | 8.99 | 7.34 |
| Sequential | 25.24 | 24.36 | 21.74 |
| Combinational | 30.95 | 30.22 | 28.78 |
| Block | 65.27 | 63.57 | 57.87 (-11.3% on release 1.0) |
| Leakage at SS, 100 C | 1.449 | 0.705 | 0.774 |

Closed: every target of the table above, the block power goal among them,
and `signoff/pending` is empty.

Open and noticed:

- The ECO met its setup margin of 5 ps only in its third and last round
  (+3.1, +3.7, then +5.04 ps on the extracted wires), since each round's
  routing took 1.3 to 1.9 ps from its repair's estimate. A flow change
  that aims the repair above the margin was not made in this release.
- The leakage at SS rose by 0.069 mW over release 1.1 (7,378 SLVT cells
  against 6,534), from the repair buffers that the global route added on
  nets that the removed synthesis buffers left long (271 nets over the
  slew limit after global routing, against 17 in release 1.1).
- In `func` the core port registers lie within 33.3 ps of the mean clock
  arrival (10.4 ps in release 1.1, limit 47.1), and the mean arrival at SS
  is 288.7 ps (252 in release 1.0), from the BUFx4 leaves and BUFx8 trunk.
- Shift-mode setup at SS fell from +2,785.9 to +2,367.4 ps (more clock
  gates on `scan_en`).
- The contribution of each power method in the full flow was not measured
  on its own, because a full run takes over three hours. `runs/power.rst`
  section 4 gives each one's estimate at the tree stage.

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
  (`runs/window_taps.rst`). The floorplan holds the frozen outline at 521
  rows whatever the netlist's area.
- The routing of each ECO round moves hold at FF and setup at SS by
  several ps against the round's estimate (hold 10.0 to 1.1 ps in release
  1.1's first round, setup 5.0 to 3.1 ps in release 1.2's), as the router
  also moves neighbouring wires. The rounds stop only on the extracted
  figures, and release 1.2's stage met its setup margin only in the third
  and last round. Its detailed route can stop with DRT-1231 on a pin that
  the round did not touch, and it is then run again with that cell's nets
  unrouted (once in release 1.2).
- `write_timing_model` ignores timing derates, so the views' arcs are set
  from the derated flat timing of the same session, and the views check
  compares them with a separate timing run. The models' own clock tree
  figures keep the tool's value without OCV: a chip that times the block
  with propagated clocks reads its output arcs up to 0.4 ps later than the
  check's tables.
- The abstract LEF carries no antenna data.
- The rotating delay bank is written out three times (energy window data,
  slicer energies and samples) rather than as one shared module.
- Three mutants of the release 1.2 change (the reset term removed from
  either bank enable, the sample ring reset to its third bank) change no
  output and are not proved; the project's draw did not pick them.
- The sign-off power check needs routed wires, so the power methods were
  compared at the tree stage by an own estimate with release 1.1's
  activity (`runs/power.rst`, section 4.1).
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
--early` on the globally placed database. `.ci/run` installs pytest, in a
virtual environment in the build folder where the Python on the PATH
refuses packages of its own. On a clean clone of commit fd43b49 with the
`.ci/run` of commit 25d692c, the last change to what CI runs, with an
empty HOME and environment and only the system's Python on the PATH, it
passed in 44 minutes (2,664 s), at low priority beside the release run of
release 1.2, against the 20 aimed at. The flow through global placement
is most of it (synthesis 5 minutes, global placement 30).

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
which requires each check to fail on a faulty copy of its input. With 6
threads it took 3 hours 40 minutes in the release run of release 1.2, 168
of them to GDS.
Detailed routing and the ECO stage each need about 20 GB, so two flow runs
at once must stay out of those stages together (two ECO stages beside a
detailed route ran out of the machine's 47 GB in this work).

The release, after `make signoff` and `make views` in the same clone:

    signoff run signoff/tramore_cpr.toml --release

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make final` (each stage saves a database in `build/flow` and reruns only
when its inputs' content changes), `make spare-table` (regenerates
`doc/spare_cells.csv` from the spares stage's database), `make views`,
`make views-bad`,
`make m7-report`, `make scan-flush`, `make mutant-proofs` and
`make mutant-proofs-bad` (about 19 and 17 minutes, outside CI), and
`python3 tests/cases/generate.py` to rebuild the test cases from the model.
