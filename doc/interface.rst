=====================
Cotopaxi-JM interface
=====================

Cotopaxi-JM is seen through four lane ports, each in its recovered clock, an
AXI4-Lite slave in clk_cfg, a snapshot strobe input and five alarm outputs in clk_core,
six resets and the scan ports. This document gives what each port and register does
and the outcome wherever two requests can meet. The arithmetic behind the values (TIE,
binning, transform, peak search) and the port timing budgets are in the specification
(spec.rst).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 13 51

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.889 ps)
   * - clk_cfg
     - in
     - 1
     -
     - control-port clock, 562.5 MHz (1,777.778 ps), rising edges aligned with clk_core
   * - rclk0 to rclk3
     - in
     - 1
     -
     - recovered clock of lane n, 875 MHz, asynchronous to the others
   * - rst_core_n
     - in
     - 1
     - async assert
     - clk_core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async assert
     - clk_cfg reset, active low
   * - rst_lane0_n to rst_lane3_n
     - in
     - 1
     - async assert
     - reset of lane n's front end, active low
   * - lane<n>_code
     - in
     - 8
     - rclk<n>
     - phase-interpolator code, 128 steps per UI
   * - lane<n>_freq
     - in
     - 16
     - rclk<n>
     - integral-path frequency word, signed
   * - lane<n>_votes
     - in
     - 128
     - rclk<n>
     - phase-detector votes, bit 2i+1 early and bit 2i late for UI i = 0 to 63
   * - lane<n>_lock
     - in
     - 1
     - rclk<n>
     - CDR lock
   * - lane<n>_valid
     - in
     - 1
     - rclk<n>
     - word valid
   * - s_axi_awaddr
     - in
     - 16
     - clk_cfg
     - write address, bits [1:0] ignored
   * - s_axi_awvalid
     - in
     - 1
     - clk_cfg
     -
   * - s_axi_awready
     - out
     - 1
     - clk_cfg
     -
   * - s_axi_wdata
     - in
     - 32
     - clk_cfg
     -
   * - s_axi_wstrb
     - in
     - 4
     - clk_cfg
     - must be 4'b1111, otherwise SLVERR
   * - s_axi_wvalid
     - in
     - 1
     - clk_cfg
     -
   * - s_axi_wready
     - out
     - 1
     - clk_cfg
     -
   * - s_axi_bresp
     - out
     - 2
     - clk_cfg
     - OKAY (2'b00) or SLVERR (2'b10)
   * - s_axi_bvalid
     - out
     - 1
     - clk_cfg
     -
   * - s_axi_bready
     - in
     - 1
     - clk_cfg
     -
   * - s_axi_araddr
     - in
     - 16
     - clk_cfg
     - read address, bits [1:0] ignored
   * - s_axi_arvalid
     - in
     - 1
     - clk_cfg
     -
   * - s_axi_arready
     - out
     - 1
     - clk_cfg
     -
   * - s_axi_rdata
     - out
     - 32
     - clk_cfg
     - read data, 0 with SLVERR
   * - s_axi_rresp
     - out
     - 2
     - clk_cfg
     - OKAY (2'b00) or SLVERR (2'b10)
   * - s_axi_rvalid
     - out
     - 1
     - clk_cfg
     -
   * - s_axi_rready
     - in
     - 1
     - clk_cfg
     -
   * - snap_strobe
     - in
     - 1
     - clk_core
     - snapshot strobe, registered at the port
   * - alarm
     - out
     - 5
     - clk_core
     - alarms 0 to 3 per lane, 4 common mode, registered at the port
   * - scan_en
     - in
     - 1
     -
     - clock-gate test enable, and shift enable once scan is stitched
   * - scan_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - scan_in
     - in
     - 21
     -
     - scan chain inputs, unread in the RTL
   * - scan_out
     - out
     - 21
     -
     - scan chain outputs, tied low in the RTL

There is no AWPROT or ARPROT port, because the slave ignores protection. In functional
operation ``scan_en`` and ``scan_mode`` are 0. Field layouts below use little-endian
bit numbering.


Lane ports
==========

Lane n is sampled on every rising edge of rclk<n>. A word is taken when
``lane<n>_valid`` = 1 and the lane's front end is running. Each lane carries one word
per rclk cycle at most. Words with ``valid`` = 0 are not stored but are counted in the
next word's gap, saturating at 15.

A word is lost when the lane's buffer is full, when the lane side is stopped
for a reset, and for the first word after a reset. The next stored word then carries a
gap of 15, which the TIE stage treats as a discontinuity. At the rate and ppm range of
the specification the buffer does not fill.


Snapshot strobe and alarms
==========================

A rising edge of ``snap_strobe`` (after its port register) is accepted when at least
64 core cycles have passed since the last accepted edge. The first edge after a core
reset is accepted. An accepted edge increments SNAP_COUNT and tags the next word
written by each running lane. Edges closer than 64 cycles are ignored and not counted.
The strobe is ignored during the core reset, and a strobe held high across the release
of the core reset is not a rising edge.

``alarm[n]`` = ALARM_EN[n] & OR(FAULT[4n+3:4n] & ALARM_MASK[3:0]) for n = 0 to 3, and
``alarm[4]`` = ALARM_EN[4] & FAULT[16]. The outputs are registered, so they follow FAULT,
ALARM_EN and ALARM_MASK one core cycle later. The effect of a write to any of the three
is therefore seen at ``alarm`` no later than the clk_cfg edge on which that write's
BVALID rises. The outputs are 0 after the core reset.

The mask acts on the FAULT bits, not on the events. FAULT records a masked class as
before, and unmasking a class whose FAULT bit is still set raises the alarm one core
cycle later. A reset of an enabled lane sets RESET in every cycle of its handshake, and
DISC when the first word after it is locked, so both classes are masked to keep a
planned lane reset off that lane's alarm.


Control port
============

The slave is AXI4-Lite with 32-bit data and 16-bit byte addresses in clk_cfg. It holds
one outstanding read and one outstanding write, and it accepts a write's address and
data in either order. The response latency is not fixed, so a testbench waits for
BVALID and RVALID. The rules are:

- A write whose WSTRB is not 4'b1111 gets SLVERR and changes nothing.
- Address bits [1:0] are ignored.
- An unmapped address gets SLVERR. A read with SLVERR returns 0.
- A write to a read-only register is ignored and gets OKAY. A write to a read-only
  window gets SLVERR.
- A write that gets SLVERR changes nothing, including the other fields of the register.
- Reserved bits read 0 and ignore writes.
- Transfers take effect in the order in which the slave accepts them. When a read and a
  write are both presented and either can be accepted, the write is accepted first.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 14 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x434A_0002
     -
   * - 0x0004
     - LANE_EN
     - RW
     - 0
     - [3:0] lane enable
   * - 0x0008
     - TIE_CFG
     - RW
     - 0x0000_0008
     - [3:0] FREQ_SHIFT, [7:4] VOTE_GAIN
   * - 0x000C
     - HIST_CFG
     - RW
     - 0
     - [15:0] HIST_OFFSET (signed), [18:16] HIST_SHIFT
   * - 0x0010
     - HIST_EN
     - RW
     - 0
     - [4:0] engine enable, engines 0 to 3 lanes, 4 common mode
   * - 0x0014
     - HIST_CLEAR
     - WO
     -
     - [4:0] write 1 to bit e clears engine e, reads 0
   * - 0x0018
     - FAULT
     - RW1C
     - 0
     - lane n: [4n+0] LOCK, [4n+1] DISC, [4n+2] TIMEOUT, [4n+3] RESET, and [16] CM
   * - 0x001C
     - ALARM_EN
     - RW
     - 0
     - [4:0] alarm enable
   * - 0x0020
     - LANE_STATUS
     - RO
     - see below
     - lane n at [4n+3:4n] = {awaiting_tag, stalled, locked, member}
   * - 0x0024
     - CM_THRESH
     - RW
     - 0x0000_FFFF
     - [15:0] common-mode threshold, unsigned
   * - 0x0028
     - SNAP_COUNT
     - RO
     - 0
     - [15:0] accepted strobes, wraps at 2^16
   * - 0x002C
     - ALARM_MASK
     - RW
     - 0x0000_000F
     - [0] LOCK, [1] DISC, [2] TIMEOUT, [3] RESET
   * - 0x0030
     - CAP_CTRL
     - RW
     - 0
     - [3:0] ARM (write 1 arms lane n, reads 0), [5:4] DECIM, [6] START_ON_TAG
   * - 0x0034
     - CAP_STATUS
     - RO
     - 0
     - [3:0] busy, [7:4] done
   * - 0x0040
     - FFT_CTRL
     - RW
     - 0
     - [1:0] LANE, [8] START (write 1 starts, reads 0)
   * - 0x0044
     - FFT_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [12:8] EXPONENT
   * - 0x0048
     - FFT_CYCLES
     - RO
     - 0
     - [15:0] core cycles of the last transform
   * - 0x0080 + 8n
     - PEAK_BIN n (n = 0 to 7)
     - RO
     - 0
     - [8:0] bin, [31] valid
   * - 0x0084 + 8n
     - PEAK_MAG n
     - RO
     - 0
     - [31:0] magnitude
   * - 0x0100 + 8e
     - HIST_UNDER e (e = 0 to 4)
     - RO
     - 0
     - [31:0] underflow count, saturating
   * - 0x0104 + 8e
     - HIST_OVER e
     - RO
     - 0
     - [31:0] overflow count, saturating

Every other address below 0x1000 is unmapped.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - LANE_EN[n]
     - Lane n's words are used. A disabled lane's words are discarded, and it has no
       timeout and is not a member. Enabling a lane starts its timeout and makes its next
       locked word restart its origin.
   * - FREQ_SHIFT, VOTE_GAIN
     - Scale of the frequency ramp and gain of the vote correction in the TIE arithmetic.
   * - HIST_OFFSET, HIST_SHIFT
     - Binning offset and shift, shared by all five engines.
   * - HIST_EN[e]
     - Engine e bins samples. A disabled engine ignores samples but still answers window
       reads.
   * - HIST_CLEAR[e]
     - Clears every counter of engine e and its HIST_UNDER and HIST_OVER in one cycle.
   * - FAULT LOCK
     - Lane n popped a word with lock = 0 while locked.
   * - FAULT DISC
     - Lane n popped a locked word with gap 15.
   * - FAULT TIMEOUT
     - Enabled lane n popped nothing for the pop timeout of the TIE stage. Set once per
       silence.
   * - FAULT RESET
     - Enabled lane n's read side is stopped for a reset handshake. Set in every cycle
       while it lasts.
   * - FAULT CM
     - A common-mode sample had ``|cm|`` > CM_THRESH.
   * - ALARM_MASK
     - A 1 lets that fault class of every lane drive ``alarm[0]`` to ``alarm[3]``. A 0
       keeps the class off the alarms while FAULT still records it. ``alarm[4]`` has no
       mask.
   * - member [4n]
     - Lane n is in the common-mode member set.
   * - locked [4n+1]
     - Lock bit of lane n's latest popped word while the lane is enabled, 0 while it is
       disabled and after the core reset.
   * - stalled [4n+2]
     - Lane n's read side is stopped for a reset handshake or waits for a stopped rclk.
   * - awaiting_tag [4n+3]
     - Lane n is enabled but not a member, and joins at its next tagged word.
   * - DECIM
     - Keep every 1st (0), 4th (1) or 16th (2 or 3) sample.
   * - START_ON_TAG
     - 1: the capture starts at the next sample from a tagged word. 0: at the next
       sample. An ARM uses the DECIM and START_ON_TAG of its own write.
   * - CAP_STATUS busy[n], done[n]
     - busy while lane n's capture is armed or capturing, done when it holds 1,024
       samples. ARM clears done.
   * - FFT_CTRL LANE
     - Lane whose capture the next START transforms, latched at START. A write with
       START = 1 uses the LANE value of the same write.
   * - FFT_STATUS
     - busy from START to completion, done set at completion and cleared by START.
       EXPONENT is the sum of the ten stage shifts and is final when done is set.
   * - FFT_CYCLES
     - Core cycles in which the FFT was busy, from the cycle START takes effect to the
       cycle done is set. Cleared at START, counts while busy, then holds.
   * - PEAK_BIN n, PEAK_MAG n
     - Peak list entry n, entry 0 the largest. Invalid entries read bin 0, magnitude 0
       and valid 0. Cleared at START, final when done is set.

The LANE_STATUS reset value is 0 except ``stalled``, which is 1 for each lane until its
buffer handshake after the reset has finished.

FAULT bits are set by events and cleared by writing 1. Changes to LANE_EN, TIE_CFG,
HIST_CFG, HIST_EN and CM_THRESH apply to words and samples that reach the unit after the
write. Words and samples already in a pipeline may see the old or the new value, and
that order is free. FREQ_SHIFT and VOTE_GAIN of one write may take effect on different
words.


Memory windows
==============

.. list-table::
   :header-rows: 1
   :widths: 23 22 12 43

   * - Window
     - Address
     - Access
     - Data and condition
   * - WINDOW table word i (i = 0 to 255)
     - 0x1000 + 4i
     - RW
     - {w[2i+1], w[2i]}. Only while the FFT is not busy, else SLVERR.
   * - TWIDDLE table word e (e = 0 to 255)
     - 0x1400 + 4e
     - RW
     - {S[e], C[e]}. Only while the FFT is not busy, else SLVERR.
   * - HIST engine e, bin b (e = 0 to 4, b = 0 to 511)
     - 0x2000 + 0x800e + 4b
     - RO
     - Counter value. Writes get SLVERR.
   * - HIST engine e, bin b, read-and-clear
     - 0x6000 + 0x800e + 4b
     - RO
     - Counter value, and the counter is zeroed. Writes get SLVERR.
   * - CAPTURE lane n, sample s (n = 0 to 3, s = 0 to 1023)
     - 0xA000 + 0x1000n + 4s
     - RW
     - Read returns the 16-bit sample sign-extended to 32 bits. A write takes
       WDATA[15:0] (see below). Only while lane n's capture is not busy and the FFT is
       not busy, else SLVERR.
   * - SPECTRUM bin k (k = 0 to 1023)
     - 0xE000 + 4k
     - RO
     - {im[15:0], re[15:0]}. Only while the FFT is not busy, else SLVERR. Writes get
       SLVERR.

The windows cover 0x1000 to 0x17FF, 0x2000 to 0x47FF, 0x6000 to 0x87FF, 0xA000 to
0xEFFF. The ranges 0x1800 to 0x1FFF, 0x4800 to 0x5FFF, 0x8800 to 0x9FFF and 0xF000 to
0xFFFF are unmapped.

Each lane has its own three staging slots. A capture write of sample s with s[1:0] = 0,
1 or 2 goes into staging slot s[1:0]. A write with s[1:0] = 3 writes word s[9:2] as
{WDATA[15:0], slot 2, slot 1, slot 0}, so software writes the four samples of a word in
order. Staged samples are not seen by reads until the word is written.

SRAM contents are not changed by any reset. Captures, tables and the spectrum read back
what was last written, which in simulation is X until written. The histogram counters
read 0 after the core reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Counter read while the counter is being updated
     - The value includes every sample that entered the engine before the read took its
       pipeline slot, and none after. Reads wait while samples arrive back to back.
   * - HIST_UNDER or HIST_OVER read during binning
     - The value at the cycle of the read. A sample in the engine pipeline at that time
       may or may not be included, and that order is free.
   * - Read-and-clear against binning
     - Atomic. Each sample is counted either in the value returned or in what remains.
   * - HIST_CLEAR against binning
     - Samples that reached the read-data stage (E2) before the clear count in the old
       contents and are lost with them. Later samples count in the cleared histogram.
   * - Capture against the FFT load
     - START is refused while the selected lane's capture is busy, and ARM is refused
       while the FFT is busy, so the load reads a finished capture. Captures of other
       lanes armed before START go on during the transform.
   * - CAP_CTRL with ARM bits set while the FFT is busy
     - SLVERR, nothing armed and the register unchanged.
   * - ARM of a lane whose capture is busy
     - The capture restarts at sample 0 with the current DECIM and START_ON_TAG.
   * - DECIM or START_ON_TAG changed while a capture is busy
     - Not supported. Software changes them only while no capture is busy.
   * - FFT START while busy
     - SLVERR, no start. The whole write is dropped, so LANE keeps its value. The
       running transform is not affected. It keeps its lane and finishes as it would
       have, and FFT_STATUS, FFT_CYCLES and the peak list are not cleared.
   * - FFT START while the selected lane's capture is busy
     - SLVERR, no start.
   * - FFT_CTRL write without START while busy
     - LANE is written and used by the next START.
   * - Table write or read during a transform
     - SLVERR, nothing written.
   * - Spectrum read during a transform
     - SLVERR.
   * - Capture window access while that lane's capture or the FFT is busy
     - SLVERR, nothing written.
   * - AXI read and write presented together
     - The write is accepted first, so a read of the same address returns the new value.
       While an earlier write's response waits for BREADY, no write is accepted and a
       presented read goes first.
   * - FAULT bit set and cleared in the same cycle
     - The bit stays set.
   * - ALARM_MASK write in the cycle a fault sets
     - FAULT records the fault whatever the mask. One core cycle later the alarm shows
       it through the new mask only, and never through the old one.
   * - FAULT clear, ALARM_EN write and ALARM_MASK write in succession
     - They cannot meet in one cycle, because the control port executes one write at a
       time in the order the slave accepts them. The alarm follows each write one core
       cycle after it takes effect. Clearing FAULT before unmasking a class avoids an
       alarm from a fault recorded while the class was masked.
   * - Strobe edges closer than 64 core cycles
     - The later edge is ignored and not counted.
   * - Lane words during and right after a lane reset
     - Ignored until the lane's buffer handshake has finished. The first word written
       carries gap 15.


Resets at the ports
===================

Every reset is asserted asynchronously and released synchronously to its clock. The
ports see the following. A testbench must not assume a fixed number of cycles from a
release to the first transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What the ports see
   * - rst_cfg_n
     - AWREADY, WREADY and ARREADY are low and BVALID and RVALID are 0. A transfer in
       progress gets no response. If its operation had already been issued inside, it
       completes, so a write may or may not have taken effect, and that order is free.
       The registers, ALARM_MASK included, keep their values.
   * - rst_core_n
     - AWREADY, WREADY and ARREADY are low. A transfer already accepted is answered with
       SLVERR. Every register and status takes its reset value (ALARM_MASK
       0x0000_000F), every lane's buffer is cleared through its handshake, ``alarm`` is
       0 and ``snap_strobe`` is ignored.
   * - rst_laneN_n
     - Lane N's words are ignored. If the lane is enabled, FAULT RESET is set while its
       read side is stopped, and the lane leaves the member set. The first word written
       after the handshake carries gap 15, which sets DISC if the lane is enabled and the
       word is locked. The control port and the other
       lanes are not affected.

After each reset, AWREADY, WREADY and ARREADY stay low until both the clk_cfg and the
clk_core sides are out of reset. A transfer held valid from the first cycle after the
release then completes normally. A lane's words are taken again once its buffer
handshake has finished, and that needs a running rclk on that lane.


Revisions
=========

This document describes release 1.3. Earlier releases differ as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - ID
     - 0x434A_0001
     - 0x434A_0002
     - 0x434A_0002
   * - 0x002C
     - unmapped, SLVERR
     - ALARM_MASK
     - ALARM_MASK
   * - ``alarm[n]``, n = 0 to 3
     - ALARM_EN[n] & OR(FAULT[4n+3:4n])
     - ALARM_EN[n] & OR(FAULT[4n+3:4n] & ALARM_MASK[3:0])
     - as release 1.2
   * - FREQ_SHIFT written while a lane streams
     - A word can take the old FREQ_SHIFT for its fraction update and the new one for
       its prediction. The lane's later TIE samples then stay off by one LSB or more (up
       to about one UI when FREQ_SHIFT is lowered) until its next origin restart.
     - Each word carries the FREQ_SHIFT of its fraction update to its prediction.
     - as release 1.2
   * - Capture samples staged before a capture of the lane
     - The capture overwrites staging slots 0 to 2 with its own kept samples.
     - as release 1.1
     - The staged samples survive the capture.

Releases 1.2 and 1.3 read the same ID. Software that must work on release 1.2 writes all
four samples of a capture word after the lane's last capture, not across it. With
ALARM_MASK at its reset value, the ports of release 1.2 behave exactly as those of
release 1.1, apart from the ID value, the accesses to 0x002C and the TIE samples after a
FREQ_SHIFT write while a lane streams.
