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
`SIGNOFF PASS` counts as signed off. Release 1.1 is **signed off**; release 1.2, a
functional ECO on it, is not yet (see Releases). Release 1.1's layout, built by
`make signoff` from a clean checkout of commit f09a3c6 with an empty `build/`
(runs/signoff_final.rst) ends `SIGNOFF PASS cotopaxi_jm: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`, and every own check passes. Nothing
stands in `signoff/pending`. Figures below come from that run unless another is named.
Setup at SS passes with 0.4 ps of margin (see Closed and open).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Testbench: every run passes on the RTL | 11 of 11 runs pass | full `signoff run` of `make signoff` |
| Transform under 3,000 core cycles (bench_fft_cycles <= 2,999) | 2,888 cycles | same |
| Mutants: 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (96.7% and 90%) | same |
| Coverage: 90% of lines and branches | 99.39% lines, 98.66% branches | same |
| Bench on the synthesized and the final netlists | 22 of 22 | same |
| Equivalence, RTL match, structure, crossings, placement, macros, grid | all pass | same |
| Setup and hold, every mode, SS and FF, extracted | func setup +0.4 ps at SS, hold +7.4 ps at FF; shift hold +30.2 / +20.0 / +7.4 ps at SS / TT / FF; setup at TT and FF +197.6 and +283.8 ps | same |
| Slew, capacitance and fanout | all met (worst slew 305 ps at SS against 320) | same |
| Clock-pin slew 60 ps at TT | worst 42.8 ps | same |
| Routing on M2 to M7 with no violation, every third M7 track free | 0 router violations after 7 passes; 476,402 um of signal wire, 786,234 vias; 1,387 reserved M7 tracks in place | same, `make check-floorplan` |
| DRC and LVS | DRC: no judged marker (the deck ran on 76 of 378 windows; 35,465 markers in 18 rules that stock blocks also break are not judged); LVS: 7 of 7, metal traced to the cell pins | same |
| Static IR drop 3% per rail | VDD 1.47% (10.3 mV), VSS 1.43% (9.98 mV) | same |
| Skew 80 ps and insertion 350 ps per domain (250 ps to the lane input flops), SS and FF | skew at most 59.4 ps; insertion 325.4 ps (clk_core) and 310.1 ps (clk_cfg) at SS, rclk at most 141.6 ps; lane input flops at most 141.6 ps | `make clock-report` on the extracted final database |
| Gray buses under 600 ps, spread under 250 ps | pointer bits up to 109.0 ps, spread up to 13.6 ps; read data up to 303.7 ps against its 500 ps bound | `make gray-bus`, doc/gray_bus_report.rst |
| SLVT share at most 25% | 23.64% of 78,076 cells | `make vt-share` |
| Scan chains of at most 640 flops, shifted in simulation | 21 chains of 89 to 601 flops (10,689 scan flops); every chain shifts | `make scan-shift` on the final netlist |
| No control output unknown after reset (Icarus) | pass | `make fourstate` |
| Starting utilization 53% in a 2:1 rectangle; die 35,400 to 35,437 um2, aspect 1.98 to 2.02 | 52.86%, core 261.90 x 130.95 um, die 266.22 x 133.11 um (35,436.5 um2, aspect 2.00) | `make check-floorplan`, full `signoff run` |
| Power (an estimate on typical-only SRAM models) | 131.6 mW at TT: SRAM macros 105.9, sequential 11.4, clock trees 9.2, combinational 5.1 | full `signoff run` |
| About 50,000 placed instances (an estimate) | 78,076 placed cells and 20 macros | full `signoff run` |

## Releases

The repository keeps no tags. Each release is named by the commit whose flow built its
database and the commit that recorded its sign-off.

| Release | Database built from | Record | Verdict |
|---|---|---|---|
| 1.0 | dc88565 (clean `make signoff` started on 5b44148) | fa28e32, runs/signoff_closure.rst | `signoff run --release`: SIGNOFF FAIL |
| 1.1 | f09a3c6 | 636c888 and 306dc77, runs/signoff_final.rst | SIGNOFF PASS, `--release` SIGNOFF PASS |
| 1.2 | not yet built by a clean `make signoff` | runs/eco_release12.rst (second run of the ECO stages, on a rebuilt release 1.1) | SIGNOFF FAIL: frozen, routing, drc, lvs |

### Release 1.2 (not signed off)

Release 1.2 adds ALARM_MASK (0x002C) and ID 0x434A_0002 (doc/interface.rst, Revisions) as a
functional ECO on release 1.1's database. `make signoff` builds it after release 1.1, and
`signoff/cotopaxi_jm_eco.toml` signs it off. Its bench passes on the patched RTL: 12 of 12
runs, mutants 29 of 30 and 18 of 20, and coverage of 99.40% of lines and 98.68% of
branches.

The second run of its stages (runs/eco_release12.rst) ran on a `make gds` rebuild of
release 1.1, and `signoff run` of release 1.1's configuration passes on that rebuild (28
passed). The ECO's database, shown in `runs/eco_change.png` with the ECO's cells
highlighted, gave:

- `SIGNOFF FAIL cotopaxi_jm_eco: 25 passed; failed: frozen, routing, drc, lvs`.
- Passed: equivalence with the patched netlist, bench, mutants, coverage, rtl and gatesim.
- Timing: setup +7.6 ps at SS and hold +8.4 ps at FF.
- The failures have three causes:
  - One resized cell moved in legalization and is not yet a listed exception.
  - Two new cells lie under the wires of untouched nets, which is an LVS short.
  - About 200 corner-to-corner spacing violations lie between the ECO's wires and held
    wires.

The ECO routes only the nets that it touches, around the held wires of all the others (the
held-wire route, doc/spec.rst, Release 1.2 ECO). The scratch router does not report
violations against held metal by every rule. For the LVS shorts, the flow now also routes
the nets at the changed cells; no sign-off has judged that yet. The corner spacing is open. The hand-off views, doc/integration.rst and
doc/gray_bus_report.rst are still those of release 1.1.

### Release 1.1 (signed off)

The layout of release 1.1 is the one of the clean `make signoff` of commit f09a3c6; the
commits after it up to c91b9d2 change only `signoff/pending` (removed), records and documents.
`signoff run --release` on that build, in the checkout of commit 636c888, gives `SIGNOFF PASS
cotopaxi_jm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` in 29
minutes, with the record check passing on the `runs/signoff.csv` that the full run wrote
(runs/signoff_final.rst). Its hand-off views were built by `make views` from that database and
read back (runs/views_read_back.rst).

### Release 1.0 (not signed off)

Release 1.0 is the closure layout (runs/signoff_closure.rst). Its `signoff run --release` gave
SIGNOFF FAIL: functional setup missed by 53.3 ps at SS on snap_strobe, and shift-mode hold by
up to 47.5 ps at FF on scan inputs of chains behind clock gates. Release 1.1 closes both
(runs/shift_gated.rst).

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
- `tb/`: the self-checking top-level testbench of release 1.1 (eleven runs, listed in
  `design.json`).
- `eco/`: the functional ECO of release 1.2 on release 1.1's database: the RTL and
  testbench change as patches (`rtl.patch`, `tb.patch`), the changed-register list, the
  cone copy (`patch.py`), the change stage (`change.tcl`), the held-wire route
  (`held_route.tcl`, `held_route_session.tcl`, `held_route.py`), the timing sessions
  (`repair.tcl`, release 1.1's `flow/eco.tcl` with the held-wire route as its router), its
  make rules and the design file of the ECO's sign-off configuration.
- `model/`: the bit-accurate reference model, its proofs and `gen_vectors.py`, which writes
  the FFT vectors in `tests/cases/`.
- `constraints/`: the SDC of the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own stages (floorplan, power grid, scan
  swap, placement, scan stitching, clock trees, routing, the ECOs on the routed database,
  fill, GDS and hand-off views), run from `make`.
- `scripts/`: the project's own checks of targets that `signoff` does not measure.
- `signoff/`: the sign-off configurations of release 1.1 (`cotopaxi_jm.toml`) and of the
  release 1.2 ECO (`cotopaxi_jm_eco.toml`), both including the specification's locked
  limits, and a `pending` list whenever an item is open.
- `doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the design review
  table (`design_review.rst`) and integration notes (`integration.rst`).
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools needed: the `signoff` command, Verilator 5, Icarus Verilog 12 or later, Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout and OpenROAD-flow-scripts (`$FLOW_HOME`) with its
asap7 platform, Python 3 with NumPy, GNU patch, z3 (the ECO's proofs of equal function), and
Xvfb for the layout pictures.

The test command is `make ci` (CI runs it through `.ci/run`). It runs two branches side by
side: the reference model's tests, the four-state reset check and `signoff run --only
lock,design,bench,mutants,coverage` with both configurations (release 1.1, and the patched
sources of release 1.2 that `make eco-sources` writes) in one, and in the other the flow through placement and
scan stitching (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply) with the floorplan and scan check.
`signoff run --early` on the stitched database follows, since the functional constraints
bound the stitched scan ports.

`make signoff` rebuilds release 1.1 from a clean checkout to the GDS, then the release 1.2
ECO on its final database to a second GDS. While the ECO runs, `signoff run` checks release
1.1 in full with `--record` and its own checks run. Once the ECO's GDS is written, `signoff
run` checks the ECO's configuration with `--record`, beside the hand-off views, written from
the ECO's database and each read back, and the ECO's own checks. The own checks (`make
own-checks` and `make -f eco/checks.mk own-checks`) are the model tests, the four-state run, the
capture macro enable check, the Gray-bus report and the clock report on the extracted final
database, the SLVT share, the scan shift simulation and the floorplan and scan check. `make
check-selftest` runs each own check once on a bad input and requires it to fail, `make
check-views-selftest` does the same for the views' read-back checks, and `make eco-selftest`
for the ECO's changed-register check and the held-wire route's DEF steps (`make
held-route-selftest`, which CI runs too).

The stages after synthesis are floorplan and grid, scan swap, placement, scan stitching,
clock trees, shift-mode hold (one session a corner), global route with repair, detailed
route, the functional ECO, the shift ECO (one session a corner, then a functional session
at both corners that repairs any functional miss a shift repair made), fill and final. The
flow's shift sessions read a copy of the shift SDC with scan_en left free, so that the
registers behind clock gates are timed as sign-off times them. Each ECO passes the routed
database through when nothing fails. The stages are stamped by the
content of their inputs, so a stage reruns only when a script, the RTL or the functional
constraints change. Stages up to global route run on 2 threads and detailed routing and
the ECOs on 12 (`ROUTE_THREADS`), whatever `THREADS` is. `ECO_REPAIR=0` passes every ECO session
through unrepaired.

The ECO of release 1.2 (doc/spec.rst, Release 1.2 ECO) synthesizes the patched RTL with the
same settings, copies the fan-in cones of the changed registers into release 1.1's final
database, removes the gates left driving nothing, places the new cells beside their loads
with every other cell locked, joins the new flops to a scan chain and reroutes the touched
nets with every other wire held. The release 1.1 ECO sessions then run on it in
`build/eco/flow` with the same held-wire route, followed by fill, the final database and the
GDS.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`, `make vectors`,
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make shift-hold`, `make global-route`, `make route`, `make eco`, `make final`, `make gds`,
`make views`, `make handoff-docs` (copies the generated Gray-bus report and pin table into
`doc/`), `make gray-bus`, `make clock-report`, `make vt-share`, `make scan-shift`, `make
check-floorplan`, `make macro-enable`, and for the ECO `make eco-sources`, `make eco-synth`,
`make eco-change`, `make eco-repair`, `make eco-final`, `make eco-gds` and `make -f
eco/checks.mk views handoff-docs`. Build outputs go to `build/` (the ECO's to `build/eco/`).

## Closed and open

Closed: the specification, interface and review table; the reference model; the full RTL,
frozen; the testbench with mutants and coverage above their bars; 21 scan chains of at
most 640 flops; the power grid, redesigned from the IR trace of the first layout
(runs/ir_grid.rst); clock trees rebuilt at the cause of the insertion miss
(runs/cts_insertion.rst); shift-mode hold repaired before routing, one session a corner
(runs/shift_hold.rst), with the registers behind clock gates timed as sign-off times them
(runs/shift_gated.rst); global-route repair with margins, so that the routed database
needed only 21 cells of functional ECO; the ECO stages on by default in `make signoff`,
with a functional check after the shift repairs; sign-off with SIGNOFF PASS from one clean
`make signoff` (runs/signoff_final.rst); the hand-off views with their read-back, the
Gray-bus report and the integration notes; the own checks, each seen to fail on a bad
input. For release 1.2: the change as RTL and testbench patches, the interface and
specification of both releases, review row DR-19 with its tests, the changed-register check
of the ECO with its self-test, the ECO stages to a GDS with the held-wire route, and release
1.1's configuration passing on a rebuilt release 1.1 database.

Nothing stands in `signoff/pending`.

Also open:
- Release 1.2 has no signed-off database. The second run of the ECO stages gave SIGNOFF
  FAIL (frozen, routing, drc, lvs; runs/eco_release12.rst). Three things are open:
  - The scratch router of the held-wire route does not keep corner-to-corner spacing. A
    mending round that routed both nets of each violation left all of them. The router's
    checker in the flow's database does find them. The route now checks in tiles after its
    rounds and falls back to the router on the whole block. That costs a full route on
    each ECO stage until the cause is found, and it has not run inside a stage yet.
  - The resized cells that move need listing as [frozen] exceptions.
  - A third run with the rule for nets at the changed cells had not finished at the time of
    writing.
- One clean `make signoff` with both configurations has not run, and it does not fit a
  session yet: release 1.1 alone took 4 h 42 min to the GDS here, the ECO stages 1 h 15 min,
  and each sign-off run about 45 min.
- A rebuild of release 1.1 (`make gds` of c91b9d2) matched the signed-off run up to global
  route but not after detailed route (setup +9.3 ps at SS against +0.4 ps), so the detailed
  route does not repeat exactly here.
- Survivors 14, 92 and 109 remain in both configurations. 14 and 109 cannot be seen at the
  ports (the toggle's inversion cancels in the edge detector after the first rclk cycles of
  the power-up reset, and the control port refuses START while the FFT is busy). 92 is
  caught by `make macro-enable`, which sign-off cannot run since its bench may not reach
  inside the design.
- The testbench of release 1.2 runs 36 s of RTL simulation under load, near the 40 s that
  sign-off asks of all runs together.
- Setup at SS passes by 0.4 ps in the signed-off layout of release 1.1 (u_csr/resp_rdata[18]),
  and hold at FF by 7.4 ps.
- The ECOs' fallback on DRT-1231 has not run (runs/eco_drt1231.rst).
- The power figure rests on typical-only SRAM models and the specification's per-macro
  figures, so it is an estimate.
- CI took about 30 minutes at the last landing, against an aim of 20, and now runs the
  bench, mutants and coverage of both configurations. The flow branch bounds it.
