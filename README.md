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
`SIGNOFF PASS` counts as signed off. Release 1.3 is **signed off**. Its layout was built by
one `make signoff` from a clean clone of commit 71b4e7f with an empty `build/`
(runs/release13_layout.rst). The full sign-off run of that `make signoff` ends `SIGNOFF PASS
cotopaxi_jm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every own check passes. `signoff run --release` on the same build, with the record of
commit 71a4968, ends `SIGNOFF PASS cotopaxi_jm: 29 passed`. Nothing stands in
`signoff/pending`. Figures below come from the full run unless another is named.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Testbench: every run passes on the RTL | 12 of 12 runs pass | full `signoff run` of `make signoff` |
| Transform under 3,000 core cycles (bench_fft_cycles <= 2,999) | 2,888 cycles | same |
| Mutants: 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (96.7% and 90%) | same |
| Coverage: 90% of lines and branches | 99.40% lines, 98.68% branches | same |
| Bench on the synthesized and the final netlists | 24 of 24 | same |
| Equivalence, RTL match, structure, crossings, placement, macros, grid | all pass | same |
| Setup and hold, every mode, SS and FF, extracted | func setup +29.6 ps at SS, hold +6.3 ps at FF; shift hold +26.4 / +14.3 / +6.3 ps at SS / TT / FF; func setup at TT and FF +195.1 and +284.1 ps | same |
| Slew, capacitance and fanout | all met (worst slew 313 ps at SS against 320) | same |
| Clock-pin slew 60 ps at TT | worst 44.6 ps | same |
| Routing on M2 to M7 with no violation, every third M7 track free | 0 router violations after 7 passes; 489,485 um of signal wire, 797,000 vias; 1,387 reserved M7 tracks in place | same, `make check-floorplan` |
| DRC and LVS | DRC: no judged marker (the deck ran on 76 of 378 windows; 35,746 markers in 18 rules that stock blocks also break are not judged); LVS: 7 of 7, metal traced to the cell pins | same |
| Static IR drop 3% per rail | VDD 1.26% (8.85 mV), VSS 1.29% (9.03 mV) | same |
| Skew 80 ps and insertion 350 ps per domain (250 ps to the lane input flops), SS and FF | skew at most 65.0 ps; insertion 323.4 ps (clk_core) and 300.4 ps (clk_cfg) at SS, rclk at most 148.7 ps; lane input flops at most 148.7 ps | `make clock-report` on the extracted final database |
| Gray buses under 600 ps, spread under 250 ps | pointer bits up to 118.9 ps, spread up to 25.6 ps; read data up to 301.6 ps against its 500 ps bound | `make gray-bus`, doc/gray_bus_report.rst |
| SLVT share at most 25% | 22.83% of 79,418 cells | `make vt-share` |
| Scan chains of at most 640 flops, shifted in simulation | 21 chains of 89 to 618 flops (10,890 scan flops); every chain shifts | `make scan-shift` on the final netlist |
| No control output unknown after reset (Icarus) | pass | `make fourstate` |
| Starting utilization 53% in a 2:1 rectangle; die 35,400 to 35,437 um2, aspect 1.98 to 2.02 | 53.22%, core 261.90 x 130.95 um, die 266.22 x 133.11 um (35,436.5 um2, aspect 2.00) | `make check-floorplan`, full `signoff run` |
| Power (an estimate on typical-only SRAM models) | 132.0 mW at TT: SRAM macros 105.9, sequential 11.4, clock trees 9.5, combinational 5.2 | full `signoff run` |
| About 50,000 placed instances (an estimate) | 79,418 placed cells and 20 macros | full `signoff run` |

## Releases

The repository keeps no tags. Each release is named by the commit whose flow built its
database and the commit that recorded its sign-off.

| Release | Database built from | Record | Verdict |
|---|---|---|---|
| 1.0 | dc88565 (clean `make signoff` started on 5b44148) | fa28e32, runs/signoff_closure.rst | `signoff run --release`: SIGNOFF FAIL |
| 1.1 | f09a3c6 | 636c888 and 306dc77, runs/signoff_final.rst | SIGNOFF PASS, `--release` SIGNOFF PASS |
| 1.2 | 3a04ad0 to the routed database, 3391d77 from the functional ECO on | 0e4070f, runs/release12_layout.rst | SIGNOFF PASS, `--release` SIGNOFF PASS |
| 1.3 | 71b4e7f | 71a4968, runs/release13_layout.rst | SIGNOFF PASS, `--release` SIGNOFF PASS |

### Release 1.3

Release 1.3 corrects the capture staging fault of releases 1.1 and 1.2 (doc/interface.rst,
Revisions). In those releases one staging register of `capture_buf` takes both the
capture's kept samples and the control port's capture-window writes, so a capture of a
lane overwrites the samples that the control port has staged for it, and the word written
after the capture holds captured samples in slots 0 to 2. Release 1.3 packs the kept samples
in an assembly register of its own. test=axi stages three samples on lanes 0 and 1, runs a
whole capture of each lane (DECIM 0 and 1) and completes and reads the word after it. Its
six staged reads fail on release 1.2's `capture_buf` and pass on release 1.3's.

Release 1.3 is a new layout of its own RTL by the flow of release 1.2, with the outline,
floorplan, pin edges and layers, and limits of release 1.2 (runs/release13_layout.rst). The
floorplan now holds the outline of RTL freeze, since the new registers (119 um2) would
otherwise have grown the die past the specification's limit. Pin positions within each
edge group differ from release 1.2's (doc/integration.rst, Pin table). No ECO route was
needed: one driver took the SLVT cell of its size for slew, and the clock bounds held
without a swap.

### Release 1.2 (signed off, with the capture staging fault)

Release 1.2 adds ALARM_MASK (0x002C) and ID 0x434A_0002, and corrects the FREQ_SHIFT fault
of release 1.1 (doc/interface.rst, Revisions). In release 1.1, a TIE_CFG write that lands
between a word's fraction update and its prediction makes that word use two values of
FREQ_SHIFT, and every later TIE sample of the lane is off until the next origin restart.
Release 1.2's `deskew_tie` carries the FREQ_SHIFT of each word's fraction update to its
prediction. Of the eight FREQ_SHIFT writes of test=ppm, six fail on release 1.1's
`deskew_tie`, and all pass on release 1.2.

Release 1.2 is a new layout of its own RTL, by the flow of release 1.1, with the outline,
floorplan, pin edges and layers, and limits of release 1.1 (runs/release12_layout.rst). The
pin positions within each edge group differ from release 1.1's (doc/integration.rst, Pin
table). It was first built as a functional ECO on release 1.1's routed database. Those
scripts, patches and their sign-off configuration stay in `eco/`, outside the build and CI, and run at commit b198400.
The ECO was left for two reasons:

- Its held-wire route does not keep the corner-to-corner spacing of M2 and M3 against held
  wires (runs/eco_release12.rst).
- It needs release 1.1's routed database, so `make signoff` would build two layouts.

The ECO's configuration excepts `u_csr/_*_` from the frozen placement and clock-tree check,
which frees every unnamed gate of the control block, not only the gates that the change
removes. A new layout has no frozen check, so the exception is not used. A return to the
ECO would need the removed gates listed by name from the change stage's patch report.

### Release 1.1 (signed off, with the FREQ_SHIFT and capture staging faults)

The layout of release 1.1 is the one of the clean `make signoff` of commit f09a3c6; the
commits after it up to c91b9d2 change only `signoff/pending` (removed), records and documents.
`signoff run --release` on that build, in the checkout of commit 636c888, gives `SIGNOFF PASS
cotopaxi_jm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` in 29
minutes, with the record check passing on the `runs/signoff.csv` that the full run wrote
(runs/signoff_final.rst). Its hand-off views were built by `make views` from that database and
read back (runs/views_read_back.rst). Release 1.1 has the FREQ_SHIFT fault and the capture
staging fault above.

### Release 1.0 (not signed off)

Release 1.0 is the closure layout (runs/signoff_closure.rst). Its `signoff run --release` gave
SIGNOFF FAIL: functional setup missed by 53.3 ps at SS on snap_strobe, and shift-mode hold by
up to 47.5 ps at FF on scan inputs of chains behind clock gates. Release 1.1 closes both
(runs/shift_gated.rst).

## RTL freeze

The RTL was frozen at commit a975d31. Later RTL changes need a reason from a report, a
review or a failing test. There have been two since:

- Release 1.2 (commit 0beb3c1): ALARM_MASK and the new ID, and the FREQ_SHIFT register in
  `deskew_tie` that the FREQ_SHIFT writes of test=ppm need. About ten flops.
- Release 1.3 (commit 6efc015): the capture's own assembly register in `capture_buf`,
  which the staged reads of test=axi need. 192 flops and 119 um2 of synthesized cells
  (9,123 um2 against 9,004).

The floorplan keeps the outline that 53% starting utilization and a 2:1 aspect gave the
frozen RTL, so release 1.3 starts at 53.22%:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 261.90 um | 130.95 um | 34,295.8 um2 |
| Die | 266.22 um | 133.11 um | 35,436.5 um2 |

## Layout of the repository

- `rtl/`: the RTL, one module per file, with SRAMs, clock gates and synchronizers behind
  the `cjm_*` wrappers. `models/` holds simulation models of the three SRAM macros and of the
  clock-gate cell.
- `tb/`: the self-checking top-level testbench (twelve runs, listed in `design.json`).
- `model/`: the bit-accurate reference model, its proofs and `gen_vectors.py`, which writes
  the FFT vectors in `tests/cases/`.
- `constraints/`: the SDC of the `func` and `shift` modes.
- `flow/`: ORFS synthesis settings and the project's own stages (floorplan, power grid, scan
  swap, placement, scan stitching, clock trees, routing, the ECOs on the routed database,
  fill, GDS and hand-off views), run from `make`.
- `scripts/`: the project's own checks of targets that `signoff` does not measure.
- `signoff/`: the sign-off configuration (`cotopaxi_jm.toml`), which includes the
  specification's locked limits, and a `pending` list whenever an item is open.
- `eco/`: the functional ECO that first built release 1.2 on release 1.1's routed database
  (patches, cone copy, change stage, held-wire route and its own sign-off configuration).
  It is outside the build and CI, and runs only at commit b198400, where the Makefile
  includes `eco/eco.mk` and `rtl/` is release 1.1 (see Release 1.2).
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

`make signoff` builds the block from a clean checkout to the GDS. Then `signoff run
--record` checks it in full beside the hand-off views, which are written from the final
database and each read back, and the own checks follow. The own checks (`make own-checks`)
are the model tests, the four-state run, the capture macro enable check, the Gray-bus
report and the clock report on the extracted final database, the SLVT share, the scan shift
simulation and the floorplan and scan check. `make check-selftest` runs each own check once
on a bad input and requires it to fail, and `make check-views-selftest` does the same for
the views' read-back checks.

The stages after synthesis are floorplan and grid, scan swap, placement, scan stitching,
clock trees, shift-mode hold (one session a corner), global route with repair, detailed
route, the functional ECO, the shift ECO (one session a corner, then a functional session
at both corners that repairs any functional miss a shift repair made), fill and final. The
flow's shift sessions read a copy of the shift SDC with scan_en left free, so that the
registers behind clock gates are timed as sign-off times them. Each ECO passes the routed
database through when nothing fails. Where only slew fails, the functional ECO first gives
the failing nets' drivers the SLVT cell of their size, and the last functional session does
the same for clk_core's leaf clock buffers near the insertion or skew bound; neither
changes a wire, and the swap is kept only if every check then passes. The stages are stamped by the content of their
inputs, so a stage reruns only when a script, the RTL or the functional constraints
change. Stages up to global route run on 2 threads and detailed routing and the ECOs on 12
(`ROUTE_THREADS`), whatever `THREADS` is. `ECO_REPAIR=0` passes every ECO session through
unrepaired.

Other targets: `make bench`, `make mutants`, `make coverage`, `make model`, `make vectors`,
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`,
`make shift-hold`, `make global-route`, `make route`, `make eco`, `make final`, `make gds`,
`make views`, `make handoff-docs` (copies the generated Gray-bus report and pin table into
`doc/`), `make gray-bus`, `make clock-report`, `make vt-share`, `make scan-shift`, `make
check-floorplan` and `make macro-enable`. Build outputs go to `build/`.

## Closed and open

Closed: the specification, interface and review table; the reference model; the full RTL,
frozen, with the changes of releases 1.2 and 1.3; the testbench with mutants and coverage
above their bars; 21 scan chains of at most 640 flops; the power grid, redesigned from the IR trace of
the first layout (runs/ir_grid.rst); clock trees rebuilt at the cause of the insertion miss
(runs/cts_insertion.rst); shift-mode hold repaired before routing, one session a corner
(runs/shift_hold.rst), with the registers behind clock gates timed as sign-off times them
(runs/shift_gated.rst); global-route repair with margins, so that the routed database
needs only a small functional ECO; the ECO stages on by default in `make signoff`, with a
functional check after the shift repairs; the hand-off views with their read-back, the
Gray-bus report and the integration notes; the own checks, each seen to fail on a bad
input. For release 1.2: the FREQ_SHIFT repair with its test, a new layout signed off
(runs/release12_layout.rst) with the ECO's slew and clock-target repairs by threshold
voltage, and the hand-off views, Gray-bus report and pin table of that layout. For release
1.3: the capture's own assembly register with its test, and a new layout signed off
(runs/release13_layout.rst) with its views, Gray-bus report and pin table.

Nothing stands in `signoff/pending`.

Also open:
- An ECO that must route could not be finished on release 1.2's layout. Its detailed
  route stopped with DRT-1231 on an untouched flop, and both retries, one with every wire
  removed and one with the nets of the named cell removed, routed the whole block again
  and left 166 violations. A fresh router session on that routed database alone reports
  149 of them (metal spacing on M1 and M2 between clock nets and VSS) in its first pass,
  where the routing stage ended with none; the cause is not found
  (runs/release12_layout.rst). Neither release needed an ECO route, and no ECO route has
  been tried on release 1.3's layout.
- Margins: setup at SS passes by 29.6 ps (u_capture0 read data to u_csr/resp_rdata), hold
  at FF by 6.3 ps in func and shift (u_fft/cap_rd_addr to a capture SRAM's address), and
  clk_core's skew at SS is 65.0 ps against 80.
- A rebuild of release 1.1 (`make gds` of c91b9d2) matched the signed-off run up to global
  route but not after detailed route (setup +9.3 ps at SS against +0.4 ps), so the detailed
  route did not repeat exactly on that machine. On this one, two runs of release 1.2 gave
  the same routed database figures (runs/release12_layout.rst).
- Survivors 14, 92 and 110 remain (110 is the former 109, renumbered by the changed
  `capture_buf`). 14 and 110 cannot be seen at the ports (the toggle's
  inversion cancels in the edge detector after the first rclk cycles of the power-up reset,
  and the control port refuses START while the FFT is busy). 92 is caught by `make
  macro-enable`, which sign-off cannot run since its bench may not reach inside the design.
- The FREQ_SHIFT writes of test=ppm have known weaknesses. Each write is judged against
  every cut from the words sent 16 ns before the write began to the write's end, so a cut a
  few words from the true one can pass. Whether a write splits a word depends on the cycle
  in which it lands: the run's timing is fixed, and on release 1.1's `deskew_tie` it splits
  six of the eight writes (two raises, four lowers), so two writes test nothing there.
  VOTE_GAIN is not varied, and only lane 0 is written under traffic.
- The specification gives 4 to 6 core cycles from a word's pop to its sample, where the
  RTL has a fixed six. It is not changed.
- Releases 1.2 and 1.3 read the same ID (0x434A_0002), so software cannot tell from the ID
  whether the capture staging fault is present. doc/interface.rst gives the way of writing
  that works on both.
- The staging test of test=axi covers DECIM 0 and 1 on lanes 0 and 1 only, and the lanes'
  TIE samples are 0 during its captures, so a staged sample is told apart from a captured
  one only by its nonzero value.
- The testbench's failure lines print the simulation time in ps with an "ns" label.
- The power figure rests on typical-only SRAM models and the specification's per-macro
  figures, so it is an estimate.
- CI took 1,264 s at the last landing, against an aim of 20 minutes. The flow branch
  bounds it.
