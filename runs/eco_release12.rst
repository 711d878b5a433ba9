========================================
Release 1.2 ECO, first run of the stages
========================================

Release 1.2 adds ALARM_MASK as a functional ECO on release 1.1's database
(doc/spec.rst, Release 1.2 ECO). This is the first run of the ECO stages on a rebuilt
release 1.1 database. It is not the recorded clean ``make signoff``: the release 1.1
database was built by ``make gds`` on a fresh clone of commit c91b9d2, and the ECO stages
ran in the same clone after later commits, which change no release 1.1 stage input, were
pulled into it. The run was stopped in the ECO's detailed route, so this record has no
ECO sign-off.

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
rebuild is not the signed-off database bit for bit. ``signoff run`` of release 1.1's
configuration on this rebuild is recorded below.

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

Not run
=======

- The functional ECO session's detailed route, the shift sessions, fill, the final
  database and its GDS: the run was stopped in that route.
- ``signoff run`` of the ECO's configuration, its hand-off views and its own checks.
- The [frozen] figures, so the ECO's goals are not yet written into its configuration.
