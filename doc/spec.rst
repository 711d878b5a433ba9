=========================
Cotopaxi-JM specification
=========================

Cotopaxi-JM measures the jitter of the four clock-and-data-recovery loops of one
112 Gb/s PAM4 receiver quad. Each lane delivers one word per recovered-clock cycle of
64 UI. The block turns every word into a time-interval error (TIE) sample, bins the
samples into histograms, captures records of 1,024 samples and transforms one record
to find the strongest jitter tones. The switch ASIC places one copy per quad, 128 in
all, so area and power are paid 128 times.

The block is one flat level in ASAP7 with a 1.125 GHz core clock, about 51,400 placed
instances and 20 SRAM macros. Jitter terms follow "Clock Generation and Distribution for
High-Performance Processors" (Rusu), section "Clock Definition and Parameters", where
jitter is the temporal variation of a clock against a reference edge. Our TIE is the
long-term jitter of each recovered clock, taken from the lane's snapshot origin. The
histograms work as in section "Histogram Mode Operation" of the same document, where
each measured phase error increments one bin counter.

Ports and registers are specified in the interface document (interface.rst). This
document holds the structure, the arithmetic, the clocking and resets, the floorplan
and the derived sizes and margins.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 8 32

   * - Unit
     - Module
     - Clock
     - Copies
     - Macros
   * - Lane front end
     - ``lane_frontend``
     - rclkN (write side), clk_core (read side)
     - 4
     - none
   * - Deskew and TIE
     - ``deskew_tie``
     - clk_core
     - 1
     - none
   * - Histogram engine
     - ``hist_engine``
     - clk_core
     - 5
     - 2 x fakeregfile_128x64 each
   * - Capture buffer
     - ``capture_buf``
     - clk_core
     - 4
     - 1 x fakeram_256x64 each
   * - FFT
     - ``fft_engine``
     - clk_core
     - 1
     - 4 x fakeram_256x64, 2 x fakeram7_256x32
   * - Control port
     - ``axil_slave``, ``csr_block``
     - clk_cfg, clk_core
     - 1
     - none

Lane words enter the front ends in their recovered clocks and cross to clk_core
through 16-entry elastic buffers. ``deskew_tie`` turns each popped word into a TIE
sample for its lane and forms a common-mode sample across the lanes. Histogram engines
0 to 3 bin the lane samples and engine 4 bins the common-mode samples. Each capture
buffer records its lane's samples, and the FFT transforms one capture on command. The
top level ``cotopaxi_jm`` holds the clk_core reset synchronizer, the strobe port register
and the lane select for the FFT. The snapshot toggle and the alarm register, which drives
the ``alarm`` ports, sit in ``csr_block``.

Memories, clock gates and synchronizers
---------------------------------------

SRAMs, clock gates and synchronizers are used only through these wrappers, one module
per file in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Wrapper
     - Contains
     - Use
   * - ``cjm_ram_256x64``
     - fakeram_256x64
     - capture buffers, FFT store
   * - ``cjm_ram_256x32``
     - fakeram7_256x32
     - FFT window and twiddle tables
   * - ``cjm_rf_128x64``
     - fakeregfile_128x64
     - histogram counters
   * - ``cjm_clock_gate``
     - ICGx2_ASAP7_75t_R (ENA = enable, SE = test_enable)
     - histogram engines, capture buffers, FFT datapath
   * - ``cjm_sync2``
     - two plain flops per bit, no reset
     - every single-bit crossing and the Gray pointers
   * - ``cjm_reset_sync``
     - two flops with asynchronous clear, then one plain flop
     - one per reset port

The first flop of a ``cjm_sync2`` feeds only the second. The macro simulation models
in ``models/`` are written for this project, and every simulation uses them. They
behave as follows:

- fakeram (single port). On a rising ``clk`` with ``ce_in`` = 1, a write stores
  ``wd_in`` (a plain write) and ``rd_out`` takes the old word at ``addr_in``, so a write
  cycle returns the old word. With ``ce_in`` = 0 ``rd_out`` becomes X. ``rd_out`` is
  valid after the edge and holds until the next edge with ``ce_in`` = 1.
- fakeregfile (two ports). On ``rclk`` with ``ren_in`` = 1, ``rdata_out`` takes
  ``mem[raddr]``, and with ``ren_in`` = 0 it becomes X. On ``wclk`` with ``wen_in`` = 1,
  ``mem[waddr]`` becomes ``(mem & ~wmask) | (wdata & wmask)``. Both clocks are the same
  net in this design, so a read and a write of one word on one edge return the old word
  and the write is seen by reads on later edges.


Lane front end
==============

Write side
----------

All 154 lane inputs are registered in rclkN at the pins, with no logic ahead of the
flops. The following stages form a 38-bit buffer word from each word with
``valid`` = 1. Words with ``valid`` = 0 are not written.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [7:0]
     - code
     - phase-interpolator code, 128 steps per UI
   * - [23:8]
     - freq
     - integral-path frequency word, signed
   * - [31:24]
     - vote sum
     - popcount(early) minus popcount(late), signed, -64 to +64
   * - [32]
     - lock
     - lock input
   * - [33]
     - tag
     - first word written after a snapshot toggle edge
   * - [37:34]
     - gap
     - rclk cycles with ``valid`` = 0 since the last accepted word, saturating at 15

Vote bit 2i+1 is the early vote and bit 2i the late vote of UI i. A word lost for any
reason other than ``valid`` = 0 forces the gap of the next written word to 15. The
reasons are a full buffer, a lane side stopped for the reset handshake, and the first
word after a reset.

The snapshot toggle arrives from clk_core through a ``cjm_sync2``. An edge of the
synchronized toggle sets a pending-tag flag, and the next written word carries tag = 1
and clears the flag. During the lane reset and during any reset handshake the edge
detector's previous value follows the synchronized toggle and a pending tag is
discarded, so a reset never creates a tag.

Elastic buffer
--------------

The buffer is a 16-entry flop array written in rclkN. Its pointers are 5 bits, binary
inside each domain and Gray across. The write pointer crosses to clk_core through a
``cjm_sync2`` and the read pointer crosses back the same way. The buffer is full at 16
words outstanding by the lane's view, and a word arriving then is dropped.

Words arrive at no more than 875.26 MHz (875 MHz plus 300 ppm) against 1,125 MHz pops,
which is 0.78 words per core cycle. A written word is freed in the lane's view after
about two core cycles of synchronizer, one pop and about two rclk cycles back, roughly
5 ns, so no more than about six entries are in use. The 16 entries cover that with
margin.

Read side
---------

The read side pops whenever the synchronized write pointer differs from the read
pointer and the side is running. The read mux sits beside the array, is addressed by
the clk_core read pointer and is captured in a clk_core register. Each pop gives a
one-cycle ``pop_valid`` with ``pop_word[37:0]``. ``stalled`` is high while the read side
is not running.


Deskew and TIE
==============

``deskew_tie`` handles each popped word of lane n in this order:

1. Lane disabled (LANE_EN[n] = 0). The word is discarded, the lane is not a member and
   has no timeout.
2. lock = 0. If the lane was locked, it becomes unlocked and fault LOCK is set. The lane
   leaves the member set, restart is pending and no sample is produced.
3. lock = 1 with restart pending, gap = 15 or tag = 1. The word restarts the origin,
   clears restart pending and produces a sample. A gap of 15 also sets fault DISC and
   removes the lane from the member set. A tag lets the lane join the member set when
   the gap is below 15.
4. Otherwise the word produces a sample by the arithmetic below.

Restart is pending after lock loss, a timeout, a reset handshake and an enable. The
``locked`` status is the lock bit of the lane's latest popped word while the lane is
enabled. It is 0 while the lane is disabled and after the core reset.

Per enabled lane, a counter of core cycles since the last pop (or since the enable or
the end of a handshake) sets fault TIMEOUT when it reaches 32. It then removes the lane
from the member set and sets restart pending. The counter holds at 32 until the next
pop, so one silence sets the fault once. The counter is held at 0 while ``stalled`` is
high. While ``stalled`` is high on an enabled lane, fault RESET is set in every cycle,
the lane leaves the member set and restart is pending. Disabling a lane removes it from
the member set.

Arithmetic
----------

All values are two's complement integers and ``>>>`` is an arithmetic shift right
(floor). s = FREQ_SHIFT (0 to 15), g = gap (0 to 15), f = freq (signed 16 bits),
c = code (0 to 255), v = vote sum (-64 to 64). ``sat16`` saturates to -32768 to 32767.

.. code-block:: text

   sum   = frac + (g + 1) * f                (22 bits)
   pred  = sum >>> s
   frac' = sum - (pred << s)                 (sum mod 2^s)
   d     = (c - prev_code - pred) mod 256, sign-extended from 8 bits
   acc'  = sat16(acc + d)
   corr  = (v * VOTE_GAIN) >>> 3
   tie   = sat16(acc' + corr)
   prev_code' = c

Both uses of s in a word, pred and frac', take the same FREQ_SHIFT, which is sampled once
per word at the fraction update.

On an origin restart the word gives acc' = 0, frac' = 0, prev_code' = c and
tie = sat16(corr). The sample's ``origin`` flag equals the word's tag. The TIE unit is
1/128 UI. The pipeline takes 4 to 6 core cycles from pop to sample, with one add per
cycle on each recurrence.


Common mode
===========

``latest[n]`` holds lane n's most recent TIE sample. A lane joins the member set only
at a tagged word (rule 3 above) and leaves it on lock loss, timeout, reset handshake,
discontinuity or disable. The reference lane is the lowest-numbered member.

When the reference lane produces a sample, no strobe episode is active and there is at
least one member, one common-mode sample is formed from ``latest[]`` of every member,
including every lane sample produced in the same cycle:

.. code-block:: text

   sum = sum of latest[n] over members      (signed 18 bits)
   cm  = sat16((sum * K[count]) >>> 15)     K[1] = 32768, K[2] = 16384, K[3] = 10923, K[4] = 8192

The saturation matters only for three members at full negative scale, where
K[3] x 3 = 32769 gives -32769. Fault CM is set when ``|cm|`` > CM_THRESH.

A strobe reaches the lanes at different times, so a mean taken between two lanes' tags
would mix two origins. We suspend common-mode samples for a strobe episode. Each
accepted strobe marks every enabled lane that is available (not stalled and not timed
out) as owing a tag. A lane's mark clears when it pops a tagged word, stalls, times out or
is disabled. The episode opens at the first popped tag of a lane that owes one and ends
when no lane owes a tag. A lane whose tag was discarded by a reset, or that was silent at
the strobe, therefore never holds an episode open, and a tag popped late never reopens
one for lanes that have already answered.

Lanes at +300 and -300 ppm drift one word apart every 1,667 words and spread-spectrum
wander reaches tens of words, so lockstep pops are not used. Each ``latest`` value is at
most one word old, so the common-mode error stays within the alignment accuracy.


Snapshot strobe
===============

``snap_strobe`` is registered at the port in clk_core. An accepted rising edge (the
acceptance rule is in the interface document) toggles ``snap_toggle``, a clk_core flop
in ``csr_block``, and increments SNAP_COUNT. Each front end synchronizes the toggle and
tags the first word it writes after the edge arrives. The tagged word is the TIE origin
of its lane, so the four lanes measure from the same instant to within one word
(64 UI). The synchronizer adds up to one rclk cycle of uncertainty per lane, which stays
inside that word.

Only the core reset clears ``snap_toggle``. On the lane side neither the ``cjm_sync2``
nor the edge detector's previous value has a reset, so both follow the toggle in every
rclk cycle, also during a lane reset. Neither reset alone leaves the two sides at
different toggle levels, and the reset itself tags no word. The testbench checks the
following.

- rst_core_n alone. The core reset clears a toggle at 1 on the same clk_core edge on
  which it raises the core side's handshake request, and both bits cross through a
  ``cjm_sync2``. The lane therefore sees the request no later than one rclk cycle after
  the toggle edge, stops before it can write a word with the pending tag, and discards
  the tag. After the release SNAP_COUNT is 0 and both sides are at 0. The first accepted
  strobe sets the toggle to 1 and SNAP_COUNT to 1, and every lane whose handshake has
  finished tags the first word it writes after the edge, as for any later strobe.
- rst_laneN_n alone. ``snap_toggle`` and SNAP_COUNT are not changed. A strobe whose
  edge reaches lane N while the lane is in reset or in its handshake is counted but tags
  no word of lane N. The first strobe accepted after lane N's handshake has finished
  tags the first word that lane N writes after the edge, as on the other lanes. If lane
  N is enabled and the word is locked, the word restarts its origin and, with a gap
  below 15, makes the lane a member again. A tagged word that is also the lane's first
  word after the handshake carries gap 15, so it sets DISC and the lane waits for the
  next tag.


Histogram engine
================

Binning
-------

Every sample is binned, and the sum of the 512 counters equals the samples taken.
HIST_OFFSET and HIST_SHIFT are shared by the five engines.

.. code-block:: text

   x   = tie - HIST_OFFSET           (17 bits, signed)
   y   = (x >>> HIST_SHIFT) + 256    (HIST_SHIFT 0 to 7)
   bin = clamp(y, 0, 511)

y < 0 also increments the underflow counter and y > 511 the overflow counter. Both are
32-bit, saturating, and zeroed by a clear and by the core reset. Bin b lives in macro
b[8], word b[7:1], half b[0], where half 0 is bits 31:0. Counters saturate at
2^32 - 1. Samples with ``enable`` = 0 are ignored.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - E0
     - Sample register, bin compute.
   * - E1
     - Bin register drives ``raddr`` and ``ren``.
   * - E2
     - Read data, cleared flag applied to the whole word, forward mux by word address,
       half select, saturating 32-bit increment into the count register, which holds
       the whole 64-bit word.
   * - E3
     - Count register drives the write port with the whole word (``wmask`` all ones).
       The write lands at the end of E3, 4 cycles after E0.

The forward mux has two sources. The count register is one cycle ahead and the write
register, which holds E3's word for one more cycle, is two cycles ahead. The nearest
match wins. An update three cycles ahead is already in the macro, because the macro
returns a word written on an earlier edge. Forwarding is by word address with both
halves carried, so a neighbouring bin in the same word keeps its count.

Clearing
--------

Each macro word has a cleared flag, 256 per engine. A clear sets every flag in one
cycle and the core reset sets them too, so the counters read zero after either. A
flagged word reads as zero, and any non-stale E3 write drops that word's flag. At a
clear, the count register and the write register are marked stale. Later samples
ignore stale forwarding sources, and a stale write never drops a flag. Samples that
reached E2 before the clear count in the old contents and are lost with them.

Control-port operations
-----------------------

Read and read-and-clear of one bin enter E1 in a cycle where no sample enters E1.
Samples have priority, so an operation waits while samples arrive back to back. The
operation uses the same flag and forwarding logic and returns the counter in
``resp_data`` with ``resp_valid``. Read-and-clear writes the word back in E3 with that
half zero and the other half kept, in the same way as an update, so it is atomic
against binning.

The engine's pipeline, flags and macros sit behind a ``cjm_clock_gate``, enabled while
``enable`` = 1 or a sample, an operation or a clear is in flight. Assertions in the RTL
check that a same-bin sample one cycle behind another gets the first one's result, and
that every sample's write lands 4 cycles after E0.


Capture buffer
==============

Each capture buffer keeps every 1st, 4th or 16th TIE sample of its lane (DECIM 0, 1 or
2, and 3 acts as 2). Four kept samples are packed into one 64-bit word, sample 4j+k in
bits [16k+15:16k] of word j, so 1,024 samples fill the 256 words of one
``cjm_ram_256x64``. The buffer then stops and sets ``done``.

An ARM pulse clears ``done`` and arms the buffer. With START_ON_TAG = 1 the first kept
sample is the next sample with ``origin`` = 1, and otherwise it is the next sample. The
decimation count starts there. A new ARM restarts the capture at sample 0, also while
the buffer is busy. ``busy`` is high while armed or capturing.

The FFT reads the buffer while the FFT is busy, and the control port reads and writes
it otherwise. A control-port write of sample s is staged, and the word is written when a
sample with s[1:0] = 3 is written, so samples 4j to 4j+2 sit in a three-slot staging
register until then. A capture packs its kept samples in an assembly register of its own,
so staged samples survive a capture of the lane. Reads return the 16-bit sample from the
macro. The
logic and the macro sit behind a ``cjm_clock_gate``, enabled while armed, capturing or
accessed.

The macro's ``ce_in`` is asserted only in a cycle with an FFT load read of this lane's
capture, a control-port read of its capture window, or a word write. A word write is
the fourth kept sample of a word while capturing, or a control-port write of a sample
with s[1:0] = 3. In every other cycle ``ce_in`` is 0, also while the buffer is armed
and waits for its first sample and while samples 4j to 4j+2 are staged. The testbench
checks this rule.


FFT
===

The FFT is a 1,024-point radix-2 decimation-in-frequency transform of one lane's
capture with block floating point. The lane is taken from FFT_CTRL.LANE, latched at
START. ``BUTTERFLIES`` is 2, the only value built. Any other value stops elaboration.

Storage and formats
-------------------

The store is four ``cjm_ram_256x64``. Pair 0 is macros 0 and 1, pair 1 is macros 2
and 3. The window table (table 0) and the twiddle table (table 1) are two
``cjm_ram_256x32`` loaded over the control port.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Format
   * - sample
     - 32 bits {im[15:0], re[15:0]}, two's complement
   * - store word
     - {hi sample, lo sample}
   * - window word i
     - {w[2i+1], w[2i]}, w unsigned 16 bits, for n = 0 to 511, and w[n] = w[1023-n]
       for n >= 512
   * - twiddle word e (0 to 255)
     - {S[e], C[e]}, C[e] = round(16384 cos(2 pi e / 1024)),
       S[e] = round(16384 sin(2 pi e / 1024)), signed 16 bits

The twiddle factor is W^e = C[e] - j S[e] for e < 256 and
W^e = -S[e-256] - j C[e-256] for 256 <= e < 512.

Load
----

The load takes 256 cycles. Capture words are read in groups j = 0 to 63 of four words,
in the order j, 255-j, j+128 and 127-j, with window words 2j, 2j+1, 254-2j and 255-2j. The group
holds samples 4j to 4j+3, their partners 512 apart and the mirror images of both, and
mirror samples share a window coefficient. The windowed sample is

.. code-block:: text

   xw[n] = (x[n] * w[n] + 32768) >>> 16      (x signed 16, w unsigned 16)

stored as {im = 0, re = xw}. A 16-sample staging register turns each group into eight
stage-0 words, written two per cycle, one to each bank of pair 0. The store macros have
no write mask, so only whole words are written.

Stage access map
----------------

For stage s = 0 to 9, p = 9 - s and h = 2^p. A stage-s word holds the pair (i, i+h)
with bit p of i = 0, lo = X[i] and hi = X[i+h]. Its word index w is i with bit p
removed (9 bits). The bank is the XOR of all 9 bits of w and the address is w[8:1].
Stage s reads pair (s mod 2) and writes pair ((s+1) mod 2). The load writes pair 0 and
the final spectrum ends in pair 0 in the stage-9 layout.

Stages 0 to 8, cycle c = 0 to 255:

- w1 = c with a 0 inserted at bit q = 8 - s, and w2 = w1 | (1 << q).
- i1 = w1 with a 0 inserted at bit p.
- Butterfly 1 works on word w1 (a = X[i1], b = X[i1+h]) and butterfly 2 on word w2
  (a = X[i1+h/2], b = X[i1+h/2+h]).
- The twiddle exponent is e = (i1 mod h) x 2^s, always below 256. Butterfly 1 uses W^e
  and butterfly 2 uses W^(e+256) = W^e x (-j), so one table read serves both.
- The outputs are written as stage-(s+1) words. (lo = bf1.X, hi = bf2.X) goes to word
  i1 with bit p-1 removed, and (lo = bf1.Y, hi = bf2.Y) to word (i1 + h) with bit p-1
  removed. The two words lie in different banks.

Stage 9 (p = 0, h = 1), cycle c = 0 to 255: w1 = bitrev10(2c) >> 1 and
w2 = bitrev10(2c+1) >> 1 = w1 + 256. Both butterflies use W^0 = 1. The outputs are
written back at w1 and w2 of pair 0 with lo = X and hi = Y. The low halves are spectrum
bins 2c and 2c+1 in natural order, and the high halves bins 2c+512 and 2c+513.

Each macro is accessed at most once per cycle in the load and in every stage. Stages run
one after another, and a stage starts reading after the previous one's last write.

Butterfly and block floating point
----------------------------------

Each stage applies an input shift sh of 0, 1 or 2 to both butterflies:

.. code-block:: text

   a' = a >>> sh,  b' = b >>> sh            (each component)
   X  = a' + b'
   D  = a' - b'
   Y.re = (D.re * W.re + D.im * W.im + 8192) >>> 14
   Y.im = (D.im * W.re - D.re * W.im + 8192) >>> 14

where W = W.re - j W.im, so W.re = C[e] and W.im = S[e] for e < 256. A radix-2 output
component can grow by 2 sqrt(2) over its inputs, so one bit of shift is not enough. m is
the largest ``|component|`` over all samples a stage reads, taken from the load's
windowed samples for stage 0 and from stage s-1's outputs for stage s. sh is 0 if
m <= 8192, 1 if m <= 16384, and 2 otherwise. EXPONENT is the sum of the ten shifts
(0 to 20). The butterfly pipeline has five stages: read register, operands, a 17 x 17
Booth multiply in carry-save form (three multipliers per butterfly, the rounding constant
entering through one of them), and the final add split at bit 16 over two stages. The
-j rotation of the second butterfly is applied to D. Stage 9 uses W = 1 exactly (Y = D)
and reads no twiddle, which leaves its multipliers free for the magnitudes, and the load
uses the same multipliers for the window.

Spectrum and peaks
------------------

Bin k (0 to 1023) is the final X[bitrev10(k)], read by the control port as {im, re}.
During stage 9 the magnitudes M[k] = re^2 + im^2 (unsigned 32 bits) of bins 0 to 511
are formed two per cycle in natural order. A tone is a bin with 1 <= k <= 510,
M[k] > M[k-1] and M[k] > M[k+1]. The peak list has eight entries sorted by M
descending, and equal magnitudes keep the lower k first. With fewer than eight tones the
remaining entries are invalid (bin 0, magnitude 0). The list is cleared at START and is
final when ``done`` is set.

Cycle budget
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Core cycles
   * - Load, with its pipeline drain
     - 265
   * - Ten stages, 256 cycles plus 6 cycles of pipeline drain each
     - 2,620
   * - Start and done
     - 3
   * - Total (measured by the bench as FFT_CYCLES)
     - 2,888

The specification's limit is 2,999 cycles, measured by FFT_CYCLES.


Control port
============

``axil_slave`` runs in clk_cfg and handles the AXI4-Lite handshakes with one outstanding
read and one outstanding write. ``csr_block`` runs in clk_core and owns every register
and memory window, so a clk_cfg reset aborts only the bus transfer. clk_cfg and
clk_core are synchronous (2:1, rising edges aligned), and every path between them is an
ordinary timed path.

A request crosses to ``csr_block`` as a level handshake. The slave flips
``req_toggle`` with ``req_seq``, ``req_write``, ``req_addr`` and ``req_wdata`` held
stable, and ``csr_block`` answers by flipping ``resp_toggle`` with ``resp_seq``,
``resp_err`` and ``resp_rdata`` held stable. No phase detection is needed. The sequence
bit flips with every request, and a response whose sequence bit does not match the
pending request is discarded.

The reset rules at the bus are:

- AWREADY, WREADY and ARREADY stay low while either the clk_cfg or the clk_core side is
  in reset. The slave reads ``core_rst``, the clk_core reset flop, as a timed path.
- A transfer that the slave has accepted is answered with SLVERR when the core side
  enters reset before the answer.
- A clk_cfg reset cancels the request pending in ``csr_block``. An operation already
  issued to a unit completes, and only its response is discarded.

The register map, the memory windows and the order rules are in the interface
document.

Registers and alarms
--------------------

``csr_block`` takes one request at a time through the states IDLE, DECODE, EXEC and
WAIT. DECODE registers the write selects, the unit selects, the error flag and the
output of the register read mux, so that the address fan-out and the read mux do not
share a cycle with the write enables. EXEC applies a register write or issues a window
access, and answers every request except a window read, which waits in WAIT until its
unit answers.

ALARM_MASK is a 4-bit register at byte address 0x002C (word 0x00B), decoded and read
through the same select and read mux in DECODE as every other register. The core reset
sets it to 0xF, and a clk_cfg reset alone keeps it. The alarm register holds the five
``alarm`` outputs and is loaded in every core cycle from FAULT, ALARM_EN and ALARM_MASK,
so it follows each of them one cycle later. The equations are in the interface document.


Pipeline depths
===============

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Path
     - Depth
     - Note
   * - Lane pins to buffer write
     - a few rclk cycles
     - input register first, depth set by the RTL
   * - Gray pointer crossing
     - 2 flops
     - ``cjm_sync2`` in the receiving clock
   * - Buffer read data
     - 1 clk_core register
     - bounded at 500 ps
   * - Pop to TIE sample
     - 4 to 6 core cycles
     - one add per cycle on each recurrence
   * - Histogram sample to write
     - 4 core cycles
     - E0 to E3, one-cycle same-bin update
   * - Butterfly
     - 5 core cycles
     - read register, operands, multiply, two add stages
   * - FFT START to done
     - 2,888 core cycles
     - see the cycle budget
   * - Reset synchronizer
     - 3 flops
     - two with asynchronous clear, one plain


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 46

   * - Clock
     - Period
     - Pin
     - Sinks (estimate)
     - Targets
   * - clk_core
     - 888.889 ps
     - north
     - 5,500 flops, 20 macros
     - insertion 350 ps or less, skew 80 ps or less
   * - clk_cfg
     - 1,777.778 ps
     - north
     - 500 flops
     - synchronous with clk_core, tree balanced to clk_core's insertion within 80 ps
   * - rclk0 to rclk3
     - 1,140 ps
     - south, in the lane's pin group
     - 850 flops each
     - insertion 350 ps or less, 250 ps or less to the lane input flops at SS, skew
       80 ps or less
   * - shift, all six pins
     - 5,000 ps
     - all six clock pins
     - all scan flops
     - one tester clock

The rclk frequency is 875 MHz. The 1,140 ps constraint is slightly shorter than the
shortest rclk period (1,142.5 ps at +300 ppm), and down-spread only lengthens it. The
rclk domains are asynchronous to clk_core and to each other. Setup uncertainty is 3 %
of each period (26.7 ps on clk_core, 53.3 ps on clk_cfg, 34.2 ps on rclk, 150 ps in
shift) and hold uncertainty is 8 ps, with 5 % OCV on cells and nets. Cells and macros
that have only a typical view take a 10 % derate.

The SRAM clock pins hang on the register tree rather than on a separate macro branch,
because a macro branch would clock the macros well ahead of their flops. Clock gates
sit at unit level for the FFT datapath, each histogram engine and each capture buffer,
with ``test_enable`` on ``scan_en``.

Crossings
---------

Only these paths cross between rclkN and clk_core. Each has
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and none uses a
clock group.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Crossing
     - Bound in the SDC
     - Measured target
   * - Write pointer, Gray, rclkN to clk_core
     - 500 ps
     - each bit under 600 ps from launch flop to first synchronizer flop, spread across
       the bus under 250 ps, on extracted parasitics
   * - Read pointer, Gray, clk_core to rclkN
     - 500 ps
     - same as the write pointer
   * - Buffer read data, array to clk_core register
     - 500 ps
     - same, reported with the Gray buses
   * - Snapshot toggle, clk_core to rclkN
     - 500 ps
     - single bit through ``cjm_sync2``
   * - Reset request and acknowledge, both ways
     - 500 ps
     - single bits through ``cjm_sync2``

A word can be read as early as about 950 ps after its write, when a pointer change is
caught at once by the first synchronizer flop. The 500 ps bound on the read data
therefore leaves about 450 ps before the read register samples it. The reset ports are
asynchronous inputs and get the same kind of bound up to their synchronizers.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` one 200 MHz tester clock drives all
six clock pins, ``scan_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1
selects the scan path and opens every clock gate.


Resets
======

Each reset port goes to one ``cjm_reset_sync`` in the clock of its domain. Two flops
with asynchronous clear take the assertion at once, and a third, plain flop drives the
domain's synchronous reset (active high), so assertion and release both land on a clock
edge and the reset tree is timed. The synchronizer flops are the only flops with an
asynchronous clear, because no ASAP7 scan flop has one. ``scan_mode`` = 1 bypasses the
two flops, and the port value then drives the third flop directly.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Domain reset
     - Effect when asserted alone
   * - rst_laneN_n
     - lane_rst in lane_frontend N
     - Clears lane N's write side and, through the handshake, both buffer pointers. Lane
       words are ignored. The core side shows ``stalled``, so an enabled lane gets fault
       RESET and leaves the member set until its next tag. The histograms, captures and
       other lanes carry on.
   * - rst_core_n
     - core_rst, one instance in ``cotopaxi_jm``
     - Clears all clk_core logic to its reset values (ALARM_MASK to 0xF) and sets every
       histogram cleared flag. Every buffer goes through the handshake. SRAM contents
       are kept, so the tables and captures keep their words. The control port refuses
       transfers.
   * - rst_cfg_n
     - cfg_rst in clk_cfg
     - Clears ``axil_slave`` and cancels its pending request. Registers keep their
       values, ALARM_MASK included.

The interface document gives what the ports see during and after each reset.

Elastic buffer handshake
------------------------

Both pointers sit outside the ordinary domain reset and are cleared only by this
handshake. Each side has a request flop and an acknowledge flop, each crossing to the
other side through a ``cjm_sync2``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - RUN
     - Normal operation. The lane side accepts words and the core side pops.
   * - REQ
     - The side's own reset is seen. Request = 1, side stopped, pointer frozen.
   * - ACK
     - The partner's request is seen. Acknowledge = 1, side stopped.
   * - clear
     - The side is stopped and sees the partner stopped (partner's request or
       acknowledge high, synchronized). It clears its own pointer and only its own.

A requester drops its request once its reset is released, its pointer is cleared
and the partner's pointer reads 0 through the synchronizer. It then waits for the
partner's acknowledge to fall before it runs. A responder drops its acknowledge once
the partner's request has fallen and the partner's pointer reads 0. A side in REQ that
sees the partner's request treats both as stopped. Neither side moves its pointer until
both pointers restart equal, whatever the release order. At power-up both resets are
asserted together, which starts the handshake. Words are not accepted while the lane
side is not in RUN.

A stopped rclk cannot answer, so the core side stays stopped with ``stalled`` high until
the clock returns, and the other lanes go on. A stopped rclk without a reset shows as a
pop timeout.


Floorplan
=========

The core is a 2:1 rectangle of about 247 x 123 um, long edges north and south. The
macros have all pins on one 42 um (or 33.6 um) edge on M4 and M4 supply stripes that
must cross the M5 grid, so they are not rotated. They stand in R0 (pins west) or
mirrored (pins east), and this gives two macro rows. The die adds the core margin that
the floorplan script sets.

.. code-block:: text

   north pins: s_axi_*, clk_cfg, rst_cfg_n | clk_core, rst_core_n, snap_strobe, alarm, scan
    +-----------------------------------------------------------------------------+ y 123
    | [WIN][TWD] [FFT0][FFT1]  axil_slave, csr_block  [FFT2][FFT3]  [H4a|H4b]      | upper row
    |   butterflies and FFT control between the store pairs, common-mode engine    | y 81
    |   deskew_tie, histogram and capture logic, common-mode averaging             | y 66
    | [CAP0] [H0a|H0b]   [CAP1] [H1a|H1b]   [CAP2] [H2a|H2b]   [CAP3] [H3a|H3b]     | lower row
    |   buffer read sides, per-lane TIE stages                                      | y 24
    |  lane 0 front end |  lane 1 front end |  lane 2 front end |  lane 3 front end  | y 14
    +-----------------------------------------------------------------------------+ y 0
   south pins: lane0_*, rclk0, rst_lane0_n | lane1_* ... | lane2_* ... | lane3_* ...

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Band, south to north
     - Height
     - Content
   * - Front-end fences
     - 14 um
     - four fenced lane front ends above their pins
   * - Read-side band
     - 10 um
     - buffer read sides and per-lane TIE stages
   * - Lower macro row
     - 42 um
     - one column per lane
   * - Logic band
     - 15 um
     - deskew, common mode, histogram and capture logic
   * - Upper macro row
     - 42 um
     - flush north, store, tables and common-mode pair
   * - Total
     - 123 um
     -

Each lane column is 61.75 um wide. It holds the capture macro mirrored so its pins face
east (16.72 um), a 12 um pin channel, the histogram pair back to back with pins facing
out (2 x 8.36 um) and a 10 um channel on the pair's far side, 55.4 um in all. The upper
row holds 100.3 um of macros (four store macros, two tables, the common-mode pair) with
channels of 10 um or more, and the control port sits between the store pairs below its
pins.

Each front end is a fence of about 60 x 14 um at the south edge above its pins,
with its rclk root at the middle of the pin group. Its Gray launch flops, read mux and
first synchronizer flops are placed together at the fence's north edge, so each bus is
short and its bits match. Channels narrower than 10 um get soft blockages, and every
macro pin edge keeps room for about five hold buffers per input.

Pins are on M5. The lane groups are on the south edge, lanes 0 to 3 west to east, and
the other pins are on the north edge in the spans between macros. The floorplan scripts
find and place them by query.

Signals route on M1 to M7. Every third M7 track (track index divisible by 3, counted
from the die's west edge, 0.064 um pitch) is blocked over the whole die for the chip's
routes from the quads to the management core. That is about 1,290 of the 3,860 M7
tracks across 247 um. M8 and M9 carry power only.


Power grid
==========

The standard cells get M1 and M2 rails, tied to M5 and M6 straps. M7 joins M6 to M8, and
M8 and M9 carry power only. The block's supply pins are the M9 straps. Every SRAM has a
denser M5 and M7 grid of its own that reaches its M4 supply stripes. The core's M5 and M7
straps stop at the 2 um macro halo.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Layer
     - Width, um
     - Pitch per net, um
     - Placement
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - VDD and VSS side by side, 0.072 um apart
   * - M6
     - 0.288
     - 5.4
     - VDD half a pitch (2.7 um) from VSS
   * - M7
     - 0.032
     - 5.376
     - VDD and VSS on the two free tracks between reserved ones
   * - M8
     - 1.6
     - 5.4
     - centred on the M6 strap of the same net
   * - M9
     - 1.6
     - 10.8
     - VDD 5.4 um from VSS, both nets within 7.1 um of each core edge
   * - M5 over an SRAM
     - 0.12
     - 2.16
     - across its M4 supply stripes
   * - M7 over an SRAM
     - 0.032
     - 2.304
     - on free tracks, counted from the macro's west edge

Static IR drop is held to 3 % per rail, 21 mV at 0.7 V (TT), measured from the M9 pins.
We size the grid for 2.3 % (16 mV) on the first layout, so that a new placement keeps some
room. The strap sizes follow from the fakeregfile_128x64 macros, which draw 8.3 mW each
(about 12 mA a rail) through 44 M4 stripes per net. Sign-off feeds each stripe at its
middle, 0.27 mA a stripe.

- M7 is a single track (0.4 ohm/sq over 0.032 um, 12.5 ohm/um). M8 therefore lies on the
  M6 strap of its own net, so that the V7 array stands on the V6 array and M7 carries no
  current between them. This puts the nets half a pitch apart on M6 and leaves 1.1 um
  between M8 straps, over the 1.0 um that wide M8 needs.
- M5 straps 2.16 um apart keep the middle of every M4 stripe (5.1 ohm/um) within 1.08 um
  of a strap of its net, 1.5 mV at most.
- An M6 strap over a fakeregfile carries about 1.9 mA. M7 drops every 2.304 um share it
  out, so that its run and its V6 arrays (2 ohm each) take about 1.5 mV.
- Sign-off feeds the grid over the whole M9 straps, so their pitch sets the M8 run. With a
  strap of each net within 7.1 um of the core edge, the east macros are fed like the rest.

M5, M6 and M7 cover the same share of the cell area as on the first layout (4.4, 10.8 and
1.1 %). Over the macros and their halos M5 covers 7.9 % and M7 2.0 %. With only this grid
replaced, the first layout's placement drops 1.36 % on VDD and 1.29 % on VSS, and no SRAM
drops more than 6.2 mV (runs/ir_grid.rst).

Power budget
------------

The table gives the power of the full sign-off run on the first layout (RTL a975d31,
runs/signoff_first.rst), on test=workload at TT. Each SRAM row is its Liberty power at the
workload's activity plus the figure that sign-off adds per macro, 2.0 mW per
fakeram_256x64, 2.5 mW per fakeregfile_128x64 and 1.2 mW per fakeram7_256x32. The SRAM
figures are estimates, because the macros have typical-only models that state little power.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Count
     - mW
     - Of which added per macro, mW
   * - Clock network
     -
     - 9.1
     -
   * - Registers
     -
     - 11.4
     -
   * - Other standard cells
     -
     - 5.0
     -
   * - fakeregfile_128x64
     - 10
     - 83.4
     - 25.0
   * - fakeram_256x64
     - 8
     - 19.4
     - 16.0
   * - fakeram7_256x32
     - 2
     - 3.1
     - 2.4
   * - Total
     -
     - 131.4
     - 43.4

That is 188 mA at 0.7 V, 81 % of it in the SRAMs. On release 1.3's signed-off
layout (runs/release13_layout.rst) the same run gives 132.0 mW: SRAM macros 105.9,
registers 11.4, clock network 9.5 and other standard cells 5.2 mW.


Sizes and margins
=================

Die
---

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area, um2
   * - fakeram_256x64, 16.72 x 42 um
     - 8
     - 5,618
   * - fakeram7_256x32, 8.36 x 42 um
     - 2
     - 702
   * - fakeregfile_128x64, 8.36 x 33.6 um
     - 10
     - 2,809
   * - Macros
     - 20
     - 9,129
   * - Standard cells (estimate)
     -
     - 7,000
   * - Core at 53 % utilization
     -
     - 30,430

A 2:1 rectangle of 30,430 um2 is 246.7 x 123.4 um, which we round to 247 x 123 um. The
cell area is an estimate and is replaced by the first synthesis, which fixes the
outline.

RTL freeze and outline
----------------------

The RTL was frozen at commit a975d31. The last two changes before the freeze widened the
scan ports to 21 pairs and declared two carry-save register arrays packed, so that
synthesis keeps their bit names (runs/rtl_check_names.rst). Later RTL changes need a reason
from a report, a review or a failing test. Release 1.2 (commit 0beb3c1) is the only change
since: ALARM_MASK and the new ID, and the FREQ_SHIFT register of ``deskew_tie`` that a
failing test asks for (test=ppm). It adds about ten flops, so the outline below stands.
The synthesis of the frozen RTL has 9,001 um2 of standard cells and 9,129 um2 of macros
(``build/flow/reports/floorplan.txt``). At 53 % utilization in a 2:1 rectangle, on the
row and track grid, the outline is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline
     - Width, um
     - Height, um
     - Area, um2
   * - Core
     - 261.90
     - 130.95
     - 34,295.8
   * - Die (margins of 2.16 um east and west, 1.08 um north and south)
     - 266.22
     - 133.11
     - 35,436.5

The starting utilization is 52.86 %, and the die's aspect ratio is 2.00.

Timing budget at SS
-------------------

The flop figures are the ASAP7 SS (0.63 V, 100 C) RVT Liberty values at 40 ps slew and
2.88 fF load, for the scan flop SDFHx1 that the stages use.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - clk_core stage
     - ps
     - Left, ps
   * - Period
     - 888.9
     - 888.9
   * - Setup uncertainty, 3 %
     - 26.7
     - 862.2
   * - Clock to output, SDFHx1 with 5 % derate
     - 110.8
     - 751.4
   * - Setup at D through the scan mux, SDFHx1 (DFFHQNx1 needs 21)
     - 37.4
     - 714.0
   * - OCV on launch and capture clock, 5 % of 350 ps each
     - 35.0
     - 679.0
   * - Logic and wire after their 5 % derate (679 / 1.05)
     -
     - 647

We plan about 645 ps of nominal logic and wire per clk_core stage. The SRAM clock to
output is 218 ps in a typical-only view, 240 ps with the 10 % derate, so a macro read
leaves about 525 ps to the next flop. A flop driving a macro input, against the macro's
50 ps setup, has about 635 ps. These SRAM figures are estimates because the macros have
only a typical view. The expected critical paths are the histogram forward mux and
increment after the macro read, and the butterfly multiplier stages.

Insertion and skew
------------------

Insertion is 350 ps or less on clk_core and on each rclk, and skew is 80 ps or less
within each domain. The lane budgets count from the rclk pin, so the tree's insertion
works against lane hold. At SS the capture clock arrives at 1.05 x insertion + 8 ps
against a minimum input delay of 300 ps. At 250 ps of insertion that is 270.5 ps,
which leaves 29.5 ps for the flop's hold time (under 2 ps for SDFHx1 at SS) and for
variation of the input wire. At 350 ps it would be 375.5 ps and fail. We therefore
hold rclk insertion to the lane input flops at 250 ps or less at SS, and lane hold is
timed at SS as well as FF.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 14 20

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
     - Against
     - Left to the register
   * - lane<n>_*
     - rclk<n>
     - 570 / 300 ps
     -
     - clock pin
     - 498 ps in
   * - s_axi_*
     - clk_cfg
     - 710 / 0 ps
     - 710 / 0 ps
     - mean arrival
     - 977 ps in, 904 ps out
   * - snap_strobe
     - clk_core
     - 400 / 0 ps
     -
     - mean arrival
     - 425 ps in
   * - alarm
     - clk_core
     -
     - 400 / 0 ps
     - mean arrival
     - 351 ps out
   * - every delayed port, shift
     - tester
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - mean arrival
     - 2.8 ns in, 2.7 ns out

The lane, AXI and strobe budgets apply in ``func`` only. The shift budget leaves the
chip's test routing 40 % of the tester period each way. "Mean arrival" is the mean
clock arrival at the port registers. Every port is driven by BUFx4_ASAP7_75t_R and
loaded with 10 fF in both modes. All ports with a budget are registered at the port.

Instance ledger
---------------

The plan's ledger is kept beside the counts measured at the first full synthesis and
placement (RTL of commit d5d7ea0, ORFS hierarchical synthesis at 888.9 ps, the placement
run in runs/placement.rst). Measured counts include each unit's macros.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 18

   * - Unit
     - Copies
     - Planned instances
     - Synthesized cells
   * - lane_frontend
     - 4
     - 8,000
     - 15,707
   * - deskew_tie
     - 1
     - 5,000
     - 7,954
   * - hist_engine
     - 5
     - 9,000
     - 15,528
   * - capture_buf, axil_slave and top-level logic
     - 
     - 2,400
     - 3,060
   * - fft_engine, BUTTERFLIES = 2
     - 1
     - 15,000
     - 24,098
   * - csr_block
     - 1
     - 4,000
     - 2,669
   * - Port, repair and placement buffers, ties
     -
     - 8,000 (with the clock tree and hold)
     - 1,439 repair buffers after placement
   * - Total before taps
     -
     - 51,400
     - 70,455 placed (69,016 synthesized)

With 6,117 taps the placed design holds 76,572 instances, against the planned estimate
of about 50,000. The clock tree and hold buffers are not in the measured column yet.
The largest differences are the lane front ends, whose 16 x 38 buffer array needs a
hold multiplexer on every flop (the library has no enable flop), and the FFT, whose two
butterflies hold six 17 x 17 multipliers (about 13,000 cells) and whose peak tracker
holds 3,300. With one butterfly the design would be about 8,000 instances smaller, still
far from 50,000, and a transform would take about 5,500 cycles against the limit of
2,999. BUTTERFLIES therefore stays at 2, and this ledger, not the design, is corrected,
as review item DR-11 requires.

Scan
====

All flops except the reset synchronizers are scan flops, swapped after floorplan and
stitched after global placement. There are 21 chains of at most 640 flops: twelve in
clk_core, two per rclk and one in clk_cfg. A chain does not mix clocks, so no lockup
latches are needed, and no chain ends on a synchronizer's first stage. ``scan_in`` and
``scan_out`` are 21 bits. The RTL leaves ``scan_in`` unread and ties ``scan_out`` low,
and the chains are stitched in the layout. The plan's "about 18 chains" gave nine chains
of about 800 flops in clk_core, so the port count was raised to 21 before RTL freeze.

The stitched design of release 1.3 has 10,890 scan flops: 7,413 in clk_core, 847 in each
rclk domain and 89 in clk_cfg. The clk_core chains hold 617 or 618 flops, the rclk chains
422 to 425 (``make scan-shift``, runs/release13_layout.rst).


Layouts of releases 1.2 and 1.3
===============================

Each release is laid out anew from its own RTL by the same flow. Release 1.2 changes
``csr_block`` (ALARM_MASK and the ID) and ``deskew_tie`` (one FREQ_SHIFT a word) and adds
about ten flops. Release 1.3 changes ``capture_buf`` (the capture's own assembly register)
and adds 192 flops. Both keep the outline, floorplan, pin edges and layers, and limits of
release 1.1. The floorplan holds the outline of RTL freeze, so release 1.3 starts at
53.22 % utilization. The pin placer places each pin again within its edge group, so pin
positions differ from one release to the next (doc/integration.rst, Pin table). Each
release is rebuilt by ``make`` at its own commit.

Release 1.2 was first built as a functional ECO on release 1.1's routed database. Those
scripts, patches and the ECO's sign-off configuration stay in ``eco/`` and run only at the
commit that the README names. They are not part of the build or of CI, for two reasons:

- The held-wire route that they use to route only the touched nets does not keep the
  corner-to-corner spacing rules of M2 and M3 (runs/eco_release12.rst), and its fallback is
  a detailed route of the whole block on every ECO stage.
- Release 1.1's routed database must exist first, so that ``make signoff`` would build two
  layouts.

On the routed database the flow's ECO sessions repair what extraction shows. Where only
slew fails, the drivers of the failing nets first take the SLVT cell of their size, and
where clk_core's insertion or skew at SS comes within 5 ps of its bound, so do the leaf
clock buffers of the latest registers; neither changes a wire. Release 1.2's layout needed
both (three drivers and six leaf buffers, runs/release12_layout.rst), and release 1.3's one
driver (runs/release13_layout.rst).

The ECO's [frozen] exception ``u_csr/_*_`` in ``eco/cotopaxi_jm_eco.toml`` excepts every
unnamed gate of the control block, not only the gates that the change removes. A new layout
has no [frozen] table, so the exception is not used, but a return to the ECO would need the
removed gates listed by name from the change stage's patch report.

Verification plan
=================

The self-checking top-level testbench is written from this document and the interface
document, independently of the RTL, and checks against the bit-accurate reference model
in ``model/`` through the FFT vectors that the model writes. It has twelve runs, which take
about 15 seconds together on the RTL on an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - test=workload
     - Sustained traffic on all lanes with histograms, captures and a transform. Prints
       ``FIGURE fft_cycles N`` and gives the activity for power.
   * - test=fastlane
     - All lanes at the fastest rate (+300 ppm), no word lost, same-bin bursts.
   * - test=ppm
     - Lanes at +300 and -300 ppm with anti-phase 0.5 % down-spread. Common-mode samples
       against the model, no alarm. Then, after a new power-up, lane 0 alone at the
       fastest rate with a random frequency word and a random-walk code, and eight
       TIE_CFG writes of FREQ_SHIFT under traffic (four raises, four lowers), each between
       two origin restarts. The 1,024 captured samples must match the model with
       FREQ_SHIFT changed at one word for both its uses, at some word from 16 ns before
       the write to the first word after BVALID.
   * - test=gaps
     - Valid gaps of 1, 3, 15 and 20 words at 0.5 % offset.
   * - test=rdclr
     - Read-and-clear and HIST_CLEAR during acquisition, with same-bin and
       neighbouring-bin bursts. Every word is counted once.
   * - test=resets
     - Each reset alone in mid-traffic, both release orders of a buffer's sides, a core
       reset with one rclk stopped, the first word and an access (a write and a read
       together) in the first cycle after each reset, lane reset pulses shorter than an
       rclk cycle, no tag from a reset.
   * - test=fullscale
     - Full-scale block-floating-point frames, alternating samples and a tone that
       peaks in stages 1 to 7. TIE driven into saturation at both limits on every lane,
       and the common mode of three members at full negative scale. A core reset in
       the middle of a transform, DECIM 3 and SNAP_COUNT across that reset.
   * - test=tones
     - Transforms of known tones against the model, spectrum and peak list.
   * - test=lockloss
     - Lock loss, lock and valid falling together, and a stopped rclk.
   * - test=strobe
     - Strobe spacing, tags on every lane, strobe episodes and START_ON_TAG.
   * - test=axi
     - Every register and window, SLVERR cases, WSTRB, simultaneous read and write, and a
       clk_cfg reset while a histogram read is held off, followed by a read that must
       get its own answer. Samples staged on lanes 0 and 1 before a whole capture of the
       lane (DECIM 0 and 1), completed by the fourth write after it and read back.
   * - test=alarmmask
     - ALARM_MASK reset value, read and write with its reserved bits, and the ID. Each
       fault class masked and unmasked on every lane, a mask write in the cycle a fault
       sets, unmasking a class whose FAULT bit is set, ``alarm[4]`` unchanged, the mask
       kept across a clk_cfg reset, and a lane reset with RESET and DISC masked.

The reference model also checks that the load and every FFT stage touch each macro at
most once per cycle, and runs worst-case block-floating-point frames. The RTL
assertions cover the one-cycle same-bin update and the 4-cycle write-back.

Project scripts cover what the sign-off command does not measure:

- the Gray-bus report, with the buffer read data included
- skew and insertion per domain, and rclk insertion to the lane input flops
- SLVT share (25 % of instances or less)
- utilization, aspect ratio, keep-outs, pin sides, macro orientation and routing layers
- the M7 track reservation
- a scan shift simulation through every chain
- a four-state Icarus run in which no control output is unknown after reset


Revisions
=========

This document describes release 1.3. It differs from release 1.2 in ``capture_buf`` alone.
In release 1.2 the kept samples of a capture and the control port's writes share one
staging register, so a capture of a lane overwrites the samples that the control port has
staged for that lane. A word written after the capture then holds captured samples in
slots 0 to 2. Release 1.3 gives the capture its own assembly register.

Release 1.2 is a functional change of ``csr_block`` and ``deskew_tie`` against release 1.1.
Release 1.1 has no ALARM_MASK (0x002C is unmapped and gets SLVERR), its ID reads
0x434A_0001, and its lane alarms are not masked. In release 1.2 each word carries the
FREQ_SHIFT of its fraction update to its prediction.

Release 1.1 reads the live FREQ_SHIFT at the fraction update and again one core cycle
later at the prediction. A TIE_CFG write that changes FREQ_SHIFT while a lane streams can
therefore give one word the old value for frac' and the new one for pred, and the lane's
later TIE samples stay off by one LSB or more (up to about one UI when FREQ_SHIFT is
lowered) until its next origin restart. The interface document lists the differences at
the ports.
