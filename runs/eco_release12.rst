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

The detailed route of the 732 nets left 2,291 violations after its first pass and was
still working through the full die when the run was stopped. Each pass of the router
walks every routed net of the block, so an ECO route costs about as much as the functional
ECO's route of release 1.1 whatever the size of the change.

Not run
=======

- The rest of the ECO's detailed route, the release 1.1 ECO sessions on the changed
  database, fill, the final database and its GDS.
- ``signoff run`` of the ECO's configuration, its hand-off views and its own checks.
- The [frozen] figures, so the ECO's goals are not yet written into its configuration.
