=====================
First full placement
=====================

The RTL of commit d5d7ea0 was synthesized by ORFS at 888.9 ps (``flow/config.mk``:
LVT first, then RVT and SLVT, no adder map, ``-noabc``, lane front ends kept as modules)
and taken through the project's floorplan, scan swap and placement stages
(``make place``).

Synthesis gave 69,016 cells (20 of them macros): 8,909 um2 of cells and 9,129 um2 of
macros. At 53% starting utilization in a 2:1 rectangle that is a core of
261.36 x 130.68 um (52.8%), in a die of 265.68 x 132.84 um. Placement ends with 76,572
instances, of which 6,117 are taps and 20 macros. The plan's ledger of about 51,400
placed instances is 40% low. The largest differences are the FFT (24,100 cells with its
six macros, against 15,000) and the lane front ends (3,900 each, against 2,000), whose
16 x 38 buffer array needs a hold multiplexer on every flop because the library has no
enable flop.

Timing at SS after detailed placement, placement parasitics, ideal clocks, 5% OCV and
the specification's uncertainties (``build/me/quick_sta.tcl`` on ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack (ps)
   * - clk_core
     - -20.1 (TNS -873.4)
   * - clk_cfg
     - +447.9
   * - rclk0 to rclk3
     - +446.2 to +450.5
   * - crossings (500 ps bounds)
     - +187.3

The worst clk_core paths all start at the core reset flop and end on the histogram
engines' cleared flags, which the reset sets:

.. code-block:: text

   u_core_reset.rst$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)      52.3
   wire4459/Y (BUFx16f_ASAP7_75t_R)                     220.2
   load_slew4458/Y (BUFx16f_ASAP7_75t_R)                321.2
   u_hist0/_4038_/Y (BUFx2_ASAP7_75t_R)                 669.3
   u_hist0/cleared[189]$_SDFF_PP1_/D                    858.1   slack -20.1

The reset tree has only had electrical repair. The clk_core WNS of -20.1 ps is inside
the 5% mark (-44 ps), and timing repair after the clock tree is expected to buffer the
reset net. Hold was not judged with ideal clocks.

The picture (``runs/place_layout.png``, from ``scripts/layout_png.tcl``) shows the two
macro rows, the lane fences along the south edge and the FFT logic between the store
pairs in the upper row.
