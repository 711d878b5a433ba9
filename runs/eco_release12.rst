===================================
Release 1.2 ECO, runs of the stages
===================================

Release 1.2 adds ALARM_MASK as a functional ECO on release 1.1's database
(doc/spec.rst, Release 1.2 ECO). This records the runs of the ECO stages on one rebuilt
release 1.1 database. None of them is the recorded clean ``make signoff``: the release 1.1
database was built by ``make gds`` on a fresh clone of commit c91b9d2, and the ECO stages
ran in the same clone after later commits, which change no release 1.1 stage input, were
pulled into it. The first run was stopped in the ECO's detailed route (sections up to
"Partial sign-off of the changed database"). The held-wire route replaced that route, and
the later runs are recorded from "Held-wire route" on.

Release 1.1 rebuilt
===================

``make gds THREADS=8`` took 4 h 42 min (11:05 to 15:47 UTC), with testbench and mutant runs
beside it most of the time. The full detailed route took 1 h 30 min, and the functional
and shift ECO routes about 45 min each, against 40 min for the full route of the
signed-off run (runs/signoff_final.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off run (f09a3c6)
     - This rebuild (c91b9d2)
   * - Setup and hold after global route, SS / FF
     - +30.6 / +14.9 ps
     - +30.6 / +14.9 ps
   * - Setup before the functional ECO, SS
     - -13.5 ps
     - -13.8 ps
   * - Functional ECO
     - 21 cells
     - 24 cells, 42 nets rerouted
   * - Setup and hold after the functional ECO
     - +0.4 / +7.4 ps
     - +9.8 / +7.8 ps
   * - Shift ECO at FF
     - 1 hold buffer
     - 1 hold buffer (-3.8 to +7.4 ps)
   * - Final setup at SS (worst path)
     - +0.4 ps, cmd_unit[0] to resp_rdata[18]
     - +9.3 ps, u_capture0 macro to resp_rdata[22]

The global route is the same to the figure, but the detailed route differs, so the
rebuild is not the signed-off database bit for bit.

``signoff run signoff/cotopaxi_jm.toml -j 3`` (no ``--record``) on this rebuild, in the
clone at commit 70d1ee2, took 1 h 37 min beside the first held-wire route trials:

.. code-block:: text

   SIGNOFF PASS cotopaxi_jm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- The figures of that run are setup +9.3 ps at SS and hold +7.4 ps at FF (func), 476,430 um
  of signal wire and 786,491 vias, 0 router violations, IR drop 1.47%, and no judged DRC
  marker.
- The lock check was not applicable because the clone does not sit beside the
  specification's lock folder. It is not a record run.

Changed logic
=============

``eco/patch.py`` on the released and the patched synthesized netlists and the released
final database:

.. code-block:: text

   patch: 14 changed registers, 298 cells copied, 410 nets reused, 360 proofs

The register list passed its check: simulation found no unlisted register whose next
state differs, and z3 proved each listed one different where simulation did not. The
cones of ``cmd_rdata[3:0]`` are most of the copy (73 to 92 cells each on the trial), since
synthesis builds each read mux bit anew when an input is added; ``cmd_bad`` takes about 33
and the alarm and mask registers 2 to 11 each. On a trial on the stitched database,
equivalence with the patched netlist passed (``signoff run --only equiv``, 72 s).

Change stage
============

.. code-block:: text

   total displacement        219.8 u
   max displacement           13.1 u
   scan: 5 new flops join chain 16 after u_fft/u_peaks/peak_mag\[9\]$_SDFFE_PP0P_, 606 flops
   ECO change: 303 cells added (5 flops), 215 removed, 732 nets rerouted

Worst setup paths at SS before the change, from ``change_read_paths_before.rpt``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst path
     - Slack
   * - cmd_rdata
     - cmd_addr[7] to cmd_rdata[10]
     - +218.6 ps
   * - resp_rdata
     - u_capture0 macro rd_out[15] to resp_rdata[22]
     - +9.3 ps
   * - alarm[3:0]
     - 
     - +464.6 ps

The detailed route of the 732 nets left 2,291 violations after its first pass and none
after its second (about 45 minutes, 16:08 to 16:53 UTC). Each pass of the router walks
every routed net of the block, so an ECO route costs about as much as the functional ECO's
route of release 1.1 whatever the size of the change.

Timing after the change
=======================

Extracted, at SS, the change left 192 clk_core endpoints failing setup, worst -192.2 ps,
hold -19.0 ps at FF and 94 slew violations:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       39   34.3  320.6  201.0  519.3 v u_csr/cmd_addr[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
       26   46.3  255.5  108.8  919.0 ^ _2817_/Y (BUFx2_ASAP7_75t_SL)
        1    9.0  160.4  164.4 1083.4 v eco_u_csr__4016_/Y (NOR2x1_ASAP7_75t_R)
   ...
                            -192.2   slack (VIOLATED)   (cmd_addr[2] to cmd_rdata[0])

The copied cones read the database's nets directly where a net was proved equal, and
buffers are not copied, so nets such as ``cmd_addr[2]`` and ``_2817_`` took tens of new
loads with no buffering. The release 1.1 functional ECO session that follows the change
repaired it with 30 new or resized cells and 59 rerouted nets, and started a second full
detailed route.

The next change stage must repair slew and timing of the new logic before its one
detailed route (global-route parasitics on the touched nets), so that the ECO needs one
route instead of two.

Partial sign-off of the changed database
========================================

``signoff run signoff/cotopaxi_jm_eco.toml -D stage=5_change --only
frozen,equiv,structure,goals,slack,electrical,clocks`` on the routed database of the change
(before the timing sessions and fill):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 89 s
   FAIL  frozen       5 of 7 items passed, 262 s
           fail placement: 2 changes: u_hist1._2927_ (removed), u_hist2._2927_ (removed)
           fail listed: 1 frozen.except names that match no change: FILLER_*
           note: clock_tree: frozen.except allows 5 changes
           note: placement: frozen.except allows 213 changes
   PASS  equiv        6 of 6 items passed, 286 s
   FAIL  electrical   11 of 13 items passed, 572 s
           fail slew/func/SS: 94 pins over; worst eco_u_csr__4037_/A1 0.4343 ns (at most 0.32)
   FAIL  slack        32 of 39 items passed, 576 s
           fail setup/func/SS: -0.19222 ns, u_csr/cmd_addr[2] to u_csr/cmd_rdata[0]; 192 of 22862 endpoints miss
           fail hold/func/FF: -0.01903 ns, u_fft/u_peaks/peak_mag[9]/QN to u_csr/alarm_mask[0]/SI; 1 of 22775 endpoints miss

- Equivalence of the changed database with the patched netlist passes, so the cone copy and
  the dead-gate sweep keep the function.
- The frozen check ignores fill, so its exception was dropped. The sweep also removed two
  gates of histogram engines 1 and 2 whose only load was the released read mux; both are now
  listed with their reason.
- Slew and setup are the unbuffered loads above, which the functional ECO session repairs.
- The new flops joined chain 16 after a flop of the FFT's peak tracker on another clock leaf,
  and that shift path misses hold by 19 ps at FF. The change stage now prefers a chain flop
  on the new flops' own leaf.

Held-wire route
===============

The full-block route cost two passes of over 20 minutes each for 732 nets, and it may move
wires that the change never touched. The ECO's routes are now held-wire routes
(``eco/held_route.tcl``, doc/spec.rst, Release 1.2 ECO). The nets to route are routed in a
scratch session read from DEF, in which every other routed net is fixed metal. Their
routing is then built back into the database with odb's wire encoder.

Trial on release 1.1's final database
-------------------------------------

Every signal net of 701 csr cells lost its wires and was routed again, with the other
78,818 routed nets held:

- Uncropped (every cell and wire in the scratch session): pin access 5 min 11 s, and the
  first two passes about 7.5 min each. Violations after each pass: 901, 143, 85, 16, 16,
  10, 9, 9 and so on, on M2 from the 7th pass on.
- Cropped to 5 um around the guides (205,623 cells of 467,125 kept, fill included): pin
  access 2 min 55 s, and the first two passes about 6 min each. The router gave the same
  violation counts. With 12 passes, 9 violations were left. They were three sites where a
  routed csr net met a held net on M2, in 21 min 21 s of routing.
- Splice: the 701 nets were built into a copy of the database, and its DEF was written
  again. Every one of the 701 net entries equals the scratch router's entry, token for
  token.

Change stage with the held-wire route
-------------------------------------

Run at commit 0b77ae0, which stopped the router after nine passes. The change was the same
as on the first run: 303 cells added (5 flops), 215 removed, and 731 nets to route. The
scratch session kept 41,902 of 84,317 cells and 42,508 of 78,876 held nets.

- Round 1 routed the 731 nets. Violations after each pass: 1,295, 400, 343, 156, 107, 98,
  66, 66 and 49. The first two passes took 3 min 23 s and 3 min 38 s, passes 3 to 8 took 1
  to 2 min each, and the 9th (stubborn tiles) took over 9 min. That left 49 violations,
  nearly all shorts on M2 between a routed net and a held one.
- Round 2 routed the 72 nets that those violations name, held or routed: 162, 21, 14, 4,
  4, then 2 left.
- Round 3 routed the 4 nets named: 7, 5, 5, then 2 left. The two shorts had moved to the
  next held wire (u_csr/_1385_ and peak_bin[46]).
- The stage stopped on those 2 violations after writing its database.

Since then, the router stops after eight passes. From the third round on, the nets with
metal within 0.5 um of a violation, on its layer or the next, are routed again too (65
signal nets for those two sites). Four rounds at most are run.

Second run of the ECO stages
============================

``make eco-gds THREADS=8`` in the same clone, with the ECO scripts of commit 67c7908,
started at 21:16 UTC.

Change stage
------------

The same change as before: 303 cells added (5 flops), 215 removed, and 731 nets to route.
The new flops joined chain 11 after ``u_csr/cmd_addr[14]``, a flop on their own clock leaf,
so the chain has 606 flops. Max displacement was 13.1 um.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations after each pass
     - Left
   * - 1
     - 731, the change's nets
     - 1,295, 400, 343, 156, 107, 98, 66, 66
     - 66
   * - 2
     - 85, named by those violations
     - 196, 48, 31, 8, 8, 5, 5, 4
     - 4
   * - 3
     - 116, named or within 0.5 um
     - 312, 80, 63, 13, 13, 4, 4, 4
     - 4 (moved to another site)
   * - 4
     - 31, named or within 0.5 um
     - 117, 21, 12, 0
     - 0

The four rounds took 39 min (21:20 to 21:59 UTC: 17.5, 10, 8 and 2.5 min), against two
full-block passes of over 20 min each on the first run. Only the nets of the four rounds
were routed; every other wire stayed as it was. The worst read paths at SS
before and after the change, from ``change_read_paths_before.rpt`` and
``change_read_paths_after.rpt``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before
     - After the change, before timing repair
   * - cmd_rdata
     - +218.6 ps, cmd_addr[7] to cmd_rdata[10]
     - -184.9 ps, cmd_addr[2] to cmd_rdata[0]
   * - resp_rdata
     - +9.3 ps, u_capture0 macro to resp_rdata[22]
     - +7.5 ps, the same path
   * - alarm[3:0]
     - +464.6 ps
     - +360.7 ps, alarm_mask[2] to alarm[1]

Setup failed on 195 clk_core endpoints at SS, with 94 slew violations from the unbuffered
copied cones. Hold passed (+8.2 ps at FF). The shift path into the new flops, which missed
hold by 19 ps on the first run, now starts at a flop on the same leaf.

Timing sessions, fill and GDS
-----------------------------

- Functional session at SS and FF: 7 buffers on 3 nets for slew, 31 cells resized and one
  load split for setup. That makes 31 new or resized cells, and 65 nets to route. The
  held-wire route needed two rounds: 65 nets left 1 violation, and the 2 nets that it named
  left none. After extraction: setup +7.6 ps at SS, hold +8.4 ps at FF, and no slew or
  capacitance violation.
- Shift sessions at FF and at SS, and the functional session after them: no failing
  endpoint, so the database passed through.
- Fill, the final database and the GDS followed. ``make eco-gds`` took 1 h 15 min (21:16
  to 22:31 UTC).

Sign-off of the second run
--------------------------

``signoff run signoff/cotopaxi_jm_eco.toml -j 8 --record`` from the project's checkout at
commit d3e49c3, on this build through the checkout's ``build`` link, took 43 min:

.. code-block:: text

   SIGNOFF FAIL cotopaxi_jm_eco (not signed off): 25 passed; failed: frozen, routing, drc, lvs;
   not applicable: antenna, rebuilt, levels, faults, record
   FAIL  frozen   fail placement: 1 changes: _3845_ (was 115.29 66.96 R0, is 115.236 66.96 R0)
   FAIL  lvs      fail shorts: 2 shorts: eco_u_csr__0088_ to eco_u_csr__0493_ to u_fft/u_peaks/_1693_,
                  the inside of u_csr/alarm_mask[0]$_SDFFE_PP1P_ to u_fft/u_peaks/_0031_
   FAIL  routing  fail rules/Corner_Spacing/M2: 98, rules/Corner_Spacing/M3: 154, rules/Short/M2: 3
   FAIL  drc      fail rule/M2.S.6: 77, rule/M3.S.6: 121 (corner-to-corner spacing, 20 nm)

Passed among the 25 checks:

- equiv, bench (12 runs), mutants (29 of 30 and 18 of 20, survivors 14, 92 and 109) and
  coverage (99.40% of lines, 98.68% of branches);
- rtl and gatesim;
- slack, 39 of 39: setup +7.6 ps at SS and hold +8.4 ps at FF;
- electrical, clocks, crossings and ir (1.47%);
- lock, which passed because the checkout sits beside the specification's lock folder.

The goals, without bounds then, measured:

- cells_added 311;
- cells_removed 215;
- cells_resized 14;
- cells_moved 1;
- nets_rerouted 1,098.

The figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept, since the run
failed.

The failures have three causes:

- **Placement:** ``_3845_`` was resized by the functional session's repair and moved by
  0.054 um in its legalization. The issue allows resized cells as listed exceptions, but the
  name depends on the repair, so it is not listed yet.
- **LVS shorts:** a new cell was placed under the wire of a net that the change did not touch.
  The scratch router sees held metal only as an obstacle to the nets that it routes, so it
  never reported the wire over the pins. Since commit 436861c, nets with metal within 36 nm
  of an M1 or M2 shape of a new, resized or moved cell are routed in the first round too.
- **Corner spacing:** each routing violation names a net that the held-wire route routed
  (221 with one held net, 33 between two nets routed in different rounds). The router's
  checker (``drt::check_drc``) was run on the database over the box from (140, 60) to
  (220, 125) um. It found 236 corner-spacing violations and 3 shorts. On release 1.1's
  signed-off database, the same box gave 7 and none. The other kinds it reports came in
  about the same numbers on both:

  - end-of-line keep-out: 140 against 142;
  - end-of-line spacing: 19 against 22;
  - metal spacing: 30 against 29;
  - minimum width: 6 against 5.

  So the scratch router does not check corner spacing between its wires and held metal.

Third run of the ECO stages
===========================

``make eco-gds THREADS=8`` in the same clone with the ECO scripts of commit 436861c, which
also routes the nets with metal at the changed cells, started at 22:51 UTC.

- Change stage: 176 nets with metal within 36 nm of a new cell's pin or obstruction joined
  the 731, so 907 nets were routed in round 1 (56 violations left), 70 in round 2 (3 left),
  and 99 in round 3 (none left). Setup -185.6 ps at SS before repair, hold +8.1 ps at FF.
- Functional session: 27 new or resized cells, 57 nets, and 11 nets at the changed cells.
  Round 1 left 1 violation, and round 2 none. After extraction: setup +2.1 ps at SS, hold
  +8.3 ps at FF, and no slew or capacitance violation.
- Shift sessions: no failing endpoint.

The router's checker (``drt::check_drc``) ran on a copy of this run's changed database, on
each 67 um tile that a routed net's guide touches. There were 5 tiles, one session, 6
threads, and the check took 335 s. It found 258 corner-spacing violations and no short. The
other kinds came in the numbers that it also reports on release 1.1's database. 391
nets are named by a corner spacing with a routed net. One mending round routed them with
everything else held. Its violations after each pass were 1,068, 238, 191, 10, 5, 5, 2 and
2, in 20 min with another route running beside it.

The check after that round found 266 corner-spacing violations, and they named the same 391
nets (6 tiles, 31 min beside the other route). The mending round routed both nets of each
violation as regular nets, and the corner spacing stayed. So the scratch router does not
keep corner spacing even between its own nets, while the checker in the flow's database
finds it. The next step is to find out why. The two sessions differ in how the technology
is read: from the LEF in the scratch session, from the flow's database in the other. The
settings of the router may differ too. One way to tell is to check a scratch route with
the checker inside the scratch session.

Since commit 9a73b8d the held-wire route runs that check after its rounds, and up to three
mending rounds for the nets that it names. What the check still finds after them counts as
violations, and the router on the whole block mends them. After the trial above, that means
the whole-block route runs on every ECO stage until the cause is found. The step has not
yet run inside a stage.

Open
----

- The checking step inside the stages, and a sign-off of a database that it made. A first
  trial of the check over the box of every cell on a routed net covered most of the die and
  ran out of memory (36 GB), hence the tiles.
- The third run's database was not signed off: its GDS came after this record, and the
  check above shows that it still carries the corner spacing.
