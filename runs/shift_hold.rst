=======================================
Shift-mode hold repaired before routing
=======================================

The first full sign-off run failed shift-mode hold by 39 to 43 ps on 25 to 56 endpoints at
the scan and AXI input ports (runs/signoff_first.rst). The shift ECO that repaired them on
the routed database was never routed in. We now repair shift hold in a stage of its own
between the clock tree and global routing (``make shift-hold``, ``flow/shift_hold.tcl``).

Cause
=====

In shift mode one tester clock drives all six clock pins, and every port delay counts from
the register nearest its mean arrival over all six trees. The rclk trees are short (about
64 ps to the lane input flops at FF), so that reference sits well ahead of the clk_core and
clk_cfg registers, and an input that changes at the reference edge reaches a late register
too early. The worst path on the clock-tree database of the first layout was an AXI write
data input::

   scan_clk     hold   fast        -84.4      -5243.5      10427 (319 failing)
   ...  u_axil.req_wdata[2]$_DFFE_PP_/D

The earlier flow timed shift mode with both corners loaded in one session. There the
reference register is chosen over both corners at once and differs from the one that
sign-off picks in its one-corner sessions, so the flow's figures did not match sign-off's.

Fix
===

- The stage runs one session a corner, fast first and then slow, each with only that
  corner's libraries (``FLOW_CORNERS``), as sign-off times it.
- Hold is repaired with a margin of 15 ps, which covers the step from placement estimates to
  extracted wires, with the HB1 to HB4 hold cells allowed for this repair only.
- Only the new buffers move in legalization. Buffers whose nets stay inside one lane join
  that lane's fence.
- The shift ECO on the routed database now also runs one session a corner and passes the
  database through when nothing fails.

Trial on the first layout's clock-tree database
===============================================

The stage was run on ``build2/flow/4_cts.odb`` (RTL a975d31), outside make.

.. list-table::
   :header-rows: 1

   * - Session
     - Hold before
     - Endpoints under the margin
     - Buffers added
     - Hold after
   * - fast
     - -84.4 ps (319 endpoints failing)
     - 945
     - 1,060 (+0.5% area)
     - +15.0 ps
   * - slow
     - +37.9 ps
     - 0
     - 0
     - +37.9 ps

The hold buffers on the AXI inputs cost functional setup on clk_cfg. At global route the
worst clk_cfg setup slack fell from 385.9 ps to 51.5 ps at SS before repair, which still
leaves room. Nothing here was routed or extracted, so the result at sign-off is judged on
the next full layout.
