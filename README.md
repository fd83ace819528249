# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Routed design](runs/closure.png)

The picture is the final layout of the closure run (`runs/closure.rst`),
drawn by `make picture` from its DEF, which is byte for byte the release
run's: the three register-file pairs along the north edge, registers
coloured by unit with the key below the die, other cells and fill grey,
and the reserved M7 tracks hatched.

The figures below come from the sign-off run of release 1.0, `make
signoff` in a clean clone of commit 29b4e96 (`runs/release.rst`). The
closure run of commit 7e84c43, whose flow inputs are the same, gave the
same figures (`runs/closure.rst`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | sign-off bench, workload | met |
| Latency | fixed, at most 300 cycles | 209 in every run | sign-off bench | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | setup slack +7.5 ps, TNS 0 | `runs/release.rst` | met |
| Hold, every corner and mode | 0 ps | +9.4 ps (FF) | `runs/release.rst` | met |
| APB clock | 5 ns | met in `func` | `runs/release.rst` | met |
| Scan shift | 10 ns, 16 chains, scan_en timed | setup +2,703.9 ps at SS (scan_en), hold +14.9 ps at FF; 15 chains of 971 or 972 on clk, 601 on pclk, flushed | `runs/closure.rst` | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | `runs/release.rst` | met |
| Clocks | tree built, port registers near the mean | port registers within 41.5 ps of the mean (limit 47), clock-pin slew 31.2 ps | `runs/release.rst` | met |
| Static IR drop | 3% per rail | 1.53% | `runs/release.rst` | met |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in the deck's 69 drawn windows; LVS connectivity clean | `runs/release.rst` | met |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | equal; every run passes on both netlists | `runs/release.rst` | met |
| Vt mix | SLVT at most 32% | 13.9% | `runs/release.rst` | met |
| Outline | frozen die 32,630 to 32,650 um^2, 1.6:1, 53% at placement | 228.528 x 142.830 um = 32,640.7 um^2, 53.0% | `runs/release.rst` | met, frozen |
| M7 | at most two-thirds a region, a full-height third reserved | busiest region 28.0%, reserve of 1,200 tracks empty | `runs/m7_report.rst` | met |
| Cells | about 50,000 (estimate) | 104,884 synthesized, 116,045 placed | `runs/release.rst` | twice the estimate |
| Coverage, mutants | 90%; sign-off bars | 99.8% lines, 98.8% branches; 100% and 85% of mutants, the three survivors proved equivalent | `runs/release.rst` | met |
| Four-state reset simulation | no unknown control output | pass, with a clock-gate model | `runs/release.rst` | met |
| Power (workload, TT) | estimate | 124.6 mW, 59.3 mW of it the register files' estimate | `runs/release.rst` | recorded |

## Status

Release 1.0 is commit 29b4e96. In a clean clone of it, `make signoff`
gave SIGNOFF PASS (28 checks passed, none open, the pending list empty),
every project check passed and failed on its faulty input, `make views`
wrote the hand-off views and their check passed, and `signoff run
signoff/tramore_cpr.toml --release` gave SIGNOFF PASS (29 checks passed,
nothing pending). The design is **signed off** at that commit. The commits
after it add the run records, the integration notes, the mutant proofs and
two reports (`make flow-timing`'s scan_en lines, `make worst-paths`), and
change no input of a stage or of the views. The RTL is frozen at commit da4159e
(WINDOW_TAPS = 5), as stated in the specification (section 15), and the
outline is frozen with it.

Closed in this release:

- Shift mode times scan_en from its port to every scan flip-flop and clock
  gate under its 5 ns budget, with test_mode held (`runs/closure.rst`,
  section 3).
- The ECO stage repairs slew, hold and setup on extracted parasitics in two
  rounds, and the flow reads every SDC after the SPEF, so that the port
  budgets' reference follows the extracted clock tree. The flow's figures
  equal sign-off's to 0.1 ps in each mode at SS, TT and FF
  (`runs/closure.rst`, section 4).
- The three surviving mutants are proved to change no output:
  `make mutant-proofs` passed at commit a9aea9e in 17 minutes, and
  `make mutant-proofs-bad` saw its eight controls fail.
- The four-state reset simulation sees a clock-gate enable without reset.
- The hand-off views, the integration notes (`doc/integration.rst`) and the
  M7 track report (`runs/m7_report.rst`).

Open: nothing is on the pending list. The known weaknesses below stand.

## Hand-off views

`make views` writes the views of the signed-off layout into `build/views/`,
each by its own script in `views/`. They are built, not committed. The
integration notes (`doc/integration.rst`) describe their use.

| View | File | Contents |
|---|---|---|
| Layout | `tramore_cpr.gds` | the signed-off stream |
| Abstract | `tramore_cpr.lef` | size, every signal pin with its layer and shape, VDD and VSS on M8 and M9, obstructions on M1 to M7 that leave the 1,200 reserved M7 tracks open from edge to edge |
| Timing | `tramore_cpr_SS.lib`, `_TT.lib`, `_FF.lib` | functional mode, one session a corner, without a driving cell on the clock; the register files' arcs are estimates |
| Netlist | `tramore_cpr.v`, `tramore_cpr_physical.v` | without and with fill, tap and supply connections |
| Parasitics | `tramore_cpr_SS.spef`, `_TT.spef`, `_FF.spef` | the final extraction (the kit has one rule set) |
| Constraints | `tramore_cpr_func.sdc`, `tramore_cpr_shift.sdc` | stand-alone, with the port budgets' reference to the mean clock arrival written as `-reference_pin` |
| Model | `model.tar.gz` | the bit-exact Python model |
| Verdict | `signoff.json` | the sign-off verdict, check states and figures of the run that signed the layout off |

`make views-check`, which `make signoff` runs, holds the LEF's size and
pins to the database, finds no obstruction on a reserved M7 track, reads
each SDC with the netlist with no unmatched object and no unconstrained
endpoint, and holds each Liberty's setup, hold and clock-to-output at its
ports to within 5 ps of a flat timing of the same ports at that corner.
`make views-bad` shows it failing on seven faulty copies.

## Known weaknesses

- The block synthesizes to about 105,000 cells, twice the planned 50,000,
  at every window length. The eight derotators, the eight lane term units
  and the solver's multiplier and divider hold most of the logic
  (`runs/window_taps.rst`). The outline was derived again from the netlist.
- Hold at FF has 9.4 ps of margin, 0.6 ps short of the 10 ps that the ECO
  repairs to, because the second round's estimate of its new nets reads
  that much better than their routed wires.
- The Liberty views carry only the late clock-to-output, so a chip's hold
  check at the block's outputs on those views counts up to 74 ps at SS
  more margin than the block's early timing gives. `write_timing_model`
  ignores timing derates, so the views' setup, hold and clock-to-output
  are set from the derated flat timing of the same session, and the views
  check compares them with a separate timing run. The `rst_n` and
  `presetn` arcs keep the tool's figure without OCV.
- The abstract LEF carries no obstruction on M8 and M9, where the grid has
  small via pads under the M9 straps, and no antenna data.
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
| `scripts/` | floorplan and scan check, layout checks, M7 and unit reports, timing reports, faulty-layout generator, sine table generator |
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
3e09402 with an empty HOME and environment it took 37 minutes (2,210 s),
beside one flow run on the same machine, against the 20 aimed at. The
flow through global placement is most of it (synthesis 4 minutes, global
placement 30).

The sign-off of the level, from a clean checkout:

    make signoff

It builds every stage to GDS, runs `signoff run signoff/tramore_cpr.toml
--record` (both modes, SS, TT and FF), then the project's own reports and
checks: `make flow-timing` (the flow's slack, one mode and one corner a
session), `make worst-paths`, `make picture`, the layout checks (Vt mix,
outline, utilization), the M7 report, `make unit-report`, the scan flush of
the final netlist, the four-state reset simulation, `make views-check` and
`make bad-inputs`, which requires each check to fail on a faulty copy of
its input. With 6 threads it took 2 hours 55 minutes in the release run,
126 of them to GDS; detailed routing needs 18 GB.

The release, after `make signoff` and `make views` in the same clone:

    signoff run signoff/tramore_cpr.toml --release

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make final` (each stage saves a database in `build/flow` and reruns only
when its inputs' content changes), `make views`, `make views-bad`,
`make m7-report`, `make scan-flush`, `make mutant-proofs` and
`make mutant-proofs-bad` (about 17 and 20 minutes, outside CI), and
`python3 tests/cases/generate.py` to rebuild the test cases from the model.
