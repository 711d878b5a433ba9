# Cotopaxi-JM

Cotopaxi-JM is a four-lane CDR jitter monitor for one 112 Gb/s PAM4 receiver quad. It
rebuilds the time-interval error (TIE) of every recovered-clock word of the four lanes,
bins it into five histograms (one per lane and one for the common mode), captures
records of 1,024 samples and transforms one record with a windowed 1,024-point FFT to
report the eight strongest jitter tones. Configuration and readout are over AXI4-Lite.
The switch ASIC places it 128 times, once per quad.

It is built in ASAP7 at a 1.125 GHz core clock as one flat block with 20 SRAM macros,
from SystemVerilog RTL through ORFS synthesis and the project's own Tcl stages.

![Routed layout](runs/final_layout.png)

## Targets and measured results

The sign-off command is `signoff` (installed on the build machine); only its
`SIGNOFF PASS` counts as signed off. The design is **not signed off**. The frozen RTL has
been taken to a routed database with no router violation and streamed to GDS, the
hand-off views build, and the full `signoff run` has been made on it
(runs/signoff_first.rst). Its misses stand in `signoff/pending`. Each figure names the run
that made it (see runs/runs.rst).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Testbench: every run passes on the RTL | 11 of 11 runs pass | full `signoff run`, RTL a975d31 |
| Transform under 3,000 core cycles (bench_fft_cycles <= 2,999) | 2,888 cycles | same |
| Mutants: 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | same |
| Coverage: 90% of lines and branches | 99.39% lines, 98.66% branches | same |
| Bench on the synthesized and the final netlists, three random starts and all ones | 22 of 22 | same |
| Equivalence, RTL match, structure, crossings, placement, macros, grid | all pass; the RTL match rests on 20,000 random cycles for 80 of 34,448 points | same |
| Setup and hold, every mode, SS and FF, extracted | func setup -37.9 ps (1 endpoint), func hold -2.8 ps at FF (1 endpoint), shift hold -43 ps (up to 56 endpoints); all else met | same, pending |
| Slew, capacitance and fanout | 40 pins over the 320 ps slew limit (worst 411.5 ps) | same, pending |
| Routing on M2 to M7 with no violation, every third M7 track free | router: 0 violations after 5 iterations; sign-off routing check passes; 473,946 um of wire, 430 um on M7; the M7 track blockages are in place | runs/layout_first_pass.rst, `make check-floorplan` |
| DRC and LVS | DRC: no judged marker (the deck ran on 76 of 378 windows; 28,017 markers in 18 rules that stock blocks also break are not judged); LVS: 7 of 7, metal traced to the cell pins | full `signoff run` |
| Static IR drop 3% per rail | VDD 4.41%, VSS 5.35% at the east histogram macro, over; pending | same |
| Skew 80 ps and insertion 350 ps per domain (250 ps to the lane input flops), SS and FF | skew at most 71.6 ps; insertion 363.6 ps (clk_core) and 361.7 ps (clk_cfg) at SS, over; lane input flops 152 ps | `scripts/clock_report.tcl` on the extracted final database, pending |
| Gray buses under 600 ps, spread under 250 ps | pointer bits up to 144.9 ps, read data up to 303.0 ps, spread up to 81.0 ps (extracted) | `scripts/gray_bus.tcl` |
| SLVT share at most 25% | 24.32% | `scripts/vt_share.tcl` on the final database |
| Scan chains of at most 640 flops, shifted in simulation | 21 chains of 89 to 601 flops; every chain shifts | `make scan-shift` on the final netlist |
| No control output unknown after reset (Icarus) | pass | `make fourstate` |
| Starting utilization 53% in a 2:1 rectangle | 52.86%, core 261.90 x 130.95 um, die 266.22 x 133.11 um | `make check-floorplan` |
| About 50,000 placed instances (an estimate) | 75,512 placed cells and 20 macros at sign-off | full `signoff run` |

## RTL freeze

The RTL is frozen at commit a975d31. Later RTL changes need a reason from a report, a
review or a failing test. The outline that 53% starting utilization and a 2:1 aspect give
for the frozen RTL's synthesis (9,001 um2 of cells, 9,129 um2 of macros) is:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 261.90 um | 130.95 um | 34,295.8 um2 |
| Die | 266.22 um | 133.11 um | 35,436.5 um2 |

## Layout of the repository

- `rtl/`: the RTL, one module per file, with SRAMs, clock gates and synchronizers behind
  the `cjm_*` wrappers. `models/` holds simulation models of the three SRAM macros and of the
  clock-gate cell.
- `tb/`: the self-checking top-level testbench (eleven runs, listed in `design.json`).
- `model/`: the bit-accurate reference model, its proofs and `gen_vectors.py`, which writes
  the FFT vectors in `tests/cases/`.
- `constraints/`: the SDC of the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own stages (floorplan, power grid, scan
  swap, placement, scan stitching, clock trees, routing, the ECOs on the routed database,
  fill, GDS and hand-off views), run from `make`.
- `scripts/`: the project's own checks of targets that `signoff` does not measure.
- `signoff/`: the sign-off configuration, the specification's locked limits and the list of
  open items.
- `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the design review
  table (`design_review.rst`) and integration notes (`integration.rst`).
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools needed: the `signoff` command, Verilator 5, Icarus Verilog 12 or later, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
asap7 platform, Python 3 with NumPy, and Xvfb for the layout pictures.

The test command is `make ci` (CI runs it through `.ci/run`). It runs two branches side by
side: the reference model's tests, the four-state reset check and `signoff run --only
lock,design,bench,mutants,coverage` in one, and in the other the flow through placement and
scan stitching (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply) with the floorplan and scan check.
`signoff run --early` on the stitched database follows, since the functional constraints
bound the stitched scan ports.

`make signoff` rebuilds every stage from a clean checkout to the GDS, writes the hand-off
views and reads each one back, runs `signoff run` in full with `--record`, and then the
project's own checks (`make own-checks`): the model tests, the four-state run, the
Gray-bus report and the clock report on the extracted final database, the SLVT share, the
scan shift simulation, the floorplan and scan check, `make check-selftest`, which runs
each own check once on a bad input and requires it to fail, and `make
check-views-selftest`, which does the same for the views' read-back checks.

The stages after synthesis are floorplan and grid, scan swap, placement, scan stitching,
clock trees, shift-mode hold (one session a corner), global route with repair, detailed
route, the functional ECO, the shift ECO (one session a corner), fill and final. Each ECO
passes the routed database through when nothing fails. The stages are stamped by the
content of their inputs, so a stage reruns only when a script, the RTL or the functional
constraints change. Stages up to global route run on 2 threads and detailed routing and
the ECOs on 12 (`ROUTE_THREADS`), whatever `THREADS` is. `ECO_REPAIR=0` passes both ECOs
through unrepaired.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`, `make vectors`,
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make shift-hold`, `make global-route`, `make route`, `make eco`, `make final`, `make gds`,
`make views`, `make handoff-docs` (copies the generated Gray-bus report and pin table into
`doc/`), `make gray-bus`, `make clock-report`, `make vt-share`, `make scan-shift`, `make
check-floorplan`. Build outputs go to `build/`.

## Closed and open

Closed: the specification, interface and review table; the reference model; the full RTL,
frozen; the testbench with mutants and coverage above their bars; 21 scan chains of at
most 640 flops; clock trees with the SRAM clock pins on the register tree; detailed routing
with no router violation; the GDS and the hand-off views; the full sign-off run; the own
checks, each seen to fail on a bad input.

Open, as listed in `signoff/pending`:
- One functional setup endpoint (-37.9 ps), one fast hold endpoint (-2.8 ps) and 40 slew
  pins after extraction. The functional ECO repairs them but its detailed route stopped on
  an untouched pin without access point (DRT-1231), so the final database was written
  without it (runs/layout_first_pass.rst).
- Shift-mode hold at the scan and AXI input ports (up to -43 ps): the port delays count from
  the tester clock's mean arrival over all six trees, and clk_core and clk_cfg registers sit
  later. The shift ECO, which allows the hold-buffer cells, has not been routed yet.
- Static IR drop of 4.41% on VDD and 5.35% on VSS against 3%, worst at the east
  histogram macro near the east edge. The cause has not been traced yet.
- Clock-pin slew at TT of 70.6 ps against 60 ps on one clk_cfg leaf (6 pins).
- clk_core and clk_cfg insertion of about 362 ps at SS against 350 ps.
- The sign-off's power is 131.4 mW at TT, 105.9 mW of it in the SRAM macros (from their
  Liberty views and the specification's per-macro figures) against the plan's 43 mW. It is
  an estimate, and the difference has not been traced yet.
- CI took 36 minutes on a clean clone at commit c3fe061 (ORFS synthesis, placement and
  mutants most of it), against an aim of 20.
