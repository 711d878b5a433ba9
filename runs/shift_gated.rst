=========================================================
Shift hold behind clock gates, and the snap_strobe budget
=========================================================

The closure build (runs/signoff_closure.rst) left two timing items open: shift-mode hold
missed by up to 47.5 ps at FF on the scan inputs of chains behind clock gates, and
functional setup missed by 53.3 ps at SS on snap_strobe. This is the second attempt at
each. The first attempts were the shift-hold stage and the shift ECO of runs/shift_hold.rst.

Causes
======

Shift hold behind clock gates
-----------------------------

The flow's shift sessions read ``constraints/cotopaxi_jm_shift.sdc``, which holds scan_en
at 1 by case analysis. OpenSTA passes no clock edge through an ICG whose SE pin is held at
1, so every register behind a clock gate (10,123 of them) was untimed in the flow and its
paths got no hold repair. Sign-off times them. The same gap moved the tester clock's
reference register: ``at_mean_arrival`` averaged over the ungated registers only and picked
a register about 70 ps earlier than sign-off's at FF.

A session on the closure build's final database at FF (``6_final.odb`` and its SPEF) read
the shift constraints both ways:

.. list-table::
   :header-rows: 1

   * - Endpoint (FF, shift)
     - scan_en held at 1
     - scan_en left free
     - Sign-off
   * - u_hist4/count_word[49]/SI, from scan_in[10]
     - not timed
     - -47.53 ps
     - -47.5 ps
   * - u_fft/u_peaks/peak_mag[14]/SI
     - not timed
     - -40.18 ps
     -
   * - snap_strobe_q/D, from snap_strobe
     - +39.95 ps
     - +109.97 ps
     - +110.0 ps
   * - Worst endpoint
     - +5.36 ps (u_lane1/votes_pin[19]/D)
     - -47.53 ps
     - -47.5 ps

With scan_en left free the flow's figures equal sign-off's.

snap_strobe
-----------

The shift ECO's fast session saw snap_strobe_q/D at -93 ps, against the early reference
register, and added a fourth HB4 hold buffer. That session loads only the shift
constraints at one corner, so it sees neither the 400 ps functional input budget nor the
slow corner. The path then missed functional setup at SS by 53.3 ps, while sign-off read its
shift hold at +110.0 ps: the buffer was not needed.

Fixes
=====

- ``flow/common.tcl`` (``shift_constraints``) writes a copy of the shift SDC with the case
  analysis on scan_en removed. The shift-hold stage and the shift ECO read that copy; it
  stops with an error if the SDC no longer holds scan_en. Sign-off and the hand-off views
  still read the shift SDC as it is.
- After the two shift ECO sessions, a functional session at both corners
  (``ECO_MODE=func ECO_AFTER_SHIFT=1``) checks the database again and repairs any miss. It
  keeps the shift hold buffers (``-skip_buffer_removal``) but may resize them within the
  HB1 to HB4 cells. With nothing failing it passes the database through.

Trial of the functional check on the closure build
==================================================

The check was run on the closure build's ``5_eco_shift`` database, outside make, on 6
threads:

.. code-block:: text

   before the func ECO at slow fast: setup -53.3 ps, hold 7.2 ps, 0 slew and 0 capacitance violations
   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -53.320 | ... | snap_strobe_q$_DFF_P_/D
   2* |  0 |  1 | 0 | 0 | 0 | +0.0% |  11.441 | ... | u_csr/resp_rdata\[2\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   func ECO: 1 new or resized cells, 2 nets rerouted

One threshold-voltage swap took the path from -53.3 to +11.4 ps (global-route parasitics for
the two rerouted nets). Its detailed route was stopped in the first optimization pass (76
violations left at 80%) to free memory for the clean run's detailed route, so this trial
has no routed result.

Clean run
=========

The clean ``make signoff`` of commit f09a3c6 (runs/signoff_final.rst) built the layout with
both fixes. Its shift-hold stage:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before
     - Buffers added
     - Hold after
   * - fast
     - -97.8 ps (494 endpoints failing)
     - 2,634
     - +14.7 ps
   * - slow
     - +30.8 ps
     - 0
     - +30.8 ps

The closure build's fast session added 1,695 buffers from -116.7 ps; the registers behind
the clock gates account for the rest.
