# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Routed design](runs/development_8.png)

The picture is the final layout of release 1.3's change in development run
8 (`runs/development_8.rst`), drawn by `make picture` from its DEF: the
three register-file pairs along the north edge, registers coloured by unit
with the key below the die, other cells and fill grey, the reserved M7
tracks hatched, and the two spare groups that the change takes into use
framed in green beside the register file on the south edge.

Release 1.3 adds one function, the sticky APB error flag `CTRL.ERROR`
(bit 8 of CTRL), as a metal-only change on release 1.2's layout: 18 spare
cells are taken into use and 31 nets are routed again on M1 to M5, and no
cell is added, removed, moved or resized. Its release run from a clean
clone has not been made yet (see Status); the figures below come from
development run 8, `make signoff` at commit df7aafd on release 1.2's
build (`runs/development_8.rst`). Releases 1.2 (commit 4dfda44,
`runs/release_1_2.rst`), 1.1 (commit 975152f, `runs/release_1_1.rst`) and
1.0 (commit 29b4e96, `runs/release.rst`) are the earlier releases.

| Target | Specification | Release 1.3 (development run 8) | Release 1.2 | Release 1.1 | State |
|---|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | 4.0 | 4.0 | met |
| Latency | fixed, at most 300 cycles | 209 in every run | 209 | 209 | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | setup slack +5.0 ps, TNS 0 | +5.0 ps | +5.0 ps | met |
| Hold, every corner and mode | 0 ps | +13.1 ps (FF) | +13.1 ps | +12.1 ps | met |
| APB clock | 5 ns | met in `func`; the flag's paths have over 1.4 ns of setup slack | met | met | met |
| Scan shift | 10 ns, 16 chains, scan_en timed | setup +2,367.4 ps at SS (scan_en), hold +13.1 ps at FF; chains as in release 1.2, flushed; the flag's flip-flop outside them | +2,367.4 ps | +2,785.9 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | met |
| Clocks | tree built, port registers near the mean | core port registers within 33.3 ps of the mean in `func` (limit 47.1); APB port registers within 13.9 ps, the flag's flip-flop the farthest; clock-pin slew 48.9 ps (limit 60) | 33.3 and 48.9 ps | 10.4 and 30.3 ps | met |
| Static IR drop | 3% per rail | 1.36% | 1.36% | 1.53% | met |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, routing check clean; LVS connectivity clean | the same | the same | met |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | equal to the patched RTL's synthesized netlist and to its RTL; every run passes on both netlists | the same, release 1.2's RTL | the same | met |
| Metal-only change (release 1.3) | cells, base layers, pins, outline and the layers the change does not need held | 0 cells added, removed, resized or moved; base layers, pins, pin order, outline, V5 and M6 to M9 unchanged; masks M1 to M5 and V1 to V4 changed; 18 spares in use | -- | -- | met |
| Vt mix | SLVT at most 32% | 6.6% | 6.6% | 5.5% | met |
| Outline | frozen die 32,630 to 32,650 um^2, 1.6:1, 53% at placement | 228.528 x 142.830 um = 32,640.7 um^2, 521 rows, 53.3% | the same | the same | met, frozen |
| M7 | at most two-thirds a region, a full-height third reserved | busiest region 30.6%, reserve of 1,200 tracks empty | 30.6% | 28.2% | met |
| Cells | about 50,000 (estimate) | 104,153 synthesized from the patched RTL; 111,786 placed, as in release 1.2 | 104,439, 111,786 | 117,855 placed | twice the estimate |
| Coverage, mutants | 90%; sign-off bars | 100% lines, 99.2% branches; 100% and 85% of mutants | 99.8%, 98.9%; 100%, 85% | 99.8%, 98.8% | met |
| Four-state reset simulation | no unknown control output | pass on the patched RTL, with a clock-gate model | pass | pass | met |
| Block power (workload, TT, less the register files' estimate) | at most 58.7 mW, 10% below release 1.0 | 57.87 mW (clock 7.34, sequential 21.74, combinational 28.78) | 57.87 mW | 63.57 mW | met |
| Spare cells | about 1% of the cell area, fixed before placement | 132 groups of 13 cells in place; 18 in use, 1,566 unused and 132 tie cells left | 132 groups, none in use | the same | met |

## Status

Release 1.2 (commit 4dfda44) is the last release that is signed off.
Release 1.3's change is complete and has passed in development run 8 (a
clone of commit df7aafd whose build folder held release 1.2's release
build, so the base stages were taken as built): `make signoff` gave
SIGNOFF PASS (29 checks), and every project check but the views' passed
there; at commit b9729e8, which mends the views' verdict script, the views
check, `make bad-inputs` (each check failing on its faulty input), `make
views`, `signoff run --release` (SIGNOFF PASS, 30 checks, nothing pending)
and `signoff lock` passed on the same layout (`runs/development_8.rst`). Its
release run, `make signoff` and the release bars in a clean clone with an
empty build folder, has not been made, so release 1.3 is not released. Releases
1.2 (4dfda44), 1.1 (975152f, block power 63.57 mW against the goal of
58.7) and 1.0 (29b4e96) still build from their commits: the base of
release 1.3 is release 1.2's flow on release 1.2's sources, and `make
base-check` holds its final database, DEF and netlist to release 1.2's
(`eco/base.sha256`).

Release 1.3 changes the function for the first time since release 1.2:

- Function: `CTRL.ERROR` is set by every access that completes with
  `apb_pslverr` = 1, reads 1 from the next access on, is cleared by a write
  of CTRL with bit 8 = 1 and by the APB reset, and kept by a write with
  bit 8 = 0 and by the core reset (interface document, sections 2 and 5;
  specification, section 16). The change was reviewed before it was
  committed (`doc/design_review.rst`, section 3). Its review found that a
  scan shift can set or clear the flag, and that release 1.2 already kept
  shifted APB state through a core reset, so the specification now asks
  for both resets after the last shift (section 11.2).
- Sources: the frozen sources of release 1.2 are unchanged, so the base
  still builds from them. The RTL change (`eco/rtl.patch`) and the
  model's, the bench's and the case generator's (`eco/test.patch`) are
  applied by `make eco-source` to a copy in `build/eco/src`, whose cases
  are generated again by its model. One existing expectation changes: in
  the `config` run, a read of CTRL after six accesses with an error and a
  write of CTRL with bit 8 = 0 now expects 0x100. A new bench run,
  `error_flag`, covers each rule of the flag.
- Layout (`eco/`, `make eco-layout`): `eco/error_flag.tcl` takes the
  spares nearest the APB logic and the `apb_pwdata[8]` pin on release
  1.2's final database, with the flag's flip-flop on the ungated `pclk`
  leaf nearest it, and `eco/route.sh` routes the 30 changed nets on M2 to
  M5 with every other net held, in rounds checked against the base. The
  ECO has its own sign-off configuration (`signoff/tramore_cpr_eco.toml`)
  with the locked limits, a frozen table against the base and goals of no
  added, removed, resized or moved cell.

Closed in development run 8: every target of the table above, the
metal-only change held by sign-off's frozen table, equivalence with the patched RTL's synthesized
netlist, and a scan entry run (a random shift into every chain, both
resets at their minimum lengths, then the workload against the model on
the final netlist), which fails with a core reset of 6 cycles.
`signoff/pending` is empty.

Open and noticed:

- The release run of release 1.3 from a clean clone, with its record
  (`runs/release_1_3.rst`), takes about four and a half hours and is the
  next step. A release run started at df7aafd was stopped in the base's
  ECO stage, since it could not end within the session and its views
  check would have failed on the verdict fault that development run 8
  found. Its base, rebuilt from an empty build folder, equalled release
  1.2's databases byte for byte up to the routed one (the global-route
  database alone differs in bytes, and the routed database after it is
  equal again).
- Against the base, 1,535 endpoints moved in setup at SS by more than
  0.05 ps and 782 in hold (`make slack-compare`, `func`), most of them APB
  registers behind the rerouted reset, select and read-enable nets: read
  data bit 8, which now passes the flag's gates, lost 69.7 ps of setup on
  its 5 ns path. Core endpoints moved by at most 3.2 ps, and every mode's
  and corner's worst slack is the base's (`runs/development_8.rst`,
  section 3).
- The flag's flip-flop is a spare without scan, so its logic and its path
  into `apb_prdata[8]` are not tested by scan patterns.
- The router does not check corner spacing against special wires, so the
  patch needed five routing rounds and keeps 10 held nets regular.
- The ECO met its setup margin of 5 ps only in its third and last round
  in release 1.2 (+3.1, +3.7, then +5.04 ps on the extracted wires), since
  each round's routing took 1.3 to 1.9 ps from its repair's estimate.
- The leakage at SS rose by 0.069 mW in release 1.2 over release 1.1
  (7,378 SLVT cells against 6,534), from the repair buffers that the
  global route added on nets that the removed synthesis buffers left long.

## Hand-off views

`make views` writes the views of the released layout, from release 1.3 on
the patched one in `build/eco/flow`, into `build/views/`, each by its own
script in `views/`. They are built, not committed. The
integration notes (`doc/integration.rst`) describe their use.

| View | File | Contents |
|---|---|---|
| Layout | `tramore_cpr.gds` | the signed-off stream |
| Abstract | `tramore_cpr.lef` | size, every signal pin with its layer and shape, VDD and VSS on M9, obstructions on M1 to M7 that leave the 1,200 reserved M7 tracks open from edge to edge, and on every M8 and M9 shape outside a supply pin (the grid's via pads) |
| Timing | `tramore_cpr_SS_early.lib` and `_SS_late.lib`, the same for TT and FF | functional mode, one session a corner, without a driving cell on the clock; read with `read_liberty -min` (early) and `-max` (late); the register files' arcs are estimates; from release 1.3 `apb_pwdata[8]` has setup and hold arcs to `pclk` |
| Netlist | `tramore_cpr.v`, `tramore_cpr_physical.v` | without and with fill, tap and supply connections |
| Parasitics | `tramore_cpr_SS.spef`, `_TT.spef`, `_FF.spef` | the final extraction (the kit has one rule set) |
| Constraints | `tramore_cpr_func.sdc`, `tramore_cpr_shift.sdc` | stand-alone, with the port budgets' reference to the mean clock arrival written as `-reference_pin` |
| Model | `model.tar.gz` | the bit-exact Python model, from release 1.3 the patched copy's |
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
- The bank mutants of the release 1.2 change (the reset term removed from
  each of the three bank enables, the sample ring reset to its third bank)
  are proved to change no output by SBY (`formal/delay_banks.sby`, `make
  bank-proofs`, 48 minutes; `make bank-proofs-bad` sees each control fail).
  As for mutant 109, joining the units' proofs rests on the top level's
  connections, read from the RTL; two proofs run k-induction with lemmas
  that name slicer registers, and one assumes that `window_live` falls only
  at a reset. The new miters repeat much of the existing miters' port lists.
- The sign-off power check needs routed wires, so the power methods were
  compared at the tree stage by an own estimate with release 1.1's
  activity (`runs/power.rst`, section 4.1).
- The spare flip-flops are on no scan chain. From release 1.3 one of them
  holds `CTRL.ERROR`, whose logic scan patterns therefore do not test.
- The router checks corner spacing and end-of-line rules only between
  regular wires, so the patch's route, which holds every other net as
  special wiring, is judged by a check of its own (`drt::check_drc` in a
  box around the routed nets, against the base in the same box), and the
  held nets of new markers are kept regular in the next round.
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
- Branches not reached by the bench: the empty else of the applied copy's
  load, which its clock gate opens only for a clear or an apply, one branch
  of the pilot grid's lock, and the test-mode side of the reset
  synchronizer. The unaligned access is reached from release 1.3's
  `error_flag` run on.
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
- The tracker follows a laser phase drift only up to about 4.6e-5 turn per
  symbol: the reference model, on 16QAM with a pilot every 32 symbols, 1
  step of noise and the default configuration, lost lock from 4.7e-5 to
  4.8e-5 on, by the seed (`model/drift_range.py`, `runs/drift_range.rst`;
  specification, section 5.5). The provisional derotator's fit, C(b - 8),
  is centred about 24 blocks back; a nearer one is a change of the
  schedule. No RTL simulation of these streams was made.
- The configuration crossing delivers one whole configuration only while
  4 T_apb >= 19 T_core, which the rated clocks meet (a core period of at
  most 1.05 ns at the 5 ns `pclk`, or `pclk` at no more than 224 MHz at
  941 ps). Outside that range a queued apply can mix two configurations
  for up to three blocks, since the slicer takes the reliability table 27
  core cycles after the load (specification, section 10.1).
- The core raises its request for the applied copy from the first clock
  edge of its reset, so an apply written during a core reset is loaded
  after the applied copy, at a later block, and LOAD counts two loads
  (specification, section 10.2).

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
| `tests/scan_entry/` | a random scan load, both resets and the workload on a gate-level netlist (Verilator) |
| `eco/` | release 1.3's metal-only change: patches of the sources, the patch, routing and check scripts, its design description and the base's hashes |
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

It applies release 1.3's patches to a copy of the sources (`make
eco-source`), runs the unit tests of both models, the four-state reset
simulation of the patched RTL and `signoff run signoff/tramore_cpr_eco.toml
--only lock,design,bench,coverage,mutants` at 8 jobs on the patched copy, beside the flow through global placement with its checks
(unconstrained endpoints in every mode, unmatched constraints, macro
legality, supply connections, floorplan and scan targets) and `signoff run
--early` on the globally placed database. `.ci/run` installs pytest, in a
virtual environment in the build folder where the Python on the PATH
refuses packages of its own. On a clean clone of commit b9729e8, the
last change to what CI runs, with an empty HOME and environment and only
the system's Python on the PATH, it passed in 53 minutes (3,201 s), at low
priority beside two flow runs and a sign-off run, against the 20 aimed at
(44 minutes on commit b67b1af beside lighter load). The flow through global placement
is most of it (synthesis 5 minutes, global placement 30).

The sign-off of the level, from a clean checkout:

    make signoff

It builds every stage of the base to GDS, holds the base's final database,
DEF and netlist to release 1.2's (`make base-check`), synthesizes the
patched RTL, makes the metal-only change to GDS (`make eco-layout`), runs
`signoff run signoff/tramore_cpr_eco.toml --record` (both modes, SS, TT and
FF, with the frozen table against the base), then the project's own
reports and checks on the patched layout: `make flow-timing` (the flow's
slack, one mode and one corner a session), `make slack-compare` (the slack
of every endpoint against the base), `make power-report` (sign-off power by group, role, unit and Vt,
and the leakage at SS, 100 C), `make worst-paths`, `make picture`, the
layout checks (Vt mix, outline, utilization), the M7 report, `make
unit-report`, `make spare-check` (with the spares in use), the scan flush
and the scan entry run of the final netlist, the four-state reset
simulation, `make views-check` and `make bad-inputs`,
which requires each check to fail on a faulty copy of its input. With 6
threads it took 3 hours 40 minutes in the release run of release 1.2, 168
of them to GDS.
Detailed routing and the ECO stage each need about 20 GB, so two flow runs
at once must stay out of those stages together (two ECO stages beside a
detailed route ran out of the machine's 47 GB in this work).

The release, after `make signoff` and `make views` in the same clone:

    signoff run signoff/tramore_cpr_eco.toml --release

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make final` (each stage saves a database in `build/flow` and reruns only
when its inputs' content changes), `make eco-source`, `make eco-synth`,
`make eco-layout` and `make eco-masks` (the change's stages in
`build/eco`), `make spare-in-use` (regenerates
`doc/spare_cells_in_use.txt` from the patch script), `make spare-table` (regenerates
`doc/spare_cells.csv` from the spares stage's database), `make views`,
`make views-bad`,
`make m7-report`, `make scan-flush`, `make mutant-proofs` and
`make mutant-proofs-bad` (about 19 and 17 minutes before release 1.3's bank
proofs joined them, which take 48 and 24 minutes alone as `make
bank-proofs` and `make bank-proofs-bad`, outside CI), and
`python3 tests/cases/generate.py` to rebuild the test cases from the model.
