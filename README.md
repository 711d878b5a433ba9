# Cotopaxi-JM

Cotopaxi-JM is a four-lane CDR jitter monitor for one 112 Gb/s PAM4 receiver quad. It
rebuilds the time-interval error (TIE) of every recovered-clock word of the four lanes,
bins it into five histograms (one per lane and one for the common mode), captures
records of 1,024 samples and transforms one record with a windowed 1,024-point FFT to
report the eight strongest jitter tones. Configuration and readout are over AXI4-Lite.
The switch ASIC places it 128 times, once per quad.

It is built in ASAP7 at a 1.125 GHz core clock as one flat block with 20 SRAM macros,
from SystemVerilog RTL through ORFS synthesis and the project's own Tcl stages.

![Placed layout](runs/place_layout.png)

## Targets and measured results

The sign-off command is `signoff` (installed on the build machine); only its
`SIGNOFF PASS` counts as signed off. The design is **not signed off**: the layout has been
taken through scan stitching, the clock trees and global routing, and detailed routing,
the full sign-off run and the hand-off views are open. Each figure names the run that made it (see runs/runs.rst).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Testbench: every run passes on the RTL | 11 of 11 runs pass | `signoff --only lock,design,bench`, commit d5d7ea0 |
| Transform under 3,000 core cycles (bench_fft_cycles <= 2,999) | 2,888 cycles | same |
| Mutants: 26 of 30 and 14 of 20 caught | 29 of 30, 18 of 20 | `signoff --only mutants` in CI, commit a9d8971 |
| Bench on the synthesized and the stitched clock-tree netlists, three random starts and all ones | 22 of 22 | `signoff --only gatesim` on `4_cts`, commit b21354c |
| Equivalence, structure, crossings, macros, grid and placement | all pass on the clock-tree database | runs/cts.rst |
| Coverage: 90% of lines and branches | 99.3% lines, 98.2% branches | `signoff --only coverage`, commit d5d7ea0 |
| Placed clk_core WNS at SS within 5% of the period (-44 ps) | -20.1 ps, ideal clocks | runs/placement.rst |
| Starting utilization 53% in a 2:1 rectangle | 52.8%, core 261.36 x 130.68 um | runs/placement.rst |
| About 50,000 placed instances (an estimate) | 76,572 placed (6,117 taps, 20 macros) | runs/placement.rst |
| Setup and hold, every mode, SS and FF, extracted | after the clock tree, placement parasitics: no failing endpoint (clk_core setup +6.2 ps at SS, hold +0.8 ps at FF); not yet extracted | runs/cts.rst |
| Skew 80 ps, insertion 350 ps (250 ps to the lane input flops) | registers: clk_core skew 61.5 ps, insertion up to 262 ps; lane input flops 112 ps (placement estimates); clk_core reaches 450 ps at an SRAM clock pin | runs/cts.rst |
| Gray buses under 600 ps, spread under 250 ps | 105 ps pointer bits, 302 ps read data, 82.9 ps spread on placement estimates; not yet extracted | runs/cts.rst |
| SLVT share at most 25% | 23.05% | runs/cts.rst |
| Scan chains of at most 640 flops, shifted in simulation | 18 chains shift; clk_core chains hold 802 flops | runs/cts.rst |
| Routing on M1 to M7 with no violation | global route without overflow; detailed route not finished (20,906 violations after its first iteration) | runs/route.rst |
| Static IR drop 3% per rail | not yet run | |

## Layout of the repository

- `rtl/`: the RTL, one module per file, with SRAMs, clock gates and synchronizers behind
  the `cjm_*` wrappers. `models/` holds simulation models of the three SRAM macros and of the
  clock-gate cell.
- `tb/`: the self-checking top-level testbench (eleven runs, listed in `design.json`).
- `model/`: the bit-accurate reference model, its proofs and `gen_vectors.py`, which writes
  the FFT vectors in `tests/cases/`.
- `constraints/`: the SDC of the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own stages (floorplan, power grid, scan
  swap, placement), run from `make`.
- `scripts/`: the project's own checks of targets that `signoff` does not measure.
- `signoff/`: the sign-off configuration, the specification's locked limits and the list of
  open items.
- `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the design review
  table (`design_review.rst`) and integration notes (`integration.rst`).
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools needed: the `signoff` command, Verilator 5, Icarus Verilog 12 or later, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
asap7 platform, and Python 3 with NumPy.

The test command is `make ci` (CI runs it through `.ci/run`). It runs the reference model's
tests, the four-state reset check, `signoff run --only lock,design,bench,mutants`, the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan check, and
`signoff run --early` on the placed database.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`, `make vectors`,
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make report-place`,
`make check-floorplan`. Build outputs go to `build/`.

## Closed and open

Closed: the specification, interface and review table; the reference model with its
access-map proof and worst-case block-floating-point frames; the full RTL at full size; the
testbench, passing on the RTL and on the synthesized and stitched netlists, with mutants
and coverage above their bars; the flow through placement at the real clock, inside the
5% timing mark; scan stitching and the clock trees with no failing endpoint on placement
parasitics; global routing without overflow; the project's own checks (four-state reset
run, floorplan and scan check, Gray buses, skew and insertion, SLVT share, scan shift).

Open, in the order they block sign-off:
- Detailed routing has not converged yet, so there is no GDS, no full `signoff run`, no
  hand-off views from routed data and no Gray-bus report on extracted parasitics.
- clk_core's scan chains hold 802 flops against the specification's 640; 21 scan port
  pairs are needed and the RTL has 18 (`signoff/pending`). RTL freeze waits for this change.
- clk_core's insertion reaches 450 ps at the FFT tables' SRAM clock pins (350 ps target),
  although the registers stay within 262 ps and 61.5 ps of skew.
- CI takes about 47 minutes (ORFS synthesis 5, placement 25, mutants 6), against an aim
  of 20.
