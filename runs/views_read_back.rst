=================================
Read-back of the hand-off views
=================================

``make views`` wrote the hand-off views from build2 (the first layout of the frozen RTL,
commit a975d31, whose database the full sign-off run of runs/signoff_first.rst judged) and
read each one back once with the tool that a chip team would use. It ran in a folder of its
own whose flow files link to build2's, with ``-o`` on the final database and the GDS, so no
flow stage ran (``make -n`` listed none):

.. code-block:: text

   make views BUILD=<views folder> -o <views folder>/flow/6_final.odb -o <views folder>/flow/6_final.gds \
     HANDOFF_RUN="build2 (first layout, RTL a975d31, full sign-off run), ..."

It ended with ``read_back: PASS``. From an empty views folder it took 21 minutes as one
job, about half of it in the two SDC sessions and the two constraint read-backs. Partial
runs with ``-j 3`` suggest about 10 minutes; a clean one was not timed. The build's ``views/read_back.txt`` holds the summary, and
``views/work/read_back_*.log`` the logs. This record will be rerun on the final build.

What was read
=============

.. list-table::
   :header-rows: 1
   :widths: 22 22 38 18

   * - View
     - Tool
     - Checked
     - Result
   * - ``cotopaxi_jm.lef``
     - OpenROAD (LEF reader, Verilog link), with the typical Liberty view
     - size against the final die; every netlist port linked to a pin of the same direction;
       every pin's shapes equal to the final database's, signal pins on one edge and below M8,
       VDD and VSS on M9 alone; the open places of every layer M1 to M9
     - pass: 266.22 x 133.11 um, 792 pins, 1,387 reserved M7 channels, 3,006 obstruction
       rectangles
   * - ``cotopaxi_jm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - OpenSTA, linked to the same wrapper
     - pins and directions against the netlist; the arcs of every port; the ``ESTIMATE``
       mark of the SS and FF views
     - pass: 713 setup, 686 hold and 65 clock-to-output arcs, insertion arcs on all six
       clocks
   * - ``cotopaxi_jm_func.sdc``
     - OpenSTA with ``cotopaxi_jm.v``, ``cotopaxi_jm.spef`` and the cell views of SS, TT and FF
     - no trace of the sign-off's clock-arrival script; every ``check_setup`` finding; worst slacks and the
       slack between clk_core and clk_cfg
     - pass
   * - ``cotopaxi_jm_shift.sdc``
     - same
     - same, and ``check_setup`` again with scan_en free
     - pass, with the gated registers unclocked (below)

The wrapper is written by ``scripts/view_wrapper.py`` from the netlist's port list and wires
every port through by name to one instance of the block.

The LEF's obstructions are written by ``flow/views_lef.py`` in place of the abstract
writer's, which covered every layer over the whole block. The first version read only every
second pin of the abstract, and its read-back failed with 396 obstructed pin openings on M5
and 12 on M9 before the fix.

Timing of the standalone constraints
====================================

The hand-off SDCs name the reference register of each port budget instead of sourcing the
sign-off's clock-arrival script. Read in plain OpenSTA, the func copy gives the sign-off's slacks:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst slack, func (ps)
     - SS
     - TT
     - FF
   * - setup, full ``signoff run``
     - -37.9
     - 175.0
     - 285.7
   * - setup, read-back
     - -37.9
     - 175.0
     - 285.7
   * - hold, full ``signoff run``
     - 25.0
     - 14.4
     - -2.8
   * - hold, read-back
     - 25.0
     - 14.4
     - -2.8

Between clk_core and clk_cfg the worst slacks are hold at FF, 18.1 ps from clk_core to
clk_cfg and 20.2 ps from clk_cfg to clk_core, and setup at SS, 293.0 ps from clk_cfg to
clk_core. The integration notes give these as the skew that the chip may add between the
two pins.

In shift mode the first copy named a register of lane 0's buffer as the tester clock's
reference, 56 ps before the mean, and the mean itself was 202.9 ps at SS against the
sign-off's 254.9 ps. OpenSTA disables the clock gates' CLK to GCLK arcs while
``set_case_analysis 1`` holds their test enable, so 5,429 register and macro clock pins
behind the gates had no clock arrival and fell out of the mean:

.. code-block:: text

   u_hist0/u_clock_gate.u_icg CLK GCLK constant SE=1
   u_hist0/u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

``flow/views_sdc.tcl`` now measures the reference with scan_en free, which gives the
sign-off's register (``u_hist0/e0_tie[7]$_DFF_P_/CLK``, the one that it used at all three
corners) and its means of 254.9, 188.6 and 153.0 ps. The func copy is unchanged by this.

The same arcs leave the shift read-back unable to time the gated registers: 10,123 endpoints
are unconstrained with scan_en at 1, and its worst hold slacks (28.3, 14.5 and 3.5 ps at SS,
TT and FF) cover only the registers outside the gates, against the sign-off's -39.4, -42.1
and -42.7 ps. With scan_en free, the only findings left are scan_en itself and the 10,699 SE
pins that it drives, so the unconstrained endpoints are all behind the gates.

Warnings
========

The LEF and Liberty reads gave no tool warning. Every other warning is counted and explained
by ``scripts/read_back_record.py``, and one that it does not know fails the build.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Warning
     - Count
     - Cause
   * - ORD-0039
     - 1 (LEF)
     - OpenROAD's Python mode does not read the user's ``.openroad`` start-up file.
   * - SWIG memory leak
     - 1 (LEF)
     - The odb Python binding reports objects that it does not free at exit.
   * - STA-1212
     - 90 a mode
     - The kit's cell Liberty has timing groups under output pins, which OpenSTA skips.
   * - STA-1111
     - 28 a mode
     - The kit's FF RVT Liberty has XOR, XNOR and half-adder arcs that its SS Liberty lacks.
       The worst slacks above still equal the sign-off's, which loads one corner a session.
   * - STA-1140
     - 6 a mode
     - The SRAM Liberty files carry one library name for every corner, so each corner reads
       them again.
   * - ``check_setup``, func
     - 3
     - 27 inputs without an input delay (the six resets and ``scan_in[20:0]``), 21 outputs
       without an output delay (``scan_out[20:0]``) and 21 unconstrained SI pins, each a
       chain head behind ``scan_in``. All of them carry set_max_delay bounds instead of port
       delays, and ``scripts/read_back_sta.tcl`` fails on any other port or pin.
   * - ``check_setup``, shift
     - 3
     - The 10,123 endpoints behind the clock gates, then scan_en and its 10,699 SE pins with
       scan_en free (above).

Not checked
===========

- The GDS was not read back here. The gds rule matches its 473,958 instances to the DEF
  (``flow/check_gds.py``), and the SRAM macros are empty cells in it.
- The SPEF was read only by the SDC read-back, one file for all three corners.
- No chip-level route was tried on the LEF, so pin access through the openings was checked
  by geometry alone.
- The Liberty views were not compared arc by arc with flat timing of the netlist.
- ``make check-views-selftest`` ran each read-back check on a bad copy of its view (an M7
  obstruction over reserved tracks 0 and 1, a renamed Liberty pin, the sign-off's clock-arrival script
  sourced again in the SDC, and a log with an unknown warning), and each failed with its
  FAIL line.

Closure build
=============

``make signoff`` on a clean checkout (runs/signoff_closure.rst) wrote the views from its
final database and read each one back. Every read-back passed:

.. code-block:: text

   read_back_lef: PASS (792 netlist ports linked to the LEF pins)
     lef: cotopaxi_jm 266.22 x 133.11 um, 792 signal pins, supply pins VDD, VSS, 1387 reserved M7 tracks, 3078 obstruction rectangles
   read_back_liberty: PASS (792 netlist ports, every arc in place)     (slow, typical, fast)
   read_back_sdc: PASS (6 clocks, 725 inputs)                          (func)
     worst slack slow setup -53.3 ps, fast hold 7.2 ps
     between clocks clk_cfg to clk_core fast hold slack 26.3 ps, clk_core to clk_cfg fast hold slack 49.6 ps
   read_back_sdc: PASS (1 clocks, 725 inputs)                          (shift)
     check_setup findings with scan_en at 1: {unconstrained endpoints} 10123
   read_back: PASS

The func copy reproduces the sign-off's functional setup miss on snap_strobe (-53.3 ps at
SS). The worst hold slack between the two core clocks is 26.3 ps at FF, which is the skew
that the chip may leave between the clk_core and clk_cfg pins. In plain OpenSTA the shift
copy still leaves the 10,123 registers behind clock gates untimed, as described above.

Signed-off build
================

``make signoff`` on a clean checkout of f09a3c6 (runs/signoff_final.rst) wrote the views
from its final database and read each one back. Every read-back passed:

.. code-block:: text

   read_back_lef: PASS (792 netlist ports linked to the LEF pins)
     lef: cotopaxi_jm 266.22 x 133.11 um, 792 signal pins, supply pins VDD, VSS, 1387 reserved M7 tracks, 3078 obstruction rectangles
   read_back_liberty: PASS (792 netlist ports, every arc in place)     (slow, typical, fast)
   read_back_sdc: PASS (6 clocks, 725 inputs)                          (func)
     worst slack slow setup 0.4 ps, fast hold 7.4 ps
     between clocks clk_cfg to clk_core fast hold slack 28.8 ps, clk_core to clk_cfg fast hold slack 49.2 ps
   read_back_sdc: PASS (1 clocks, 725 inputs)                          (shift)
     check_setup findings with scan_en at 1: {unconstrained endpoints} 10123
     worst slack fast hold 12.8 ps (scan_en at 1, so over the ungated registers only)
   read_back: PASS

The func copy gives the sign-off's worst slacks (setup +0.4 ps at SS, hold +7.4 ps at FF).
The worst hold slack between the two core clocks is 28.8 ps at FF.
