# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Routed design](runs/full_signoff.png)

The picture is the final layout of the passing run in
`runs/full_signoff.rst` (section 5), drawn from its DEF: the three
register-file pairs along the north edge, registers coloured by unit,
other cells and fill grey, and the reserved M7 tracks hatched.

## Status

The design is **signed off**: `make signoff` at commit 3f28569 gave
SIGNOFF PASS (28 checks passed, none open, the pending list empty), and
every project check passed and failed on its faulty input. The RTL is
frozen at commit da4159e (WINDOW_TAPS = 5), as stated in the
specification (section 15).

The passing run is the second `make signoff` in one clean clone. The first,
at commit 7c74629, built every stage from synthesis and failed on three
pins over the slew limit at SS. Commit 3f28569 added an ECO stage that
repairs slew on extracted parasitics and changed no earlier stage's input,
so the second run rebuilt only the ECO, finish and GDS before sign-off.
Both runs are in `runs/full_signoff.rst`.

The figures below come from that sign-off run of commit 3f28569.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | sign-off bench, workload | met |
| Latency | fixed, at most 300 cycles | 209 in every run | sign-off bench | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | setup slack +7.5 ps, TNS 0 | `runs/full_signoff.rst` | met |
| Hold, every corner and mode | 0 ps | +3.3 ps (FF) | `runs/full_signoff.rst` | met |
| APB clock | 5 ns | met in `func` | `runs/full_signoff.rst` | met |
| Scan shift | 10 ns, 16 chains | setup +4.0 ns at SS; 15 chains of 971 or 972 on clk, 601 on pclk, flushed | `runs/full_signoff.rst` | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over after the ECO (3 pins over slew at SS before it) | `runs/full_signoff.rst` | met |
| Clocks | tree built, port registers near the mean | port registers within 19.2 ps of the mean (limit 47), clock-pin slew 31.2 ps | `runs/full_signoff.rst` | met |
| Static IR drop | 3% per rail | 1.53% | `runs/full_signoff.rst` | met |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in the deck's 69 drawn windows; LVS connectivity clean | `runs/full_signoff.rst` | met |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | equal; every run passes on both netlists | `runs/full_signoff.rst` | met |
| Vt mix | SLVT at most 32% | 13.9% | `runs/full_signoff.rst` | met |
| Outline | 1.6:1, 53% at placement | 228.528 x 142.830 um die, 53.0% | `runs/full_signoff.rst` | met, frozen |
| M7 | at most two-thirds a region, a full-height third reserved | busiest region 25.5%, nothing on the reserve | `runs/full_signoff.rst` | met |
| Cells | about 50,000 (estimate) | 104,884 synthesized, 115,984 placed | `runs/full_signoff.rst` | twice the estimate |
| Coverage, mutants | 90%; sign-off bars | 99.8% lines, 98.8% branches; 100% and 85% of mutants | `runs/full_signoff.rst` | met |
| Four-state reset simulation | no unknown control output | pass | `runs/full_signoff.rst` | met |
| Power (workload, TT) | estimate | 124.5 mW, 59.3 mW of it the register files' estimate | `runs/full_signoff.rst` | recorded |

## Known weaknesses

- The block synthesizes to about 105,000 cells, twice the planned 50,000,
  at every window length. The eight derotators, the eight lane term units
  and the solver's multiplier and divider hold most of the logic
  (`runs/window_taps.rst`). The outline was derived again from the netlist.
- The four-state reset simulation does not catch a clock-gate enable that
  lacks the reset: Icarus takes the gated clock's first change from 0 to
  unknown as an edge, so the register is reset anyway. Sign-off's
  gate-level runs from random starts pass on both netlists, which covers
  the case for the present RTL only as far as those runs reach.
- Three mutants survive (a write enable of the error and symbol pairs
  stuck at 1, and the energy window's valid pipeline without its reset).
  Each was argued, by reading the RTL, to change no output for any input,
  because the extra writes are overwritten before any read and the stale
  valid bits travel with a cleared live flag. No proof was run.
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
- Hold at FF has 3.3 ps of margin after extraction, against the 15 ps that
  the flow repairs to, and sign-off read hold up to 8 ps below the flow's
  own figure on the first route.
- The passing sign-off took the databases up to detailed routing from the
  first run in the same clone, at commit 7c74629, because the later commit
  changed none of their inputs. The whole flow has not been run from
  synthesis at commit 3f28569.
- The register files are black boxes with a typical-only Liberty, so the
  paths through them, their power and the IR drop are estimates.
- Timing-driven global placement runs with its resizer changes discarded,
  because kept changes broke the logic of 160 registers
  (`runs/first_route.rst`). Equivalence was run on each stage's database
  of one run only.
- The placed database carries the M7 reserve as obstructions. An abstract
  LEF for chip integration must be written with those tracks free.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tramore_cpr` |
| `macros/` | model of the `fakeregfile_128x64` macro with its LEF pins |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/` | top-level testbench (Verilator) |
| `tests/cases/` | generated inputs and expected outputs, with `generate.py` |
| `tests/fourstate/` | four-state reset simulation (Icarus) |
| `tests/scan_flush/` | scan shift simulation of a gate-level netlist (Verilator) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check, layout checks, M7 report, faulty-layout generator, sine table generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command, which is the project's sign-off;
only its SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3
with pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, the four-state reset simulation,
`signoff run signoff/tramore_cpr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
unmatched constraints, macro legality, supply connections, floorplan and
scan targets), detailed placement, and `signoff run --early` on the placed
database. It took 50 minutes with 6 threads on a clean clone of commit
b23d653, beside a flow run.

The sign-off of the level, from a clean checkout:

    make signoff

It builds every stage to GDS, runs `signoff run signoff/tramore_cpr.toml
--record` (both modes, SS, TT and FF), then the layout checks (Vt mix,
outline, utilization), the M7 report, the scan flush of the final
netlist, the four-state reset simulation and `make bad-inputs`, which
requires each of those checks to fail on a faulty copy of its input. With
6 threads the flow took 95 minutes to GDS before the ECO stage was added,
which adds about 20, and the sign-off command about 20; detailed routing
needs 16 GB.

Other targets: `make synth`, `make place`, `make route`, `make eco`,
`make final` (each stage saves a database in `build/flow` and reruns only
when its inputs' content changes), `make layout-checks`, `make m7-report`,
`make scan-flush`, and `python3 tests/cases/generate.py` to rebuild the
test cases from the model.
