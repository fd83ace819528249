# Tramore-CPR

Tramore-CPR is one slice of the carrier phase recovery of a coherent modem
DSP. It takes four symbols per core cycle at 1.0625 GHz, fits a laser phase
and a nonlinear coefficient times the weighted energy of each symbol's
neighbours by soft-weighted least squares over the last 1,024 symbols, and
delivers the derotated symbols and a pilot-based gain estimate to the
demapper at a fixed latency. It is one flat ASAP7 block with six 128x64
two-port register files, controlled over APB3.

![Placed design](runs/placed_timing.png)

The picture is the detailed-placed design of the run in
`runs/placed_timing.rst`: the three register-file pairs along the north
edge, the cells coloured by unit, and the reserved M7 tracks hatched.

## Status

The RTL is complete at full size and passes its testbench bit-exactly
against the reference model. The flow reaches detailed placement, where
timing is met at the slow corner with ideal clocks, and a first clock tree
and global route (no overflow, WNS -14.4 ps at the slow corner, hold +9.9
ps at the fast corner). The first detailed route was stopped for lack of
memory with 71 spacing faults left against the grid's M3 via landings, so
there is no routed database, GDS or full sign-off run yet, and the design is
**not signed off**. Open items are listed in `signoff/pending`.

The figures below come from the RTL of commit da4159e (WINDOW_TAPS = 5);
the run records name their exact sources.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 4 symbols a cycle | 4.0 | bench, workload | met |
| Latency | fixed, at most 300 cycles | 209, fixed in every run | bench, all runs | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 941 ps | WNS +1.8 ps, TNS 0 (placed, ideal clocks); -14.4 ps, TNS -35.5 ps at global route | `runs/placed_timing.rst`, `runs/global_route.rst` | open |
| Hold at FF | 0 ps | WNS +10.0 ps (placed, ideal clocks) | `runs/placed_timing.rst` | open until routed |
| APB clock | 5 ns | met at placement | `runs/placed_timing.rst` | open until routed |
| Scan shift | 10 ns, 16 chains | 15 x 971 on clk, 601 on pclk, stitched | `runs/placed_timing.rst` | open (no flush simulation) |
| Vt mix | SLVT at most 32% | 10.2% at placement | `runs/placed_timing.rst` | open until routed |
| Outline | 1.6:1, 53% at placement | 228.5 x 142.8 um die, 53.3% | `runs/placed_timing.rst` | met at placement |
| Cells | about 50,000 (estimate) | 104,965 at WINDOW_TAPS = 5 | `runs/window_taps.rst` | twice the estimate |
| M7 | two-thirds, a full-height third reserved | reserve 33.6% built; report passes at global route, not run on a routed database | `runs/global_route.rst` | open |
| Static IR drop | 3% per rail | not run | | open |
| Coverage, mutants | 90%, sign-off bars | pass | `signoff --only coverage,mutants` | met |
| Four-state reset simulation | no unknown control output | pass | `tests/fourstate` | met |

## Known weaknesses

- The block synthesizes to about 105,000 cells, twice the planned 50,000,
  at every window length. The eight derotators, the eight lane term units
  and the solver's multiplier and divider hold most of the logic
  (`runs/window_taps.rst`). The outline was derived again from the netlist.
- The four-state reset simulation does not catch a clock-gate enable that
  lacks the reset: Icarus takes the gated clock's first change from 0 to
  unknown as an edge, so the register is reset anyway. Gate-level runs from
  random starts in sign-off are meant to cover that case and have not run.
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
- The sign-off crossings check has not run. The synchronizers' first stages
  sit inside scan chains (never at a chain's end).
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check, sine table generator |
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
database. It takes about 40 minutes with 6 threads.

Other targets: `make synth`, `make place` (each stage saves a database in
`build/flow` and reruns only when its inputs' content changes), and
`python3 tests/cases/generate.py` to rebuild the test cases from the model.
